Sarod-HDR integration
=====================

Sarod-HDR is delivered as one hard block, ``sarod_top``, built in IHP SG13G2
for a 9.8 ns core clock. It holds four instances of the channel partition
``sarod_channel`` in a 2x2 array, all R0, and two 256x32 statistics SRAMs in a
strip along its south edge. Each partition holds three 1024x64 SRAMs. The
ports and the register map are given in the Sarod-HDR interface page. This
guide gives what you need to place the block, feed its supply and time it.

The figures come from the runs that the runs table names: release 1.1.1's
release run, T54 (the block) with P22 (the partition).

Views
-----

``make`` writes the views into ``build/handoff`` from the final databases of
both levels and then reads every one of them back, the delay files into
OpenSTA on the netlists that they annotate and the rest into OpenROAD. It also
counts the instances of each ``.pg.v`` netlist by master against the final
database. The build fails when a view is missing, cannot be read or does not
match. ``manifest.txt`` in the same
folder names the run and database of each file and marks the views that rest
on an estimate.

================================= ====================================================================
File                              Contents
================================= ====================================================================
``sarod_top.gds``                 layout with fill, the partitions and SRAMs merged in
``sarod_top.lef``                 abstract of the block, with antenna gate and diffusion areas on
                                  every signal pin
``sarod_top_<corner>.lib``        timing model in function at ``slow``, ``typ`` and ``fast``
``sarod_top_shift_<corner>.lib``  timing model in shift and capture, with the arcs of ``scan_en``
                                  and ``test_mode``
``sarod_top_<corner>.sdf``        delays of every cell and net of the block and its partitions, at
                                  ``slow`` and ``fast``
``sarod_top.v``                   netlist, and ``sarod_top.pg.v`` with supply pins and every cell
                                  that holds devices
``sarod_top.spef``                parasitics of the block's own nets at nominal capacitance
``sarod_top.func.sdc``            constraints in function, and ``sarod_top.shift.sdc`` in scan shift
``sarod_channel.*``               the same views of the partition
================================= ====================================================================

The block's timing models and delays are written from flat timing, with the
partition's netlist and parasitics in each of its four instances, so their
clock tree paths end at the registers inside the partitions. Each corner reads
the extraction with its capacitance scaled as sign-off scales it, by 1.12 at
``slow``, 1.0 at ``typ`` and 0.88 at ``fast``. Apply the same scale if you
time the block from its netlist and SPEF. Every Liberty view declares ``VDD``
and ``VSS`` as supply pin groups and relates every signal pin to them.

The two kinds of timing model differ in the test controls. Use the function
model for function and the shift model for scan.

========================== ================================ ================================================
Model                      ``scan_en``                      ``test_mode``
========================== ================================ ================================================
``sarod_top_<corner>``     held at 0, no arcs               held at 0, no arcs
``sarod_top_shift_<...>``  setup and hold to ``clk``, for   setup and hold to ``clk``, for its paths to the
                           its paths to every scan flop     reset bypass and the SRAM selects
                           and clock gate
========================== ================================ ================================================

No model has arcs on the pins that the logic ignores or holds at 0
(``sensor<n>_*_tdata[15:12]``, ``reg_addr[1:0]``, ``merged<n>_tdata[23:20]``).

The partition's views are needed only when you time the block from its
netlist. The netlist of the block instantiates ``sarod_channel`` four times
and does not contain it.

Outline and pins
----------------

The outline is 4,101.92 x 2,968.52 um, with its origin at the lower left
corner. Every signal pin is on the west, east or south edge. The north edge
carries no signal pin. ``make pin-table`` reads the figures below from the
top's database. They are from T54.

================ ==================================================
Item             Value
================ ==================================================
outline          4,101.92 x 2,968.52 um, 12,176,632 um2
``u_channel0``   (30.24, 1,611.96) to (2,011.20, 2,938.74) um, NW
``u_channel1``   (2,051.04, 1,611.96) to (4,032.00, 2,938.74) um, NE
``u_channel2``   (30.24, 245.28) to (2,011.20, 1,572.06) um, SW
``u_channel3``   (2,051.04, 245.28) to (4,032.00, 1,572.06) um, SE
statistics SRAMs x 1,604.58 to 2,458.02 um, y 7.56 to 126.34 um
================ ==================================================

Positions are pin centres. Pins on the west and east edges are Metal3,
0.72 x 0.20 um, at least 4.20 um (ten tracks) apart. Pins on the south edge
are Metal2, 0.20 x 0.72 um, at least 4.80 um (ten tracks) apart. Each
interface's pins are spread over the range given, with the pins of other
interfaces between them.

==================================================== ==== ===== ====== ======================
Interface                                            Pins Edge  Layer  Range (um)
==================================================== ==== ===== ====== ======================
``sensor0_*``                                        38   west  Metal3 y 2,063.88 to 2,584.68
``sensor1_*``                                        38   west  Metal3 y 1,753.08 to 1,908.48
``sensor2_*``                                        38   west  Metal3 y 698.88 to 1,219.68
``sensor3_*``                                        38   west  Metal3 y 388.08 to 543.48
``merged0_*``                                        27   east  Metal3 y 1,614.48 to 1,908.48
``merged1_*``                                        27   east  Metal3 y 1,862.28 to 2,038.68
``merged2_*``                                        27   east  Metal3 y 245.28 to 354.48
``merged3_*``                                        27   east  Metal3 y 497.28 to 648.48
``clk``                                              1    south Metal2 x 21.12
``rst_n``                                            1    south Metal2 x 1,576.32
``scan_en``                                          1    south Metal2 x 1,581.12
``test_mode``                                        1    south Metal2 x 1,624.32
``scan_in[55:0]``                                    56   south Metal2 x 1,321.92 to 2,757.12
``scan_out[55:0]``                                   56   south Metal2 x 1,307.52 to 2,646.72
``reg_clk``                                          1    south Metal2 x 1,264.32
``reg_rst_n``                                        1    south Metal2 x 1,067.52
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` 50   south Metal2 x 606.72 to 1,302.72
``reg_ack``, ``reg_rdata``, ``reg_irq``              34   south Metal2 x 904.32 to 1,230.72
==================================================== ==== ===== ====== ======================

The sensor pins of channels 0 and 1 both lie beside the north-west partition,
and those of channels 2 and 3 beside the south-west one, because the east
partitions' inputs cross the central channel from the west edge. The merged
pins lie beside the east partitions in the same way.

Layers
------

The block routes its signals on Metal1 to TopMetal1. TopMetal1 carries
signals over the partitions, between their supply straps, and the partitions
use it for those straps. TopMetal2 carries the supply alone, as east-west
lanes 10 um wide over the whole die on a 75.93 um pitch. The abstract blocks
every layer from Metal1 to TopMetal2 over the whole outline, so you cannot
route over the block. Connect the supply only at the taps below.

Supply
------

Supply enters through five TopMetal2 taps per rail, three on the outermost
south lane of the rail and two on the outermost north lane. Each tap is
20 um wide along its lane. Under each south tap, four TopMetal1 risers 10 um
wide carry the current up through the strip to the partition straps above it
(194 um long for VDD and 231 um for VSS).

The currents below were read by ``make tap-currents`` from the current files
of the top's IR check in T54's whole run, at 1.2 V and 202.4 mW in all. A
tap's current is the sum of the currents in the branches that leave it.

====== ======= ===================== ============
Rail   Edge    Tap centre (um)       Current (mA)
====== ======= ===================== ============
VDD    south   (684.13, 69.06)       31.0
VDD    south   (2,052.40, 69.06)     28.7
VDD    south   (3,420.67, 69.06)     28.7
VDD    north   (1,026.20, 2,878.47)  40.0
VDD    north   (3,078.60, 2,878.47)  40.3
VSS    south   (684.13, 31.09)       29.0
VSS    south   (2,052.40, 31.09)     31.8
VSS    south   (3,420.67, 31.09)     27.4
VSS    north   (1,026.20, 2,916.43)  41.0
VSS    north   (3,078.60, 2,916.43)  39.6
====== ======= ===================== ============

The taps carry 168.7 mA on each rail in all (T54). The static
drop in the block's grid is at most 0.728% (T54), and 0.819% with the drop
inside a partition added (0.092%, P22). The block's limit is 1.6%
at the workload's power, so the drop of your grid up to the taps comes on top
of that.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. A register access needs both of
them running, because the request and its completion cross between the
domains.

============ ========== ========== ========================================
Clock        Function   Shift      Pin
============ ========== ========== ========================================
``clk``      9.8 ns     40 ns      south edge, 21 um from the west corner
``reg_clk``  20 ns      40 ns      south edge, x 1,240.32 um
============ ========== ========== ========================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, so the clock must run for a release to take
effect. The interface page gives the outcome of each reset alone, and
neither has to come before the other.

=============================== ======================================================================
Event                           What you must provide, and what happens
=============================== ======================================================================
``rst_n`` asserted              At any time. The synchronizer asserts its reset without a clock
                                edge. Core state resets, sensor beats are dropped and register
                                requests wait unacknowledged.
``rst_n`` released              ``clk`` running. An enabled channel arms on a long ``tuser`` sampled
                                on the fifth rising edge of ``clk`` after the release or later. A
                                waiting register request is then carried out once.
``reg_rst_n`` asserted          At any time. ``reg_ack``, ``reg_rdata`` and ``reg_irq`` go low and
                                requests are ignored. The core keeps running.
``reg_rst_n`` released          ``reg_clk`` running. The port takes requests once the core side shows
                                idle. A request in the first ``reg_clk`` cycle after either release
                                is carried out and acknowledged.
=============================== ======================================================================

The constraints bound each reset to 9.8 ns from its port to the
synchronizers, the partitions and the test bypass, and do not check its hold.
With ``test_mode`` at 1 the synchronizers are bypassed and both resets drive
every reset pin directly, so hold them high while you shift.

Port budgets
------------

The block was built and timed against the budgets below. Each budget counts from the
clock edge as it reaches a register near the block's mean clock arrival, not
from the clock pin. At the slow corner the latest partition register sees
``clk`` 4.049 ns after the pin (own check on T54 with P22). Every input is
driven by an ``sg13g2_buf_4`` and every output drives 20 fF. Setup
uncertainty is 0.3 ns, hold uncertainty 0.05 ns, and cells and nets are
derated by 5% early and late.

========================================== ============ ================ =========
Ports, function                            Clock        Max delay        Min delay
========================================== ============ ================ =========
``sensor<n>_*``                            ``clk``      input 3.9 ns     0
``merged<n>_*``                            ``clk``      output 5.4 ns    0
``reg_req``, ``reg_we``, ``reg_addr``,     ``reg_clk``  input 9.0 ns     0
``reg_wdata``
``reg_ack``, ``reg_rdata``, ``reg_irq``    ``reg_clk``  output 9.0 ns    0
``scan_in``, ``scan_out`` but bit 48,      ``clk``      3.92 ns          0
``scan_en``, ``test_mode``
``scan_in[48]``, ``scan_out[48]``          ``reg_clk``  8.0 ns           0
========================================== ============ ================ =========

In shift every port has 16 ns, 40% of the 40 ns period, counted from its own
clock. ``scan_in[48]``, ``scan_out[48]`` and the register port are on
``reg_clk``, and every other port is on ``clk``. Both constraint sets hold
``test_mode`` constant (0 in function, 1 in shift). Function holds ``scan_en``
at 0, and shift times it as an input on ``clk`` with 16 ns, so its change
between shift and capture is checked at every scan flop and clock gate.

The constraints source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` picks the reference register. If your tools do not have
it, replace each ``-reference_pin`` budget with one counted from the clock
pin, adding the block's insertion delay.

Scan and test
-------------

The block has 56 scan chains of ``sg13g2_sdfrbpq`` flops, each from
``scan_in[k]`` to ``scan_out[k]``. The own scan check shifted a random pattern
through every chain of T54 with P22's partitions (1,256 cycles at 40 ns) and
found every chain intact.

============ ============ ================ ==========================================
Chains       Clock        Flops per chain  Logic
============ ============ ================ ==========================================
0 to 47      ``clk``      399 to 401       the partitions, twelve chains each
48           ``reg_clk``  93               every ``reg_clk`` flop
49 to 55     ``clk``      156 to 157       the block's own ``clk`` flops
============ ============ ================ ==========================================

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
40 ns. Every clock gate is then open, the reset synchronizers are bypassed
and every SRAM is deselected. The change of ``scan_en`` between shift and
capture is timed in shift, at the 40 ns shift clock with 16 ns from the port.
Its tree from the south edge to the far partition took 0.9 ns more than 40% of
a 9.8 ns cycle (T19), so change ``scan_en`` at the shift rate.

The SRAMs are not on the chains and have no test access at the block's pins.
Their built-in test port is tied off in the RTL wrappers.

================================== ============================== ================================================
SRAM pin                           Tied to                        Purpose
================================== ============================== ================================================
``A_MEN``                          select and not ``test_mode``   deselects the array while scan owns the logic
``A_DLY``                          1                              as the macro's datasheet asks
``A_BM``                           write mask (1024x64),          masked writes of the vector bits, and whole
                                   all ones (256x32)              words in the statistics SRAMs
``A_BIST_EN``, ``A_BIST_CLK``,     0                              built-in test port unused
``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM``
================================== ============================== ================================================

Timing model against flat timing
--------------------------------

``make view-compare`` measures how far the block's timing views lie from flat
timing at the block's ports. For each corner (slow, typ and fast) and mode
(``func`` and ``shift``) it writes the block's timing model twice, each in an
``sta`` session of its own and the way the views are written:

===================== ==========================================================================
Model                 Made from
===================== ==========================================================================
flat (F)              both final netlists of sign-off, with sign-off's parasitics of the corner
                      and the partition's read into each instance
hierarchical (H)      the block's netlist and its SPEF scaled for the corner, with the
                      partition's Liberty view of that corner and mode in each instance
===================== ==========================================================================

It then reads the block's view of the same corner and mode from the hand-off
(B), ``sarod_top_<corner>.lib`` or ``sarod_top_shift_<corner>.lib``, and
compares every arc of B and of H with F, table entry by table entry. The
constraints are the mode's, without ``set_driving_cell``, which
``write_timing_model`` would count into every arc. In ``shift`` the case
analysis on ``scan_en`` and ``test_mode`` is dropped as well, so that their
arcs are kept. Clocks are propagated and have no source latency. The parasitics
of the corners are the extraction at nominal capacitance with its unit
multiplied by 1.12 at slow, 1.0 at typ and 0.88 at fast, as sign-off scales
them.

H's own clock tree paths end at each partition's clock pin. The comparison
carries them on into the partition through the view's ``min_clock_tree_path``
and ``max_clock_tree_path``, as ``report_clock_latency
-include_internal_latency`` gives them in H's session. The report is made
without derates, since the model's clock tree paths carry none. The comparison
fails when that report does not pass through a partition, or when the network
latency that it gives at the pins that it names does not match H's own arcs.
The same report without the view's paths is not used for that check, because at
the slow corner of T51 it named ``u_channel0/clk`` at 1.899 ns as the earliest
pin, while ``u_channel2/clk`` arrives at 1.890 ns, H's own figure.

The comparison counts an arc as optimistic as follows:

=========================================== =========================================
Arc                                         Optimistic against flat when
=========================================== =========================================
setup or hold constraint                    smaller, at every corner
clock to output, combinational delay,       smaller at slow and typ, larger at fast
transition, ``max_clock_tree_path``
``min_clock_tree_path``                     larger at slow and typ, smaller at fast
=========================================== =========================================

The check fails when an arc of B or H lies beyond the limits of the project
checks (Project checks, section "Limits"), when an arc is in one model and not
in the other, and when a file is missing or cannot be read. It writes the worst
optimism and pessimism of each port group, corner, mode and model, with the
arc that gives it, to ``build/view-compare/summary.txt``, and every arc to
``arcs.txt`` beside it.

The block's views are written from flat timing, the way F is, so on T54
with P22 they equal F in every arc at every corner and in both modes. The
table gives how far H, the top timed with the partition's views, lies from F
on the same run, each arc by its worst table entry. Optimism is what an
integrator would lose by timing the block through the partition's views
instead of its own.
=================== ======= ============================ ================================
Ports               Corner  Worst optimism of H (ns)     Worst pessimism of H (ns)
=================== ======= ============================ ================================
``sensor<n>_*``     slow    0                            0.139, hold at ``sensor3_long_tlast``
``sensor<n>_*``     fast    0                            0.042, setup at
                                                         ``sensor3_long_tdata[0]``
``scan_in``,        slow    0                            0.134, setup at ``scan_in[12]``
``scan_out``
``scan_in``,        fast    0.019, clock to output at    0.048, setup at ``scan_in[27]``
``scan_out``                ``scan_out[9]``
``scan_en``,        slow    0                            0.115, setup at ``scan_en`` (shift)
``test_mode``
``rst_n``           slow    0                            0.081, setup
``clk``             every   0.006, earliest clock tree   0.007 (fast)
                            path (slow, typ)
``merged<n>_*``,    every   0                            0
register port
=================== ======= ============================ ================================

The pessimism at the partitions' inputs is the input transition budget that
the partition's views carry whole, while the top delivers less on most pins
(the plan's "Partition input transitions"). The earliest clock tree path of
the block's view reaches the partitions' registers: 3.567 ns at the slow corner
and 1.638 ns at the fast one, where H gives 1.886 ns and 0.882 ns to
``u_channel0/clk`` plus the partition view's 1.686 ns and 0.762 ns.

The optimism on clock to ``scan_out`` at the fast corner, 0.019 ns at
``scan_out[9]`` on T54 and 0.020 ns at ``scan_out[23]`` on release 1.1
(0.0198 ns, on the comparison's limit, again in the rebuild of release 1.1 at
commit ``f2ed964``, T49 with P19), comes from the partition's fast view. Its clock arcs have no transition
axis, and it was written with the latest fast edge of the partition's input
transition budget, 0.05 ns, at its ``clk`` pin, while the edge that the top's
clock pin buffer ``clock_pin1`` delivers is 0.020 ns. That makes the
partition's own tree 11.8 ps slower in the view than in flat timing. The view
also gives the clock pin its whole tree's capacitance, 0.0982 pF, without the
wire resistance that shields part of it, which slows ``clock_pin1`` by 6.5
ps. The path is ``u_channel1/stat_luma[23]`` through ``scan_out_buffer_11``
to ``u_channel1/scan_out[11]``, then three top buffers to ``scan_out[23]``.
The output load (0.047 pF flat, 0.049 pF lumped) sits inside the view's
table, near its second index, and adds 2.3 ps. Every one of the 112
``scan_out`` arcs through a partition carries 9.5 to 19.8 ps of the same
optimism at the fast corner. Written with a 0.02 ns edge at ``clk`` for the
fast corner, the views bring the arc to 0.008 ns and every comparison passes
(an ``sta`` rebuild of the views, not a change of the flow). Release 1.1's
views are kept as they are, since they feed the top's synthesis and timing and
a change would rebuild the top and its base masks. When you time the top
through the partition's views at the fast corner, allow 0.020 ns on clock to
``scan_out``.

======================= ============= ==================================================
View arc                Correction    Cause
======================= ============= ==================================================
clock to ``scan_out``   +0.020 ns,    partition view written with a 0.05 ns clock edge
through a partition,    fast corner   at ``clk`` against 0.020 ns in the top, and its
hierarchical timing                   clock pin capacitance lumped
======================= ============= ==================================================

What the views leave out
------------------------

- The Liberty views have no power figures.
- The arcs carry neither the port budgets nor the 5% derates. The block's
  setup and hold arcs are single values for an ideal edge at its inputs and do
  not follow the input slew, so add the edge that your driver gives.
- Both levels' parasitics come from the kit's single OpenRCX model at nominal
  capacitance, scaled by corner as sign-off scales it. So the slow and fast
  views are estimates.
- The fast views pair standard cells at 1.32 V and -40 C with SRAMs at 1.32 V
  and -55 C, the kit's nearest SRAM view.
- The netlists without supply pins leave out fill and decap cells, which have
  no signal pins. The ``.pg.v`` netlists keep every cell that holds devices
  and leave out only fill cells, which hold none.
- There is no power intent file and no current or IR view for your own
  analysis. The supply figures above are the only ones.
