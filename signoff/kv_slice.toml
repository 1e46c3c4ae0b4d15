include = ["signoff/kv_slice.limits.toml", "signoff/kv_slice.common.toml"]
design = "design.json"

# A layout of the current RTL from scratch, through the flow's own ECO stage.
[vars]
results = "build/kv_slice/results/asap7/kv_slice"
variant = "eco"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"
