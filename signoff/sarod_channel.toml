include = "signoff/sarod_channel.limits.toml"
design = "designs/sarod_channel.json"

[files]
synth = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/1_2_yosys.v"
odb = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/6_final.odb"
gds = "build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/6_filled.gds"

# Leave out the kit's extra rule sets, as a release over 10,000 cells does. One of them had not ended after
# 180 minutes on the partition (P7) and stopped its drc check.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/sarod_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarod_channel.shift.sdc"]

# Partition port budgets, from the top's floorplan
[[timing.port]]
name = ["long_*", "short_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["out_*", "stat_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Loads of the wire that the top's floorplan hangs on each output group (the plan's partition port loads)
[[timing.port]]
name = ["out_*"]
load_ff = 390

[[timing.port]]
name = ["stat_*", "evt_*", "scan_out*"]
load_ff = 280

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Statistics SRAM of the top, which the bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw core reset from the top, released through sarod_reset_sync"

# Unused pixel bits
[[allow]]
what = "unread_input"
names = ["long_tdata[12]", "long_tdata[13]", "long_tdata[14]", "long_tdata[15]",
         "short_tdata[12]", "short_tdata[13]", "short_tdata[14]", "short_tdata[15]"]
reason = "bits 15:12 of each pixel port are ignored, as the interface page gives for the sensor streams"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and stitched into 12 chains by placement after global placement"

# Power of the workload run, with the supply fed where the top's TopMetal2 lanes cross the TopMetal1 straps
[power]
workload = "test=workload"
# Feed points, written by flow/sarod_channel/power_sources.py from the routed database
sources.VDD = [["TopMetal1", 59.08, 51.57], ["TopMetal1", 59.08, 127.50], ["TopMetal1", 59.08, 203.43], ["TopMetal1", 59.08, 279.36], ["TopMetal1", 59.08, 355.29], ["TopMetal1", 59.08, 431.22], ["TopMetal1", 59.08, 507.15], ["TopMetal1", 59.08, 583.08], ["TopMetal1", 59.08, 659.01], ["TopMetal1", 59.08, 734.94], ["TopMetal1", 59.08, 810.87], ["TopMetal1", 59.08, 886.80], ["TopMetal1", 59.08, 962.73], ["TopMetal1", 59.08, 1038.66], ["TopMetal1", 59.08, 1114.59], ["TopMetal1", 59.08, 1190.52], ["TopMetal1", 59.08, 1266.45], ["TopMetal1", 134.68, 51.57], ["TopMetal1", 134.68, 127.50], ["TopMetal1", 134.68, 203.43], ["TopMetal1", 134.68, 279.36], ["TopMetal1", 134.68, 355.29], ["TopMetal1", 134.68, 431.22], ["TopMetal1", 134.68, 507.15], ["TopMetal1", 134.68, 583.08], ["TopMetal1", 134.68, 659.01], ["TopMetal1", 134.68, 734.94], ["TopMetal1", 134.68, 810.87], ["TopMetal1", 134.68, 886.80], ["TopMetal1", 134.68, 962.73], ["TopMetal1", 134.68, 1038.66], ["TopMetal1", 134.68, 1114.59], ["TopMetal1", 134.68, 1190.52], ["TopMetal1", 134.68, 1266.45], ["TopMetal1", 210.28, 51.57], ["TopMetal1", 210.28, 127.50], ["TopMetal1", 210.28, 203.43], ["TopMetal1", 210.28, 279.36], ["TopMetal1", 210.28, 355.29], ["TopMetal1", 210.28, 431.22], ["TopMetal1", 210.28, 507.15], ["TopMetal1", 210.28, 583.08], ["TopMetal1", 210.28, 659.01], ["TopMetal1", 210.28, 734.94], ["TopMetal1", 210.28, 810.87], ["TopMetal1", 210.28, 886.80], ["TopMetal1", 210.28, 962.73], ["TopMetal1", 210.28, 1038.66], ["TopMetal1", 210.28, 1114.59], ["TopMetal1", 210.28, 1190.52], ["TopMetal1", 210.28, 1266.45], ["TopMetal1", 285.88, 51.57], ["TopMetal1", 285.88, 127.50], ["TopMetal1", 285.88, 203.43], ["TopMetal1", 285.88, 279.36], ["TopMetal1", 285.88, 355.29], ["TopMetal1", 285.88, 431.22], ["TopMetal1", 285.88, 507.15], ["TopMetal1", 285.88, 583.08], ["TopMetal1", 285.88, 659.01], ["TopMetal1", 285.88, 734.94], ["TopMetal1", 285.88, 810.87], ["TopMetal1", 285.88, 886.80], ["TopMetal1", 285.88, 962.73], ["TopMetal1", 285.88, 1038.66], ["TopMetal1", 285.88, 1114.59], ["TopMetal1", 285.88, 1190.52], ["TopMetal1", 285.88, 1266.45], ["TopMetal1", 361.48, 51.57], ["TopMetal1", 361.48, 127.50], ["TopMetal1", 361.48, 203.43], ["TopMetal1", 361.48, 279.36], ["TopMetal1", 361.48, 355.29], ["TopMetal1", 361.48, 431.22], ["TopMetal1", 361.48, 507.15], ["TopMetal1", 361.48, 583.08], ["TopMetal1", 361.48, 659.01], ["TopMetal1", 361.48, 734.94], ["TopMetal1", 361.48, 810.87], ["TopMetal1", 361.48, 886.80], ["TopMetal1", 361.48, 962.73], ["TopMetal1", 361.48, 1038.66], ["TopMetal1", 361.48, 1114.59], ["TopMetal1", 361.48, 1190.52], ["TopMetal1", 361.48, 1266.45], ["TopMetal1", 437.08, 51.57], ["TopMetal1", 437.08, 127.50], ["TopMetal1", 437.08, 203.43], ["TopMetal1", 437.08, 279.36], ["TopMetal1", 437.08, 355.29], ["TopMetal1", 437.08, 431.22], ["TopMetal1", 437.08, 507.15], ["TopMetal1", 437.08, 583.08], ["TopMetal1", 437.08, 659.01], ["TopMetal1", 437.08, 734.94], ["TopMetal1", 437.08, 810.87], ["TopMetal1", 437.08, 886.80], ["TopMetal1", 437.08, 962.73], ["TopMetal1", 437.08, 1038.66], ["TopMetal1", 437.08, 1114.59], ["TopMetal1", 437.08, 1190.52], ["TopMetal1", 437.08, 1266.45], ["TopMetal1", 512.68, 51.57], ["TopMetal1", 512.68, 127.50], ["TopMetal1", 512.68, 203.43], ["TopMetal1", 512.68, 279.36], ["TopMetal1", 512.68, 355.29], ["TopMetal1", 512.68, 431.22], ["TopMetal1", 512.68, 507.15], ["TopMetal1", 512.68, 583.08], ["TopMetal1", 512.68, 659.01], ["TopMetal1", 512.68, 734.94], ["TopMetal1", 512.68, 810.87], ["TopMetal1", 512.68, 886.80], ["TopMetal1", 512.68, 962.73], ["TopMetal1", 512.68, 1038.66], ["TopMetal1", 512.68, 1114.59], ["TopMetal1", 512.68, 1190.52], ["TopMetal1", 512.68, 1266.45], ["TopMetal1", 588.28, 51.57], ["TopMetal1", 588.28, 127.50], ["TopMetal1", 588.28, 203.43], ["TopMetal1", 588.28, 279.36], ["TopMetal1", 588.28, 355.29], ["TopMetal1", 588.28, 431.22], ["TopMetal1", 588.28, 507.15], ["TopMetal1", 588.28, 583.08], ["TopMetal1", 588.28, 659.01], ["TopMetal1", 588.28, 734.94], ["TopMetal1", 588.28, 810.87], ["TopMetal1", 588.28, 886.80], ["TopMetal1", 588.28, 962.73], ["TopMetal1", 588.28, 1038.66], ["TopMetal1", 588.28, 1114.59], ["TopMetal1", 588.28, 1190.52], ["TopMetal1", 588.28, 1266.45], ["TopMetal1", 663.88, 51.57], ["TopMetal1", 663.88, 127.50], ["TopMetal1", 663.88, 203.43], ["TopMetal1", 663.88, 279.36], ["TopMetal1", 663.88, 355.29], ["TopMetal1", 663.88, 431.22], ["TopMetal1", 663.88, 507.15], ["TopMetal1", 663.88, 583.08], ["TopMetal1", 663.88, 659.01], ["TopMetal1", 663.88, 734.94], ["TopMetal1", 663.88, 810.87], ["TopMetal1", 663.88, 886.80], ["TopMetal1", 663.88, 962.73], ["TopMetal1", 663.88, 1038.66], ["TopMetal1", 663.88, 1114.59], ["TopMetal1", 663.88, 1190.52], ["TopMetal1", 663.88, 1266.45], ["TopMetal1", 739.48, 51.57], ["TopMetal1", 739.48, 127.50], ["TopMetal1", 739.48, 203.43], ["TopMetal1", 739.48, 279.36], ["TopMetal1", 739.48, 355.29], ["TopMetal1", 739.48, 431.22], ["TopMetal1", 739.48, 507.15], ["TopMetal1", 739.48, 583.08], ["TopMetal1", 739.48, 659.01], ["TopMetal1", 739.48, 734.94], ["TopMetal1", 739.48, 810.87], ["TopMetal1", 739.48, 886.80], ["TopMetal1", 739.48, 962.73], ["TopMetal1", 739.48, 1038.66], ["TopMetal1", 739.48, 1114.59], ["TopMetal1", 739.48, 1190.52], ["TopMetal1", 739.48, 1266.45], ["TopMetal1", 815.08, 51.57], ["TopMetal1", 815.08, 127.50], ["TopMetal1", 815.08, 203.43], ["TopMetal1", 815.08, 279.36], ["TopMetal1", 815.08, 355.29], ["TopMetal1", 815.08, 431.22], ["TopMetal1", 815.08, 507.15], ["TopMetal1", 815.08, 583.08], ["TopMetal1", 815.08, 659.01], ["TopMetal1", 815.08, 734.94], ["TopMetal1", 815.08, 810.87], ["TopMetal1", 815.08, 886.80], ["TopMetal1", 815.08, 962.73], ["TopMetal1", 815.08, 1038.66], ["TopMetal1", 815.08, 1114.59], ["TopMetal1", 815.08, 1190.52], ["TopMetal1", 815.08, 1266.45], ["TopMetal1", 890.68, 51.57], ["TopMetal1", 890.68, 127.50], ["TopMetal1", 890.68, 203.43], ["TopMetal1", 890.68, 279.36], ["TopMetal1", 890.68, 355.29], ["TopMetal1", 890.68, 431.22], ["TopMetal1", 890.68, 507.15], ["TopMetal1", 890.68, 583.08], ["TopMetal1", 890.68, 659.01], ["TopMetal1", 890.68, 734.94], ["TopMetal1", 890.68, 810.87], ["TopMetal1", 890.68, 886.80], ["TopMetal1", 890.68, 962.73], ["TopMetal1", 890.68, 1038.66], ["TopMetal1", 890.68, 1114.59], ["TopMetal1", 890.68, 1190.52], ["TopMetal1", 890.68, 1266.45], ["TopMetal1", 966.28, 51.57], ["TopMetal1", 966.28, 127.50], ["TopMetal1", 966.28, 203.43], ["TopMetal1", 966.28, 279.36], ["TopMetal1", 966.28, 355.29], ["TopMetal1", 966.28, 431.22], ["TopMetal1", 966.28, 507.15], ["TopMetal1", 966.28, 583.08], ["TopMetal1", 966.28, 659.01], ["TopMetal1", 966.28, 734.94], ["TopMetal1", 966.28, 810.87], ["TopMetal1", 966.28, 886.80], ["TopMetal1", 966.28, 962.73], ["TopMetal1", 966.28, 1038.66], ["TopMetal1", 966.28, 1114.59], ["TopMetal1", 966.28, 1190.52], ["TopMetal1", 966.28, 1266.45], ["TopMetal1", 1041.88, 51.57], ["TopMetal1", 1041.88, 127.50], ["TopMetal1", 1041.88, 203.43], ["TopMetal1", 1041.88, 279.36], ["TopMetal1", 1041.88, 355.29], ["TopMetal1", 1041.88, 431.22], ["TopMetal1", 1041.88, 507.15], ["TopMetal1", 1041.88, 583.08], ["TopMetal1", 1041.88, 659.01], ["TopMetal1", 1041.88, 734.94], ["TopMetal1", 1041.88, 810.87], ["TopMetal1", 1041.88, 886.80], ["TopMetal1", 1041.88, 962.73], ["TopMetal1", 1041.88, 1038.66], ["TopMetal1", 1041.88, 1114.59], ["TopMetal1", 1041.88, 1190.52], ["TopMetal1", 1041.88, 1266.45], ["TopMetal1", 1117.48, 51.57], ["TopMetal1", 1117.48, 127.50], ["TopMetal1", 1117.48, 203.43], ["TopMetal1", 1117.48, 279.36], ["TopMetal1", 1117.48, 355.29], ["TopMetal1", 1117.48, 431.22], ["TopMetal1", 1117.48, 507.15], ["TopMetal1", 1117.48, 583.08], ["TopMetal1", 1117.48, 659.01], ["TopMetal1", 1117.48, 734.94], ["TopMetal1", 1117.48, 810.87], ["TopMetal1", 1117.48, 886.80], ["TopMetal1", 1117.48, 962.73], ["TopMetal1", 1117.48, 1038.66], ["TopMetal1", 1117.48, 1114.59], ["TopMetal1", 1117.48, 1190.52], ["TopMetal1", 1117.48, 1266.45], ["TopMetal1", 1193.08, 51.57], ["TopMetal1", 1193.08, 127.50], ["TopMetal1", 1193.08, 203.43], ["TopMetal1", 1193.08, 279.36], ["TopMetal1", 1193.08, 355.29], ["TopMetal1", 1193.08, 431.22], ["TopMetal1", 1193.08, 507.15], ["TopMetal1", 1193.08, 583.08], ["TopMetal1", 1193.08, 659.01], ["TopMetal1", 1193.08, 734.94], ["TopMetal1", 1193.08, 810.87], ["TopMetal1", 1193.08, 886.80], ["TopMetal1", 1193.08, 962.73], ["TopMetal1", 1193.08, 1038.66], ["TopMetal1", 1193.08, 1114.59], ["TopMetal1", 1193.08, 1190.52], ["TopMetal1", 1193.08, 1266.45], ["TopMetal1", 1268.68, 51.57], ["TopMetal1", 1268.68, 127.50], ["TopMetal1", 1268.68, 203.43], ["TopMetal1", 1268.68, 279.36], ["TopMetal1", 1268.68, 355.29], ["TopMetal1", 1268.68, 431.22], ["TopMetal1", 1268.68, 507.15], ["TopMetal1", 1268.68, 583.08], ["TopMetal1", 1268.68, 659.01], ["TopMetal1", 1268.68, 734.94], ["TopMetal1", 1268.68, 810.87], ["TopMetal1", 1268.68, 886.80], ["TopMetal1", 1268.68, 962.73], ["TopMetal1", 1268.68, 1038.66], ["TopMetal1", 1268.68, 1114.59], ["TopMetal1", 1268.68, 1190.52], ["TopMetal1", 1268.68, 1266.45], ["TopMetal1", 1344.28, 51.57], ["TopMetal1", 1344.28, 127.50], ["TopMetal1", 1344.28, 203.43], ["TopMetal1", 1344.28, 279.36], ["TopMetal1", 1344.28, 355.29], ["TopMetal1", 1344.28, 431.22], ["TopMetal1", 1344.28, 507.15], ["TopMetal1", 1344.28, 583.08], ["TopMetal1", 1344.28, 659.01], ["TopMetal1", 1344.28, 734.94], ["TopMetal1", 1344.28, 810.87], ["TopMetal1", 1344.28, 886.80], ["TopMetal1", 1344.28, 962.73], ["TopMetal1", 1344.28, 1038.66], ["TopMetal1", 1344.28, 1114.59], ["TopMetal1", 1344.28, 1190.52], ["TopMetal1", 1344.28, 1266.45], ["TopMetal1", 1419.88, 51.57], ["TopMetal1", 1419.88, 127.50], ["TopMetal1", 1419.88, 203.43], ["TopMetal1", 1419.88, 279.36], ["TopMetal1", 1419.88, 355.29], ["TopMetal1", 1419.88, 431.22], ["TopMetal1", 1419.88, 507.15], ["TopMetal1", 1419.88, 583.08], ["TopMetal1", 1419.88, 659.01], ["TopMetal1", 1419.88, 734.94], ["TopMetal1", 1419.88, 810.87], ["TopMetal1", 1419.88, 886.80], ["TopMetal1", 1419.88, 962.73], ["TopMetal1", 1419.88, 1038.66], ["TopMetal1", 1419.88, 1114.59], ["TopMetal1", 1419.88, 1190.52], ["TopMetal1", 1419.88, 1266.45], ["TopMetal1", 1495.48, 51.57], ["TopMetal1", 1495.48, 127.50], ["TopMetal1", 1495.48, 203.43], ["TopMetal1", 1495.48, 279.36], ["TopMetal1", 1495.48, 355.29], ["TopMetal1", 1495.48, 431.22], ["TopMetal1", 1495.48, 507.15], ["TopMetal1", 1495.48, 583.08], ["TopMetal1", 1495.48, 659.01], ["TopMetal1", 1495.48, 734.94], ["TopMetal1", 1495.48, 810.87], ["TopMetal1", 1495.48, 886.80], ["TopMetal1", 1495.48, 962.73], ["TopMetal1", 1495.48, 1038.66], ["TopMetal1", 1495.48, 1114.59], ["TopMetal1", 1495.48, 1190.52], ["TopMetal1", 1495.48, 1266.45], ["TopMetal1", 1571.08, 51.57], ["TopMetal1", 1571.08, 127.50], ["TopMetal1", 1571.08, 203.43], ["TopMetal1", 1571.08, 279.36], ["TopMetal1", 1571.08, 355.29], ["TopMetal1", 1571.08, 431.22], ["TopMetal1", 1571.08, 507.15], ["TopMetal1", 1571.08, 583.08], ["TopMetal1", 1571.08, 659.01], ["TopMetal1", 1571.08, 734.94], ["TopMetal1", 1571.08, 810.87], ["TopMetal1", 1571.08, 886.80], ["TopMetal1", 1571.08, 962.73], ["TopMetal1", 1571.08, 1038.66], ["TopMetal1", 1571.08, 1114.59], ["TopMetal1", 1571.08, 1190.52], ["TopMetal1", 1571.08, 1266.45], ["TopMetal1", 1646.68, 51.57], ["TopMetal1", 1646.68, 127.50], ["TopMetal1", 1646.68, 203.43], ["TopMetal1", 1646.68, 279.36], ["TopMetal1", 1646.68, 355.29], ["TopMetal1", 1646.68, 431.22], ["TopMetal1", 1646.68, 507.15], ["TopMetal1", 1646.68, 583.08], ["TopMetal1", 1646.68, 659.01], ["TopMetal1", 1646.68, 734.94], ["TopMetal1", 1646.68, 810.87], ["TopMetal1", 1646.68, 886.80], ["TopMetal1", 1646.68, 962.73], ["TopMetal1", 1646.68, 1038.66], ["TopMetal1", 1646.68, 1114.59], ["TopMetal1", 1646.68, 1190.52], ["TopMetal1", 1646.68, 1266.45], ["TopMetal1", 1722.28, 51.57], ["TopMetal1", 1722.28, 127.50], ["TopMetal1", 1722.28, 203.43], ["TopMetal1", 1722.28, 279.36], ["TopMetal1", 1722.28, 355.29], ["TopMetal1", 1722.28, 431.22], ["TopMetal1", 1722.28, 507.15], ["TopMetal1", 1722.28, 583.08], ["TopMetal1", 1722.28, 659.01], ["TopMetal1", 1722.28, 734.94], ["TopMetal1", 1722.28, 810.87], ["TopMetal1", 1722.28, 886.80], ["TopMetal1", 1722.28, 962.73], ["TopMetal1", 1722.28, 1038.66], ["TopMetal1", 1722.28, 1114.59], ["TopMetal1", 1722.28, 1190.52], ["TopMetal1", 1722.28, 1266.45], ["TopMetal1", 1797.88, 51.57], ["TopMetal1", 1797.88, 127.50], ["TopMetal1", 1797.88, 203.43], ["TopMetal1", 1797.88, 279.36], ["TopMetal1", 1797.88, 355.29], ["TopMetal1", 1797.88, 431.22], ["TopMetal1", 1797.88, 507.15], ["TopMetal1", 1797.88, 583.08], ["TopMetal1", 1797.88, 659.01], ["TopMetal1", 1797.88, 734.94], ["TopMetal1", 1797.88, 810.87], ["TopMetal1", 1797.88, 886.80], ["TopMetal1", 1797.88, 962.73], ["TopMetal1", 1797.88, 1038.66], ["TopMetal1", 1797.88, 1114.59], ["TopMetal1", 1797.88, 1190.52], ["TopMetal1", 1797.88, 1266.45], ["TopMetal1", 1873.48, 51.57], ["TopMetal1", 1873.48, 127.50], ["TopMetal1", 1873.48, 203.43], ["TopMetal1", 1873.48, 279.36], ["TopMetal1", 1873.48, 355.29], ["TopMetal1", 1873.48, 431.22], ["TopMetal1", 1873.48, 507.15], ["TopMetal1", 1873.48, 583.08], ["TopMetal1", 1873.48, 659.01], ["TopMetal1", 1873.48, 734.94], ["TopMetal1", 1873.48, 810.87], ["TopMetal1", 1873.48, 886.80], ["TopMetal1", 1873.48, 962.73], ["TopMetal1", 1873.48, 1038.66], ["TopMetal1", 1873.48, 1114.59], ["TopMetal1", 1873.48, 1190.52], ["TopMetal1", 1873.48, 1266.45], ["TopMetal1", 1949.08, 51.57], ["TopMetal1", 1949.08, 127.50], ["TopMetal1", 1949.08, 203.43], ["TopMetal1", 1949.08, 279.36], ["TopMetal1", 1949.08, 355.29], ["TopMetal1", 1949.08, 431.22], ["TopMetal1", 1949.08, 507.15], ["TopMetal1", 1949.08, 583.08], ["TopMetal1", 1949.08, 659.01], ["TopMetal1", 1949.08, 734.94], ["TopMetal1", 1949.08, 810.87], ["TopMetal1", 1949.08, 886.80], ["TopMetal1", 1949.08, 962.73], ["TopMetal1", 1949.08, 1038.66], ["TopMetal1", 1949.08, 1114.59], ["TopMetal1", 1949.08, 1190.52], ["TopMetal1", 1949.08, 1266.45]]
sources.VSS = [["TopMetal1", 21.28, 13.60], ["TopMetal1", 21.28, 89.53], ["TopMetal1", 21.28, 165.46], ["TopMetal1", 21.28, 241.39], ["TopMetal1", 21.28, 317.32], ["TopMetal1", 21.28, 393.25], ["TopMetal1", 21.28, 469.18], ["TopMetal1", 21.28, 545.11], ["TopMetal1", 21.28, 621.04], ["TopMetal1", 21.28, 696.97], ["TopMetal1", 21.28, 772.90], ["TopMetal1", 21.28, 848.83], ["TopMetal1", 21.28, 924.76], ["TopMetal1", 21.28, 1000.69], ["TopMetal1", 21.28, 1076.62], ["TopMetal1", 21.28, 1152.55], ["TopMetal1", 21.28, 1228.48], ["TopMetal1", 21.28, 1304.41], ["TopMetal1", 96.88, 13.60], ["TopMetal1", 96.88, 89.53], ["TopMetal1", 96.88, 165.46], ["TopMetal1", 96.88, 241.39], ["TopMetal1", 96.88, 317.32], ["TopMetal1", 96.88, 393.25], ["TopMetal1", 96.88, 469.18], ["TopMetal1", 96.88, 545.11], ["TopMetal1", 96.88, 621.04], ["TopMetal1", 96.88, 696.97], ["TopMetal1", 96.88, 772.90], ["TopMetal1", 96.88, 848.83], ["TopMetal1", 96.88, 924.76], ["TopMetal1", 96.88, 1000.69], ["TopMetal1", 96.88, 1076.62], ["TopMetal1", 96.88, 1152.55], ["TopMetal1", 96.88, 1228.48], ["TopMetal1", 96.88, 1304.41], ["TopMetal1", 172.48, 13.60], ["TopMetal1", 172.48, 89.53], ["TopMetal1", 172.48, 165.46], ["TopMetal1", 172.48, 241.39], ["TopMetal1", 172.48, 317.32], ["TopMetal1", 172.48, 393.25], ["TopMetal1", 172.48, 469.18], ["TopMetal1", 172.48, 545.11], ["TopMetal1", 172.48, 621.04], ["TopMetal1", 172.48, 696.97], ["TopMetal1", 172.48, 772.90], ["TopMetal1", 172.48, 848.83], ["TopMetal1", 172.48, 924.76], ["TopMetal1", 172.48, 1000.69], ["TopMetal1", 172.48, 1076.62], ["TopMetal1", 172.48, 1152.55], ["TopMetal1", 172.48, 1228.48], ["TopMetal1", 172.48, 1304.41], ["TopMetal1", 248.08, 13.60], ["TopMetal1", 248.08, 89.53], ["TopMetal1", 248.08, 165.46], ["TopMetal1", 248.08, 241.39], ["TopMetal1", 248.08, 317.32], ["TopMetal1", 248.08, 393.25], ["TopMetal1", 248.08, 469.18], ["TopMetal1", 248.08, 545.11], ["TopMetal1", 248.08, 621.04], ["TopMetal1", 248.08, 696.97], ["TopMetal1", 248.08, 772.90], ["TopMetal1", 248.08, 848.83], ["TopMetal1", 248.08, 924.76], ["TopMetal1", 248.08, 1000.69], ["TopMetal1", 248.08, 1076.62], ["TopMetal1", 248.08, 1152.55], ["TopMetal1", 248.08, 1228.48], ["TopMetal1", 248.08, 1304.41], ["TopMetal1", 323.68, 13.60], ["TopMetal1", 323.68, 89.53], ["TopMetal1", 323.68, 165.46], ["TopMetal1", 323.68, 241.39], ["TopMetal1", 323.68, 317.32], ["TopMetal1", 323.68, 393.25], ["TopMetal1", 323.68, 469.18], ["TopMetal1", 323.68, 545.11], ["TopMetal1", 323.68, 621.04], ["TopMetal1", 323.68, 696.97], ["TopMetal1", 323.68, 772.90], ["TopMetal1", 323.68, 848.83], ["TopMetal1", 323.68, 924.76], ["TopMetal1", 323.68, 1000.69], ["TopMetal1", 323.68, 1076.62], ["TopMetal1", 323.68, 1152.55], ["TopMetal1", 323.68, 1228.48], ["TopMetal1", 323.68, 1304.41], ["TopMetal1", 399.28, 13.60], ["TopMetal1", 399.28, 89.53], ["TopMetal1", 399.28, 165.46], ["TopMetal1", 399.28, 241.39], ["TopMetal1", 399.28, 317.32], ["TopMetal1", 399.28, 393.25], ["TopMetal1", 399.28, 469.18], ["TopMetal1", 399.28, 545.11], ["TopMetal1", 399.28, 621.04], ["TopMetal1", 399.28, 696.97], ["TopMetal1", 399.28, 772.90], ["TopMetal1", 399.28, 848.83], ["TopMetal1", 399.28, 924.76], ["TopMetal1", 399.28, 1000.69], ["TopMetal1", 399.28, 1076.62], ["TopMetal1", 399.28, 1152.55], ["TopMetal1", 399.28, 1228.48], ["TopMetal1", 399.28, 1304.41], ["TopMetal1", 474.88, 13.60], ["TopMetal1", 474.88, 89.53], ["TopMetal1", 474.88, 165.46], ["TopMetal1", 474.88, 241.39], ["TopMetal1", 474.88, 317.32], ["TopMetal1", 474.88, 393.25], ["TopMetal1", 474.88, 469.18], ["TopMetal1", 474.88, 545.11], ["TopMetal1", 474.88, 621.04], ["TopMetal1", 474.88, 696.97], ["TopMetal1", 474.88, 772.90], ["TopMetal1", 474.88, 848.83], ["TopMetal1", 474.88, 924.76], ["TopMetal1", 474.88, 1000.69], ["TopMetal1", 474.88, 1076.62], ["TopMetal1", 474.88, 1152.55], ["TopMetal1", 474.88, 1228.48], ["TopMetal1", 474.88, 1304.41], ["TopMetal1", 550.48, 13.60], ["TopMetal1", 550.48, 89.53], ["TopMetal1", 550.48, 165.46], ["TopMetal1", 550.48, 241.39], ["TopMetal1", 550.48, 317.32], ["TopMetal1", 550.48, 393.25], ["TopMetal1", 550.48, 469.18], ["TopMetal1", 550.48, 545.11], ["TopMetal1", 550.48, 621.04], ["TopMetal1", 550.48, 696.97], ["TopMetal1", 550.48, 772.90], ["TopMetal1", 550.48, 848.83], ["TopMetal1", 550.48, 924.76], ["TopMetal1", 550.48, 1000.69], ["TopMetal1", 550.48, 1076.62], ["TopMetal1", 550.48, 1152.55], ["TopMetal1", 550.48, 1228.48], ["TopMetal1", 550.48, 1304.41], ["TopMetal1", 626.08, 13.60], ["TopMetal1", 626.08, 89.53], ["TopMetal1", 626.08, 165.46], ["TopMetal1", 626.08, 241.39], ["TopMetal1", 626.08, 317.32], ["TopMetal1", 626.08, 393.25], ["TopMetal1", 626.08, 469.18], ["TopMetal1", 626.08, 545.11], ["TopMetal1", 626.08, 621.04], ["TopMetal1", 626.08, 696.97], ["TopMetal1", 626.08, 772.90], ["TopMetal1", 626.08, 848.83], ["TopMetal1", 626.08, 924.76], ["TopMetal1", 626.08, 1000.69], ["TopMetal1", 626.08, 1076.62], ["TopMetal1", 626.08, 1152.55], ["TopMetal1", 626.08, 1228.48], ["TopMetal1", 626.08, 1304.41], ["TopMetal1", 701.68, 13.60], ["TopMetal1", 701.68, 89.53], ["TopMetal1", 701.68, 165.46], ["TopMetal1", 701.68, 241.39], ["TopMetal1", 701.68, 317.32], ["TopMetal1", 701.68, 393.25], ["TopMetal1", 701.68, 469.18], ["TopMetal1", 701.68, 545.11], ["TopMetal1", 701.68, 621.04], ["TopMetal1", 701.68, 696.97], ["TopMetal1", 701.68, 772.90], ["TopMetal1", 701.68, 848.83], ["TopMetal1", 701.68, 924.76], ["TopMetal1", 701.68, 1000.69], ["TopMetal1", 701.68, 1076.62], ["TopMetal1", 701.68, 1152.55], ["TopMetal1", 701.68, 1228.48], ["TopMetal1", 701.68, 1304.41], ["TopMetal1", 777.28, 13.60], ["TopMetal1", 777.28, 89.53], ["TopMetal1", 777.28, 165.46], ["TopMetal1", 777.28, 241.39], ["TopMetal1", 777.28, 317.32], ["TopMetal1", 777.28, 393.25], ["TopMetal1", 777.28, 469.18], ["TopMetal1", 777.28, 545.11], ["TopMetal1", 777.28, 621.04], ["TopMetal1", 777.28, 696.97], ["TopMetal1", 777.28, 772.90], ["TopMetal1", 777.28, 848.83], ["TopMetal1", 777.28, 924.76], ["TopMetal1", 777.28, 1000.69], ["TopMetal1", 777.28, 1076.62], ["TopMetal1", 777.28, 1152.55], ["TopMetal1", 777.28, 1228.48], ["TopMetal1", 777.28, 1304.41], ["TopMetal1", 852.88, 13.60], ["TopMetal1", 852.88, 89.53], ["TopMetal1", 852.88, 165.46], ["TopMetal1", 852.88, 241.39], ["TopMetal1", 852.88, 317.32], ["TopMetal1", 852.88, 393.25], ["TopMetal1", 852.88, 469.18], ["TopMetal1", 852.88, 545.11], ["TopMetal1", 852.88, 621.04], ["TopMetal1", 852.88, 696.97], ["TopMetal1", 852.88, 772.90], ["TopMetal1", 852.88, 848.83], ["TopMetal1", 852.88, 924.76], ["TopMetal1", 852.88, 1000.69], ["TopMetal1", 852.88, 1076.62], ["TopMetal1", 852.88, 1152.55], ["TopMetal1", 852.88, 1228.48], ["TopMetal1", 852.88, 1304.41], ["TopMetal1", 928.48, 13.60], ["TopMetal1", 928.48, 89.53], ["TopMetal1", 928.48, 165.46], ["TopMetal1", 928.48, 241.39], ["TopMetal1", 928.48, 317.32], ["TopMetal1", 928.48, 393.25], ["TopMetal1", 928.48, 469.18], ["TopMetal1", 928.48, 545.11], ["TopMetal1", 928.48, 621.04], ["TopMetal1", 928.48, 696.97], ["TopMetal1", 928.48, 772.90], ["TopMetal1", 928.48, 848.83], ["TopMetal1", 928.48, 924.76], ["TopMetal1", 928.48, 1000.69], ["TopMetal1", 928.48, 1076.62], ["TopMetal1", 928.48, 1152.55], ["TopMetal1", 928.48, 1228.48], ["TopMetal1", 928.48, 1304.41], ["TopMetal1", 1004.08, 13.60], ["TopMetal1", 1004.08, 89.53], ["TopMetal1", 1004.08, 165.46], ["TopMetal1", 1004.08, 241.39], ["TopMetal1", 1004.08, 317.32], ["TopMetal1", 1004.08, 393.25], ["TopMetal1", 1004.08, 469.18], ["TopMetal1", 1004.08, 545.11], ["TopMetal1", 1004.08, 621.04], ["TopMetal1", 1004.08, 696.97], ["TopMetal1", 1004.08, 772.90], ["TopMetal1", 1004.08, 848.83], ["TopMetal1", 1004.08, 924.76], ["TopMetal1", 1004.08, 1000.69], ["TopMetal1", 1004.08, 1076.62], ["TopMetal1", 1004.08, 1152.55], ["TopMetal1", 1004.08, 1228.48], ["TopMetal1", 1004.08, 1304.41], ["TopMetal1", 1079.68, 13.60], ["TopMetal1", 1079.68, 89.53], ["TopMetal1", 1079.68, 165.46], ["TopMetal1", 1079.68, 241.39], ["TopMetal1", 1079.68, 317.32], ["TopMetal1", 1079.68, 393.25], ["TopMetal1", 1079.68, 469.18], ["TopMetal1", 1079.68, 545.11], ["TopMetal1", 1079.68, 621.04], ["TopMetal1", 1079.68, 696.97], ["TopMetal1", 1079.68, 772.90], ["TopMetal1", 1079.68, 848.83], ["TopMetal1", 1079.68, 924.76], ["TopMetal1", 1079.68, 1000.69], ["TopMetal1", 1079.68, 1076.62], ["TopMetal1", 1079.68, 1152.55], ["TopMetal1", 1079.68, 1228.48], ["TopMetal1", 1079.68, 1304.41], ["TopMetal1", 1155.28, 13.60], ["TopMetal1", 1155.28, 89.53], ["TopMetal1", 1155.28, 165.46], ["TopMetal1", 1155.28, 241.39], ["TopMetal1", 1155.28, 317.32], ["TopMetal1", 1155.28, 393.25], ["TopMetal1", 1155.28, 469.18], ["TopMetal1", 1155.28, 545.11], ["TopMetal1", 1155.28, 621.04], ["TopMetal1", 1155.28, 696.97], ["TopMetal1", 1155.28, 772.90], ["TopMetal1", 1155.28, 848.83], ["TopMetal1", 1155.28, 924.76], ["TopMetal1", 1155.28, 1000.69], ["TopMetal1", 1155.28, 1076.62], ["TopMetal1", 1155.28, 1152.55], ["TopMetal1", 1155.28, 1228.48], ["TopMetal1", 1155.28, 1304.41], ["TopMetal1", 1230.88, 13.60], ["TopMetal1", 1230.88, 89.53], ["TopMetal1", 1230.88, 165.46], ["TopMetal1", 1230.88, 241.39], ["TopMetal1", 1230.88, 317.32], ["TopMetal1", 1230.88, 393.25], ["TopMetal1", 1230.88, 469.18], ["TopMetal1", 1230.88, 545.11], ["TopMetal1", 1230.88, 621.04], ["TopMetal1", 1230.88, 696.97], ["TopMetal1", 1230.88, 772.90], ["TopMetal1", 1230.88, 848.83], ["TopMetal1", 1230.88, 924.76], ["TopMetal1", 1230.88, 1000.69], ["TopMetal1", 1230.88, 1076.62], ["TopMetal1", 1230.88, 1152.55], ["TopMetal1", 1230.88, 1228.48], ["TopMetal1", 1230.88, 1304.41], ["TopMetal1", 1306.48, 13.60], ["TopMetal1", 1306.48, 89.53], ["TopMetal1", 1306.48, 165.46], ["TopMetal1", 1306.48, 241.39], ["TopMetal1", 1306.48, 317.32], ["TopMetal1", 1306.48, 393.25], ["TopMetal1", 1306.48, 469.18], ["TopMetal1", 1306.48, 545.11], ["TopMetal1", 1306.48, 621.04], ["TopMetal1", 1306.48, 696.97], ["TopMetal1", 1306.48, 772.90], ["TopMetal1", 1306.48, 848.83], ["TopMetal1", 1306.48, 924.76], ["TopMetal1", 1306.48, 1000.69], ["TopMetal1", 1306.48, 1076.62], ["TopMetal1", 1306.48, 1152.55], ["TopMetal1", 1306.48, 1228.48], ["TopMetal1", 1306.48, 1304.41], ["TopMetal1", 1382.08, 13.60], ["TopMetal1", 1382.08, 89.53], ["TopMetal1", 1382.08, 165.46], ["TopMetal1", 1382.08, 241.39], ["TopMetal1", 1382.08, 317.32], ["TopMetal1", 1382.08, 393.25], ["TopMetal1", 1382.08, 469.18], ["TopMetal1", 1382.08, 545.11], ["TopMetal1", 1382.08, 621.04], ["TopMetal1", 1382.08, 696.97], ["TopMetal1", 1382.08, 772.90], ["TopMetal1", 1382.08, 848.83], ["TopMetal1", 1382.08, 924.76], ["TopMetal1", 1382.08, 1000.69], ["TopMetal1", 1382.08, 1076.62], ["TopMetal1", 1382.08, 1152.55], ["TopMetal1", 1382.08, 1228.48], ["TopMetal1", 1382.08, 1304.41], ["TopMetal1", 1457.68, 13.60], ["TopMetal1", 1457.68, 89.53], ["TopMetal1", 1457.68, 165.46], ["TopMetal1", 1457.68, 241.39], ["TopMetal1", 1457.68, 317.32], ["TopMetal1", 1457.68, 393.25], ["TopMetal1", 1457.68, 469.18], ["TopMetal1", 1457.68, 545.11], ["TopMetal1", 1457.68, 621.04], ["TopMetal1", 1457.68, 696.97], ["TopMetal1", 1457.68, 772.90], ["TopMetal1", 1457.68, 848.83], ["TopMetal1", 1457.68, 924.76], ["TopMetal1", 1457.68, 1000.69], ["TopMetal1", 1457.68, 1076.62], ["TopMetal1", 1457.68, 1152.55], ["TopMetal1", 1457.68, 1228.48], ["TopMetal1", 1457.68, 1304.41], ["TopMetal1", 1533.28, 13.60], ["TopMetal1", 1533.28, 89.53], ["TopMetal1", 1533.28, 165.46], ["TopMetal1", 1533.28, 241.39], ["TopMetal1", 1533.28, 317.32], ["TopMetal1", 1533.28, 393.25], ["TopMetal1", 1533.28, 469.18], ["TopMetal1", 1533.28, 545.11], ["TopMetal1", 1533.28, 621.04], ["TopMetal1", 1533.28, 696.97], ["TopMetal1", 1533.28, 772.90], ["TopMetal1", 1533.28, 848.83], ["TopMetal1", 1533.28, 924.76], ["TopMetal1", 1533.28, 1000.69], ["TopMetal1", 1533.28, 1076.62], ["TopMetal1", 1533.28, 1152.55], ["TopMetal1", 1533.28, 1228.48], ["TopMetal1", 1533.28, 1304.41], ["TopMetal1", 1608.88, 13.60], ["TopMetal1", 1608.88, 89.53], ["TopMetal1", 1608.88, 165.46], ["TopMetal1", 1608.88, 241.39], ["TopMetal1", 1608.88, 317.32], ["TopMetal1", 1608.88, 393.25], ["TopMetal1", 1608.88, 469.18], ["TopMetal1", 1608.88, 545.11], ["TopMetal1", 1608.88, 621.04], ["TopMetal1", 1608.88, 696.97], ["TopMetal1", 1608.88, 772.90], ["TopMetal1", 1608.88, 848.83], ["TopMetal1", 1608.88, 924.76], ["TopMetal1", 1608.88, 1000.69], ["TopMetal1", 1608.88, 1076.62], ["TopMetal1", 1608.88, 1152.55], ["TopMetal1", 1608.88, 1228.48], ["TopMetal1", 1608.88, 1304.41], ["TopMetal1", 1684.48, 13.60], ["TopMetal1", 1684.48, 89.53], ["TopMetal1", 1684.48, 165.46], ["TopMetal1", 1684.48, 241.39], ["TopMetal1", 1684.48, 317.32], ["TopMetal1", 1684.48, 393.25], ["TopMetal1", 1684.48, 469.18], ["TopMetal1", 1684.48, 545.11], ["TopMetal1", 1684.48, 621.04], ["TopMetal1", 1684.48, 696.97], ["TopMetal1", 1684.48, 772.90], ["TopMetal1", 1684.48, 848.83], ["TopMetal1", 1684.48, 924.76], ["TopMetal1", 1684.48, 1000.69], ["TopMetal1", 1684.48, 1076.62], ["TopMetal1", 1684.48, 1152.55], ["TopMetal1", 1684.48, 1228.48], ["TopMetal1", 1684.48, 1304.41], ["TopMetal1", 1760.08, 13.60], ["TopMetal1", 1760.08, 89.53], ["TopMetal1", 1760.08, 165.46], ["TopMetal1", 1760.08, 241.39], ["TopMetal1", 1760.08, 317.32], ["TopMetal1", 1760.08, 393.25], ["TopMetal1", 1760.08, 469.18], ["TopMetal1", 1760.08, 545.11], ["TopMetal1", 1760.08, 621.04], ["TopMetal1", 1760.08, 696.97], ["TopMetal1", 1760.08, 772.90], ["TopMetal1", 1760.08, 848.83], ["TopMetal1", 1760.08, 924.76], ["TopMetal1", 1760.08, 1000.69], ["TopMetal1", 1760.08, 1076.62], ["TopMetal1", 1760.08, 1152.55], ["TopMetal1", 1760.08, 1228.48], ["TopMetal1", 1760.08, 1304.41], ["TopMetal1", 1835.68, 13.60], ["TopMetal1", 1835.68, 89.53], ["TopMetal1", 1835.68, 165.46], ["TopMetal1", 1835.68, 241.39], ["TopMetal1", 1835.68, 317.32], ["TopMetal1", 1835.68, 393.25], ["TopMetal1", 1835.68, 469.18], ["TopMetal1", 1835.68, 545.11], ["TopMetal1", 1835.68, 621.04], ["TopMetal1", 1835.68, 696.97], ["TopMetal1", 1835.68, 772.90], ["TopMetal1", 1835.68, 848.83], ["TopMetal1", 1835.68, 924.76], ["TopMetal1", 1835.68, 1000.69], ["TopMetal1", 1835.68, 1076.62], ["TopMetal1", 1835.68, 1152.55], ["TopMetal1", 1835.68, 1228.48], ["TopMetal1", 1835.68, 1304.41], ["TopMetal1", 1911.28, 13.60], ["TopMetal1", 1911.28, 89.53], ["TopMetal1", 1911.28, 165.46], ["TopMetal1", 1911.28, 241.39], ["TopMetal1", 1911.28, 317.32], ["TopMetal1", 1911.28, 393.25], ["TopMetal1", 1911.28, 469.18], ["TopMetal1", 1911.28, 545.11], ["TopMetal1", 1911.28, 621.04], ["TopMetal1", 1911.28, 696.97], ["TopMetal1", 1911.28, 772.90], ["TopMetal1", 1911.28, 848.83], ["TopMetal1", 1911.28, 924.76], ["TopMetal1", 1911.28, 1000.69], ["TopMetal1", 1911.28, 1076.62], ["TopMetal1", 1911.28, 1152.55], ["TopMetal1", 1911.28, 1228.48], ["TopMetal1", 1911.28, 1304.41]]
# End of feed points

# Partition-level bench: arming across a reset with the channel enabled, asynchronous reset at the outputs
[[extra_bench]]
top = "sarod_channel_tb"
files = ["tb/sarod_channel_tb.sv"]
plusargs = ["+test=frames", "+test=arming", "+test=reset", "+test=enable"]
