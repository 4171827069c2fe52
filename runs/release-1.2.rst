Release 1.2 runs (P19, T49, E1 to E4)
======================================

Release 1.2 adds the copy-done interrupt to release 1.1's routed top as a
metal-only ECO. Times are UTC, on the 15-core machine.

P19 and T49: release 1.1 rebuilt as the ECO's base
--------------------------------------------------

``make -j2 signoff TOP_SIGNOFF_JOBS=4`` ran on a fresh clone of ``f2ed964``
(release 1.1's flow) with ``build/`` linked to a new, empty folder, from
15:18:36 to 18:20:08 on 2026-12-23 (3 h 02 min), with make's exit status 0.

.. code-block:: text

   SIGNOFF PASS sarod_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sarod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every own check passed (8 of 8), the view comparison 26 of 26, and the
hand-off read every view back. The figures equal P18's and T48's: setup
+0.130 ns and +0.327 ns, hold +0.047 ns and +0.048 ns, 30,034 and 11,400
placed cells, static drop 0.083% and 0.728%, flat insertion 4.068 ns and skew
0.417 ns at the slow corner. The floorplan check on T49 gave 70 spare groups
with a scan flop and the farthest cell 140.0 um from one, as on T48.

``make eco-base-digest`` wrote ``eco/base_layers.txt`` from T49's filled GDS
(46 layers and the hierarchy). ``make eco-base-check`` then passed 47 of 47
items on the same GDS, and the ECO stage runs it first.

The clock check, extended to split the insertion, gave on T49 with P19:

.. code-block:: text

   trunk u_channel3   clock pin driver 2.136 ns, tree within the partition 1.931 ns to its latest register
   margin 1.032 ns under 5.1                        (slow)
   trunk u_channel3   clock pin driver 1.025 ns, tree within the partition 0.873 ns to its latest register
   margin 3.202 ns under 5.1                        (fast)

E1: the first route of the patch
--------------------------------

The patch (``eco/irq_patch.tcl``) connected 70 cells and changed 137 nets,
every net within the fanout limit. Holding every other net as special
wiring, the changed nets were to be routed on Metal1 to Metal4 alone. The
check in ``eco/hold_nets.py`` stopped it at once:

.. code-block:: text

   hold nets: 18 changed nets have wiring on frozen layers: _2641_ _2645_ access_addr\[2\]
   access_wdata\[10\] access_wdata\[8\] clknet_5_12__leaf_clock_top_regs ... copy_busy\[3\] net5813 net5818 net5823

The patch taps these nets for new loads, and each already runs on Metal5 or
above, so rerouting them below Metal5 would change the frozen layers. E1 then
kept their old wiring as ordinary wiring for the router to extend (20 min,
33,672 um of new wiring, 5 router violations left, among them a Metal1 short
between VDD and ``eco_irq_pending_next9``). The mask comparison failed:

.. code-block:: text

   66    0 Via4       drawing              282/27540            282/27505  DIFFERS, NOT ALLOWED
   67    0 Metal5     drawing            11990/36004          11943/35958  DIFFERS, NOT ALLOWED
  125    0 TopVia1    drawing               102/8468             102/8457  DIFFERS, NOT ALLOWED
  126    0 TopMetal1  drawing              793/12831            788/12820  DIFFERS, NOT ALLOWED
   43 passed, 4 failed

No front-end layer, no passivation and no structure changed. The router had
rerouted the kept nets and taken Metal5 shapes away (``copy_busy[3]`` from
296.8 to 14.8 um of Metal5). E1's sign-off run was stopped after 20 minutes,
once these items were read:

.. code-block:: text

   fail nets: 6 nets break an antenna rule: _2668_ on Metal3 at spare_41_nor2_1/B (ratio 282.63, at most 200.00), ...
   fail slow_1p08V_125C: 18 of 10521 loaded nets have no or partial parasitics (unrouted or open?)
   fail setup/func/slow_1p08V_125C: -3.4994 ns, u_regport.access_addr[2]$_DFFE_PP_/Q to u_regfile.irq$_DFF_PN0_/D
   fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_22_nor2_1/B 2.968 ns (at most 2.507)
   fail final/test=workload: ... ERROR workload statistics: channel 0 zone 4 LUMA expected 0x0004d203, got 0x0004df03

The last one is a fault of the patch, found at the same time by the review of
the plan (C1): the read select left out the global register decode. E3 has
the fix. The run had also started before the bench patch was merged, so the
RTL runs of ``copy_done`` and ``driver_r11`` were not in it.

E2: the tapped nets held and wired again below Metal5
-----------------------------------------------------

E2 held the old wiring of the 18 tapped nets as special wiring of their own,
and let the router connect each of them again, every pin, on Metal1 to
Metal4 beside it. The splice added the new wiring to the old. The route took
36 minutes and ended with 3 violations (a Metal1 short between VDD and
``eco_irq_pending_next9`` at the output of ``spare_30_nand2_1``, Metal1
spacing at ``spare_19_flop``'s output, and Metal2 spacing between
``copy_busy[1]`` and ``_1815_``). The mask comparison passed:

.. code-block:: text

   hierarchy                                 163/217529           163/217529  equal
   47 passed, 0 failed

Only Metal1 to Metal4, Via1 to Via3 and their fill differ. E2 carried E1's
read select fault, so no sign-off run was made on it.

E3: the read select fixed
-------------------------

E3 is ``make eco-patch eco-route eco-final eco-fill`` at commit ``adf36e4``,
with the read select of C1 in the design review fixed: 73 cells, 142 nets,
19 of them tapped nets on Metal5 (``_2609_`` joins the 18). The base check
passed first (47 of 47). The route ended with E2's three violations, and the
mask comparison again passed 47 of 47. Its whole run, from 19:23:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  crossings    11 of 11 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        37 of 39 items passed
   FAIL  electrical   11 of 19 items passed
   FAIL  routing      4 of 16 items passed
   FAIL  lvs          10 of 11 items passed

The layout is proved equal to the patched RTL's synthesis, and no cell was
added, removed or moved, and no layer of the frozen list changed. The
failures, from the run's items:

.. code-block:: text

   fail nets: 7 nets break an antenna rule: access_wdata[10] on Metal3 at spare_67_o21ai_1/A1 (ratio 265.31), copy_busy[1] on Metal3 at _8661_/A1 (ratio 408.59), ...
   fail slow_1p08V_125C: 8 of 10522 loaded nets have no or partial parasitics (unrouted or open?): _2609_, _2645_, access_wdata\[10\], clknet_5_25__leaf_clock_top_regs, net5823 and 3 more
   fail setup/func/slow_1p08V_125C: -4.7114 ns, u_regport.access_addr[2]$_DFFE_PP_/Q to u_regfile.irq$_DFF_PN0_/D; 595 of 2798 endpoints miss, by 504 ns in all
   fail slew/func/slow_1p08V_125C: 16 pins over; worst _6277_/A 3.602 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_regport.access_addr[2]$_DFFE_PP_/Q 564.4 fF (at most 300)
   fail shorts: 35 shorts: VDD to eco_irq_pending_next9 on Metal1 at 2022.690 231.420 um, access_wdata[8] to clknet_5_12__leaf_clock_top_regs on Metal3 ...

The router's scratch design had only three violations, so the 35 shorts come
from the splice. It added the new wiring of each twice-wired net to its old
wire with ``dbWire::append``, whose junction references then pointed into the
old wiring, so branches started at the wrong points. The splice now encodes
the old wiring and the new one again into one wire (E4). The twice-wired
nets also carry both wires' capacitance, which gives the setup and slew
figures above together with the 1.1 to 1.4 mm nets between the groups.

E3's whole run read a copy of the bench made before the bench patch was
merged, so its ``bench`` and ``gatesim`` items ran release 1.1's bench on the
patched design and failed on the new bits (for example ``IRQ_EN width: reads
0x00000fff, expected 0x000000ff``). They judge nothing of release 1.2. The
patched bench on the patched RTL passed in CI (``copy_done`` and
``driver_r11`` among its 12 runs, mutants and coverage over their bars). With
the copy made again, ``signoff run --only design,bench,gatesim`` on E3, with
an output folder of its own, passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 168 s

so all 12 runs pass on E3's synthesized and final netlists from three random
starts and from all ones.

The antenna deck without diode credit on T49
--------------------------------------------

The kit's antenna deck with only the diode credit taken out (its
``has_diode`` set to 0, nothing else changed) ran on T49's filled GDS in 17
min 51 s and marked 10,292 shapes, against 10,419 on T44's:

============================================ =========
Where the marker lies                        Markers
============================================ =========
top logic cells (1,019 cells)                7,964
inside the partitions                        2,131
inside the ghost statistics SRAM             124
top decap and fill cells                     73
============================================ =========

By layer: TopMetal1 3,252, TopMetal2 3,252, Metal5 2,357, Metal4 934, Metal3
470, Metal2 27. Every one of the 1,019 top cells with a marker has one on
TopMetal2, a layer that at the top carries only the supply, so the deck
measures the markers' gates against supply-net ratios, and its markers cannot
be read as signal nets. No signal net could be listed from this copy. The
stricter deck of the sign-off command's notes, which counts a net's ratio only
while no diffusion joins it, marked nothing on T48 and is the one that shows
signal-net antennas at the partitions' edges.

E3's whole run ended at 20:05:

.. code-block:: text

   SIGNOFF FAIL sarod_top_eco (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim, routing,
   antenna, power, ir, drc, lvs, parasitics, slack, electrical, goals, record; not applicable: rebuilt, faults

Besides the layout items above, the kit's deck marked 60 Metal2 spacing
markers and 9 others (M1.b, M3.b, M4.b, V1.a, V1.b) at the twice-wired nets
and the router's three violations. ``bench``, ``coverage``, ``mutants`` and
``gatesim`` read the stale bench copy, and ``power``, ``ir`` and ``goals``
take their activity and figures from its workload run, so they judge nothing
of release 1.2. ``record`` has no rows for ``sarod_top_eco`` yet, since no run
of it is fit to record.

The own checks on E3 with P19 (``make eco-checks``), 3 passed and 5 failed:

============================ ====== ==========================================================================
Check                        Result Figures
============================ ====== ==========================================================================
scan shift                   pass   every chain intact, the chain of ``scan_in[53]`` with 164 flops
four-state                   pass   48 items
floorplan targets            fail   spare reach: farthest cell 387.5 um from an unused spare flop, 1,831 cells
                                    beyond 150 um; 66 spare cells judged as logic, 1,193 of 1,193 flops on
                                    chains, chain 53 at its planned 164
clock tree                   pass   4.068 ns and 0.417 ns (slow), 1.898 ns and 0.228 ns (fast); new flops
                                    4.125 to 4.396 ns (slow) and 1.824 to 1.968 ns (fast), skew to the
                                    registers they talk to at most 0.385 ns (slow) and 0.217 ns (fast)
flat timing                  fail   6 of 20 items, the setup of the twice-wired nets
IR sum                       fail   2 of 4, from the sign-off run's missing power figures
tap currents                 fail   the same
view comparison              fail   no hand-off views of the ECO's top
============================ ====== ==========================================================================

The floorplan check was also run with the ECO's planned lengths on T49, where
chain 53 has 156 flops, and failed there as it should
(``FAIL  chain 53: ... 156 flops of sarod_top (limit 500, planned 164)``).

E4: two pin accesses moved and the splice encoded in one wire
-------------------------------------------------------------

E4 moved the inverter of ``IRQ`` bit 9's next state from ``spare_30_nand2_1``
to ``spare_41_inv_2`` and enable bit 9's flop from ``spare_19`` to
``spare_64``, and spliced the twice-wired nets by encoding the old and new
wiring into one wire. Its route ended with 1 violation, its masks passed 47
of 47, and a run of its layout checks in an output folder of its own gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   FAIL  routing      4 of 15 items passed   (34 shorts, among them access_wdata[8] to copy_busy[1] on Metal2)
   FAIL  antenna      8 nets, worst access_wdata[10] at 272.5 against 200
   FAIL  slack        setup -4.323 ns, 515 endpoints
   FAIL  parasitics   8 twice-wired nets partially open

The shorts stayed with the splice mended, so they come from wiring the tapped
nets twice: each new wire is routed beside the others' held old wiring only,
and two tapped nets' new and old wiring cross. The three attempts at the
frozen upper layers (reroute below Metal5, refused by the check before any
route; extend the old wiring, E1; wire twice, E2 to E4) leave it open. The
next attempt is to route only the new branches, from a point on each tapped
net's existing Metal1 to Metal4 wiring, and to buffer the long nets and move
the interrupt terms beside ``u_regfile.irq``. E4's patch is the committed
``eco/irq_patch.tcl``.
