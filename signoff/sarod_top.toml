include = "signoff/sarod_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/1_2_yosys.v"
odb = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_final.odb"
gds = "build/sarod_top/results/ihp-sg13g2/sarod_top/base/6_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/sarod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarod_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sarod_channel"
lef = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/sarod_channel.lef"
gds = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/6_filled.gds"
lib = { slow = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/sarod_channel_slow.lib", typical = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/sarod_channel_typ.lib", fast = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/sarod_channel_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "raw resets, each released through sarod_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level"]
reason = "register request level from reg_clk into clk, held until the completion returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.completion_level", "u_regport.core_idle", "u_regfile.irq"]
reason = "completion, core idle and interrupt levels from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_we", "u_regport.access_addr", "u_regport.access_wdata"]
reason = "held access, stable while the request level is 1 and read by the core only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
reason = "read data, stable while the completion level is 1 and taken by the port only after its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Supply taps: five per rail in all, three on the outermost TopMetal2 lane of each rail at the south edge
# and two at the north edge, at the centres that flow/sarod_top/supply_taps.tcl prints for the current floorplan
[power]
sources.VDD = [["TopMetal2", 684.13, 69.06], ["TopMetal2", 2052.40, 69.06], ["TopMetal2", 3420.67, 69.06], ["TopMetal2", 1026.20, 2878.47], ["TopMetal2", 3078.60, 2878.47]]
sources.VSS = [["TopMetal2", 684.13, 31.09], ["TopMetal2", 2052.40, 31.09], ["TopMetal2", 3420.67, 31.09], ["TopMetal2", 1026.20, 2916.43], ["TopMetal2", 3078.60, 2916.43]]
