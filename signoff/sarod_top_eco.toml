# Release 1.2: the copy-done interrupt as a metal-only ECO on release 1.1's routed top
include = ["signoff/sarod_top.limits.toml", "signoff/sarod_top.common.toml"]
name = "sarod_top_eco"
design = "eco/design.json"

[files]
synth = "build/sarod_top/results/ihp-sg13g2/sarod_top/eco/1_2_yosys.v"
odb = "build/sarod_top/results/ihp-sg13g2/sarod_top/eco/6_final.odb"
gds = "build/sarod_top/results/ihp-sg13g2/sarod_top/eco/6_filled.gds"
