include = ["signoff/beryl_btb.limits.toml", "signoff/power_sources.toml", "signoff/beryl_btb_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/beryl_btb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/beryl_btb/base/6_final.odb"
gds = "build/flow/results/asap7/beryl_btb/base/6_final.gds"
