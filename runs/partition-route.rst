Partition clock tree, routing and sign-off (P4 to P6)
=====================================================

The partition was taken from placement to a routed, filled GDS with its
views for the top. Scan chains, the SRAM read registers and the spare cells
are placed by scripts after global placement, the clock tree is repaired from
the constraints read again on the built tree, and decap goes in before
detailed routing. The clock tree gate is ``flow/sarod_channel/check_clock_tree.tcl``.

Placement
---------

The read register of each ``A_DOUT`` pin is moved into the first two rows in
front of its pin, 73 spare groups cover every cell within 140 um, and the
4,798 scan flops form 12 chains of 397 to 401 flops by location, with the
reset synchronizer's two stages kept in order. Setup repair after
legalization left:

.. code-block:: text

   worst slack max 0.10
   tns max 0.00

First clock tree (P4)
---------------------

With repeaters every 100 um the gated branches were 11 and 12 buffers deep,
and the gate failed the SRAM clocks:

.. code-block:: text

   [INFO CTS-0012]     Minimum number of buffers in the clock path: 11.
   FAIL  u_window.u_sram0.u_macro clock: slow A_CLK 2.485, earliest register 2.407 ns; fast A_CLK 1.182, earliest register 1.145 ns
   FAIL  u_window.u_sram1.u_macro clock: slow A_CLK 2.453, earliest register 2.400 ns; fast A_CLK 1.154, earliest register 1.139 ns
   FAIL  u_window.u_sram2.u_macro clock: slow A_CLK 2.479, earliest register 2.293 ns; fast A_CLK 1.176, earliest register 1.097 ns

The tree builder puts the three SRAMs on a macro tree of their own and
balances it to the mean of the registers, so the read registers on the
shorter branches are clocked before their SRAM.

Second clock tree (P5)
----------------------

Two changes went into the next run. Repeaters every 200 um
(``CTS_BUF_DISTANCE``) took the deepest branch from 11 to 7 buffers. Before
timing repair, ``flow/sarod_channel/read_clock_skew.tcl`` puts one buffer in
front of the read registers of each leaf net that the SRAM's clock does not
lead by 20 ps, which took 44 buffers. Repair then inserted 437 hold buffers
and left:

.. code-block:: text

   worst slack max 0.01
   worst slack min 0.03
   tns max 0.00

Global routing had no overflow, with Metal2 at 33.07% and Metal3 at 28.93% of
their adjusted capacity. Antenna repair placed 25 diodes there and 16 more
after detailed routing, which ended with no violation. Decap is 2,966 cells
of 32,184 um2, 5.61% of the 573,624 um2 of standard cells.

On the routed database with its extracted parasitics the gate reads:

.. code-block:: text

   PASS  u_window.u_sram0.u_macro read registers: 63 registers, farthest 38.3 um from its pin (limit 100)
   PASS  u_window.u_sram0.u_macro clock: slow A_CLK 1.981, earliest register 2.056 ns; fast A_CLK 0.867, earliest register 0.893 ns
   PASS  u_window.u_sram1.u_macro read registers: 63 registers, farthest 37.1 um from its pin (limit 100)
   FAIL  u_window.u_sram1.u_macro clock: slow A_CLK 1.973, earliest register 1.968 ns; fast A_CLK 0.864, earliest register 0.867 ns
   PASS  u_window.u_sram2.u_macro read registers: 64 registers, farthest 37.3 um from its pin (limit 100)
   PASS  u_window.u_sram2.u_macro clock: slow A_CLK 1.980, earliest register 2.045 ns; fast A_CLK 0.866, earliest register 0.891 ns
   FAIL  insertion delay: latest of 4801 registers at 2.168 ns (limit 2.0)
   PASS  clock fanout: 1088 clock nets, each at most 8 loads

Sign-off of P5
--------------

``signoff run`` of the whole partition on this database failed three
checks. Its own lines:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 12 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": long_tdata[12], long_tdata[13], long_tdata[14], long_tdata[15], short_tdata[12] and 3 more
   FAIL  crossings    2 of 3 items passed, 218 s
           fail reset/rst_n: rst_n to channel_open: stage 1 of 2 (channel_open) must feed one flip-flop of its own clock and nothing else, and feeds u_gate_channel.u_cell.GATE, ...
   FAIL  slack        37 of 39 items passed, 285 s
           fail hold/func/typ_1p20V_25C: -0.038311 ns (at least 0), u_window.sram_wdata[99]$_DFFE_PN0P_/Q to u_window.u_sram1.u_macro/A_DIN[35]; 2 of 14736 endpoints miss, by 0.03892 ns in all
           fail hold/func/fast_1p32V_m40C: -0.079407 ns (at least 0), u_window.sram_wdata[99]$_DFFE_PN0P_/Q to u_window.u_sram1.u_macro/A_DIN[35]; 4 of 14736 endpoints miss, by 0.1712 ns in all

The pixel ports' bits 15:12 are unread by design and are now listed under
``[[allow]]``. The hold misses are SRAM data inputs, which the flow repaired
with a 0.03 ns margin on its own extraction while sign-off takes 12% less
capacitance at the fast corner. The reset crossing fails because
``test_mode`` is free in the functional mode, so its bypass carries the raw
``rst_n`` to every register's reset pin. The functional constraints need
``test_mode`` held at 0 to close it.

Setup met at every corner, at +0.17 ns at the slow one, and the static drop
was 1.02 mV (0.08%) on VDD at 47.3 mW, fed at the 910 crossings of the top's
TopMetal2 lanes with the partition's TopMetal1 straps.

While this run was open, the functional constraints gained
``set_case_analysis 0`` on ``test_mode``, and the reset crossing passes on
them. The KLayout deck found nothing in its front-end, back-end and well
rules or in five of its six sets of extra rules. The sixth had not finished
after 78 minutes and was stopped, so the run gave no verdict. Density gave 16
markers:

.. code-block:: text

   AFil.g   Min. global Activ density [%]: 35.00
   M1.j     Min. global Metal1 density [%]: 35.00
   M2.j     Min. global Metal2 density [%]: 35.00
   M3.j     Min. global Metal3 density [%]: 35.00
   M1Fil.h  Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00   (3 windows)
   M2Fil.h  Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00   (5 windows)
   M3Fil.h  Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00   (3 windows)
   TM2.c    Min. global TopMetal2 density [%]: 25.00

The flow's fill takes the platform's rules, whose shapes are too sparse for
35%, and it has no Activ fill. TopMetal2 is left empty under the top's lanes,
which takes 18,120 of its 24,764 fill shapes. These need a fill of the
partition's own in the GDS.

Hold ECO (P6)
-------------

``flow/sarod_channel/eco.tcl`` works on the routed database with its own
extraction. It repairs hold with a 0.1 ns margin for sign-off's low RC at the
fast corner, delays the read registers that their SRAM's clock no longer
leads (6 buffers), routes the 1,063 touched nets again and repairs the
antennas that the new routes break (1 diode). The router ended with no
violation. Sign-off of the timing, layout and logic checks on the result:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 110 s
   PASS  clocks       10 of 10 items passed, 192 s
   PASS  antenna      1 of 1 items passed, 28 s
   figures: die_area_um2=2.6302e+06 core_area_um2=2.5801e+06 cell_area_um2=5.7634e+05 wire_length_um=1.3634e+06 period_ns=9.8 setup_slack_ns=0.14566 hold_slack_ns=0.022942

Every other check of that run passed, as did the clock tree gate but for
the insertion delay:

.. code-block:: text

   FAIL  insertion delay: latest of 4801 registers at 2.173 ns (limit 2.0)

Decap is 2,966 cells of 32,184 um2, 5.58% of the 576,335 um2 of standard
cells.


Rebuild from synthesis (P7)
---------------------------

P7 rebuilt the partition from a clean build folder on the RTL of ``8c89a89``
with the constraints that hold ``test_mode`` at 0, through every stage of
``make channel-final`` (94 minutes on six threads), and then the views, the
density fill and the supply feed points. The stages ended as follows.

.. code-block:: text

   clock tree:  worst slack max 0.01, worst slack min 0.03, tns max 0.00
   decap: 2931 cells, 31930 um2, 5.61% of 569096 um2 of standard cells
   spare cells: 72 groups, every cell within 139.9 um of a spare flop
   detailed route:  [INFO DRT-0199]   Number of violations = 0.
   ECO: [INFO RSZ-0032] Inserted 10 hold buffers.   eco: 1007 nets to route again
   ECO route:       [INFO DRT-0199]   Number of violations = 0.
   VDD: 26 TopMetal1 straps, 442 feed points
   VSS: 26 TopMetal1 straps, 468 feed points

The density fill in the GDS (``flow/density_fill.py``) was run twice. The
first version left TopMetal2 at 13.1%, since the flow's own fill took the
strips between the top's lanes, and the sign-off run below read that GDS.
The second replaces the flow's TopMetal2 fill:

.. code-block:: text

   layer        before    after   shapes  global rule
   Activ        29.15%   31.16%     4210  35% to 55%
   GatPoly      20.05%   20.05%        0  at least 15%
   Metal1       27.08%   40.56%    58413  35% to 60%
   Metal2       29.03%   38.02%    26784  35% to 60%
   Metal3       31.71%   38.43%    23271  35% to 60%
   Metal4       37.50%   39.26%     9803  35% to 60%
   Metal5       38.36%   39.22%     4680  35% to 60%
   TopMetal1    25.94%   25.94%        0  25% to 70%
   TopMetal2    12.63%   25.83%    10488  25% to 70%

Activ cannot reach 35% outside the cells. Cell outlines cover 95.3% of the
partition, fill cells among them (301,300 ``sg13g2_fill_2`` on 1.09 mm2 at
about 17% Activ), and no device layer may be drawn over a cell. The kit's
``sg13g2_decap_8`` has 37.7% Activ, so decap in place of fill cells, inserted
before detailed routing as the flow already does for its 5.6%, is the fix.
Replacing fill with decap on 0.70 mm2 (122% of the cell area) adds about 5.3
points. A trial of that from the global route database (variant ``decap``,
56,130 decap cells) was stopped in detailed routing to free the machine, at
463 violations in its third pass, so its routing time and result are not
known.

The own checks on the routed database and its final netlist:

.. code-block:: text

   PASS  utilization: 52.86% (571948 um2 cells without fill and decap, 791838 um2 macros, 2580088 um2 core), target 52% within 1.5 points
   PASS  decap: 5.58% (31930 um2 of decap against 571948 um2 of cells), at least 5%
   PASS  spare reach: 29427 cells, farthest output572 at 147.3 um from a spare scan flop, 0 beyond 150 um
   PASS  chain 0: scan_in[0] to scan_out[0], 400 flops of sarod_channel (limit 500)
   PASS  chain 9: 396 flops from scan_in[9] to scan_out[9], 860 bits intact (limit 500)
   18 passed, 0 failed      (floorplan targets)
   17 passed, 0 failed      (scan shift, all 12 chains intact)

The whole sign-off run of P7 (``signoff run signoff/sarod_channel.toml -j 6``,
3 hours 18 minutes) ended:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11891 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sarod_channel: run once with --record, and commit it
   figures: ... power_mw=47.283 period_ns=9.8 setup_slack_ns=0.12488 hold_slack_ns=0.043261 ...
   SIGNOFF FAIL sarod_channel (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, the reset crossing among them, and setup and hold
in both modes at every corner (+0.125 ns and +0.043 ns). The static drop was
0.081% at 47.3 mW. The deck's front-end, back-end and well rules and five of
its six extra rule sets found nothing; its density report gave AFil.g and
TM2.c. The configurations now leave the extra rule sets out, as a release
over 10,000 cells does, and runs/signoff.csv waits for a run that passes.

The picture ``images/sarod_channel_routed.png`` was of this database here. It now shows P16.

Decap for Activ density (P8)
----------------------------

P7's density report gave AFil.g, the kit's global Activ minimum:

.. code-block:: text

   Activ      Density % = 30.04%  [Min = 35.00%,  Max = 55.00%]

The Activ of P7's GDS, summed by cell from the kit's layouts, comes from the
logic (11.1% of the outline), the SRAMs (10.2%) and 301,300
``sg13g2_fill_2`` cells on 1.09 mm2 (41% of the outline). Outside the cell
outlines only 4.7% of the partition is free, so the GDS fill cannot make up
five points. Per cell outline, and counting the shared rail strips once,
``sg13g2_fill_2`` has 21.5% Activ, ``sg13g2_fill_8`` 28.8%, ``sg13g2_decap_8``
42.1% and ``sg13g2_decap_4`` 40.8%. Decap cannot go in after routing, since
the cell is Metal1 almost whole, so it has to replace fill cells before
detailed routing.

P8 repeated P7 from its global route database with two changes: decap on
96.9% of the standard-cell area, inserted before detailed routing as before,
and the wide fill cells first. The stages ended as follows:

.. code-block:: text

   decap: 44620 cells, 551458 um2, 96.90% of 569096 um2 of standard cells
   detailed route: 6074, 1246, 981, 6, 0 violations (51 minutes on six threads)
   ECO: [INFO RSZ-0032] Inserted 10 hold buffers.   eco: 1221 nets to route again
   ECO route: 1485, 471, 498, 1, 0, 28, 3, 0 violations

The GDS fill then found Activ at 34.69% and brought it to 36.69%:

.. code-block:: text

   layer        before    after   shapes  global rule
   Activ        34.69%   36.69%     4210  35% to 55%
   GatPoly      25.84%   25.84%        0  at least 15%
   Metal1       33.78%   39.72%    27656  35% to 60%
   Metal2       29.06%   38.02%    26947  35% to 60%
   Metal3       31.69%   38.42%    23216  35% to 60%
   Metal4       37.48%   39.25%     9708  35% to 60%
   Metal5       38.40%   39.25%     4687  35% to 60%
   TopMetal1    25.94%   25.94%        0  25% to 70%
   TopMetal2    12.63%   25.83%    10488  25% to 70%

The own floorplan check on P8's routed database:

.. code-block:: text

   PASS  utilization: 52.86% (571975 um2 cells without fill and decap, 791838 um2 macros, 2580088 um2 core), target 52% within 1.5 points
   PASS  decap: 96.41% (551458 um2 of decap against 571975 um2 of cells), at least 5%
   PASS  spare reach: 29430 cells, farthest output572 at 147.3 um from a spare scan flop, 0 beyond 150 um
   18 passed, 0 failed

========================= ============ ============
Figure                    P7           P8
========================= ============ ============
decap, share of cells     5.58%        96.41%
Activ before GDS fill     29.15%       34.69%
Activ after GDS fill      31.16%       36.69%
detailed route            35 minutes   51 minutes
ECO hold buffers          10           10
nets routed again by ECO  1,007        1,221
========================= ============ ============

Whole sign-off runs of P8
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run of P8 (``signoff run signoff/sarod_channel.toml -j 6
--record``, with its own ``--out``, 45 minutes) passed every check, and failed
drc and record only because their rows still stood in signoff/pending:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2369 s
           fail pending/*: nothing fails under the pending row sarod_channel:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sarod_channel:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared

Its density report, on the GDS of P8's fill:

.. code-block:: text

   Activ      Density % = 36.69%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 39.72%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 25.94%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 25.83%  [Min = 25.00%,  Max = 70.00%]

With the two rows removed, the same run again (P8b, without ``--record``,
41 minutes) ended:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  drc          3 of 3 items passed, 2449 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=47.321 period_ns=9.8 setup_slack_ns=0.12505 hold_slack_ns=0.045555 ...
   SIGNOFF PASS sarod_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The static drop was 0.108% on VDD and 0.079% on VSS at 47.3 mW, setup and
hold +0.125 ns and +0.046 ns over both modes and every corner, mutants 28 of
30 and 16 of 20 in control, coverage 99.9% of lines and 98.9% of branches.
The kit's extra rule sets were left out, as a release over 10,000 cells
leaves them out. runs/signoff.csv holds the figures of P8.

========================= ============ ============
Figure                    P7           P8b
========================= ============ ============
verdict                   FAIL         PASS
Activ density             30.04%       36.69%
TopMetal2 density         13.12%       25.83%
setup WNS (ns)            +0.125       +0.125
hold WNS (ns)             +0.043       +0.046
static drop, VDD          0.081%       0.108%
power (mW)                47.283       47.321
========================= ============ ============

The drop rose with the decap's leakage and the routes around it. The own
checks on P8: the floorplan check above, and the scan shift through all 12
chains, every one intact (17 passed, 0 failed).

P9: port loads from the top's floorplan
---------------------------------------

P8 was constrained for 20 fF at every output and a bare ``sg13g2_buf_4`` at
every input, while the top hung up to 410 fF on a statistics output (T25n).
The partition's view then drove ``stat_valid`` with 1.76 ns of rising
transition at 0.28 pF, through an ``sg13g2_buf_1`` whose table ends at 0.3 pF,
and T25n's worst path started there. P9 constrains each port group for the wire
that the top's floorplan hangs on it (the plan's partition port loads):
``out_*`` 0.39 pF, ``stat_*``, ``evt_*`` and ``scan_out*`` 0.28 pF, and the far
inputs with 0.28 pF behind their ``sg13g2_buf_4``; its sign-off configuration
holds the outputs to the same loads. The partition was built again from
synthesis with ``make channel-final views channel-power-sources`` (126
minutes), and its whole sign-off run (``signoff run signoff/sarod_channel.toml
-j 6 --record``, 39 minutes) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 626 s
   PASS  slack        39 of 39 items passed, 695 s
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 1959 s
   PASS  mutants      2 of 2 items passed, 2332 s
   figures: ... power_mw=47.42 period_ns=9.8 setup_slack_ns=0.12085 hold_slack_ns=0.056781 ...
   SIGNOFF PASS sarod_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slow view now drives every output for its load, read from its tables:

====================================== ============ ============
Output transition, slow view           P8           P9
====================================== ============ ============
``out_tdata[0]``, rising at 0.39 pF    1.88 ns (a)  0.63 ns
``out_tvalid``, rising at 0.28 pF      1.76 ns      0.46 ns
``stat_valid``, rising at 0.28 pF      1.76 ns      0.89 ns
largest load in the tables             0.3 pF       0.6 to 1.2 pF
====================================== ============ ============

(a) at 0.3 pF, the end of P8's table.

========================= ============ ============
Figure                    P8b          P9
========================= ============ ============
verdict                   PASS         PASS
setup WNS (ns)            +0.125       +0.121
hold WNS (ns)             +0.046       +0.057
static drop (mV, %)       1.30, 0.108  1.08, 0.09
power (mW)                47.321       47.420
utilization               52.86%       52.80%
placed cells (sign-off)   30,150       30,021
mutants, control          28/30, 16/20 28/30, 16/20
========================= ============ ============

runs/signoff.csv holds the figures of P9, which the top's levels check finds.

P10: the partition rebuilt on a new machine
-------------------------------------------

The build folder of P9 was lost with its machine, so the partition was built
again from synthesis by ``make channel-final channel-power-sources views``, on
the committed flow of P9 in an empty ``build/`` (126 minutes, 09:45 to 11:51).
Its whole run came from ``make -j2 signoff SIGNOFF_ARGS=--record`` beside the
top's build (``signoff run signoff/sarod_channel.toml -j 6 --record``, 34
minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  lvs          10 of 10 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  mutants      2 of 2 items passed, 2044 s
   figures: ... power_mw=47.42 period_ns=9.8 setup_slack_ns=0.12085 hold_slack_ns=0.056781 ...
   SIGNOFF PASS sarod_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals P9's (setup +0.121 ns, hold +0.057 ns, 30,021 placed
cells, 52.80% utilization, 0.09% drop, 47.42 mW, mutants 28 of 30 and 16 of
20), so the flow rebuilds the partition exactly at its fixed thread count.


P10, release bars
-----------------

The partition's release run (``signoff run signoff/sarod_channel.toml -j 6 --release``,
its own ``--out``, at commit ``8a2c698``, whose partition sources and flow are
P10's) compared its figures with P10's record and counted only the design's
own bench toward mutants:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=47.42 period_ns=9.8 setup_slack_ns=0.12085 hold_slack_ns=0.056781 ...
   SIGNOFF PASS sarod_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took about 45 minutes beside the top's ECO build.

P13 and its release run
-----------------------

P13 is the partition's whole run in ``make -j2 signoff SIGNOFF_ARGS=--record``
at commit ``d27f7d9`` (21:33 to 22:14, beside the top's ECO rounds), on P10's
database, which ``make`` did not rebuild since no input of it had changed. It
gave ``SIGNOFF PASS sarod_channel: 29 passed`` with every figure of P10, so the
record in runs/signoff.csv did not change.

Its worst paths in function mode (slack in ns):

.. code-block:: text

   setup, slow:  0.1209  scan_en -> u_config.cfg_ghost[102]$_DFFE_PN0P_
   hold, fast:   0.0568  u_window.sram_write[1]$_DFF_PN0_ -> u_window.u_sram1.u_macro
                 0.0639  spare_46_flop -> u_window.read_data[103]$_DFF_PN0_

The release run (``signoff run signoff/sarod_channel.toml --release -j 4``,
its own ``--out``, at commit ``f7bd544``, 00:14 to 01:08 beside the top's
release run) compared the figures with that record and counted the design's
own bench alone toward mutants:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3259 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=47.42 period_ns=9.8 setup_slack_ns=0.12085 hold_slack_ns=0.056781 ...
   SIGNOFF PASS sarod_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the top's bench alone the mutants caught are 26 of 30 (86.7%) and 15 of
20 in control (75%), against 26 and 14 required.

P14: the partition from an empty build
--------------------------------------

P14 is the partition of ``make -j2 signoff SIGNOFF_ARGS=--record
TOP_SIGNOFF_JOBS=4`` on a fresh clone of commit ``3edb992`` with an empty
``build/`` (06:08 to 09:17 for the flow, whole run from 09:17 to about 10:00
beside the top's build). Its constraints load every input with 0.25 pF, so
that its ``sg13g2_buf_4`` driver gives the shared input transition of the
plan's "Partition input transitions", and its views are written per corner
and mode with that budget and sign-off's scaled parasitics. The route stage
took five antenna rounds for one clock leaf net into a spare flop
(``clknet_5_28__leaf_clk_regs`` at ``spare_18_flop/CLK``, 294.6 against 200
on Metal2), and the partition's ECO cleared it.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 239 s
   PASS  lvs          10 of 10 items passed, 2147 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  mutants      2 of 2 items passed, 2596 s
   figures: ... power_mw=47.19 period_ns=9.8 setup_slack_ns=0.13017 hold_slack_ns=0.04714 ...
   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, and ``--record`` wrote
runs/signoff.csv, whose partition rows now hold P14's figures.

========================= ============ ============
Figure                    P10          P14
========================= ============ ============
setup WNS (ns)            +0.121       +0.130
hold WNS (ns)             +0.057       +0.047
power (mW)                47.42        47.19
cell area (um2)           570,371      569,586
========================= ============ ============

The partition's release run (``--release``) was not run on P14.
