# Channel partition, input transitions at its pins

# Earliest and latest edge at each corner, in ns, by port group. Data inputs see an sg13g2_buf_4 through 0.25 pF at
# the latest and through the pin alone at the earliest. The clock pin sees the trunk's end through 0.05 pF. The
# partition's views are written with these edges, and carry the latest as max_transition, which the top's repair holds.
set port_transitions {
  {long_* short_* cfg_* scan_in* scan_en test_mode rst_n} {slow {0.03 0.40} typ {0.02 0.26} fast {0.02 0.17}}
  {clk}                                                     {slow {0.03 0.10} typ {0.02 0.07} fast {0.02 0.05}}
}
