include = ["signoff/sarod_top.limits.toml", "signoff/sarod_top.common.toml"]
design = "design.json"

[files]
synth = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/1_2_yosys.v"
odb = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_final.odb"
gds = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_filled.gds"
