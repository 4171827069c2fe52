# Sarod-HDR top level: settings shared by release 1.1 and the release 1.2 ECO
patience = 4

# Leave out the kit's extra rule sets, as a release over 10,000 cells does. One of them had not ended after
# 180 minutes on the partition (P7) and stopped its drc check.
[decks]
extra_rules = false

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

# Shift times scan_en and so is searched for crossings. test_mode bypasses every reset synchronizer there.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift, test_mode bypasses the reset synchronizers, so the raw resets reach the registers' clear pins and the partitions' rst_n directly; the tester holds both resets inactive while it shifts and captures"

# The raw core reset into the partitions, whose own synchronizers release it, as the partition's run checks
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_channel0.rst_n", "u_channel1.rst_n", "u_channel2.rst_n", "u_channel3.rst_n"]
modes = ["func"]
reason = "each partition takes the raw rst_n and releases it through its own sarod_reset_sync, whose reset crossing the partition's own run passes"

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

# Zero pad bits of the merged streams and the ignored byte offset of the register address
[[allow]]
what = "constant_output"
names = ["merged0_tdata[20]", "merged0_tdata[21]", "merged0_tdata[22]", "merged0_tdata[23]", "merged1_tdata[20]", "merged1_tdata[21]", "merged1_tdata[22]", "merged1_tdata[23]", "merged2_tdata[20]", "merged2_tdata[21]", "merged2_tdata[22]", "merged2_tdata[23]", "merged3_tdata[20]", "merged3_tdata[21]", "merged3_tdata[22]", "merged3_tdata[23]"]
reason = "bits 23:20 of each merged stream are zero, as the interface page gives, so that tdata is a whole number of bytes"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the interface page gives bits 1:0 of reg_addr as ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Supply taps: five per rail in all, three on the outermost TopMetal2 lane of each rail at the south edge
# and two at the north edge, at the centres that flow/sarod_top/supply_taps.tcl prints for the current floorplan
[power]
# Each partition draws the power of its own run on the workload (P9, 47.4 mW), which its Liberty view does not carry
macro_mw.sarod_channel = 47.4
sources.VDD = [["TopMetal2", 684.13, 69.06], ["TopMetal2", 2052.40, 69.06], ["TopMetal2", 3420.67, 69.06], ["TopMetal2", 1026.20, 2878.47], ["TopMetal2", 3078.60, 2878.47]]
sources.VSS = [["TopMetal2", 684.13, 31.09], ["TopMetal2", 2052.40, 31.09], ["TopMetal2", 3420.67, 31.09], ["TopMetal2", 1026.20, 2916.43], ["TopMetal2", 3078.60, 2916.43]]
