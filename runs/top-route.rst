Top global route (T3 to T14)
============================

The top is 4,065 um wide and mostly partitions, which block Metal2 to Metal5
over their whole outline and leave TopMetal1 open between their supply straps.
Every net between the strip, the channels and the margins therefore has two
kinds of resource: all layers in the strip, the channels and the margins, and
vertical TopMetal1 alone over a partition. There is no horizontal layer over a
partition at all. Overflow figures are the global router's own congestion
reports after five iterations, sorted by where the overflowing edge lies.

T3: logic in the channels
-------------------------

The first global route, on the placed top of P3, did not converge. Its
overflow grew from 50,746 after five iterations to 65,057 after fifteen, and
the run was stopped. Of the overflow after fifteen iterations, 40,000 lay on
vertical edges of the central channel between the south partitions, where a
gcell had a capacity of 19 and a usage of up to 300. The global placer had put
162 of the top's registers and their logic into the channels, next to the
north partitions' statistics pins, so every net from them to the strip ran
down the 40 um channel.

Fix: soft placement blockages over both channels in the floorplan, so that the
placer keeps logic out and legalization can still place repeaters there. That
left 29 registers in the channels.

T4: nets across a partition
---------------------------

The overflow after three iterations was still 58,720, but now 21,000 of it lay
inside partitions, on edges of capacity 0, and came from 350 nets. They were
the east partitions' sensor inputs, which the input buffers drive from the
west edge straight across the west partitions, and the nets of the north
partitions' pins. With no horizontal layer over a partition, such a net can
only turn in the strip, the row channel or a margin, and the router's search
stays close to the net's own box, which for a west-edge pin at the height of
a partition contains none of them.

Fix: a repeater on each such net where it can turn. The east partitions'
inputs get one at the west edge in the strip or the north margin, the west
partitions' east-side outputs one at the central channel in the strip or the
north margin (97 repeaters). Metal2 and Metal3 keep 60% and 70% of their
tracks instead of 35% and 50%, since the top's rows are sparsely used, and
TopMetal1 keeps all of its tracks. Metal3 overflow fell from 22,361 to 7,310.

T5: the strip at the statistics SRAMs
-------------------------------------

With the repeaters, the overflow was 28,333 after five iterations and did not
fall further. 12,738 lay on vertical edges over the partitions, 7,539 on
horizontal edges in the strip and 3,764 in the row channel. The strip's
horizontal edges overflowed above the statistics SRAMs, which leave 46 um of
the 200 um strip free for every net that runs east and west under the central
channel.

Fix: a 245 um strip, which leaves 91 um above the SRAMs, and the north
partitions' crossing nets moved from the row channel to the north margin.

T6: repeaters in the central channel
------------------------------------

Strip and row channel then fell to 2,344 and 0, but the central channel
between the south partitions rose to 18,759. The only placement sites on a
vertical path from the row channel to the strip are in the central channel and
the margins, so every repeater that the flow puts on a north partition's net
lands in the channel, and the net follows it. Their long vertical runs belong
on TopMetal1 over the south partitions, which was 13% used.

Fix: a hard placement blockage over the central channel between the south
partitions, with a hole for each buffer of the clock trunk's rise, so that no
repeater can be placed there.

T7: three-dimensional global route
----------------------------------

With no repeater left in the central channel, FastRoute still overflowed by
25,816 after twenty iterations, 12,984 of it in the central channel and 9,941
on vertical edges over the partitions, nearly all of capacity 0. TopMetal1,
the only free layer there, carried 13% of its capacity. FastRoute routes in two
dimensions first and assigns layers afterwards, and its layer assignment left
those runs on the partitions' blocked Metal2 and Metal4 rather than climbing
to TopMetal1. The same database routed with the three-dimensional router in
two seconds with 5,494 of overflow, and with 2,083 once each crossing net took
the nearer of the two corridors beside its partition row:

.. code-block:: text

   Total wire overflow:   2083
   Bottleneck:            (3, 563, 88)

The global route stage now uses that router. In the flow, with its repair after
routing (run T7):

.. code-block:: text

   Total wire overflow:   1491
   Bottleneck:            (2, 559, 85)
   worst slack max -6.87
   worst slack min -1.73
   tns max -129.16

This run used the tree of T2 in the top clock tree record. The bottleneck is
Metal3 at the east margin beside the south-east partition, where the 30 um
margin holds the output registers of ``u_spine``, their antenna diodes, the
east partitions' output pins and the merged ports.

The worst hold miss, -1.73 ns at the fast corner, is a clock skew inside the
top's tree. One of its level-5 buffers, ``clkbuf_5_25_0_clock_top_regs``,
stands in the row channel at (3400, 1584) because the tree's region included
registers there, and drives leaf buffers in the strip 1,400 um away. With the
twelve antenna diodes that the global route stage added on that net, its leaf
``clkbuf_leaf_56_clock_top_regs`` takes 2.30 ns against 0.40 ns for its
neighbours. The setup misses are the constraint issues of T2 in the top clock
tree record.

T8: the top's tree kept in the strip
------------------------------------

Fix: before the trunk is laid, the clock tree stage moves the top's registers
that the placer left in the row channel (7) down into the strip, and places
the tap buffer in the strip beside J. The delay cells ahead of the SRAM clock
pins start at the driver of the SRAM's clock net instead of at the pin inside
the SRAM's halo, from which legalization had moved them up to 678 um.

The tree step's log:

.. code-block:: text

   clock trunk: 7 registers moved from the row channel into the strip
   trunk slow: partition clock pins 2.455 2.459 2.416 2.420 ns, spread 0.043 ns, top registers at 4.671 ns
   trunk fast: partition clock pins 1.443 1.446 1.409 1.412 ns, spread 0.037 ns, top registers at 2.718 ns
   top tree: 0 delay cells, -0.423 ns from the target of 4.248 ns
   u_stats.u_sram_ghost.u_macro/A_CLK: -0.164 ns before the registers' mean
   u_stats.u_sram_luma.u_macro/A_CLK: -0.159 ns before the registers' mean
   [INFO RSZ-0032] Inserted 812 hold buffers.
   worst slack max -8.31
   worst slack min -0.04
   tns max -288.59

The global route stage:

.. code-block:: text

   Total wire overflow:   1540
   Bottleneck:            (3, 561, 86)
   worst slack max -7.51
   worst slack min -1.31
   tns max -71.93

================================== ========= =========
Figure at global route             T7        T8
================================== ========= =========
overflow                           1,491     1,540
worst setup slack (ns)             -6.87     -7.51
setup TNS (ns)                     -129.16   -71.93
worst hold slack (ns)              -1.73     -1.31
cells                              10,919    10,674
================================== ========= =========

The trunk arrives 0.3 ns earlier than in T2, and the statistics registers no
longer lead the hold misses. The worst setup and hold misses are now at the
statistics SRAMs' data pins, -1.75 ns at the slow corner and -1.31 ns at the
fast one, so the SRAMs' clock is not yet balanced with their registers at
both corners. The
overflow lies in the east margin (Metal4 at x 4039 um). Guides over the
partitions are on TopMetal1 only: none of the 10,197 routed nets has a Metal2 to
Metal5 guide more than 15 um inside a partition. Detailed routing was not
started.

T9: the reg_clk chain's ports on reg_clk
----------------------------------------

The constraints now time ``scan_in[48]`` and ``scan_out[48]`` on ``reg_clk``.
Run T9 repeated T8 from the clock tree stage with them and with the routed
partition's views. The tree step's log is that of T8; the repair after it ends:

.. code-block:: text

   [INFO RSZ-0032] Inserted 811 hold buffers.
   worst slack max -1.45
   worst slack min -0.03
   tns max -130.68

The false 7.5 ns miss is gone. The worst setup paths at the clock tree are
``scan_en`` into the register port's shift enables (-1.45 ns) and into
``u_channel1/scan_en`` (-1.28 ns), which the repair at global route closes. At
global route the overflow was 1,659 with the bottleneck of T8, and timing was
-0.25 ns (TNS -2.14 ns) at the ghost SRAM's data pins and -0.52 ns of hold at
its address pins.

T10: the SRAMs on the registers' tree
-------------------------------------

The two statistics SRAMs had a branch of their own below the tap, with delay
cells that set their clock to the registers' mean at the slow corner on
placement estimates. Global routing lays the tree's upper levels on Metal5 and
TopMetal1, while the stage estimated every clock wire at the platform's 2.5
ohm/um. The registers' long branches then came out up to 0.7 ns earlier than
the SRAMs, whose delay cells did not change, and the hold buffers that repair
had put on the SRAMs' data paths cost 6 ns at the slow corner (T8: eight
``dlygate4sd3`` cells, 6.04 ns, on the -1.75 ns path).

Fix: the clock tree stage estimates clock wires as Metal5 (0.68 ohm/um), and
hangs each SRAM's clock pin on a leaf of its own on the branch of the registers
that feed it. The macros' branch is removed.

.. code-block:: text

   trunk slow: partition clock pins 1.749 1.750 1.734 1.735 ns, spread 0.017 ns, top registers at 3.185 ns
   top tree: 1 delay cells, 0.028 ns from the target of 3.553 ns
   u_stats.u_sram_ghost.u_macro/A_CLK: leaf on clknet_5_3_1_clock_top_regs, the branch of 24 of 156 writing registers
   [INFO RSZ-0032] Inserted 202 hold buffers.
   worst slack max -0.50
   worst slack min 0.03
   tns max -15.28

The SRAMs' setup misses were gone at global route, but the hold miss at the
ghost SRAM's address pins stayed (-0.63 ns): the leaf followed the majority of
all 156 writers, while the address comes from ``u_stats.record_zone`` on an
earlier branch.

T11: address branch and the east margin's through nets
------------------------------------------------------

Two fixes went into this run.

- The SRAM leaf follows the registers that drive the address and the enables,
  which reach the pins with little logic and bind hold. The data pins have
  about 6 ns of logic in front of them.
- The placer had put 13 repeaters in the east margin on nets that only pass
  through it, between the north-east partition's south pins, the row channel
  and the strip. The margin is the only place with sites on a vertical path
  beside the east partitions, so each drew its net along the margin and through
  the crowded rows at the south-east partition's 23 output pins
  (y 609 to 679 um) and the merged ports. The global route stage now moves each
  such repeater to the end where its net enters, as a ``sg13g2_buf_4``.

.. code-block:: text

   u_stats.u_sram_ghost.u_macro/A_CLK: leaf on clknet_5_3_1_clock_top_regs, the branch of 7 of its 56 address and enable registers
   u_stats.u_sram_ghost.u_macro/A_CLK: -0.231 ns slow, -0.222 ns fast after the mean of its 56 address and enable registers
   u_stats.u_sram_ghost.u_macro/A_CLK: -0.067 ns slow, -0.066 ns fast after the mean of its 102 data registers
   [INFO RSZ-0032] Inserted 148 hold buffers.
   worst slack max 0.00
   worst slack min 0.03
   tns max 0.00
   east margin: 13 passing repeaters moved to the nets' ends
   Total wire overflow:   1177
   Bottleneck:            (2, 559, 85)

Setup now meets at global route. The remaining hold miss is at the luma
SRAM's data pins, and it comes from the registers' tree itself. Its level-2
buffer ``clkbuf_2_0_2_clock_top_regs`` stands in the row channel at
(1585, 1583) and drives the strip at y 147 um. That stage takes 0.67 ns at the
slow corner (0.47 ns at the fast one), and both SRAM leaves are below it,
while ``u_stats.record_luma`` is on a branch without it. The SRAM's hold time
is 0.86 ns at the slow corner:

.. code-block:: text

   0.127    2.793 ^ clkbuf_leaf_33_clock_top_regs/X (sg13g2_buf_8)
   0.669    2.975 ^ clkbuf_3_0_0_clock_top_regs/X (sg13g2_buf_8)
   0.183    3.727 ^ clock_sram_leaf1/X (sg13g2_buf_8)
   0.858    4.502   library hold time
           -0.812   slack (VIOLATED)

The tree reaches into the row channel because the north channels' output
registers stand in the east margin up to y 1,935 um.

The overflow now peaks in the margin at the south-east partition's pins, on
Metal4, with 341 guides in the band from y 612 to 648 um (5 gcells wide), and
at the bottleneck, which is Metal3 in the gcell over that partition's pin
edge. Fourteen nets with no pin in the margin, most of them between the row
channel and the strip, still run its length on their own, even beside the
quiet middle of the partition, where every gcell row holds 17 guides on Metal4
and 14 on Metal2.

=========================== ========= ========= ========= =========
Figure                      T8        T9        T10       T11
=========================== ========= ========= ========= =========
hold buffers at clock tree  812       811       202       148
setup WNS at clock tree     -8.31     -1.45     -0.50     0.00
overflow                    1,540     1,659     1,675     1,177
setup WNS (ns)              -7.51     -0.25     -0.15     +0.09
setup TNS (ns)              -71.93    -2.14     -3.20     0.00
hold WNS (ns)               -1.31     -0.52     -0.63     -0.81
cells                       10,674    10,682    9,783     9,692
=========================== ========= ========= ========= =========

Figures below the first two rows are at global route, from the database and
its constraints with global-route parasitics at both corners, as for T8. The
flow's own metrics of T11 read -0.14 ns of setup (TNS -1.45 ns) and -0.24 ns
of hold. The global route stage repeated on the same tree gave the same
overflow and metrics, and -0.04 ns of setup (TNS -0.04 ns) in the report, so
setup at global route is within about 0.15 ns of met. Detailed routing was not
started, since the overflow is not zero.

The picture ``runs/images/sarod_top_global_route.png`` shows the database of
run T11.

Runs that failed
~~~~~~~~~~~~~~~~

- T11a: with the 13 through repeaters removed instead of moved, the repair
  after global routing buffered the unbuffered nets again over the partition,
  where legalization found no site (``[ERROR DPL-0036] Detailed placement
  failed``, on ``wire6641``).
- T12: the margin's Metal2, Metal4 and TopMetal1 capacity set to 5% wherever
  it lay more than 60 um from a pin or port (1,713 um of it) moved the through
  nets into the central channel between the south partitions rather than onto
  TopMetal1, and left the overflow at 1,177. It was taken out again.

T13: the east margin's own tree and the through nets on TopMetal1
------------------------------------------------------------------

Run T13 repeated T11 from the clock tree stage with the partition's views of
P6 and two fixes.

- The clock tree stage puts the 85 registers of the east margin above the
  strip on a tap of their own, ``clock_tap_margin`` beside ``clock_tap`` on
  the trunk at J, and the tree builder builds ``clock_margin`` apart from
  ``clock_top``. The strip's tree then no longer reaches into the row channel.
  The margin's tree is a single column and arrived 1.13 ns early, so the stage
  first puts delay cells ahead of its tap until it meets the strip's registers
  at the slow corner, and then the common ones ahead of both taps.
- The global route stage marks the 112 nets that pass the south-east partition
  between the row channel and the strip, with every pin within the partition's
  width, as clock nets for the router, which then keeps them on Metal5 and
  TopMetal1 as it does the trees' upper levels. They are marked as signals
  again after global routing. In the global route of T11, 18 of them ran the
  margin's full length with no pin there. They need not be dont_touch: antenna
  repair stopped on such a net (``[ERROR ODB-0373] Attempt to connect iterm to
  dont_touch net _0225_``).

The tree step's log:

.. code-block:: text

   clock trunk: 85 east margin registers on tap net clock_margin
   trunk slow: partition clock pins 1.842 1.843 1.826 1.828 ns, spread 0.017 ns, top registers at 2.972 ns
   east margin tree: 85 east margin registers -1.128 ns slow, -0.435 ns fast after the strip's 1009
   east margin tree, delayed: 85 east margin registers 0.050 ns slow, 0.092 ns fast after the strip's 1009
   top tree: 4 delay cells, 0.038 ns from the target of 3.659 ns
   u_stats.u_sram_luma.u_macro/A_CLK: -0.169 ns slow, -0.140 ns fast after the mean of its 56 address and enable registers
   u_stats.u_sram_luma.u_macro/A_CLK: 0.001 ns slow, -0.002 ns fast after the mean of its 138 data registers
   [INFO RSZ-0032] Inserted 97 hold buffers.
   worst slack max -1.00
   worst slack min 0.03
   tns max -62.83

The global route stage did not finish. Its first route converged as before,
but the repair after it met 113 setup misses, inserted 91 buffers and resized
45 cells, and the incremental route that follows stopped with
``[ERROR GRT-0116] Global routing finished with congestion``. T11 came to this
step with setup met after the tree. The same stage without the steered nets
(T13a, 135 misses, 80 buffers, 73 resized cells) stopped at the same point:

.. code-block:: text

   T13a  Total wire overflow:   1501     Bottleneck: (2, 559, 85)
   T13   Total wire overflow:   1183     Bottleneck: (2, 559, 85)

For timing at global route, the T13 database was routed again outside the
flow (T13b): the route stage's own hooks and the router alone, without the
repair, then global-route parasitics at both corners. There, one net without a
pin in the margin runs along it on Metal2 or Metal4 (1,375 um), against four
(5,623 um) when the same route is made without the steering. Outside the flow
the overflow was 1,775 with the steering and 1,386 without, the opposite of
the flow's figures, so the steering's gain is not yet settled.

.. code-block:: text

   worst slack max -1.45
   worst slack min -0.23
   tns max -110.52
   u_stats.u_sram_ghost.u_macro/A_MEN        1.92    1.92    0.00 (VIOLATED)
   u_stats.u_sram_ghost.u_macro/A_DIN[13]    2.02    2.04    0.02 (MET)
   u_spine.out_tdata[84]$_DFF_P_/D            4.24    4.01   -0.23 (VIOLATED)

=========================== ========= ========= =========
Figure                      T11       T13a      T13
=========================== ========= ========= =========
hold buffers at clock tree  148       97        97
setup WNS at clock tree     0.00      -1.00     -1.00
overflow                    1,177     1,501     1,183
setup WNS (ns)              +0.09     not run   -1.45
setup TNS (ns)              0.00      not run   -110.52
hold WNS (ns)               -0.81     not run   -0.23
=========================== ========= ========= =========

The T13 column's last three rows are from T13b, before any repair at global
route; T11's are after it. The statistics SRAMs' hold miss is gone: with
nothing of the strip's tree left in the row channel, their clocks stand within
0.17 ns of their address registers (0.23 ns in T11) and their data pins meet
hold by 0.02 ns before repair. The worst hold miss is now at the east margin's
output registers, whose tree is 0.13 ns later than the strip's after the SRAM
leaves were added.

In the flow, steering the through nets took 318 off the overflow on the same
tree, but the new tree alone had raised it to 1,501 (T13a), for a reason not
yet read from the congestion. The bottleneck is still Metal3 at the south-east
partition's output pins (x 4025 um, y 612 um). Detailed routing was not
started.

What T13 broke is setup at the clock tree, -1.00 ns against 0.00. The worst
paths are ``scan_en`` into the register port's shift enables and into
``u_channel1/scan_en``, which count from the mean clock arrival. After the tree
step, ``clock_tap_margin`` stands in the margin's column at (4056, 1089), as
``clock_tap`` stands at (2037, 907), so the trunk's last net at J also drives
about 2,900 um of wire to it. When the top's target was taken, the partition
clock pins were 0.09 ns later than in T11 (1.842 ns against 1.749 ns), and the
target 0.11 ns later (3.659 ns against 3.553 ns). Run T14 gave the margin's
tap a driver of its own.

Runs that failed
~~~~~~~~~~~~~~~~

- T13c: all 210 nets that pass either south partition between the row channel
  and the strip, on Metal5 and TopMetal1 and dont_touch: 2,834 of overflow with
  the same bottleneck, and antenna repair stopped on a dont_touch net
  (ODB-0373).
- T13d: the common delay cell took both taps off the trunk's net, which cut
  the margin's own delay cells out of its path again (1.15 ns early). Each
  delay cell now takes only the loads that match its stage.

T14: the margin's tap fed from J
--------------------------------

Fix: trunk buffers, eight ``sg13g2_buf_16`` 341 um apart, run from J along the
strip and up the margin to ``clock_tap_margin`` at the middle of its column,
so the trunk's net at J drives one more buffer instead of 2,900 um of wire.
The stage delays the strip's tree first, ahead of ``clock_tap`` alone, and
then the margin's tree until it meets the strip's, since the feed's first
buffer is dont_touch and cannot move behind a common delay cell
(``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance
clock_margin_feed_0``). The global route stage is that of T13.

.. code-block:: text

   clock trunk clock_margin_feed 8 buffers over 2727 um, 341 um apart
   trunk slow: partition clock pins 1.761 1.762 1.744 1.746 ns, spread 0.017 ns, top registers at 2.823 ns
   east margin tree: 85 east margin registers -0.398 ns slow, -0.158 ns fast after the strip's 1009
   east margin tree, delayed: 85 east margin registers 0.001 ns slow, 0.015 ns fast after the strip's 1009
   top tree: 5 delay cells, -0.048 ns from the target of 3.578 ns
   u_stats.u_sram_luma.u_macro/A_CLK: -0.162 ns slow, -0.128 ns fast after the mean of its 56 address and enable registers
   east margin tree, balanced: 85 east margin registers 0.075 ns slow, 0.038 ns fast after the strip's 1009
   [INFO RSZ-0032] Inserted 83 hold buffers.
   worst slack max -0.98
   worst slack min 0.03
   tns max -45.58
   Total wire overflow:   1238
   Bottleneck:            (2, 559, 85)

The partition clock pins are back within 0.02 ns of T11, but setup after the
tree is still -0.98 ns, on the same ``scan_en`` paths, so the trunk's load was
not their cause. Of what T11 ran on, only the partition's views of P6 have
changed. The stage completed this time: its repair met 84 setup misses,
inserted 45 buffers and resized 8 cells. From the database with global-route
parasitics at both corners:

.. code-block:: text

   worst slack max -0.03
   worst slack min -0.28
   tns max -0.03
   u_stats.u_sram_luma.u_macro/A_DIN[5] (RM_IHPSG13_1P_256x32_c2_bm_bist)    4.35    4.08   -0.28 (VIOLATED)

=========================== ========= ========= =========
Figure                      T11       T13       T14
=========================== ========= ========= =========
hold buffers at clock tree  148       97        83
setup WNS at clock tree     0.00      -1.00     -0.98
overflow                    1,177     1,183     1,238
setup WNS (ns)              +0.09     -1.45     -0.03
setup TNS (ns)              0.00      -110.52   -0.03
hold WNS (ns)               -0.81     -0.23     -0.28
=========================== ========= ========= =========

T13's last three rows are from T13b, before repair. The hold miss at the
statistics SRAMs' data pins fell from -0.81 to -0.28 ns; the SRAMs' clocks
stand 0.16 ns before their address registers (0.23 ns in T11).

The steering of the through nets does not hold in the finished stage. Seventeen
nets without a pin in the margin still run 22,824 um along it on Metal2 and
Metal4, among them ``net5973`` of T11. Fifteen of them now carry a diode
``ANTENNA_*`` from the stage's antenna repair, whose incremental route most
likely routed them again without the clock layers; the router alone kept all
but one of them off the margin (T13b). The steering has to survive that
repair, or the long TopMetal1 runs have to meet the antenna rule without it.
Detailed routing was not started.

Run T15 tried the first: a diode beside every gate of the 112 steered nets
before global routing, so that antenna repair would leave them alone. Four
such nets then ran along the margin (5,378 um), but the overflow rose to 1,473
with the same bottleneck, and timing at global route to -0.28 ns of setup (TNS
-0.52 ns) with the same -0.28 ns of hold. The diodes were taken out again, and
the stage was run again to T14's figures.

T16 to T19: a wider east margin, spread ports and a sparser strip
-----------------------------------------------------------------

The partition was rebuilt from synthesis in P7, so these runs could not start
from T14's database. T16 and T17 ran on views written from P7's placed
database with ideal clocks, to judge floorplan changes while the partition
was being routed. Their timing is not meaningful, and a first attempt stopped
in global placement because the placed partition's ``scan_en`` pin, not yet
buffered, read 21.2 pF in its timing view:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input762/X: wire step options empty

The views of T16 and T17 set that pin to 0.01 pF. Overflow figures here are
the first global route, before any repair, on the stage's own settings.

- T16 widened the east margin from 30 to 70 um. The first route overflowed by
  4,387 with its bottleneck at the west edge, ``(3, 0, 109)``. The layout
  picture showed the sensor and merged ports packed into short stretches of the
  die edge beside the partitions' pins.
- T17 spread the ports ten tracks apart (``PLACE_PINS_ARGS``). Overflow fell to
  3,218.
- T18 was the first run on the routed views of P7, with both changes, and
  overflowed by 3,800. Counting global-route guides per 7.2 um gcell against
  the tracks of each layer put nearly all of the excess in the south strip
  between x 1,400 and 2,800 um, where the placer had gathered the top's logic
  at up to 62% of the strip's area (200 um bins), with the rest of the strip
  empty. The top's placement density then went from 0.65 to 0.30.
- T19 spread the strip's logic over x 1,000 to 3,400 um at 30% at most and
  overflowed by 2,595, now with its bottleneck at the central channel's mouth
  into the strip, ``(3, 281, 33)``. Its setup after the tree was -0.91 ns, on
  ``scan_en`` into the scan flops of the register port and the far partition.
  The stage's repair then stopped in its incremental route:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net6281. The following pins are not covered: place6027/A .
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (396, 18) usage=65535 limit=3100

Fixes that followed: the functional constraints hold ``scan_en`` at 0, as
they hold ``test_mode`` (the change of ``scan_en`` between shift and capture
is then timed at neither mode of the top), the global route stage skips its
repair, and a scripted ECO on the routed database repairs setup and hold
instead.

=========================== ========= ========= ========= =========
First global route          T16       T17       T18       T19
=========================== ========= ========= ========= =========
partition views             placed    placed    routed    routed
east margin (um)            70        70        70        70
ports                       packed    spread    spread    spread
placement density           0.65      0.65      0.65      0.30
overflow                    4,387     3,218     3,800     2,595
=========================== ========= ========= ========= =========

T20: detailed route, GDS and the first sign-off of the top
----------------------------------------------------------

T20 continued T19's clock tree database with the global route stage that skips
the repair, and routed it in detail (76 minutes on six threads). The router
went from 15,543 violations after its first pass to 1,319 after the second and
1 to 4 in its last passes, with three rounds of antenna repair (39, 5 and 3
diodes). It left four shorts of two neighbouring TopMetal1 nets over the
south-west partition:

.. code-block:: text

   violation type: Short
   	srcs: net:net5970 net:net5972
   	bbox = (755.1800, 353.1800) - (756.8200, 354.8200) on Layer TopMetal1

The stages after it were run directly, without the ECO that ``make`` puts
between routing and fill. The final report's extraction then met nets named
exactly like the buffers that drive them:

.. code-block:: text

   [WARNING STA-1652] .../6_final.spef line 469124, pin corridor_u_channel1_28:18 not found.

The 138 such nets of the trunk, the corridor repeaters and the delay cells
were renamed in the final database before the GDS was written (the scripts
now name them apart), and the top's GDS was filled in 939 s. Activ stays
below its minimum at the top too, because the partitions bring theirs:

.. code-block:: text

   Activ        29.50%   31.04%    11977  35% to 55%
   Metal2       33.40%   38.07%    49564  35% to 60%
   TopMetal1    25.92%   28.56%     8476  25% to 70%
   TopMetal2    48.09%   48.09%        0  25% to 70%

No whole sign-off run of the top was made, since one takes longer than was left, so the top
was judged in three runs with ``--only``, each with its own ``--out``: T20a
with every check but mutants and the decks, T20b with the decks, and T20d
with power and IR once the partitions' own power was given to the check. The
tool's own lines of T20a:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 20 s
   FAIL  crossings    6 of 7 items passed, 23 s
   FAIL  electrical   7 of 19 items passed, 215 s
           fail slew/func/slow_1p08V_125C: 224 pins over; worst partition_antenna91/A 17.75 ns (at most 2.507), partition_antenna92/A 14.45 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 96 pins over; worst input805/X 1854 fF (at most 300), input806/X 1602 fF (at most 300)
   FAIL  slack        34 of 39 items passed, 215 s
           fail setup/func/slow_1p08V_125C: -7.4587 ns (at least 0), scan_in[4] to u_channel0/scan_in[4]; 95 of 2780 endpoints miss, by 150 ns in all
   FAIL  routing      4 of 6 items passed, 275 s
           fail shorts: 1 shorts: net5970 to net5972 on TopMetal1 at 756.140 462.000 um
   FAIL  clocks       14 of 16 items passed, 301 s
           fail slew/func/typ_1p20V_25C: 415.36 ps (at most 150), u_stats.record_zone[4]$_DFFE_PP_/CLK; 2 of 1185 pins over
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

Bench, coverage, gatesim, equiv, rtl, antenna, placement, parasitics, grid,
macros, power, sdc, constrained, exceptions and corners passed. Structure and
crossings failed on the zero pad bits of the merged streams, the ignored
``reg_addr`` bits 1:0 and the raw ``rst_n`` into the partitions; with their
entries in the configuration both pass on the same database. The timing and
electrical misses are the long nets that nothing buffered after global
routing, among them the scan inputs of the north-west partition, which cross
the south-west partition on TopMetal1 with no site for a repeater. Without the
partitions' power the static drop was 0.42%; with 47.3 mW for each partition
(T20d) it was 18.1% on VDD and 9.7% on VSS:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 216 s
           fail drop/VSS: 9.6725 % (at most 1.1), 116 mV at clkbuf_4_1__f_clock_margin (4085.04, 974.85)
           fail drop/VDD: 18.064 % (at most 1.1), 217 mV at clkbuf_4_2__f_clock_margin (4075.44, 979.527)

The voltage file shows each partition drawn at a single Metal1 node at its
centre, 0.984 V for the south partitions and 1.191 V for the north ones, so
the check does not spread a partition's current over its straps. The path
from those nodes to the grid has not been read yet.

The own checks on T20's final netlist and parasitics, with the partition of
P7:

.. code-block:: text

   scan shift:        61 passed, 0 failed (56 chains, every one intact)
   four-state:        48 passed, 0 failed
   floorplan targets: 66 passed, 1 failed
     FAIL  spare reach: no spare group with a scan flop matches '^spare_'
     PASS  east margin: 69.92 um, 70 within 1
   clock tree:        8 passed, 0 failed
     PASS  insertion/slow_1p08V_125C: 4.063 ns at u_channel1/u_interp.line[517]$_DFF_PN0_/CLK, at most 5.1
     PASS  skew/slow_1p08V_125C: 0.428 ns from u_channel3/u_input.short_pixel[10]$_DFF_PN0_/CLK at 3.635 to u_channel1/u_interp.line[517]$_DFF_PN0_/CLK at 4.063, at most 0.8
   flat timing:
     FAIL  setup/func/slow_1p08V_125C: WNS -10.491 ns, TNS -172.796 ns
     FAIL  hold/func/fast_1p32V_m40C: WNS -0.056 ns, TNS -0.214 ns
     FAIL  setup/shift/slow_1p08V_125C: WNS -0.367 ns, TNS -6.779 ns

The top has no spare cells yet. The flat setup miss of -10.49 ns is at
``u_channel0``'s scan data pins behind the same unbuffered ``scan_in`` nets,
and -4.52 ns at the statistics SRAMs' data pins.

T21: the ECO on T20's routed database
-------------------------------------

T21 ran ``flow/sarod_top/eco.tcl`` on a copy of T20's routed database
(variant ``eco``): 55 buffers in 96 nets and 43 resized cells from
``repair_design``, setup from -2.49 to -1.59 ns on its estimate, 159 hold
buffers in both modes, and 575 nets routed again in 36 minutes with 4
violations left. The repair could not buffer the scan input nets:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver input805/X

Its timing and layout checks (T21, ``--only`` with its own configuration
copy) show that the ECO took the clock trunk apart. Detailed placement moved
trunk buffers, and their nets, routed again, came out open:

.. code-block:: text

   FAIL  routing      3 of 8 items passed, 123 s
           fail opens: 9 of 9355 signal nets open: clock_south_3_5_out (clock_south_3_6/A on Metal1 at 3355.010 209.995 um does not reach clock_south_3_5/X), ...
   FAIL  slack        37 of 39 items passed, 79 s
           fail setup/func/slow_1p08V_125C: -3.3438 ns (at least 0), u_stats.op_word[6]$_DFFE_PP_/Q to u_stats.u_sram_ghost.u_macro/A_DIN[1]; 59 of 2780 endpoints miss, by 85.01 ns in all

So T21 is not used. The ECO has to keep the trunk's cells fixed and its nets
out of the rerouted set, and the scan inputs of the north partitions need a
repeater in the row channel before global routing, as the sensor inputs have.

T22, the ECO of T21 with the trunk held in place, was started on the same
database. It locks every cell that kept its place and size around
legalization, so that only new and resized cells move, and it routed 457 nets
again instead of 575. Its detailed route stood at 31 violations in its fourth
pass when the session ended, so it has no result. Its legalization log shows
no trunk cell moved.

T20r: the top's supply from the south taps
------------------------------------------

The voltage file of T20d put the south partitions' supply node at 0.984 V and
the north ones' at 1.191 V, and the current file showed where the current ran:

.. code-block:: text

   Metal4,20.0000,283.5000,Metal4,20.0000,291.0600,3.298e-02
   TopMetal2,3084.0000,2878.4650,TopMetal2,3090.4400,2878.4650,3.083e-02

The solver joins a partition's supply node with 1 mOhm to the middle of each
of its TopMetal1 straps, so the partitions' straps took part in full. The
north taps' lanes lie over the north partitions and fed their straps directly
(31 mA each). The south taps' lanes lie in the strip, about 200 um below the
south partitions, and TopMetal2 runs east to west, so the south partitions'
39 mA each reached them only through the strip's 2 um Metal4 straps, 33 mA on
one of them in the west margin.

Fix: the tap step now extends the four partition straps of each rail nearest
to each south tap down through the strip to the tap's lane, as TopMetal1
risers 10 um wide, with a via at each lane of the rail that they cross (12
risers per rail, 194 um for VDD and 231 um for VSS). T20r added them to a copy
of T20's routed database and ran ``power`` and ``ir`` alone, with their own
``--out``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 275 s
   drop/VSS: 0.79467 % (at most 1.1), 9.54 mV at corridor_u_channel3_54 (418.924, 1594.78)
   drop/VDD: 0.77833 % (at most 1.1), 9.34 mV at corridor_u_channel3_54 (419.02, 1591.87)

========= ========= =========
Rail      T20d      T20r
========= ========= =========
VDD       18.06%    0.78%
VSS       9.67%     0.79%
========= ========= =========

The risers in T20r overlap signal wires of T20's route on TopMetal1, so T20r
judges the grid alone. The runs below place the risers with the grid, before
any routing.

T23 and T24: the nets past the south-west partition, and a new floorplan
------------------------------------------------------------------------

The longest nets of T20 ran around the die. The north-west partition's scan
inputs, driven from the south edge straight below their pins, went east along
the strip, up the east margin and back along the row channel:

.. code-block:: text

   net804 ( partition_antenna91 A ) ( u_channel0 scan_in[4] ) ( input805 X )
   routed 8,051 um for a bounding box of 1,580 um; 1.65 pF in the SPEF

146 nets of T20 ran over 1 mm longer than their bounding box. The global
route stage steered only the nets past the south-east partition onto
TopMetal1. T23 steers the nets past both south partitions (104 and 127 of
them) and repeated T20's global route on T19's tree: the overflow fell from
2,595 to 1,769.

T24 then started from the floorplan with the supply risers above, so that the
router meets them, and went through placement and the clock tree again. Three
faults of earlier changes showed on the way, each fixed:

- The clock tree stage stopped on its first delay cell: ``[ERROR ODB-0372]
  Attempt to disconnect iterm clock_tap/A of dont_touch net
  clock_trunk_5_out``. The global route stage stopped on the diode at a
  partition's clock pin in the same way (``ODB-0373``). Since the trunk's nets
  got names of their own (T20), the trunk's ``dont_touch`` holds the nets as
  well as the cells, and both steps now lift it around the edit.
- Copied from T19, the floorplan's constraints predated the hold of scan_en
  at 0, so T24 was restarted from the floorplan stage on the current ones.
- With scan_en held at 0 in function and at 1 in shift, placement repair
  passed the net by. The global route of T24 had scan_en on its port alone:

  .. code-block:: text

     Net scan_en  Wire capacitance: 5.090  Number of loads: 1193
     u_spine.out_tdata[28]$_DFF_P_/SCE       2.51   85.36  -82.86 (VIOLATED)

  Placement repair now lifts the holds on scan_en and test_mode while it
  runs, and placed 301 buffers in 66 nets where it had placed 82 in 64.

The global route of T24, with global-route parasitics at the slow corner and
before any repair:

.. code-block:: text

   worst slack max 0.48
   worst slack min -0.18
   tns max 0.00
   Total wire overflow:   2152

Setup is met with 0.48 ns, against -1.61 ns in the same stage before the
scan_en fix (the statistics SRAMs' data pins) and -7.46 ns in T20's sign-off.
The guides show where the overflow is. Counted per 7.2 um cell against the
layer's tracks, the cells over capacity are in the east margin on TopMetal1
(320), in the vertical channel on Metal4 (317) and TopMetal1 (213), in the west
margin on Metal4 (222) and in the strip on Metal3 (143). The vertical channel
is the 40 um that the specification allows, and it carries the east
partitions' sensor inputs and the west partitions' merged outputs, about 130
nets with the clock and test nets. T24 went on to detailed routing with this
overflow, as T20 did with 2,595, which its router brought down to four
shorts.

T24's detailed route ran for two hours on six threads and did not converge.
After its first pass it fell from 12,310 violations to about 100 by the 40th
and then swung between 80 and 155, every one of them on TopMetal1 over the
partitions, and one tile took ten minutes a pass:

.. code-block:: text

   violation type: Short
   	srcs: net:net1094 net:net1095
   	bbox = (2875.7200, 1237.1800) - (2877.3600, 1238.8200) on Layer TopMetal1
   violation type: Short
   	srcs: net:VDD net:net4560
   	bbox = (2106.5600, 1493.1800) - (2116.5600, 1494.8200) on Layer TopMetal1

It was stopped in its 48th pass at 83.

T25: TopMetal1 tracks at the layer's real pitch
-----------------------------------------------

The three nets of the first short above, ``u_channel1``'s ``scan_out[4]``,
``[5]`` and ``[11]``, each had their only TopMetal1 guide in the same 7.2 um
column at x = 2,873 um. The kit's LEF gives TopMetal1 a pitch of 2.28 um, and
the tracks were laid at that pitch, but its width and spacing are 1.64 um
each, so wires on neighbouring tracks break spacing. The global router counted
3.2 tracks in a 7.2 um column where the detailed router can use 2.2, so it
sent more nets over the partitions than fit, and the detailed router jogged
them across the straps.

Fix: the floorplan lays TopMetal1 tracks 3.28 um apart. T25 took T24's clock
tree database, laid its TopMetal1 tracks again at 3.28 um, and repeated the
global route and everything after it. The global router then saw the real
capacity, and the detailed router converged:

.. code-block:: text

   T25  Total wire overflow:   7115     Bottleneck:  (3, 567, 42)
   T25  detailed route: 14490, 1280, 1075, 8, 5, 5, 0 violations (22 minutes on six threads)

The overflow rose from 2,152 to 7,115 because TopMetal1's capacity is now
counted as it is. The guides put the cells over capacity in the strip on
TopMetal1 (204) and Metal3 (155) and in the east margin on Metal4 (149),
and left the vertical channel and the partitions nearly clear; the
bottleneck is Metal4 in the east margin at y 302 um. At global route, on
global-route parasitics, setup was -0.11 ns and hold -0.12 ns.

The ECO on T25's routed database (``flow/sarod_top/eco.tcl``, from its own
extraction):

.. code-block:: text

   worst slack max -1.12
   worst slack min -0.08
   [INFO RSZ-0038] Inserted 78 buffers in 109 nets.
   [INFO RSZ-0039] Resized 55 instances.
   setup repair: WNS -0.834 to +0.163 ns on the estimate
   [INFO RSZ-0032] Inserted 172 hold buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 542 nets to route again
   ECO route: 8822, 435, 482, 0 violations, then 4053, 133, 92 after the first antenna repair

The ECO's second detailed route, after its first antenna repair, stood at 92
violations in one tile for over 40 minutes, and the ECO ended at 20:49 with 0
violations and no antenna left (8822, 435, 482, 0, 4053, 133, 92, 1, 1, 0,
384, 25, 22, 0). The same layout and timing checks as below, on T25 after its
ECO, show that it took the clock trunk apart again, as in T21, although no
trunk cell moved:

.. code-block:: text

   FAIL  routing      3 of 7 items passed, 241 s
           fail opens: 5 of 9474 signal nets open: clock_trunk_5_out (clock_delay0/A on Metal1 at 2034.360 908.945 um does not reach clock_trunk_5/X), clock_south_3_5_out (...)
           fail rules/Min_Width/TopMetal1: 2: clock_trunk_5_out at 2041.620 277.620 um, clock_trunk_5_out at 2041.620 907.200 um
   FAIL  slack        36 of 39 items passed, 117 s
           fail setup/func/slow_1p08V_125C: -7.3615 ns (at least 0), sensor3_short_tdata[3] to u_channel3/short_tdata[3]; 77 of 2780 endpoints miss, by 74.64 ns in all

Hold met at every corner (+0.025 ns). The five open nets are the trunk's
double-width nets, routed again in the ECO after its antenna repair, and the
setup miss is on a sensor input routed again beside them. The ECO has to
keep the trunk's nets out of its antenna repair and its second route, so T25
is not used. T25n took T25's routed database before the ECO
through fill, the final report, the GDS with P8's partitions merged and the
GDS fill (Activ 34.84% to 36.29% over the die), and was judged with the
layout and timing checks of the sign-off command (``--only`` with its own
``--out``, 6 minutes on eight cores). The decks, mutants and RTL checks were
not run:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 53 s
           fail slew/func/slow_1p08V_125C: 418 pins over; worst partition_antenna12/A 11.06 ns (at most 2.507), partition_antenna7/A 8.217 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 115 pins over; worst place5230/X 1876 fF (at most 600), place5240/X 1846 fF (at most 600)
   FAIL  slack        33 of 39 items passed, 53 s
           fail setup/func/slow_1p08V_125C: -1.9821 ns (at least 0), u_channel0/stat_valid to u_stats.record_luma[14]$_DFFE_PP_/D; 159 of 2780 endpoints miss, by 114.8 ns in all
           fail hold/func/slow_1p08V_125C: -0.052962 ns (at least 0), u_stats.record_luma[51]$_DFFE_PP_/Q to u_stats.u_sram_luma.u_macro/A_DIN[1]; 6 of 2766 endpoints miss, by 0.1682 ns in all
   FAIL  routing      5 of 6 items passed, 153 s
           fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 545.200 107.020 um
   FAIL  clocks       14 of 16 items passed, 165 s
           fail slew/func/typ_1p20V_25C: 453.39 ps (at most 150), u_stats.record_zone[5]$_DFFE_PP_/CLK; 10 of 1185 pins over
   PASS  ir           2 of 2 items passed, 326 s
           drop/VSS 0.79208 % (at most 1.1), 9.5 mV at corridor_u_channel3_88 (423.724, 1594.78)
           drop/VDD 0.77942 % (at most 1.1), 9.35 mV at partition_antenna184 (3.12, 1591.38)

Antenna, placement, grid, macros, power, parasitics, corners, constraints,
exceptions, structure, crossings, equivalence and the gate-level bench
passed. The routing check's one short is a VDD riser over the TopMetal1 pad
of a VSS via stack, which joins a Metal4 strap of the strip to its lane. The
riser step now takes such stacks of the other rail out from under each
riser; on T24's floorplan grid it took out 10 of them and left no VDD shape
over a VSS shape on TopMetal1. The timing and electrical misses are the ones
that the ECO repairs, which T25n lacks; on T25's database the ECO's setup
repair reached +0.163 ns on its own estimate before it was stopped in
routing.

========================= =========== =========== ===========
Figure                    T20         T25n        limit
========================= =========== =========== ===========
setup WNS, slow (ns)      -7.46       -1.98       0
setup misses              95          159
hold WNS (ns)             -0.025      -0.053      0
slew misses, slow         224         418
routing shorts            1 signal    1 VDD-VSS   0
detailed route            76 min, 4   22 min, 0
static drop, VDD          18.06%      0.78%       1.1%
static drop, VSS          9.67%       0.79%       1.1%
Activ density, top GDS    31.04%      36.29%      35%
========================= =========== =========== ===========

T24 was placed and its tree built on the partition views of P7, and T25 was
routed and repaired on those of P8, which differ from P7's by a few
picoseconds of pin timing and a smaller area. A build from a clean checkout
uses P8's views throughout.

The picture ``images/sarod_top_routed.png`` is of T25n.

T20's whole sign-off run
------------------------

The whole run of T20 (``signoff run signoff/sarod_top.toml -j 6 --record``,
started at 16:11) reported 25 checks and then stopped without a verdict. The
kernel's log shows why:

.. code-block:: text

   Out of memory: Killed process 15181 (python3) total-vm:21758376kB, anon-rss:17300464kB
   Out of memory: Killed process 22221 (klayout.bin) total-vm:12702648kB, anon-rss:12067448kB
   Out of memory: Killed process 22216 (klayout.bin) total-vm:17144560kB, anon-rss:15922464kB
   Out of memory: Killed process 22219 (klayout.bin) total-vm:44339452kB, anon-rss:26253852kB

At 16:52 the run's own process went first, with six parts of the KLayout
deck running side by side on the merged top (12 to 26 GB each on the
machine's 47 GB), a partition detailed route and the top's placement beside
them. One part of the deck ran on alone, with no run to read it, until it
was stopped at 20:28. So the top's drc, lvs, mutants, levels and record were
not judged, and runs/signoff.csv has no row of the top. The checks that
reported before, with their pending rows:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, placement, antenna, parasitics,
         corners, grid, rtl, constrained, bench, exceptions, sdc, power, macros, coverage, gatesim
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        34 of 39 items passed
           fail setup/func/slow_1p08V_125C: -7.4587 ns (at least 0), scan_in[4] to u_channel0/scan_in[4]; 95 of 2780 endpoints miss, by 150 ns in all
   OPEN  clocks       14 of 16 items passed
   OPEN  routing      4 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 18.064 % (at most 1.1), 217 mV at clkbuf_4_2__f_clock_margin (4075.44, 979.527)

The top's next whole run has to keep the deck's parts within memory, with
fewer cores (``-j 2``) and nothing else running.
