include = ["signoff/kv_slice.limits.toml", "signoff/kv_slice.common.toml"]
name = "kv_slice-trial"
design = "design.json"

# Metal-only trial: release 1.1's change made from spare cells alone on release 1.0 with its
# spares. A record, not a release.
[vars]
results = "build/kv_slice/results/asap7/kv_slice"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/trial/6_final.odb"
gds = "$results/trial/6_final.gds"

[frozen]
start = "$results/spares/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a metal-only change keeps every cell, its place and the fill, and the clock tree but its one new sink"
except = [
  # the spare flip-flop that becomes decode[43], a new sink on the ungated leaf of decode[42]
  "spare_c*_sdfh1",
]
