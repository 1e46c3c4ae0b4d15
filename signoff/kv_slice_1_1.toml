include = ["signoff/kv_slice.limits.toml", "signoff/kv_slice.common.toml"]
name = "kv_slice-1.1"
design = "design.json"

# Release 1.1: release 1.0's routed database with the drop patch and its repair rounds.
[vars]
results = "build/kv_slice/results/asap7/kv_slice"
release = "build/release-1.0/build/kv_slice/results/asap7/kv_slice"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/patch/6_final.odb"
gds = "$results/patch/6_final.gds"

[frozen]
start = "$release/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on release 1.0's routed database"
