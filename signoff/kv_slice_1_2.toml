include = ["signoff/kv_slice.limits.toml", "signoff/kv_slice.common.toml"]
name = "kv_slice-1.2"
design = "design.json"

# Release 1.2: release 1.0's routed database with spare clusters, then release 1.1's drop
# patch and its repair rounds, every route confined to the nets that change.
[vars]
results = "build/kv_slice/results/asap7/kv_slice"
release = "build/release-1.0/build/kv_slice/results/asap7/kv_slice"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/v12patch/6_final.odb"
gds = "$results/v12patch/6_final.gds"

[frozen]
start = "$release/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds spare cells and release 1.1's functional change to release 1.0's routed database"
except = [
  # the spare clusters, placed in free sites with every start cell in place; their flip-flops
  # are clocked by nothing, since CLK is tied low
  "spare*",
  # the new register decode[43] is a new sink of the clock tree, on the ungated leaf of decode[42]
  "decoder.decode[43]$_SDFF_PP0_",
  # the 25 gates of the old next-state cones of entry.out_valid and entry.out_tag[7:0] that drive nothing once
  # those registers take the new cones; the patch sweeps them
  "_126868_", "_126872_", "_126873_", "_126874_", "_126875_", "_126876_", "_126877_",
  "_126878_", "_126879_", "_126880_", "_126881_", "_126882_", "_126883_", "_126884_",
  "_126885_", "_126886_", "_126887_", "_128254_", "_128255_", "_128256_", "_128258_",
  "_128382_", "hold13821", "place10478", "place11287",
]

# Bounds on the change. Cells added: the 992 spare cells, tie cells among them, and the
# patch script's own bound of 60 (ECO_PATCH_MAX_ADDED).
[[goal]]
figure = "cells_added"
max = 1052

# Cells removed: the 25 swept gates listed under [frozen] and no other.
[[goal]]
figure = "cells_removed"
max = 25

# Cells moved: none. Spares take free sites, and the patch's cells are legalized with
# every start cell locked.
[[goal]]
figure = "cells_moved"
max = 0

# Cells resized: none in run 14. The repair rounds may resize cells, so the bound of 10
# leaves room for one round's repair and still shows a change that is not confined.
[[goal]]
figure = "cells_resized"
max = 10

# Nets rerouted: 185 in run 14 and 207 in run 16 (the patch's nets and the held nets that
# the spare stage and the rounds released), bounded at 240. The spare stage's M2 shape
# check, added after run 16, makes the route release the nets that block some thirty spare
# flip-flops (136 in a trial of its placement), so the next run may pass this bound; it is
# then set again from that run with the released nets counted.
[[goal]]
figure = "nets_rerouted"
max = 240
