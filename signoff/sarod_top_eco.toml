# Release 1.2: the copy-done interrupt as a metal-only ECO on release 1.1's routed top
include = ["signoff/sarod_top.limits.toml", "signoff/sarod_top.common.toml"]
name = "sarod_top_eco"
design = "eco/design.json"

[files]
synth = "build/sarod_top/results/ihp-sg13g2/sarod_top/eco/1_2_yosys.v"
odb = "build/sarod_top/results/ihp-sg13g2/sarod_top/eco/6_final.odb"
gds = "build/sarod_top/results/ihp-sg13g2/sarod_top/eco/6_filled.gds"

# Metal-only change on release 1.1's final top: the same cells in the same places, and no change above Metal4
[frozen]
start = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 reuses release 1.1's base masks and upper metal, so the copy-done interrupt is built from placed spare groups on Metal1 to Metal4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
