Release 1.1 runs (P15 to P18, T44 to T48)
=========================================

Each release run is ``make -j2 signoff SIGNOFF_ARGS=--record TOP_SIGNOFF_JOBS=4``
on a fresh clone of the release commit, with ``build/`` linked to a new, empty
folder, on the 15-core machine with nothing else of the project's running
beside it unless the text says so. Times are UTC.

P15 and T44: the release run at ``f4c81b7``
-------------------------------------------

The run started at 21:30:40 on 2026-12-22 and ended at 00:23:41 with make's
exit status 2. The partition's flow wrote its views at 22:38, and its sign-off
run went beside the top's flow, which wrote the filled GDS at 23:37. The top's
sign-off run took until 00:16, and the own checks until 00:23.

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL sarod_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record

The lock check has nothing to compare in a clone that stands alone. ``signoff
lock`` in the working checkout gave ``LOCK PASS`` (0 of 2 locked files missing
or changed), and the committed limits are those files. P15 repeated P14's
figures exactly (setup +0.130 ns, hold +0.047 ns, 30,034 placed cells,
52.77% utilization, 0.083% static drop), and T44 repeated T43's flow figures
up to its ECO: placement repair 260 buffers, worst setup -0.37 ns after the
repair stage, global route overflow 1,570.

T44's ECO rounds, each read on the extraction of the round before:

====================== ================ ================ ================
Round                  1                2                3
====================== ================ ================ ================
setup before repair    -1.09 ns         +0.14 ns         +0.10 ns
hold before repair     -0.13 ns         +0.07 ns         +0.04 ns
nets changed           694              76               24
====================== ================ ================ ================

Sign-off then failed on these items:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst partition_edge07091/A 3.1 ns (at most 2.507), partition_antenna178/A 3.099 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst wire7375/X 729.4 fF (at most 600), u_stats.u_sram_ghost.u_macro/A_DOUT[7] 71.11 fF (at most 64)
   fail hold/func/fast_1p32V_m40C: -0.011066 ns (at least 0), scan_in[54] to u_stats.luma_word[5]$_DFF_P_/SCD; 1 of 2766 endpoints miss, by 0.01107 ns in all

The same pins failed in ``shift``. The causes, read from T44's final database
with sign-off's parasitics and its timing reports:

- ``wire7375`` (a ``buf_2``) drove 2 mm of routed wire to ``wire7544``, and
  ``wire7542`` drove ``A_ADDR[6]`` of the ghost SRAM at 0.632 ns against
  0.595 ns. The third round's ``repair_design`` had put these three repeaters
  in on Steiner estimates, and no later round read their nets extracted.
- ``test_mode`` ran from its port on the south edge to the pin buffers of all
  four partitions, 2,028 by 1,601 um, with no repeater. The function
  constraints hold it constant, so ``repair_design`` passed it over, and the
  ECO's sizing step, which reads the report with ``test_mode`` free, skipped a
  net without a driving cell.
- Three data outputs of the ghost SRAM drove about 250 um to their loads at up
  to 71 fF against the pin's 64 fF. The sizing step left a net driven by a
  macro as it was, in every round.
- The ECO times input budgets against the register nearest the mean arrival
  of the top's registers over both corners of its session
  (``u_stats.record_luma[86]``). Sign-off, one corner a session, took
  ``u_stats.ghost_word[5]``, clocked 0.137 ns earlier at the fast corner, so
  the path from ``scan_in[54]`` read +0.125 ns in the ECO and -0.011 ns at
  sign-off. The flat timing check, whose mean is that of the partitions'
  registers, read -0.135 ns on the same path at the slow corner.

Fixes, commit ``cfa25a0``: the third round no longer runs ``repair_design``
and only sizes drivers and buffers at pins; the sizing step puts a ``buf_16``
behind an input port and a ``buf_4`` beside an SRAM output; and every round
puts delay cells at the flops that input ports reach until each has the hold
margin against the reference register of sign-off at each corner and against
the partitions' mean arrival that flat timing uses (in T45's first round
0.59 ns later at the slow corner and 0.23 ns at the fast one). ``make
signoff`` also writes the hand-off views before the own checks, since the view
comparison reads them and failed for want of them in this run.

Own checks of the run:

========================= ====== ===================================================
Check                     Result Figures
========================= ====== ===================================================
scan shift                pass   12 partition chains of 397 to 401 flops, 56 top chains
four-state                pass
floorplan targets         pass   67 items
clock tree                pass   4.057 ns insertion, 0.417 ns skew at the slow corner
flat timing               fail   hold -0.062 ns (func, fast), -0.135 ns (shift, slow), -0.062 ns (shift, fast), all at ``u_stats.luma_word[5]``
IR of both levels         pass   0.083% + 0.728% = 0.811%, at most 1.6%
supply tap currents       pass   169.4 mA (VDD), 168.6 mA (VSS) over five taps each
view comparison           fail   no hand-off views yet (20 items)
========================= ====== ===================================================

After the run, ``make handoff top_run=T44 channel_run=P15`` (00:33 to 00:36)
wrote and read back every view, with the supply-pin netlists' instances equal
to the databases' less the device-free fill cells (11,396 at the top, 30,037
in the partition), and ``make view-compare`` then passed with 26 items. The
block's views are written from flat timing and equal it in every arc. The top
timed with the partition's views (H) lay at most 0.020 ns optimistic
(``scan_out[23]`` clock to output at the fast corner) and 0.153 ns
pessimistic (hold at ``scan_in[8]`` at the slow corner) against flat timing.

P15r, the partition's release bars
----------------------------------

``signoff run signoff/sarod_channel.toml --release -j 6`` with its own
``--out``, in the same clone on P15, from 22:56 to 23:12, beside the top's
flow:

.. code-block:: text

   SIGNOFF PASS sarod_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Antenna decks on T44's filled GDS
---------------------------------

Two copies of the kit's antenna deck were run by hand with KLayout on T44's
filled GDS, side by side from 23:44, beside the top's sign-off run:

- The copy that the sign-off command's notes give for a hardened block's
  edge, in which a net's ratio on a layer counts only while no diffusion
  joins it up to that layer and the diode credit is taken out: 0 markers
  (23:44 to 00:01).
- A copy with only the diode credit taken out: 10,419 markers, among them the
  supply nets, whose straps reach ratios of 7,266 on TopMetal1 through the
  gates tied to them. This copy was rebuilt for the run, since the one that
  marked 8 shapes of ``scan_in[47]`` on T41 was not kept, and it cannot be
  compared with that figure.

T45: T44's routed top with the first ECO fix
--------------------------------------------

T45 ran ``make top-route`` with commit ``cfa25a0``'s ECO in a copy of T44's
build folder, from T44's routed database before its ECO (``5_3_fillcell``),
00:28 to 01:24, then the GDS and the top's sign-off run from 01:30. The run
was stopped at 01:51 in its drc check, once the items below had been read.

====================== ================ ================ ================
Round                  1                2                3
====================== ================ ================ ================
setup before repair    -1.09 ns         +0.14 ns         +0.53 ns
hold before repair     -0.13 ns         +0.09 ns         +0.10 ns
nets changed           705              70               4
delay cells at flops   5                2                0
that input ports reach
====================== ================ ================ ================

The first round put a ``buf_16`` behind ``test_mode`` at its port and a
``buf_4`` beside ``A_DOUT[2]`` of the ghost SRAM, and the second one beside
``A_DOUT[1]``. Sign-off then passed slack (39 of 39 items) and lvs, and failed
electrical on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stats.u_sram_ghost.u_macro/A_DOUT[7] 64.06 fF (at most 64)

``A_DOUT[7]`` had been under its limit on the second round's routes, which
the third round read, and came to 64.06 fF on the third round's own routes.
Fix, commit ``ce4a963``: every round puts a ``buf_4`` beside each SRAM output
whose loads lie more than 100 um from the pin, ahead of repair, rather than
waiting for the extraction to show the pin over its limit (28 outputs on
T45's final database).

P16 and T46: the run at ``cfa25a0``, moved to ``ce4a963`` before the top's ECO
--------------------------------------------------------------------------------

This run started as a release run of ``cfa25a0`` at 00:34:06, with T45 and,
from 01:51, the next release run beside it. Once T45 showed the SRAM output
over its limit, the clone was moved to ``ce4a963`` at 01:51:11, during the
top's detailed route and before its ECO, the one stage whose script differs
between the two commits. So T46 is a check of ``ce4a963``'s flow and not a
release run of it. The partition wrote its views at 01:40 and signed off at
01:57, and the top wrote its filled GDS at 02:37 and signed off at 03:14:

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

P16's database equals P15's and P14's byte for byte (``6_final.odb`` and the
slow view), and the top's database before its ECO equals T44's, so the runs
repeat exactly at the flow's fixed thread counts.

====================== ================ ================ ================
T46's ECO round        1                2                3
====================== ================ ================ ================
setup before repair    -1.09 ns         +0.11 ns         +0.25 ns
hold before repair     -0.13 ns         +0.07 ns         +0.10 ns
buffers at SRAM        30               0                0
outputs
delay cells at flops   5                2                0
that input ports reach
nets changed           764 (rerun)      72               8
====================== ================ ================ ================

The first round's log was overwritten when the run's own hand-off step,
reading the ECO script's new content stamp, began the ECO again at 03:14.
That step was stopped before it wrote any database, and the hand-off and own
checks were run again with the routed database held as it was (``make -o``).

======================================== ================ ================
Sign-off figure                          T44              T46
======================================== ================ ================
setup, slow corner                       +0.299 ns        +0.327 ns
hold, fast corner                        -0.011 ns        +0.048 ns
slew and capacitance                     9 pins over      met
placed cells                             11,390           11,400
static drop                              0.728%           0.728%
power                                    202.31 mW        202.34 mW
======================================== ================ ================

The antenna deck of the sign-off command's notes marked nothing on T46's
filled GDS (KLayout, 02:45 to 03:02).

T46's own checks ran from 03:20 to 03:29, after ``make -o
build/sarod_top/results/ihp-sg13g2/sarod_top/base/5_route.odb handoff
top_run=T46 channel_run=P16`` (03:17 to 03:20), which wrote every hand-off
view and read each back:

========================= ====== ===================================================
Check                     Result Figures
========================= ====== ===================================================
scan shift                pass   12 partition chains of 399 to 401 flops, 56 top chains
four-state                pass
floorplan targets         pass   partition 52.77%, decap 96.43%, spares 145.1 um; top spares 140.0 um, channels 39.84 and 39.90 um
clock tree                pass   4.068 ns and 0.417 ns (slow), 1.898 ns and 0.228 ns (fast)
flat timing               pass   setup +0.327 ns (func), +0.693 ns (shift); hold +0.038 ns (fast), +0.213 ns (slow)
IR of both levels         pass   0.083% + 0.728% = 0.811%, at most 1.6%
supply tap currents       pass   169.5 mA (VDD), 168.7 mA (VSS) over five taps each
view comparison           pass   26 items; block views equal flat timing; H at most 0.020 ns optimistic, 0.154 ns pessimistic
========================= ====== ===================================================

Flat hold at the fast corner is +0.038 ns against +0.005 ns in T41. The
hand-off checks read every Liberty view with supply pins on every signal pin,
both abstracts with antenna areas (the top's 462 pins, 95.92 um2 of gate and
560.19 um2 of diffusion area in all), the SDF of both levels at the slow and
fast corners with every arc annotated (713,290 at the top, 165,574 in the
partition), and the supply-pin netlists with 11,406 and 74,467 instances,
equal to the databases' less the device-free fill cells. ``make images`` then
drew both levels' pictures in runs/images from T46 and P16.

Release bars on P16 and T46
---------------------------

Both ran in T46's clone, each with its own ``--out``: the partition's
(``--release -j 4``) from 02:00 to 02:26 beside the top's ECO, and the top's
(``--release -j 4``) from 03:16 to 03:52, which compared T46's figures with
the ones that its whole run had just recorded in runs/signoff.csv (the file
committed with this record):

.. code-block:: text

   SIGNOFF PASS sarod_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sarod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's mutants check counted the design's own bench alone, as the release
bars do: 29 of 30, with survivor 15 (the clock gate's test enable inverted),
and 14 of 20 in control. Mutant 16 of release 1.0 (statistics SRAM always
selected) is caught. ``make -o build/sarod_top/results/ihp-sg13g2/sarod_top/base/5_route.odb
top_run=T46 channel_run=P16`` then found the hand-off current, wrote its
manifest again and read every view back (03:52 to 03:53, 38 items passed,
none failed).

P17 and T47: the release run of ``ce4a963``, stopped
-----------------------------------------------------

The release run of ``ce4a963`` started at 01:51:19 on a fresh clone with an
empty ``build/``, beside T45's sign-off run (until 01:51), T46 and its checks.
The partition wrote its views at 02:59 and signed off at 03:17:

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

At 03:17 the command that stopped the hand-off step in T46's clone named its
processes by a pattern (``make .*signoff``) that matched this run's own make
as well, and ended it (exit status 143) during the top's first ECO round. So
release 1.1 has no finished release run of its own commit. What the run had
made equals T46's byte for byte: the partition's database and views
(``6_final.odb``, the slow view), the top's routed database before the ECO
(``5_3_fillcell.odb``) and the database after the first ECO round
(``5_4_eco.odb``, which that round's process still wrote at 03:27). From
03:55 the top's ECO was run again in the same folder by ``make``, which is a
check of the flow and not a release run.
That ECO ran from 03:53 to 04:32. Its three rounds changed 764, 72 and 8
nets, and its final database (``6_final.odb``) equals T46's byte for byte, as
do its databases after each round. The first round's 764 nets therefore also
stand for T46's round whose log was lost. The GDS, sign-off run and own checks
of this folder were not run again.

P18 and T48: the release run of ``1a2e66b``
--------------------------------------------

Commit ``1a2e66b`` differs from ``ce4a963`` only in documents, so its flow is
the one that T46 checked. The release run started at 04:53:13 on 2026-12-23
on a fresh clone with an empty ``build/`` (a new folder under /var/cache),
with nothing else of the project's running beside it, and ended at 07:59:40
with make's exit status 0, 3 h 06 min in all. The partition wrote its final
database at 06:01 and signed off at 06:24. The top wrote its routed database
before the ECO at 06:22, its final database after three ECO rounds at 06:59
and its filled GDS at 07:07, and signed off at 07:48. The hand-off ended at
07:50 and the own checks at 07:59. Both sign-off runs used signoff 1.6d.

.. code-block:: text

   SIGNOFF PASS sarod_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarod_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   sarod_channel: signoff exit status 0
   sarod_top: signoff exit status 0

The lock check has nothing to compare in a clone that stands alone, as in P15.
The figures that the run recorded in the clone's runs/signoff.csv equal those
that T46's run recorded, which are the committed file. P18's final database
equals P17's (and so P16's), and T48's databases before the ECO, after its
first round and at the end (``5_3_fillcell.odb``, ``5_4_eco.odb``,
``6_final.odb``) equal those of T46 and T47 byte for byte. The ECO rounds
changed 764, 72 and 8 nets and put 5, 2 and 0 delay cells at flops that input
ports reach, as in T47. A comparison of T48's filled GDS with T46's,
record by record and outside ``make``, finds the same elements in each of the
294 structures (1,531,306 in all). The files differ only in their creation
times and in the order in which the elements of ``sarod_top`` and
``sarod_channel`` are written.

======================================== ================ ================
Sign-off figure                          P18              T48
======================================== ================ ================
setup, slow corner                       +0.130 ns        +0.327 ns
hold, fast corner                        +0.047 ns        +0.048 ns
slew, capacitance, fanout                met              met
placed cells                             30,034           11,400
static drop                              0.083%           0.728%
power                                    47.19 mW         202.34 mW
======================================== ================ ================

Own checks of the run, all on T48 with P18:

========================= ====== ===================================================
Check                     Result Figures
========================= ====== ===================================================
scan shift                pass   12 partition chains of 399 to 401 flops, 56 top chains
four-state                pass
floorplan targets         pass   partition 52.77%, decap 96.43%, spares 145.1 um; top spares 140.0 um, channels 39.84 and 39.90 um
clock tree                pass   4.068 ns and 0.417 ns (slow), 1.898 ns and 0.228 ns (fast)
flat timing               pass   setup +0.327 ns (func), +0.693 ns (shift); hold +0.038 ns (fast), +0.213 ns (slow)
IR of both levels         pass   0.083% + 0.728% = 0.811%, at most 1.6%
supply tap currents       pass   169.5 mA (VDD), 168.7 mA (VSS) over five taps each
view comparison           pass   26 items; block views equal flat timing; H at most 0.020 ns optimistic, 0.154 ns pessimistic
========================= ====== ===================================================

The hand-off step before the own checks wrote every view and read each back
(36 items passed, none failed), with the supply-pin netlists' 11,406 and
74,467 instances equal to the databases' less the device-free fill cells.
Flat hold at the fast corner stays at +0.038 ns, against +0.005 ns in T41.
The top timed with the partition's views still reads ``scan_out[23]`` clock
to output 0.020 ns optimistic at the fast corner, on the comparison's limit.

The antenna deck of the sign-off command's notes marked nothing on T48's
filled GDS (KLayout with 6 threads, 08:06 to 08:22, 31 rule categories,
0 markers).

Release bars on P18 and T48
---------------------------

Both ran in the release run's clone, each with its own ``--out``: the
partition's (``--release -j 4``) from 06:24 to 06:49 beside the top's flow,
and the top's (``--release -j 4``) from 07:48 to 08:25 beside the hand-off
and own checks. The top's record check compared T48's figures with those that
its whole run had just written to runs/signoff.csv and passed 17 of 17.

.. code-block:: text

   SIGNOFF PASS sarod_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sarod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The mutants checks counted the design's own bench alone, as the release bars
do: 29 of 30 and 14 of 20 in control at the top, with survivor 15 (the clock
gate's test enable inverted), and 26 of 30 and 15 of 20 in the partition,
with survivors 1, 6, 9 and 17, as in P15r and P16r. ``make top_run=T48
channel_run=P18`` then found the hand-off current, wrote its manifest again
with both run names and read every view back (08:28 to 08:29): the views
check passed 36 items and the two netlist checks passed, none failed. ``make
images`` drew pictures from T48 and P18 equal byte for byte to the committed
ones from T46 and P16.

So release 1.1 has a finished release run of its own flow: both levels at
``SIGNOFF PASS`` from an empty ``build/``, every own check passing, the
release bars passing at both levels, and the views written and read back.
Nothing in it failed.
