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

T55, the top on P23's new abstract, reached its ECO rounds and had not finished
when this release was written. Its steps so far, against a rebuild of
release 1.1.1's top (``2de3025``) from the same tree stage beside it, which
was stopped in its second ECO round to free the cores:

================================== ===================== =====================
Step                               release 1.1.1 rebuild T55
================================== ===================== =====================
diodes at partition pins           747                   747
diodes in front of SRAM inputs     none                  88
global route overflow              1,494                 3,178
global route wire length           2,207,908 um          2,274,055 um
detailed route, wire length        1,990,305 um          2,044,894 um
detailed route, violations         0                     0
ECO round 2, violations            not reached           8 to 36 shorts on
                                                         TopMetal1
================================== ===================== =====================

The whole-outline obstruction takes the strip along each south partition's
north edge from the row channel, which doubled the global route's overflow.
In T55's second ECO round the detailed router left 8 shorts between
``corridor_u_channel1_270_out``, ``corridor_u_channel1_272_out`` and
``net6467`` on adjacent TopMetal1 tracks over the south-east partition
(x 2,880 to 2,885 um, y 561 to 1,298 um), which its later antenna round was
still working on. Neither the top's sign-off run nor the two new checks have
run on T55.

Not done
--------

- T55's ECO rounds, filled GDS, whole run, hand-off and own checks.
- ``edge-drc`` with the kit's maximal deck: on P23's three SRAM bands, flat
  and on one thread, that deck had not finished after 25 minutes and was
  stopped. ``make checks`` runs the main deck alone.
- ``strict-antenna`` has run only on the small bad layout.
