Release 1.1.2 runs (P23, T55)
=============================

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
passed its drc and antennas checks. Times below are UTC on 2026-12-25.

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

Fixes
-----

- ``flow/sarod_channel/abstract.py`` blocks Metal1 to Metal5 over the
  partition's whole outline (commit ``ab43826``), and
  ``flow/abstract_lef.tcl`` does the same for every obstructed layer of the
  top's hand-off abstract (``1288b6f``).
- ``flow/sarod_top/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` in front of
  each SRAM input whose net has no diode within 30 um and no tie cell. The
  routing preparation calls it once (88 diodes, 44 on each SRAM) and every ECO
  round again for nets that repair has put in front of a pin (6 in the first
  round, 2 in the second).
- Two own checks: ``edge-drc`` runs the kit's main deck in a band around
  every macro outline of each level, and ``strict-antenna`` runs the kit's
  antenna deck with the credit taken out on the top's filled GDS. Each was seen
  to fail on a small layout that holds its fault (``make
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
marked net has two gates 9 um inside ``u_channel3``'s west edge, behind one of
its west-side sensor inputs (near ``long_tuser`` and ``short_tdata[6]``), and
reaches 217.4 against 200, 196.5 of it on the top's Metal4. Its diode stands
12 um outside the partition in front of the pin and joins the net only through
the top's wiring, so the deck counts it from a higher layer. The same marker
falls on Ant.b_Metal5, TopMetal1 and TopMetal2, as the sums are cumulative.

``edge-drc`` on T55s: the two statistics SRAM bands have no marker within 8 um
of their outlines (2,741 and 2,789 markers in each band outside the zone, and
24 in it that the SRAM makes alone). The four partition bands, 7.4 million
flat shapes each, had reached 95 of the main deck's 592 rules after 24
minutes, about a sixth, and did not finish before the session's end. The SRAM
bands took 8 to 9 minutes each.

Not done
--------

- T55's later ECO rounds, filled GDS, whole run, hand-off and own checks.
- ``edge-drc`` on the partitions' bands at the top.
- A diode that joins the partition input of the marked net below Metal4.
- ``edge-drc`` with the kit's maximal deck: on P23's three SRAM bands, flat
  and on one thread, that deck had not finished after 25 minutes and was
  stopped. ``make checks`` runs the main deck alone.
