# Copy-done interrupt, IRQ and IRQ_EN bits 11:8, on placed spare groups

# Bit 8+n of the pending and enable registers, for channel n: pending flop and next state, enable flop and its
# write, and the read select. Groups 29, 30, 67 and 65 hold the pending bits beside the register file, 20, 19, 24
# and 26 the enable bits near the write data, and 22, 64, 23 and 27 the read multiplexers beside read_hold.
foreach {n pending enable read busy_next wdata} {
  0 29 20 22 _0010_ {access_wdata\[8\]}
  1 30 19 64 _0011_ {access_wdata\[9\]}
  2 67 24 23 _0012_ {access_wdata\[10\]}
  3 65 26 27 _0013_ {access_wdata\[11\]}
} {
  set bit [expr {8 + $n}]

  # mark the cycle in which copy_busy falls
  eco_connect spare_${pending}_inv_2 A "copy_busy\\\[$n\\\]"
  eco_connect spare_${pending}_inv_2 Y eco_copy_busy_n$n
  eco_connect spare_${pending}_nor2_1 A eco_copy_busy_n$n
  eco_connect spare_${pending}_nor2_1 B $busy_next
  eco_connect spare_${pending}_nor2_1 Y eco_copy_done$n

  # keep the pending bit unless a write of 1 clears it, and set it on copy done; A2 stays tied low
  eco_connect spare_${pending}_o21ai_1 A1 $wdata
  eco_connect spare_${pending}_o21ai_1 B1 eco_irq_write
  eco_connect spare_${pending}_o21ai_1 Y eco_irq_keep$bit
  eco_connect spare_${pending}_a21oi_1 A1 eco_irq_pending$bit
  eco_connect spare_${pending}_a21oi_1 A2 eco_irq_keep$bit
  eco_connect spare_${pending}_a21oi_1 B1 eco_copy_done$n
  eco_connect spare_${pending}_a21oi_1 Y eco_irq_pending_next_n$bit
  set inverter [expr {$n == 1 ? {spare_41_inv_2 A Y} : [list spare_${pending}_nand2_1 {A B} Y]}]
  lassign $inverter inverter_cell inverter_inputs inverter_output
  foreach input $inverter_inputs { eco_connect $inverter_cell $input eco_irq_pending_next_n$bit }
  eco_connect $inverter_cell $inverter_output eco_irq_pending_next$bit
  eco_connect spare_${pending}_flop D eco_irq_pending_next$bit
  eco_connect spare_${pending}_flop Q eco_irq_pending$bit

  # load the enable bit on a write of IRQ_EN
  eco_connect spare_${enable}_mux2_1 A0 $wdata
  eco_connect spare_${enable}_mux2_1 A1 eco_irq_enable$bit
  eco_connect spare_${enable}_mux2_1 S [expr {$n == 3 ? "_2670_" : "eco_enable_write_n"}]
  eco_connect spare_${enable}_mux2_1 X eco_irq_enable_next$bit
  set enable_flop [expr {$n == 1 ? "spare_64_flop" : "spare_${enable}_flop"}]
  eco_connect $enable_flop D eco_irq_enable_next$bit
  eco_connect $enable_flop Q eco_irq_enable$bit

  # select the pending or enable bit by address bit 2, and load it into read_hold on a read of either register
  eco_connect spare_${pending}_mux2_1 A0 eco_irq_pending$bit
  eco_connect spare_${pending}_mux2_1 A1 eco_irq_enable$bit
  eco_connect spare_${pending}_mux2_1 S eco_access_addr2
  eco_connect spare_${pending}_mux2_1 X eco_irq_read$bit
  set hold_d [[[$block findInst "u_regport.read_hold\\\[$bit\\\]\$_DFFE_PP_"] findITerm D] getNet]
  eco_connect spare_${read}_mux2_1 A0 [$hold_d getName]
  eco_connect spare_${read}_mux2_1 A1 eco_irq_read$bit
  eco_connect spare_${read}_mux2_1 S eco_irq_read_load
  eco_connect spare_${read}_mux2_1 X eco_read_hold_next$bit
  eco_connect "u_regport.read_hold\\\[$bit\\\]\$_DFFE_PP_" D eco_read_hold_next$bit
}

# Decode a write of IRQ from the register file's own terms, whose nand2 already drives eight loads; A2 stays low
eco_connect spare_26_o21ai_1 A1 _2641_
eco_connect spare_26_o21ai_1 B1 _2645_
eco_connect spare_26_o21ai_1 Y eco_irq_write_n
eco_connect spare_26_inv_2 A eco_irq_write_n
eco_connect spare_26_inv_2 Y eco_irq_write

# Carry the IRQ_EN write select west, and address bit 2 to the four read selects
eco_connect spare_24_buf_2 A _2670_
eco_connect spare_24_buf_2 X eco_enable_write_n
eco_connect spare_41_buf_2 A {access_addr\[2\]}
eco_connect spare_41_buf_2 X eco_access_addr2

# Load read_hold from the new bits on a completed read of IRQ or IRQ_EN. The offset selects _2645_ and _2668_ leave
# out the global register decode, which is _2610_ and _2609_ (the nor2 _2634_ of their inverses already drives
# eight loads), so the read select is the global decode with either offset; B1 of the a21oi stays low.
eco_connect spare_41_nor2_1 A _2645_
eco_connect spare_41_nor2_1 B _2668_
eco_connect spare_41_nor2_1 Y eco_irq_select_n
eco_connect spare_26_a21oi_1 A1 _2610_
eco_connect spare_26_a21oi_1 A2 _2609_
eco_connect spare_26_a21oi_1 Y eco_global_hit_n
eco_connect spare_26_nor2_1 A eco_global_hit_n
eco_connect spare_26_nor2_1 B eco_irq_select_n
eco_connect spare_26_nor2_1 Y eco_irq_read_select
eco_connect spare_24_inv_2 A eco_irq_read_select
eco_connect spare_24_inv_2 Y eco_irq_read_select_n
eco_connect spare_22_nor2_1 A net5419
eco_connect spare_22_nor2_1 B eco_irq_read_select_n
eco_connect spare_22_nor2_1 Y eco_irq_read_load

# Add the four new terms to the core interrupt level; A2 of the o21ai and B1 of the a21oi cells stay low
eco_connect spare_38_nand2_1 A eco_irq_pending_next8
eco_connect spare_38_nand2_1 B eco_irq_enable_next8
eco_connect spare_38_nand2_1 Y eco_irq_term_n8
eco_connect spare_41_nand2_1 A eco_irq_pending_next9
eco_connect spare_41_nand2_1 B eco_irq_enable_next9
eco_connect spare_41_nand2_1 Y eco_irq_term_n9
eco_connect spare_38_a21oi_1 A1 eco_irq_pending_next10
eco_connect spare_38_a21oi_1 A2 eco_irq_enable_next10
eco_connect spare_38_a21oi_1 Y eco_irq_term_n10
eco_connect spare_26_nand2_1 A eco_irq_pending_next11
eco_connect spare_26_nand2_1 B eco_irq_enable_next11
eco_connect spare_26_nand2_1 Y eco_irq_term_n11
eco_connect spare_38_o21ai_1 A1 eco_irq_term_n8
eco_connect spare_38_o21ai_1 B1 eco_irq_term_n9
eco_connect spare_38_o21ai_1 Y eco_irq_copy_low
eco_connect spare_41_o21ai_1 A1 eco_irq_term_n10
eco_connect spare_41_o21ai_1 B1 eco_irq_term_n11
eco_connect spare_41_o21ai_1 Y eco_irq_copy_high
eco_connect spare_38_nor2_1 A eco_irq_copy_low
eco_connect spare_38_nor2_1 B eco_irq_copy_high
eco_connect spare_38_nor2_1 Y eco_irq_copy_none
eco_connect spare_38_inv_2 A _0000_
eco_connect spare_38_inv_2 Y eco_irq_level_n
eco_connect spare_41_a21oi_1 A1 eco_irq_level_n
eco_connect spare_41_a21oi_1 A2 eco_irq_copy_none
eco_connect {u_regfile.irq$_DFF_PN0_} D eco_irq_next
eco_connect spare_41_a21oi_1 Y eco_irq_next

# Clock each new flop from a branch off the tree level above the full leaves
foreach {group parent flops} {
  29 clknet_5_30__leaf_clock_top_regs {29}
  30 clknet_5_16__leaf_clock_top_regs {30}
  67 clknet_5_16__leaf_clock_top_regs {67}
  65 clknet_5_18__leaf_clock_top_regs {65}
  26 clknet_5_25__leaf_clock_top_regs {26}
  20 clknet_5_12__leaf_clock_top_regs {20 64}
  27 clknet_5_7__leaf_clock_top_regs {24}
} {
  eco_connect spare_${group}_buf_2 A $parent
  eco_connect spare_${group}_buf_2 X eco_clock$group
  foreach flop $flops { eco_connect spare_${flop}_flop CLK eco_clock$group }
}

# Reset each new flop from a branch of the synchronized core reset with room
eco_connect spare_38_buf_2 A net5818
eco_connect spare_38_buf_2 X eco_core_reset
foreach {flop net} {29 net5813 30 net5813 67 eco_core_reset 65 eco_core_reset 20 net5880 64 net5834 24 net5823 26 net5817} {
  eco_connect spare_${flop}_flop RESET_B $net
}

# Stitch the new flops into the chain between irq_pending[0] and irq_enable[3], with a buffer on the way back
foreach {flop scan_enable scan_in} {
  67 net6893 {u_regfile.irq_pending\[0\]}
  29 net6893 eco_irq_pending10
  30 net6893 eco_irq_pending8
  65 net6889 eco_irq_pending9
  26 net6889 eco_irq_pending11
  24 net6854 eco_irq_enable11
  20 net6803 eco_irq_enable10
  64 net6787 eco_irq_enable8
} {
  eco_connect spare_${flop}_flop SCE $scan_enable
  eco_connect spare_${flop}_flop SCD $scan_in
}
eco_connect spare_19_buf_2 A eco_irq_enable9
eco_connect spare_19_buf_2 X eco_scan_return
eco_connect {u_regfile.irq_enable\[3\]$_DFF_PN0_} SCD eco_scan_return
