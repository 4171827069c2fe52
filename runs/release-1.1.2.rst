Release 1.1.2 runs (P23, T55, P24, T56, P25, T57)
=================================================

Release 1.1.1's filled top GDS (T54, commit ``2de3025``) passed every sign-off
check, but the kit's decks mark two faults in it:

.. code-block:: text

   M3Fil.c: Min. Metal3:filler space to Metal3 is 0.42 um, at (32.685, 1566.880) um
   antenna, the kit's deck with drivers and diodes counted from the layer that joins them:
     u_stats.u_sram_luma.u_macro/A_REN (net5733): 222 on Metal4, against 200

Neither was seen by ``signoff``. Its drc check reads the kit's SRAMs as black
boxes (its note on P23: ``black boxes, not checked inside:
RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)``), and ``check_antennas`` reads
the database, which holds no metal or gates inside an SRAM. T54's whole run
passed its drc and antennas checks. Times below are UTC, on 2026-12-25 for P23
and T55 and on 2026-12-26 for P24 and T56.

Causes
------

**Metal3 fill.** The point lies in ``u_channel2`` (origin 30, 245 um), 2.685
um from its west edge and 4.9 um below its north edge. The partition's
``6_filled.gds`` has a Metal3 fill shape from (1.445, 1321.78) to (3.445,
1324.96) um there, placed by the density fill of the GDS, which fills metal to
within 1 um of the partition's edge (MFil.d). The partition abstract blocked
Metal1 to Metal5 only up to y 1319.85 um:

.. code-block:: text

   OBS
     LAYER Metal3 ;
      RECT  0 0 1980.96 1319.85 ;
   SIZE 1980.96 BY 1326.78 ;

``write_abstract_lef -bloat_occupied_layers`` ends the obstruction at the last
shape of the database, and the fill of the GDS alone is not in the database.
The top's router was therefore free to run Metal3 in the 6.93 um strip along
each partition's north edge, within 0.42 um of the partition's fill. The
top's own hand-off abstract had the same fault: its obstructions ended at
y 2959.885 um of 2,968.52.

**SRAM input.** The SRAM's abstract gives ``A_REN`` a gate area of 0.20085
um2 and a partial metal area on Metal2, and ``check_antennas`` judges the
top's wiring against that, without the SRAM's own wiring and gates. The kit's
deck with the credit taken out counts those, and the driver only from the
layer that joins it, so the net came to 222. Diodes stood
only beside the partitions' pins and, after the ECO, beside gates far from
input ports.

**Partition input.** ``strict-antenna`` on T55s (below) marked one more net,
``partition_edge46_out`` into ``u_channel3/long_tlast``, at 217.4 against
200. The pin buffer ``partition_edge46``, put in by the repair stage after the
routing preparation had placed the diodes, moved the pin onto a new net that
had no diode. Its wire ran 475 um up the central channel on Metal4 and joined
the buffer only through a Metal5 jog, so at Metal4 the gates inside the
partition saw the whole wire and no diffusion. On T55s's database 106
partition inputs and gates behind partition outputs, and 2 SRAM inputs, had
no diode near them.

Fixes
-----

- First, ``flow/sarod_channel/abstract.py`` blocked Metal1 to Metal5 over the
  partition's whole outline (commit ``ab43826``). T55 below showed that this
  takes the strip along each south partition's north edge from the row
  channel. It was replaced (``9dcfce0``): the abstract again blocks what
  ``write_abstract_lef`` writes, and the density fill of the GDS keeps its
  metal 1 um inside the abstract's obstruction of each layer, as it keeps 1 um
  inside the die. The strip is then free for the top's wires and holds no
  partition fill.
- ``flow/abstract_lef.tcl`` blocks every obstructed layer of the top's
  hand-off abstract over the whole outline (``1288b6f``), since the top's fill
  reaches to within 1 um of the die's edge.
- ``flow/sarod_top/macro_diodes.tcl`` (``47ea66d``, first written for the SRAMs
  alone in ``ab43826``) puts an ``sg13g2_antennanp`` in front of each SRAM
  input whose net has no diode within 30 um and no tie cell, in front of each
  partition input whose net has no diode at all, and at each gate that a
  partition output drives with no diode within 30 um. A partition pin on the
  central channel has no site near it, so its diode stands in the nearest
  gap of the channel's blockage. The routing preparation calls it once, the
  repair stage after its pin buffers and repair, and every ECO round.
- Two own checks: ``edge-drc`` runs the kit's main and maximal decks in
  windows along every macro outline of each level, and ``strict-antenna`` runs
  the kit's antenna deck with the credit taken out on the top's filled GDS.
  Each was seen to fail on a small layout that holds its fault (``make
  layout-checks-fail``).

P23 and T55: the mended flow
----------------------------

The run started at 18:27:34 on a clone of ``2de3025`` with ``build/`` linked
to a new, empty folder, as ``make -j2`` of the partition's filled GDS and the
top's tree stage. At 20:21, after the partition's views, it was stopped and the
clone moved to ``ab43826``, whose flow changes are the partition abstract, the
SRAM diodes and the new checks. ``make -j2 signoff TOP_SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` then wrote the partition's views again and built the
top from synthesis. Later pulls (to ``1288b6f`` and then ``9d8aa66``) changed
only the top's hand-off abstract script, the checks and documents, none of them
read before the hand-off.

P23's layout is P22's, since no partition flow input changed; only its
abstract differs. Its whole run passed:

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.219 ns, hold +0.050 ns, 29,940 placed cells, 52.75% utilization
and 0.0915% static drop, every figure P22's. ``edge-drc`` on P23's filled GDS
passed, 13 items: no marker within 8 um of the three SRAMs' outlines, 24
markers of each band that the SRAM makes alone (``metal1_pin_Offgrid`` on its
own pins), and 6,116 to 6,749 markers of each band outside the judged zone,
made by the cut. Each of its six deck runs took 5 to 6 minutes.

T55, the top on P23's new abstract, was stopped at 23:20 in its second ECO
round, which had not converged, so that the own checks below had the cores.
Its steps, against a rebuild of release 1.1.1's top (``2de3025``) from the
same tree stage beside it, which was stopped in its second ECO round at 21:27
to free the cores:

================================== ===================== =====================
Step                               release 1.1.1 rebuild T55
================================== ===================== =====================
diodes at partition pins           747                   747
diodes in front of SRAM inputs     none                  88
global route overflow              1,494                 3,178
global route wire length           2,207,908 um          2,274,055 um
detailed route, wire length        1,990,305 um          2,044,894 um
detailed route, violations         0                     0
ECO round 1, violations            0                     0
ECO round 2, violations            not reached           8 after its route, 30
                                                         after its second
                                                         antenna round's
                                                         route
================================== ===================== =====================

The whole-outline obstruction takes the strip along each south partition's
north edge from the row channel, which doubled the global route's overflow.
In T55's second ECO round the detailed router left 8 shorts between
``corridor_u_channel1_270_out``, ``corridor_u_channel1_272_out`` and
``net6467`` on adjacent TopMetal1 tracks over the south-east partition
(x 2,880 to 2,885 um, y 561 to 1,298 um). ``check_antennas`` reported no
violation, yet the round's antenna loop routed twice more, and the second of
those routes stood at 30 violations when the run was stopped. The top's
sign-off run has not run on T55.

T55s: T55's first ECO round, filled
------------------------------------

To judge the two fixes on a routed top, T55's first ECO round database
(``5_4_eco.odb``, no router violation) was copied to ``5_route.odb`` in a copy
of the build folder at 22:50 and taken through the flow's fill, final report,
GDS and density fill (``T55s``). It skips the later ECO rounds and the join
of partly extracted wires, so its timing is not judged. Its filled GDS has no
wire or fill shape of the top on Metal1 to Metal5 inside a partition's outline; the top's Metal3
in the row channel now runs 0.74 um above the south-west partition's north
edge.

``strict-antenna`` on T55s, 30.5 minutes, 31 passed and 4 failed:

.. code-block:: text

   FAIL  Ant.b_Metal4: 2 markers ... = 200.0.
         polygon: (2060.22,775.24;2060.22,775.79;2060.35,775.79;2060.35,775.24); ... [#m4_ratio] float: 196.507470946
   FAIL  Ant.b_TopMetal2: 2 markers ... [#sum_m1_tm2] float: 217.426950747

The luma SRAM's ``A_REN`` and every other SRAM input have no marker. The one
marked net has two gates 9 um inside ``u_channel3``'s west edge, behind the
west-side input ``long_tlast``, and reaches 217.4 against 200, 196.5 of it on
the top's Metal4. The net had no diode, as the causes above describe. The same
marker falls on Ant.b_Metal5, TopMetal1 and TopMetal2, as the sums are
cumulative.

``edge-drc`` on T55s, with the main deck on whole bands: the two statistics
SRAM bands have no marker within 8 um of their outlines (2,741 and 2,789
markers in each band outside the zone, and 24 in it that the SRAM makes
alone), and took 8 to 9 minutes each. The four partition bands, 7.4 million
flat shapes each, were stopped after 28 minutes in the deck's per-layer angle
rules, near its end. On cuts of T55s's GDS at ``u_channel2``'s north edge the
main deck took 74 s on 100 x 60 um and 784 s on 1,000 x 56 um, and the
maximal deck 62 s and 725 s. The check was then changed to run both decks in
windows side by side.

P24 and T56: the partition fill inside the abstract, and every macro pin's diode
----------------------------------------------------------------------------------

T56 was built in the clone of P23 and T55 (``build/`` kept), moved at 00:26 to
``47ea66d``: the partition abstract as ``write_abstract_lef`` writes it, the
partition's fill inside it, and ``macro_diodes.tcl``. Later pulls (to
``7c0a16c`` and ``24e6ab8``) changed only the checks. ``make top-fill`` wrote
the partition's views again (the abstract script changed), and built the top
from synthesis, its filled GDS at 03:07. The partition's database is P23's, so
P24 is P23's layout with the new abstract and fill. Its filled GDS has no
Metal1 to Metal5 fill above y 1318.85 um, 1 um below the obstruction's edge,
where P23's had 722 Metal3 fill shapes (Metal1 644, Metal2 726), and its
density after fill is 36.66% Activ, 39.69% Metal1, 38.00% Metal2, 38.27%
Metal3, 39.60% Metal4 and 39.44% Metal5, all within the rules.

A release run on a fresh clone of ``47ea66d``, started at 00:27:54 beside it,
was stopped at 02:27 in the partition's ECO, since it could not finish before
this record had to be written.

=================================== =============== =============== ===============
Step                                release 1.1.1   T55             T56
                                    rebuild
=================================== =============== =============== ===============
diodes at partition pins            747             747             747
diodes in front of SRAM inputs      none            88              88
diodes after the repair stage       none            none            104
global route overflow               1,494           3,178           1,930
global route wire length            2,207,908 um    2,274,055 um    2,241,453 um
detailed route, wire length         1,990,305 um    2,044,894 um    1,991,410 um
detailed route, violations          0               0               0
ECO rounds 1 to 4, macro diodes     none            6, 2, not       15, 21, 4, 4
                                                    reached
ECO rounds 1 to 4, violations       0, not reached  0, 8 to 30,     0, 0, 0, 0
                                                    stopped
=================================== =============== =============== ===============

The partition's whole run (``make channel-signoff CHANNEL_SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``) passed, every figure P22's:

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's whole run (``signoff run signoff/sarod_top.toml -j 4 --record``,
03:07 to 04:12) failed on timing alone:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 1805 s
           fail setup/func/slow_1p08V_125C: -0.045059 ns (at least 0), u_stats.op_word[7]$_DFFE_PP_/Q to u_stats.u_sram_ghost.u_macro/A_DIN[26]; 1 of 2786 endpoints miss, by 0.04506 ns in all
   FAIL  clocks       14 of 16 items passed, 1843 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.65675 ns (at most 0.5), u_spine.out_tvalid[2]$_DFF_PN0_/CLK at 4.804, mean 4.148; 8 of 105 port registers over
           fail port_skew/func/typ_1p20V_25C/clk: 0.51801 ns (at most 0.5), u_spine.out_tvalid[2]$_DFF_PN0_/CLK at 3.168, mean 2.65; 7 of 105 port registers over
   SIGNOFF FAIL sarod_top (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, faults, record

Its drc, lvs, antenna and routing checks passed. The failing setup path runs
through three hold delay cells (``hold6774`` to ``hold6776``, 2.0 ns) that the
ECO rounds put in, and through ``_5122_/Y``, an ``a221oi_1`` driving 110 fF at
2.18 ns slew. ``u_spine.out_tvalid[2]`` stands at (4040.16, 215.46) um, at the
strip's east end, and hangs on a leaf of the strip's register tree
(``clknet_leaf_113_clock_top_regs``), while ``out_tvalid[0]``, ``[1]`` and
``[3]`` hang on the east margin's tree; it stood at the same place on the same
tree in the rebuild of release 1.1.1's top. T54 had +0.001 ns of setup and
0.479 ns of port skew, so both margins were thin before this change, and the
new routes and diodes moved them past the limits. Neither was repaired, since
the repair would need a new ECO round, a new GDS and another whole run.

================================ ============== ==============
Figure                           T54            T56
================================ ============== ==============
setup, slow corner               +0.001 ns      -0.045 ns
hold                             +0.102 ns      +0.107 ns
port skew on ``clk``, slow       0.479 ns       0.657 ns
placed cells                     11,475         11,790
standard-cell area               185,257 um2    186,956 um2
wire length                      1,995,840 um   1,989,630 um
static drop, worst rail          0.728%         0.716%
================================ ============== ==============

Own checks on T56 with P24, run one by one in the same clone with
``CHECKS_OUT`` of their own:

``edge-drc``, both decks, passed at both levels: 17 items at the top (four
partitions and two statistics SRAMs, 64 deck runs, about 50 minutes on seven
jobs) and 11 at the partition (48 deck runs, 14.4 minutes on eight jobs). No
marker of either deck lies within 8 um of any macro outline; the markers
farther out (3,298 to 16,157 a band and deck) are made by the cuts.

The other own checks, and the hand-off (``make handoff``, every view written
and read back):

=============================== =================================================================
Own check                       Result on T56 with P24
=============================== =================================================================
scan shift                      every chain intact, partition chains of 399 to 401 flops, the
                                top's own 8 of 93 to 157
four-state                      48 items
floorplan targets               18 and 67 items; utilization 52.75%, decap 96.42%, spare reach
                                141.5 um and 139.5 um
clock tree                      insertion 4.023 ns and skew 0.399 ns at the slow corner, 1.862 ns
                                and 0.206 ns at the fast one
flat timing                     19 of 20 items; setup -0.045 ns (``func``) and +0.020 ns
                                (``shift``) at the slow corner, hold +0.050 ns at the fast one;
                                fails on the sign-off run's setup path
IR sum                          0.092% + 0.716% = 0.807%, at most 1.6%
tap currents                    168.7 mA on each rail over five taps
view comparison                 26 of 26 items; B equal to flat timing, H at most 0.019 ns
                                optimistic (clock to ``scan_out[6]``, fast)
=============================== =================================================================

``strict-antenna`` (28.0 minutes on four threads) failed on one net:

.. code-block:: text

   FAIL  Ant.b_Metal5: 2 markers ... polygon: (4043.405,401.37;...) [#m4_ratio] float: 192.668386492; [#sum_m1_m5] float: 200.178236398

The gate is ``place6207/A`` in the east margin, on
``corridor_u_channel2_435_out``, a 2 mm net from the strip. Its last 204 um
rise on Metal4 and join the rest of the net only through Metal5, so at Metal4
the gate sees that wire and no diffusion. ``check_antennas`` in the flow and in
sign-off passes it. No SRAM input, partition input or gate behind a partition
output is marked. The sign-off command's notes allow this deck a ratio up to
220; the check fails on every marker, so the net stays a listed miss.

P25 and T57: the release run
----------------------------

**Causes of T56's timing misses.** The trunk script gave the east margin's tap
only the registers east of the partitions and above the strip, north of
``u_channel3``'s lower edge at y 245 um. A register at the strip's east end,
east of the partitions' edge at x 4,031.92 um, went to the strip's tree, whose
tap stands at J, 2 mm to the west. ``u_spine.out_tvalid[2]`` stood there, at
(4040.16, 215.46) um. T51 had missed port skew on such a register
(``out_tdata[11]``), and its mend kept only the registers that the script
takes from the row channel in the margin. Nothing in the flow measured the port
registers' clocks after the tree step.

The ECO rounds repaired hold with no setup margin, where every stage before
them keeps 0.1 ns, so a hold delay cell could take a path to zero setup slack
by the round's own estimate, and the route after it took the rest. The delay
cells that the rounds put at flops behind partition outputs and input ports did
not look at setup at all. The rounds repaired setup to 0.05 ns, and T54 had
signed off at +0.001 ns.

**Mends** (commit ``7695f27``):

- The east margin's tap takes every register east of the partitions' east
  edge, those below the margin too, and the tree step balances that set
  against the strip's.
- Each ECO round reads the clock arrival of every top register on a port path
  at both corners. One more than ``TOP_PORT_SKEW_TARGET`` (0.3 ns) from the
  mean of the top's registers is hung on the clock within reach that comes
  nearest the mean: another leaf with room, or a new leaf buffer one level
  below its leaf or one or two above (``flow/sarod_top/port_clocks.tcl``).
  Tried on P25's tree database with a target of 0.05 ns, it moved 38 of 150
  port registers and took the farthest from 0.264 to 0.159 ns.
- The rounds' hold repair keeps the setup margin, and a delay cell at a flop
  behind a partition output or an input port is taken out again when it takes
  the pin's setup slack below the margin. The rounds' setup margin is 0.1 ns.

A fourth change followed from the run itself (commit ``d941f98``). The
routing stage's own antenna repair stopped T57's first attempt at 16:38:

.. code-block:: text

   [INFO GRT-0012] Found 52 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_trunk_5_out

Every ECO round routes the whole top again and repairs antennas with a
violating trunk net freed for its diode, so the routing stage now routes
without antenna repair.

**The run.** A fresh clone of ``511759c`` with ``build/`` linked to a new,
empty folder built the partition with ``make -j2 views channel-final
channel-power-sources`` from 15:28 to 16:20 (51 minutes). The clone then moved
to ``7695f27``, and ``make -j2 signoff TOP_SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` started at 16:20. Between the two commits only the
top's flow scripts and settings change, so the partition's stages, which
follow their inputs' content, stood. After the stop above, the clone moved to ``d941f98``
and the same command started again at 16:40. It took the top on from its
routing stage and ran the partition's whole run again. The top's filled GDS
was written at 17:32. Times are UTC on 2026-12-28. The commit that records
this run rewrites two comments in the top's ECO settings and script, and
changes nothing that they set or do.

P25, the partition, is P22's layout again, and its whole run passed with every
figure P22's (runs/signoff.csv did not change):

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

T57's steps:

=================================== ===============================================
Step                                T57
=================================== ===============================================
registers on the east margin's tap  91
diodes at partition pins, SRAM      747, 88, 101
inputs, after repair
global route overflow               1,692 in the repair stage, 2,691 in the routing
                                    stage
detailed route                      2,050,697 um, 0 violations
ECO rounds 1 to 4, macro diodes     13, 19, 4, 3
ECO rounds 1 to 4, violations       0, 0, 0, 0
ECO rounds 1 to 4, farthest port    0.190, 0.196, 0.178, 0.188 ns of 180 registers;
register from the mean (own count)  none moved
ECO rounds 1 to 4, setup after      -0.11, -0.13, +0.04, +0.17 ns
repair (round's estimate)
=================================== ===============================================

The top's whole run in the make (17:32 to 18:18) met every figure, and failed
only on the two pending rows of T56's misses, under which nothing failed:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 224 s
           fail pending/*: nothing fails under the pending row sarod_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 743 s
           fail pending/*: nothing fails under the pending row sarod_top:clocks: remove the row
   SIGNOFF FAIL sarod_top (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, faults, record

The rows were removed (commit ``014d441``), and the whole run
(``signoff run signoff/sarod_top.toml -j 4 --record``) was made again on the
same databases in its own ``--out`` folder, 19:26 to 20:10, with the same
figures:

.. code-block:: text

   SIGNOFF PASS sarod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

================================ ============== ============== ==============
Figure                           T54            T56            T57
================================ ============== ============== ==============
setup, slow corner               +0.001 ns      -0.045 ns      +0.171 ns
hold                             +0.102 ns      +0.107 ns      +0.104 ns
port skew on ``clk``, slow       0.479 ns       0.657 ns       0.203 ns
port skew on ``clk``, typical    not read       0.518 ns       0.127 ns
placed cells                     11,475         11,790         11,629
standard-cell area               185,257 um2    186,956 um2    185,847 um2
wire length                      1,995,840 um   1,989,630 um   2,022,838 um
static drop, worst rail          0.728%         0.716%         0.721%
================================ ============== ============== ==============

T57's worst setup path runs from ``u_shadow.frame_start_seen[3]`` to
``u_regfile.ghost2[39]``, and its worst port register on ``clk`` at the slow
corner is ``u_spine.out_tdata[90]``, 0.203 ns before the mean.

The release bars (``signoff run --release -j 4``, each level in an ``--out``
folder of its own, on the same databases):

.. code-block:: text

   SIGNOFF PASS sarod_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sarod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The make then wrote the hand-off views and read them back (36 items passed),
and ran the own checks, which passed but one (9 of 10), from 18:18 to 19:26:

=============================== =================================================================
Own check                       Result on T57 with P25
=============================== =================================================================
scan shift                      every chain intact, partition chains of 399 to 401 flops, the
                                top's own 8 of 93 to 157
four-state                      48 items
floorplan targets               18 and 67 items; utilization 52.75%, decap 96.42%, spare reach
                                141.5 um and 139.5 um, channels 39.84 and 39.90 um
clock tree                      insertion 4.032 ns and skew 0.368 ns at the slow corner, 1.862 ns
                                and 0.176 ns at the fast one
flat timing                     20 of 20 items; setup +0.171 ns (``func``) and +0.325 ns
                                (``shift``) at the slow corner, hold +0.051 ns at the fast one
IR sum                          0.092% + 0.721% = 0.813%, at most 1.6%
tap currents                    168.7 mA on VDD and 168.8 mA on VSS over five taps
view comparison                 26 of 26 items; B equal to flat timing, H at most 0.020 ns
                                optimistic (clock to ``scan_out[9]``, fast)
``edge-drc``, both decks        11 items at the partition (48 deck runs, 6.7 minutes on 12 jobs)
                                and 17 at the top (64 deck runs, about 26 minutes); no marker
                                within 8 um of any macro outline
``strict-antenna``              failed on one net, 200.15 against 200 (19.3 minutes)
=============================== =================================================================

``strict-antenna`` marks one gate:

.. code-block:: text

   FAIL  Ant.b_Metal4: 2 markers ... polygon: (1167.42,193.38;...) [#m4_ratio] float: 182.882678473; [#sum_m1_m4] float: 200.149695628

The gate is ``place6472/A`` in the strip, on ``net761``, which ``rst_n``'s
input buffer ``input762`` at (1572.96, 34.02) um drives to ``place6472`` and
``place6475`` 1,000 um apart. Neither is an SRAM input, a partition input or a
gate behind a partition output, and none of those is marked. The net is below
the 220 that the sign-off command's notes allow this deck, and
``check_antennas`` passes it; the check fails on every marker, so the net is a
listed miss. T56's marked net (``corridor_u_channel2_435_out``, 200.18) is not
marked on T57.

Before and after, the two faults of release 1.1.1 and the checks that find
them:

=============================== =============== =============== ===============
Check                           T54             T56 with P24    T57 with P25
=============================== =============== =============== ===============
M3Fil.c at a partition's north  1 marker        no marker       no marker
edge (kit's main deck)
``edge-drc``, both decks        not run         passed          passed
SRAM inputs marked by the       1 (``A_REN``,   none            none
stricter antenna deck           222)
other nets over 200             none            1 (200.18)      1 (200.15)
sign-off, top                   PASS            FAIL (slack,    PASS, and the
                                                clocks)         release bars
=============================== =============== =============== ===============

Not done
--------

- T55's later ECO rounds, filled GDS, whole run, hand-off and own checks.
- The first plain whole run of the top after the pending rows were removed,
  made beside the top's release bars and the own checks, was ended by the
  kernel's out-of-memory killer (a Python process of 17 GB) before its drc and
  mutants checks reported. The run noted above was made again after the own
  checks.
- The net at 200.15 in ``strict-antenna`` was not repaired. The flow's antenna
  repair has no ratio margin, and ``check_antennas`` passes the net.
- Noticed and left alone: in T57's second ECO round, setup repair ended at
  -0.129 ns by its own estimate, with two gates resized, on the register file's
  decode from ``u_regport`` and ``u_shadow`` (an ``inv_1`` driving 175 fF and a
  ``nand2_1`` driving 119 fF at the slow corner). As a trial on that round's
  database, outside the flow, sizing every driver with more than 0.5 ns of slew
  on the paths under 0.1 ns up by one step (15 cells) took the worst slack at
  the slow corner from -0.07 to +0.13 ns. The later rounds met setup without
  it, and T57 signed off at +0.171 ns.
