Runs
====

Every run that decided something, newest last. Times are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.3 ns of setup uncertainty. Before the
clock tree they are on ideal clocks; hold is then the flow's figure over both
corners before hold repair. Overflow is the global router's figure, DRC the
detailed router's violations or the KLayout deck's markers where the row says
so. Cells are placed standard cells, area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1
     - ``sarod_channel``, N = 7
     - placement
     - 0.00 (worst +1.25)
     - 0.00
     - -0.60
     - not run
     - not run
     - 34,070
     - 586,412
   * - P2
     - ``sarod_channel``, N = 5
     - placement
     - 0.00 (worst +0.06)
     - 0.00
     - -0.61
     - not run
     - not run
     - 27,499
     - 501,355
   * - P3
     - ``sarod_top``
     - placement
     - -0.02
     - -0.23
     - -0.19
     - not run
     - not run
     - 7,889
     - 137,974
   * - T2
     - ``sarod_top``
     - clock tree, routed partition views
     - -8.69
     - -379.04
     - 0.02
     - not run
     - not run
     - 9,300
     - 164,650
   * - T7
     - ``sarod_top``
     - global route
     - -6.87
     - -129.16
     - -1.73
     - 1,491
     - not run
     - 10,919
     - 179,038
   * - T8
     - ``sarod_top``
     - global route
     - -7.51
     - -71.93
     - -1.31
     - 1,540
     - not run
     - 10,674
     - 176,169
   * - P4
     - ``sarod_channel``
     - clock tree
     - 0.00 (worst +0.02)
     - 0.00
     - +0.03
     - not run
     - not run
     - not counted
     - not counted
   * - P5
     - ``sarod_channel``
     - GDS, sign-off
     - 0.00 (worst +0.17)
     - 0.00
     - -0.08
     - 0
     - 0 routing, 16 density
     - 30,194
     - 573,711
   * - T9
     - ``sarod_top``
     - clock tree
     - -1.45
     - -130.68
     - -0.03
     - not run
     - not run
     - 9,143
     - 163,428
   * - T9
     - ``sarod_top``
     - global route
     - -0.25
     - -2.14
     - -0.52
     - 1,659
     - not run
     - 10,682
     - 176,635
   * - T10
     - ``sarod_top``
     - global route
     - -0.15
     - -3.20
     - -0.63
     - 1,675
     - not run
     - 9,783
     - 159,809
   * - T11
     - ``sarod_top``
     - global route
     - +0.09
     - 0.00
     - -0.81
     - 1,177
     - not run
     - 9,692
     - 158,341
   * - P6
     - ``sarod_channel``
     - GDS, ECO
     - 0.00 (worst +0.15)
     - 0.00
     - +0.02
     - 0
     - 0 routing
     - 30,358
     - 576,335
   * - T13a
     - ``sarod_top``
     - global route, stopped in the incremental route after repair
     - not run
     - not run
     - not run
     - 1,501
     - not run
     - not counted
     - not counted
   * - T13
     - ``sarod_top``
     - global route, stopped in the incremental route after repair; timing of T13b, before repair
     - -1.45
     - -110.52
     - -0.23
     - 1,183
     - not run
     - not counted
     - not counted
   * - T14
     - ``sarod_top``
     - global route
     - -0.03
     - -0.03
     - -0.28
     - 1,238
     - not run
     - not counted
     - not counted
   * - T15
     - ``sarod_top``
     - global route
     - -0.28
     - -0.52
     - -0.28
     - 1,473
     - not run
     - not counted
     - not counted

   * - P7
     - ``sarod_channel``
     - GDS and whole sign-off run
     - met at every corner
     - 0.00
     - met at every corner
     - 0
     - 0 routing; KLayout: AFil.g, TM2.c
     - 29,427
     - 571,948
   * - T16
     - ``sarod_top``
     - first global route, views of P7's placed database
     - not meaningful
     - not meaningful
     - not meaningful
     - 4,387
     - not run
     - not counted
     - not counted
   * - T17
     - ``sarod_top``
     - first global route, views of P7's placed database
     - not meaningful
     - not meaningful
     - not meaningful
     - 3,218
     - not run
     - not counted
     - not counted
   * - T18
     - ``sarod_top``
     - first global route
     - not run
     - not run
     - not run
     - 3,800
     - not run
     - not counted
     - not counted
   * - T19
     - ``sarod_top``
     - global route, stopped in the incremental route after repair
     - -0.91 after the clock tree
     - -49.08 after the clock tree
     - 0.03 after the clock tree
     - 2,595
     - not run
     - not counted
     - not counted
   * - T20
     - ``sarod_top``
     - GDS, without the ECO; whole sign-off run killed for memory in its decks
     - -7.46
     - -150
     - -0.025
     - 2,595
     - 4 routing (TopMetal1 shorts); KLayout not judged
     - 9,515
     - 155,351
   * - T21
     - ``sarod_top``
     - ECO on T20's routed database, not used: clock trunk nets open
     - -3.34
     - -85.01
     - met
     - not run
     - 4 routing, 9 opens
     - not counted
     - not counted
   * - T22
     - ``sarod_top``
     - ECO on T20's routed database with unchanged cells locked, stopped in its detailed route
     - not run
     - not run
     - not run
     - not run
     - 31 routing in its fourth pass
     - not counted
     - not counted
   * - P8
     - ``sarod_channel``
     - GDS and whole sign-off run, decap before detailed routing
     - +0.125
     - 0.00
     - +0.046
     - 0
     - 0 routing, 0 KLayout
     - 29,430
     - 571,975
   * - T20r
     - ``sarod_top``
     - T20 with supply risers added, power and IR drop alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not counted
   * - T23
     - ``sarod_top``
     - global route on T19's tree, nets past both south partitions steered
     - -0.60 (scan_en, stale constraints)
     - -19.56
     - -0.03
     - 1,769
     - not run
     - not counted
     - not counted
   * - T24
     - ``sarod_top``
     - from the floorplan with supply risers, through global route; detailed route not converged
     - +0.48
     - 0.00
     - -0.18
     - 2,152
     - 83 routing in its 48th pass, stopped
     - not counted
     - not counted
   * - T25
     - ``sarod_top``
     - T24's tree with TopMetal1 tracks at 3.28 um, detailed route and ECO, not used: trunk nets open after the ECO
     - -7.36 after the ECO
     - -74.64 after the ECO
     - +0.025 after the ECO
     - 7,115
     - 0 routing; 5 opens and 7 rule markers on trunk nets after the ECO
     - not counted
     - not counted
   * - T25n
     - ``sarod_top``
     - T25 before its ECO, GDS and layout and timing checks
     - -1.98
     - -114.8
     - -0.053
     - 7,115
     - 0 routing; 1 VDD-VSS short at a supply riser; KLayout not run
     - 9,656
     - 155,343
   * - T25n whole
     - ``sarod_top``
     - whole sign-off run of T25n: SIGNOFF FAIL, 22 checks passed
     - -1.98
     - -114.8
     - -0.055
     - 7,115
     - 33 KLayout markers (TM1.b 16, topmetal2_pin_Offgrid 16, TM2.bR 1); LVS 1 short
     - 9,656
     - 155,343
   * - T26
     - ``sarod_top``
     - from the floorplan with partition pin buffers, spare cells, far-load clock buffers and repair after global route; detailed route stopped by antenna repair
     - -0.22 at global route
     - -1.64 at global route
     - -0.44 at global route
     - 9,692
     - 0 routing in the 33rd pass, then DPL-0036 in antenna repair; no database
     - not counted
     - not counted
   * - T27b
     - ``sarod_top``
     - T26's placement, tree again, repair after global route, detailed route without antenna repair, GDS and layout and timing checks; not used
     - -3.69
     - -191.1
     - -0.534
     - 6,888
     - 0 routing; 125 antenna nets; KLayout not run
     - not counted
     - not counted
   * - T28
     - ``sarod_top``
     - the committed flow from the floorplan on P8's views, no ECO, GDS and layout and timing checks; not used
     - -3.33
     - -285.4
     - -0.046
     - 7,235
     - 0 routing, antenna and routing checks passed; KLayout not run
     - not counted
     - not counted
   * - T29
     - ``sarod_top``
     - global placement: regions stopped the placer (GPL-0304), soft blockages diverged; not used
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not counted
     - not counted
   * - T30
     - ``sarod_top``
     - repair stage, stopped in legalization (DPL-0036); pin windows and density 0.45
     - -3.35 (before repair)
     - -69.23
     - 0.00
     - 23,974
     - not run
     - not counted
     - not counted
   * - T31
     - ``sarod_top``
     - global route; pins at the partitions' feet, repeaters under the north partitions' pins
     - -5.04
     - -185.12
     - not read
     - 13,142
     - not run
     - not counted
     - not counted
   * - T32
     - ``sarod_top``
     - final report on P8's views; units gathered after global placement
     - -6.40 (-3.20 at global route)
     - -147.06
     - 26 endpoints
     - 10,159
     - 0 routing
     - not counted
     - not counted
   * - P9
     - ``sarod_channel``
     - GDS and whole sign-off run, ports loaded for the top's wires, SIGNOFF PASS
     - met at every corner (+0.121)
     - 0.00
     - met at every corner (+0.057)
     - not read
     - 0 routing; KLayout clean
     - 30,021
     - 570,371
   * - T33
     - ``sarod_top``
     - GDS and whole sign-off run on P9's views, the committed flow from synthesis
     - -0.595 (+0.40 at global route, +0.12 in the flow's report)
     - -32.15
     - met at every corner
     - 8,095
     - 0 routing; LVS clean; KLayout 165 markers
     - 9,628
     - 159,990
   * - T34e
     - ``sarod_top``
     - global route on views of the placed partition (ideal clock); repair with TopMetal1 parasitics, crossing nets spread
     - -0.92 in a fresh route after repair (figures not the top's)
     - not read
     - not read
     - 1,283
     - not run
     - not counted
     - not counted
   * - P10
     - ``sarod_channel``
     - P9's flow rebuilt from synthesis on a new machine; whole sign-off run, SIGNOFF PASS
     - met at every corner (+0.121)
     - 0.00
     - met at every corner (+0.057)
     - not read
     - 0 routing; KLayout clean
     - 30,021
     - 570,371
   * - T34
     - ``sarod_top``
     - detailed route on P10's views, stopped at 3 to 7 TopMetal1 shorts between two crossing nets
     - +0.13 after repair, on the repair stage's route
     - 0.00
     - +0.06 after repair
     - 1,172 (repair stage)
     - 3 to 7 routing shorts
     - not counted
     - not counted
   * - T35
     - ``sarod_top``
     - GDS and whole sign-off run on P10's views, by ``make signoff``; crossings on free tracks
     - -1.314 (+0.18 at global route, -0.50 in the flow's report)
     - -177.8
     - -0.126 at the fast corner
     - 1,371
     - 0 routing; LVS clean; KLayout clean
     - not counted
     - not counted
   * - T36
     - ``sarod_top``
     - ECO stage on a copy of T35's routed database (eco1 to eco5), layout and timing checks only
     - met at every corner (eco5)
     - 0.00
     - met at every corner (eco5)
     - not read
     - 0 routing (eco5); opens in eco1 to eco4
     - not counted
     - not counted
   * - P10r
     - ``sarod_channel``
     - release run (``--release``) on P10's database, SIGNOFF PASS
     - +0.121
     - 0.00
     - +0.057
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,021
     - 570,370
   * - T37
     - ``sarod_top``
     - ECO in two rounds with clock sinks moved and spare groups, on a copy of T35 (``t38a``), layout and timing checks only
     - +0.248
     - 0.00
     - +0.076
     - not read
     - 0 routing
     - not counted
     - 177,650
   * - T38
     - ``sarod_top``
     - T37 with driver sizing, built by ``make``, layout and timing checks and flat timing
     - +0.287 (flat +0.156)
     - 0.00
     - +0.061 (flat -0.008 at the fast corner)
     - not read
     - 0 routing
     - not counted
     - 178,600
   * - T39
     - ``sarod_top``
     - T38 with shift's nets and the flat hold margin in the ECO, built by ``make``, layout and timing checks
     - +0.203
     - 0.00
     - +0.083
     - not read
     - 0 routing
     - not counted
     - 179,980
   * - T40
     - ``sarod_top``
     - three ECO rounds; GDS and whole run, which fails the grid check and cannot run IR (spare cells' supply pins on no net)
     - +0.426 (flat +0.286)
     - 0.00
     - +0.068 (flat +0.005 at the fast corner)
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 10,783
     - 180,130
   * - P13
     - ``sarod_channel``
     - whole run by ``make -j2 signoff`` on P10's database, SIGNOFF PASS
     - +0.121
     - 0.00
     - +0.057
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,021
     - 570,370
   * - T41
     - ``sarod_top``
     - ``make -j2 signoff`` from commit ``d27f7d9`` (spare supplies connected): three ECO rounds, GDS, whole run SIGNOFF PASS, own checks pass
     - +0.426 (flat +0.286)
     - 0.00
     - +0.068 (flat +0.005 at the fast corner)
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 10,783
     - 180,128
   * - P13r
     - ``sarod_channel``
     - release run (``--release``) at commit ``f7bd544`` on P10's database, SIGNOFF PASS, 30 passed
     - +0.121
     - 0.00
     - +0.057
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,021
     - 570,370
   * - T41r
     - ``sarod_top``
     - release run (``--release``) at commit ``f7bd544`` on T41's database, SIGNOFF PASS, 31 passed
     - +0.426
     - 0.00
     - +0.068
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 10,783
     - 180,128
   * - P14
     - ``sarod_channel``
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``3edb992`` with an empty ``build/``: the whole partition flow with the shared input transitions, views per corner and mode, whole run SIGNOFF PASS
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - not counted
     - 569,586
   * - T42
     - ``sarod_top``
     - the same run, on P14's views: detailed route with no violation in 1 h 58 min; ended by the session's stop in the first ECO round; placement repair had buffered the nets into partition inputs over the partitions
     - -3.71 before the first ECO round
     - -522.80
     - -0.19
     - 10,196 (global route), 7,255 (repair stage)
     - not reached
     - not counted
     - not counted
   * - T43
     - ``sarod_top``
     - the top from placement in T42's folder, on P14's views, with the flow of ``64100cd`` (nets into partition inputs held out of placement repair, pin buffers at the repair stage) and of ``c03d164`` (ECO's global route allows the routing stage's overflow) and ``913c43d`` (so does its antenna repair); first ECO round not finished when recorded
     - -1.09 before the first ECO round
     - -6.78
     - -0.13
     - 1,570 (global route), 2,171 (repair stage)
     - not reached
     - not counted
     - not counted
   * - P15
     - ``sarod_channel``
     - release run of ``f4c81b7``: ``make -j2 signoff SIGNOFF_ARGS=--record`` on a fresh clone with an empty ``build/``, whole run SIGNOFF PASS; database equal to P14's
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - P15r
     - ``sarod_channel``
     - release bars (``--release``) on P15, SIGNOFF PASS, 29 passed
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - T44
     - ``sarod_top``
     - the same run on P15: three ECO rounds, GDS, whole run SIGNOFF FAIL (slack, electrical); own checks fail flat hold and the view comparison
     - +0.299
     - 0.00
     - -0.011
     - 1,570 (global route)
     - 0 routing; LVS clean; KLayout clean
     - 11,390
     - 184,232
   * - T45
     - ``sarod_top``
     - T44 from its ECO with ``cfa25a0``'s ECO; whole run stopped in drc after slack passed and electrical failed on one SRAM output (64.06 fF)
     - met
     - 0.00
     - met
     - 1,570 (global route)
     - 0 routing; LVS clean; drc not finished
     - not counted
     - not counted
   * - P16
     - ``sarod_channel``
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``cfa25a0``, moved to ``ce4a963`` before the top's ECO; whole run SIGNOFF PASS; database equal to P15's
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - T46
     - ``sarod_top``
     - the same run on P16, with ``ce4a963``'s ECO: whole run SIGNOFF PASS
     - +0.327
     - 0.00
     - +0.048
     - 1,570 (global route)
     - 0 routing; LVS clean; KLayout clean
     - 11,400
     - 184,602
   * - P16r
     - ``sarod_channel``
     - release bars (``--release``) on P16, SIGNOFF PASS, 29 passed
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - T46r
     - ``sarod_top``
     - release bars (``--release``) on T46, SIGNOFF PASS, 30 passed
     - +0.327
     - 0.00
     - +0.048
     - 1,570 (global route)
     - 0 routing; LVS clean; KLayout clean
     - 11,400
     - 184,602
   * - P17
     - ``sarod_channel``
     - release run of ``ce4a963`` on a fresh clone, whole run SIGNOFF PASS; the run was stopped in the top's first ECO round; database equal to P16's
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - T47
     - ``sarod_top``
     - the ECO of P17's stopped run, run again in its folder by ``make``: final database equal to T46's; no GDS or sign-off run
     - not read
     - not read
     - not read
     - 1,570 (global route of the database it started from)
     - not read
     - not counted
     - not counted
   * - P18
     - ``sarod_channel``
     - release run of ``1a2e66b``: ``make -j2 signoff SIGNOFF_ARGS=--record`` on a fresh clone with an empty ``build/``, whole run SIGNOFF PASS; database equal to P16's
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - T48
     - ``sarod_top``
     - the same run on P18: three ECO rounds, GDS, whole run SIGNOFF PASS, eight own checks pass; database equal to T46's
     - +0.327
     - 0.00
     - +0.048
     - 1,570 (global route)
     - 0 routing; LVS clean; KLayout clean
     - 11,400
     - 184,602
   * - P18r
     - ``sarod_channel``
     - release bars (``--release``) on P18, SIGNOFF PASS, 29 passed
     - +0.130
     - 0.00
     - +0.047
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - 569,586
   * - T48r
     - ``sarod_top``
     - release bars (``--release``) on T48, SIGNOFF PASS, 30 passed
     - +0.327
     - 0.00
     - +0.048
     - 1,570 (global route)
     - 0 routing; LVS clean; KLayout clean
     - 11,400
     - 184,602
   * - P19
     - ``sarod_channel``
     - release 1.1 rebuilt from a fresh clone of ``f2ed964`` as the ECO's base: whole run SIGNOFF PASS; figures equal P18's
     - +0.130
     - 0.00
     - +0.047
     - as P18
     - 0 routing; LVS clean; KLayout clean
     - 30,034
     - as P18
   * - T49
     - ``sarod_top``
     - the same run on P19: whole run SIGNOFF PASS, eight own checks pass; its filled GDS gives ``eco/base_layers.txt``
     - +0.327
     - 0.00
     - +0.048
     - 1,570 (global route)
     - 0 routing; LVS clean; KLayout clean
     - 11,400
     - 184,602
   * - E1
     - ``sarod_top_eco``
     - copy-done ECO on T49, tapped nets left for the router to extend: 5 router violations, Via4, Metal5, TopVia1 and TopMetal1 changed; sign-off stopped after 20 min
     - -3.499
     - -8.64
     - not read
     - none (ECO route of 137 nets)
     - 5 routing
     - 11,400
     - 184,602
   * - E2
     - ``sarod_top_eco``
     - E1's patch with the tapped nets held and wired again below Metal5: masks 47 of 47 equal, 3 router violations; no sign-off run
     - not run
     - not run
     - not run
     - none (ECO route of 137 nets)
     - 3 routing
     - 11,400
     - 184,602
   * - E3
     - ``sarod_top_eco``
     - read select fixed (C1): equiv and frozen pass, masks 47 of 47 equal; whole run SIGNOFF FAIL on routing (35 shorts), antenna, drc, lvs, slack, electrical
     - -4.711
     - -504
     - not read
     - none (ECO route of 142 nets)
     - 3 routing; 35 shorts
     - 11,400
     - 184,602
   * - E4
     - ``sarod_top_eco``
     - two pin accesses moved, splice in one wire: 1 router violation, masks 47 of 47, equiv and frozen pass, 34 shorts from the twice-wired nets
     - -4.323
     - -371
     - not read
     - none (ECO route of 142 nets)
     - 1 routing; 34 shorts
     - 11,400
     - 184,602
   * - P20
     - ``sarod_channel``
     - release 1.1.1, first layout of the mended RTL: whole run SIGNOFF FAIL on parasitics alone (``spare_15_low`` partly extracted)
     - +0.219
     - 0.00
     - +0.050
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 29,940
     - 568,183
   * - T50
     - ``sarod_top``
     - the same run on P20: SIGNOFF FAIL, a spine register left without a clock by the tree step, two slew misses after the last full route, port skew on the east margin tree
     - +0.012
     - 0.00
     - +0.070
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 11,675
     - 188,177
   * - P21
     - ``sarod_channel``
     - release 1.1.1 release run: partly extracted net rewritten as one tree; whole run SIGNOFF PASS
     - +0.219
     - 0.00
     - +0.050
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 29,940
     - 568,183
   * - T51
     - ``sarod_top``
     - the same run on P21, trunk legalization and last ECO stage: SIGNOFF FAIL on clocks alone (port skew 0.708 ns, clock slew 177 ps at typical)
     - +0.222
     - 0.00
     - +0.102
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 11,759
     - 189,603
   * - T52
     - ``sarod_top``
     - T51's top from the tree step on P21: east-end row-channel registers kept on the margin tap, new leaf buffers for far flops; whole run SIGNOFF FAIL on routing, lvs and parasitics (the two new leaf nets unrouted), clocks passing but for its pending row
     - +0.085
     - 0.00
     - +0.102
     - not read
     - 2 opens (routing, LVS); KLayout clean
     - 11,477
     - 185,243
   * - T53
     - ``sarod_top``
     - T52's ECO rounds again with the clock moves after the router's start, and the last stage with the trunk's nets routed whole: whole run SIGNOFF FAIL on clocks (its pending row alone) and record (release 1.1's figures)
     - +0.001
     - 0.00
     - +0.102
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 11,475
     - 185,257
   * - P22
     - ``sarod_channel``
     - release 1.1.1 release run at ``02f51af``: whole run SIGNOFF PASS, every figure equal to P21's
     - +0.219
     - 0.00
     - +0.050
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 29,940
     - 568,183
   * - T54
     - ``sarod_top``
     - the same run on P22: whole run SIGNOFF PASS, every figure equal to T53's
     - +0.001
     - 0.00
     - +0.102
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 11,475
     - 185,257
   * - P23
     - ``sarod_channel``
     - release 1.1.2, the mended flow at ``ab43826``: P22's layout with an abstract blocked over the whole outline; whole run SIGNOFF PASS, every figure P22's; ``edge-drc`` (main deck) no marker
     - +0.219
     - 0.00
     - +0.050
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 29,940
     - 568,183
   * - T55
     - ``sarod_top``
     - release 1.1.2's top on P23, with diodes in front of the SRAM inputs: detailed route and first ECO round with no violation, then 8 to 30 TopMetal1 shorts in the second ECO round, stopped there; its first round filled in a copy (T55s): ``strict-antenna`` 1 net at 217.4 against 200, ``edge-drc`` SRAM bands clean, partition bands not finished
     - not read
     - not read
     - not read
     - 3,178
     - 0 after the first ECO round, 8 to 30 in the second
     - not read
     - not read
   * - P24
     - ``sarod_channel``
     - release 1.1.2 at ``47ea66d``: P23's database, its abstract as written by the flow less TopMetal1, the density fill 1 um inside it; whole run SIGNOFF PASS, every figure P22's; ``edge-drc`` (main and maximal decks) no marker
     - +0.219
     - 0.00
     - +0.050
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 29,940
     - 568,183
   * - T56
     - ``sarod_top``
     - release 1.1.2's top on P24, with diodes at every macro input and partition-driven gate: whole run SIGNOFF FAIL on slack (1 endpoint) and port skew (0.657 ns against 0.5); ``edge-drc`` (both decks) no marker; ``strict-antenna`` 1 net at 200.18 against 200
     - -0.045
     - -0.045
     - +0.107
     - 1,930
     - 0 routing; LVS clean; KLayout clean
     - 11,790
     - 186,956
   * - P25
     - ``sarod_channel``
     - release 1.1.2 release run from an empty ``build/`` at ``d941f98``: whole run SIGNOFF PASS, every figure P22's; release bars SIGNOFF PASS
     - +0.219
     - 0.00
     - +0.050
     - not read
     - 0 routing; LVS clean; KLayout clean
     - 29,940
     - 568,183
   * - T57
     - ``sarod_top``
     - the same run's top, with every register east of the partitions on the east margin's tree, port registers held near the mean and hold repair keeping the setup margin: whole run on the run's database SIGNOFF PASS, port skew 0.203 ns; release bars SIGNOFF PASS; ``edge-drc`` (both decks) no marker; ``strict-antenna`` 1 net at 200.15 against 200
     - +0.171
     - 0.00
     - +0.104
     - 2,691
     - 0 routing; LVS clean; KLayout clean
     - 11,629
     - 185,847

Records:

- ``search-width.rst``: P1 and P2, which set ``SEARCH_COLS`` and gave every
  partition flop a reset.
- ``placement.rst``: P2 and P3, the first placed timing of both levels.
- ``top-clock-tree.rst``: T1 and T2, the top's scan chains, clock trunk and
  trees.
- ``top-route.rst``: T3 to T41, the top's global and detailed route, its
  sign-off runs (T25n's whole run among them), the supply risers, the ECO and
  the repair after global routing that replaced it.
- ``partition-route.rst``: P4 to P13 and the release runs, the partition's clock tree, routing, its
  whole sign-off runs, the hold ECO, the density fill and the decap for Activ.
- ``partition-checks.rst``: the own checks on the routed partition of P5.
- ``mutants.rst``: the mutant survivors of both levels.
- ``release-1.1.rst``: the release runs of release 1.1 and the checks between
  them, P15 to P18 and T44 to T48.
- ``release-1.2.rst``: release 1.1 rebuilt as the ECO's base (P19, T49) and
  the ECO's routes and sign-off runs (E1 to E4).
- ``release-1.1.1.rst``: the layouts of the mended RTL and the release runs of
  release 1.1.1 (P20, T50, P21, T51), the top's clock mends (T52, T53) and
  the release run that signed it off (P22, T54).
- ``release-1.1.2.rst``: the Metal3 fill and SRAM antenna faults of release
  1.1.1's top, their causes and fixes, the mended flow's runs (P23, T55,
  P24, T56), and the release run that signed release 1.1.2 off (P25, T57).
