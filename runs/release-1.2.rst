Release 1.2 runs (P19, T49, E1 to E3)
=====================================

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
