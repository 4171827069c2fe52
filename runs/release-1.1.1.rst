Release 1.1.1 runs (P20 to P22, T50 to T54)
===========================================

Release 1.1.1 mends two defects of release 1.1 in the RTL (commit
``6ea6ebe``): the register port took a completion that a core reset had
cancelled, and the input capture judged the end of a frame's last short row
from the long row count, which the next frame's long ``tuser`` resets. Both
levels are laid out again. Each run below is ``make -j2 signoff
TOP_SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on a fresh clone with ``build/``
linked to a new, empty folder, on the 15-core machine. Times are UTC on
2026-12-24.

P20 and T50: the first layout of the mended RTL
-----------------------------------------------

The run started at 05:37:39 on a clone of ``6ea6ebe``. Before either level's
sign-off run began, the clone was moved forward to ``b7fa7f2``, whose changes
after ``6ea6ebe`` are to the bench, its run lists, the documents and the
pending list, none of them an input of the flow. The partition's flow wrote
its views at about 06:35 and the top's filled GDS at about 07:45. CI ran
beside it.

.. code-block:: text

   SIGNOFF FAIL sarod_channel (not signed off): 27 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

P20's one failure:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 29344 loaded nets have no or partial parasitics (unrouted or open?): spare_15_low

The router had reported no violation, and the routing, LVS and DRC checks
passed. The net is the tie-low of spare group 15. In the sign-off
extraction its resistor network had two parts: five pins of
``spare_15_o21ai_1`` and ``spare_15_nand2_1`` were cut off from the tie cell.
The stage database 5_3_fillcell's own extraction showed the same split, and
OpenSTA's ``report_parasitic_annotation`` lists it as the one partially
annotated driver. Routing the net again in the partition's ECO (its wire
destroyed, the net marked for the global router, detailed route) gave the same
wiring and the same split: several paths meet at (1134.72, 300.72) um on the
Metal1 pin of ``spare_15_o21ai_1/A2``, and the extractor joined the branch from
above to a node of its own there. Written again as one tree of paths joined at
junctions, with the same segments, vias and patches, the net extracts whole.
The flow now does this after each level's last routing ECO for every driver
that the extraction leaves partially annotated (``flow/partial_nets.tcl``,
``flow/split_wires.py``, commit ``323155f``). The script reads each rewritten
wire back and stops unless its shapes equal the old ones. A copy that drops
one segment stopped with ``split_wires: spare_15_low lost 1 and gained 0
shapes``.

Apart from that, P20 passed with setup +0.219 ns, hold +0.050 ns, 29,940
placed cells, 52.75% utilization and 0.0915% static drop. Its outline is
1,980.96 x 1,326.78 um, 1.44 um narrower than release 1.1's, from the
synthesized area.

T50's whole run ended with these failures:

.. code-block:: text

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_spine.out_tdata[10]$_DFF_P_.CLK
   fail clocks: 1 of 1187 registers' clocks and edges differ from the synthesised netlist: u_spine.out_tdata[10]
   fail slew/func/slow_1p08V_125C: 3 pins over; worst _6061_/A2 2.81 ns (at most 2.507), place5243/A 2.621 ns (at most 2.507)
   fail port_skew/func/slow_1p08V_125C/clk: 0.73091 ns (at most 0.5), u_spine.out_tdata[60]$_DFF_P_/CLK at 4.862, mean 4.131; 7 of 104 port registers over
   error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: cycle 8895: ERROR channel 0 frame 0 row 0 column 3: expected 0x01d70, got 0x01970

The failures of structure, equiv, rtl, constrained and gatesim, and the errors
of power and ir, all come from ``u_spine.out_tdata[10]``, whose clock pin had
no net from the tree step on. The clock trunk script moves the top's registers
that the placer leaves in the row channel down into the strip. In T50 three
spine registers stood in one column there (``out_tdata[10]``, ``[11]`` and
``[14]`` at x 4,040.16 um), so the move put all three on one point, and the
tree builder left one of them without a clock. The script now legalizes the
moved registers before the tree is built (commit ``fa64d11``). On T50's
placed database that put them on three rows.

The two slew misses had different causes. ``place5731``, a buf_16 after the
first round's sizing, drove 1.24 pF over 1.55 mm to ``_6061_/A2``, and each
later round reported that the pin stayed over its limit. ``_6212_`` drove
``place5243`` over a wire that only the third round's full route made, which
no round read. The round script now puts a second buf_16 halfway along such a
wire, and a last stage (5_7_eco) repairs from the third round's extraction and
routes only the nets that it changes (commits ``9776433`` and ``f0c221f``).
Tested on T50's third-round database, that stage put a buf_16 halfway to
``_6061_/A2`` and one behind ``_6212_``, changed 22 nets, routed 15 again with
no violation left, and its extraction showed no slew or capacitance violator
and worst slack +0.70 ns (setup) and +0.24 ns (hold) at the slow corner
alone. The port skew miss at ``u_spine.out_tdata[60]`` lies on the east margin
tree that the unclocked register shared, and was left to the next run.

P21 and T51: the release run
----------------------------

The run started at 07:16:01 on a clone of ``323155f`` (the flow step for
partly extracted nets). The clone was moved forward to ``fa64d11`` (the trunk
script's legalization) before the top's tree step, and to ``f0c221f`` (the
ECO rounds' halfway buffer and the last stage) before the top's ECO rounds.
Between ``323155f`` and ``f0c221f`` only the top's tree and ECO scripts,
``flow/top.mk`` and documents change, so the partition's flow is that of
``f0c221f``. The top's first ECO round then stopped at 08:26 on
``ECO_ROUTE_ALL``, which the running make had not read from the new
``flow/top.mk``. At 09:00:23 the top was built again from that clone by
``make`` of its filled GDS, which took it again from the tree step, followed
by its whole sign-off run with ``-j 4 --record`` at 10:02 (ended 10:41:43).
The partition's whole run was not repeated.

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL sarod_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

P21 equals P20 in every figure, and its flow rewrote ``spare_15_low`` (``22
segments cut at 1 joints, 26 vias, 10 patches``), which then extracted whole.
In T51 the trunk script's legalization gave every spine register a clock, and
the last ECO stage changed 12 nets and routed 4 again. No net was left partly
extracted at the top. The one failing check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.70759 ns (at most 0.5), u_spine.out_tdata[11]$_DFF_P_/CLK at 4.839, mean 4.131; 2 of 105 port registers over
   fail slew/func/typ_1p20V_25C: 177.08 ps (at most 150), u_stats.record_luma[5]$_DFFE_PP_/CLK; 3 of 1187 pins over

``u_spine.out_tdata[11]`` is one of the three registers that the trunk script
moves from the row channel to the strip's east end. There they join the
strip's tree, whose leaves stand to the west, instead of the east margin's
tree, so their clock comes 0.7 ns after the mean. ``u_stats.record_luma[5]``
is a register that every ECO round reports 720 um from its clock driver with
no leaf of ``clk`` in reach. Neither was mended in this session. The next
attempt is to hang registers moved to the east end on the east margin's tap,
and to give a far register a leaf buffer of its own. The item stands in
``signoff/pending``.

==================== ===================== ===================== ===================== =====================
Figure               P18                   T48                   P21                   T51
==================== ===================== ===================== ===================== =====================
setup                +0.130 ns             +0.327 ns             +0.219 ns             +0.222 ns
hold                 +0.047 ns             +0.048 ns             +0.050 ns             +0.102 ns
placed cells         30,034                11,400                29,940                11,759
static drop          0.083%                0.728%                0.0915%               0.728%
outline (um)         1,982.40 x 1,326.78   4,104.80 x 2,968.52   1,980.96 x 1,326.78   4,101.92 x 2,968.52
mutants              28 of 30, 16 of 20    29 of 30, 14 of 20    28 of 30, 16 of 20    29 of 30, 14 of 20
==================== ===================== ===================== ===================== =====================

After the top's run, ``make handoff`` wrote and read back every view (exit
status 0), and ``make checks`` gave 7 of 8: scan shift (every chain intact,
chain 48 with 93 flops), four-state (48 items), floorplan targets (67 and 18
items; spare reach 141.5 um and 139.5 um), clock tree (4.012 ns and 0.380 ns
slow, 1.861 ns and 0.204 ns fast), flat timing (20 items; setup +0.260 ns,
hold +0.051 ns at the fast corner), IR sum (0.820%) and tap currents
(168.7 mA and 168.8 mA) passed. The view comparison failed 4 of 26 items:

.. code-block:: text

   FAIL  composition/func/slow: build/view-compare/func/slow/hierarchical.latency: clk rise min_clock_tree_path 1.89886 without the view's paths, 1.89023 in the model
   FAIL  H/func/slow: no hierarchical model to compare

and the same in ``shift``. Its cause was not looked for in this session. Not
run: the release bars (``signoff run --release``), the stricter antenna deck
by hand, and a whole run of the partition from the clone's final commit.
CI on a fresh clone of ``f0c221f`` gave 9
passed, 0 failed in about 10 minutes, beside the top's flow.

T52: the top's clock misses
---------------------------

T52 is T51's top built again from the tree step, in a copy of the release
run's ``build/`` (P21 unchanged), with the trunk script and the ECO rounds of
commit ``e2952e6``. Registers that the placer leaves in the row channel east
of the south-east partition now stay in the east margin and join its tap,
instead of being taken to the strip's east end. Where an ECO round finds a
flop far from its clock driver with no leaf of room in reach, it puts a leaf
buffer of its own beside the nearest leaf's buffer, on that buffer's input
net. The trunk script moved no register, the margin tap took 85 registers
against 82, and the first round added two leaves:

.. code-block:: text

   eco: u_regfile.ghost3\[25\]$_DFFE_PN0P_ moved from clknet_leaf_115_clock_top_regs, 446 um away, to a new leaf clock_leaf0 beside clkbuf_leaf_21_clock_top_regs, 36 um away
   eco: u_stats.record_luma\[5\]$_DFFE_PP_ moved from clknet_leaf_115_clock_top_regs, 720 um away, to a new leaf clock_leaf1 beside clkbuf_leaf_91_clock_top_regs, 106 um away

The whole run (``signoff run signoff/sarod_top.toml -j 4``, not recorded):

.. code-block:: text

   SIGNOFF FAIL sarod_top (not signed off): 25 passed; failed: routing, lvs, parasitics, clocks, record
   pass port_skew/func/slow_1p08V_125C/clk 0.49072 ns (at most 0.5), u_stats.record_luma[92]$_DFFE_PP_/CLK at 4.69, mean 4.2; 0 of 105 port registers over
   pass slew/func/typ_1p20V_25C 95.717 ps (at most 150), u_regport.access_addr[2]$_DFFE_PP_/CLK; 0 of 1187 pins over
   fail pending/*: nothing fails under the pending row sarod_top:clocks: remove the row
   fail opens: 2 of 10394 signal nets open: clock_leaf1_out (...), clock_leaf0_out (...)

Both clock misses were gone, with 9 ps of port skew to spare at the slow
corner. The new leaf nets had no wire at all: the rounds made them before
``global_route -start_incremental``, so the global router never counted them
and they got no guides. The clock moves now come after the router's start
(commit ``b7d446c``). The ``record`` check compares with runs/signoff.csv,
which still held release 1.1's figures (setup +0.327 ns), because the figures
that T51's run recorded stayed in its clone.

T53: the ECO rounds again, and the last stage's trunk nets
----------------------------------------------------------

T53 ran the ECO rounds again on T52's routed database with commit
``b7d446c``, in a copy of T52's ``build/``. The two leaf nets were routed
this time, but the flow stopped after the last stage (5_7_eco):

.. code-block:: text

   partial nets: 3 in .../5_7_eco.partial: clock_margin_feed_2_out clock_north_2_out clock_trunk_4_out
   split_wires: a wire with a non-default rule is not handled

The three trunk nets extracted whole after each of the three full rounds and
in two pieces after the last stage. That stage keeps the wires of the nets
that it does not change, and the router rerouted parts of these trunk nets
near the changed nets and dropped a segment. ``clock_trunk_4_out`` lost its
TopMetal1 run from (1293.78, 165.48) to (1293.78, 216.30) um and kept a
TopMetal1 path of one point there, so the net was open in the layout, not only
to the extractor, and rewriting its wire could not mend it. The last stage now
drops the wires of every net with the trunk's non-default rule as well, so
that the router lays each of them whole (commit ``02f51af``). Run again on
T53's third-round database, the stage changed 53 nets (43 of them the trunk's),
and no net was left partly extracted.

T53's whole run (``-j 4``, not recorded) on that database:

.. code-block:: text

   SIGNOFF FAIL sarod_top (not signed off): 28 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, faults
   fail pending/*: nothing fails under the pending row sarod_top:clocks: remove the row
   pass port_skew/func/slow_1p08V_125C/clk 0.47877 ns (at most 0.5), u_spine.out_tdata[60]$_DFF_P_/CLK at 4.631, mean 4.152; 0 of 105 port registers over
   pass slew/func/typ_1p20V_25C 90.148 ps (at most 150), u_regport.access_addr[3]$_DFFE_PP_/CLK; 0 of 1187 pins over
   pass setup/func/slow_1p08V_125C 0.001346 ns (at least 0), u_shadow.frame_start_seen[2]$_DFF_PN0_/Q to u_regfile.ghost0[97]$_DFFE_PN0P_/D

Routing, LVS, DRC, parasitics and every other check passed. The pending row
``sarod_top:clocks`` was then removed. The margins are thin: 1.3 ps of setup
at the slow corner and 21 ps of port skew.

==================== ===================== ===================== =====================
Figure               T51                   T52                   T53
==================== ===================== ===================== =====================
setup                +0.222 ns             +0.085 ns             +0.001 ns
hold                 +0.102 ns             +0.102 ns             +0.102 ns
port skew, ``clk``   0.708 ns              0.491 ns              0.479 ns
clock slew, typical  177 ps                96 ps                 90 ps
placed cells         11,759                11,477                11,475
opens                0                     2                     0
==================== ===================== ===================== =====================

P22 and T54: the release run
----------------------------

The run, ``make -j2 signoff TOP_SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on a
fresh clone with ``build/`` linked to a new, empty folder, started at
17:26:56 on a clone of ``02f51af`` and ended at 20:15:34 with exit status 0.
At 18:00:52, before either level's sign-off run began, the clone was moved
forward to ``a3489ab``, whose only changes are the removed pending row
``sarod_top:clocks``, the README and the run records, none of them an input of
the flow.

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

P22 equals P21 and T54 equals T53 in every figure but the bench's simulation
time. T54's third ECO round wrote a database equal to T53's byte for byte, and
its last stage changed the same 53 nets and left no net partly extracted. ``make handoff`` wrote and read back every view, and
``make checks`` passed all 8 own checks:

=============================== =================================================================
Own check                       Result on T54 with P22
=============================== =================================================================
scan shift                      every chain intact, partition chains of 399 to 401 flops, the
                                top's own 8 of 93 to 157
four-state                      48 items
floorplan targets               67 and 18 items; utilization 52.75%, decap 96.42%, spare reach
                                141.5 um and 140.3 um, channels 39.84 and 39.90 um
clock tree                      insertion 4.049 ns and skew 0.427 ns at the slow corner, 1.882 ns
                                and 0.225 ns at the fast one
flat timing                     20 items; setup +0.001 ns (``func``) and +0.035 ns (``shift``)
                                at the slow corner, hold +0.051 ns at the fast one
IR sum                          0.092% + 0.728% = 0.819%, at most 1.6%
tap currents                    168.7 mA on each rail over five taps
view comparison                 26 of 26 items; B equal to flat timing, H at most 0.019 ns
                                optimistic (clock to ``scan_out[9]``, fast)
=============================== =================================================================

The figures that the run recorded in its clone's runs/signoff.csv are
committed. The release bars then ran in the same clone on the same databases,
each level with ``--release -j 4`` and an ``--out`` folder of its own, side
by side from 20:09:

.. code-block:: text

   SIGNOFF PASS sarod_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sarod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

CI on a fresh clone of ``406f7be``, the commit that records this run, gave 9
passed, 0 failed.

