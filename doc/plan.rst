Sarod-HDR plan
==============

Sarod-HDR merges the long and short exposures of four staggered-HDR sensors
into four streams of 20-bit linear pixels for the tone mapper of a panoramic
surveillance camera. It is built in IHP SG13G2 at 102 MHz as two levels. The
channel partition ``sarod_channel`` holds all per-sensor processing and three
1024x64 SRAMs, and is hardened once and placed four times. The top level
``sarod_top`` holds the four partitions, the register port, configuration
shadowing and zone statistics in two 256x32 SRAMs. The ports and registers are
given in the Sarod-HDR interface page. This plan is the specification of what
lies between them.

Pixel processing
----------------

Each sensor delivers 2,560-pixel Bayer rows of 12-bit values. Short row r
arrives with long row r+2. Rows are taken in pairs (2m, 2m+1), which are the
two rows of an 8x2 block. Block k of pair m covers columns 8k to 8k+7, with k
from 0 to 319. Two pixels have the same colour when their rows and their
columns have the same parity. H is the frame height as used (see the register
map), R the ``RATIO`` field and t[0..15] the ghost table. L[y][x] and S[y][x]
are the long and short pixels.

Search values
~~~~~~~~~~~~~

The search compares the short exposure, scaled to the long one, with the long
exposure, both companded to 8 bits.

- Sq = min((S x R) >> 4, 4095)
- C(v) = v >> 1 for v < 256, 128 + ((v - 256) >> 3) for v < 1024, and
  224 + ((v - 1024) >> 7) otherwise

Motion search
~~~~~~~~~~~~~

With N = ``SEARCH_COLS`` (5, 7 or 9, set to 5), the candidates of a block are
dx in {-(N-1), ..., -2, 0, 2, ..., N-1} and dy in {-2, 0, 2}, all same-colour
shifts. For N = 5 that is 5 by 3 candidates.

SAD(dx, dy) = sum over j in {0, 1} and i in 0..7 of
abs(C(Sq[2m+j][8k+i]) - C(L[2m+j+dy][8k+i+dx])), which is at most 3,952
because C never exceeds 247.

A candidate is excluded when it would read outside the frame: 8k + dx < 0,
8k + 7 + dx > 2559, 2m + dy < 0 or 2m + 1 + dy > H - 1. The centre (0, 0) is
never excluded. The chosen vector (dx, dy) has the lowest SAD among the
candidates that are not excluded. Ties go to the lowest index, where
index = N x row + column in the order dy = 0, -2, +2 and dx = 0, -2, +2, -4, +4
(for larger N, the same pattern continues with -6, +6 and -8, +8). A static scene
therefore gives the coarse vector (0, 0), although refinement can still move
it by one pixel where the texture is smooth.

Refinement
~~~~~~~~~~

The interpolator refines the vector to one pixel from the coarse SADs around
it. Let b = SAD(dx, dy). A neighbour is available when it is a candidate of
the grid and not excluded.

- Horizontal: if SAD(dx-2, dy) = a and SAD(dx+2, dy) = c are both available,
  rx = dx + 1 when (a - b) > 3(c - b), rx = dx - 1 when (c - b) > 3(a - b), and
  rx = dx otherwise. Without both neighbours, rx = dx.
- Vertical: only when dy = 0 and SAD(dx, -2) = a and SAD(dx, +2) = c are both
  available, ry = +1 when (a - b) > 3(c - b), ry = -1 when (c - b) > 3(a - b),
  and ry = 0 otherwise. Otherwise ry = dy.

These compare the two sides of a parabola through a, b and c, and move to the
odd position when the vertex lies more than a quarter of a step toward it.
The result satisfies -(N-2) <= rx <= N-2 when rx is odd, -(N-1) <= rx <= N-1
when even, and -2 <= ry <= 2. Vertical refinement never happens in the first or last
pair, because one of its neighbours is excluded there.

Displaced long pixel
~~~~~~~~~~~~~~~~~~~~

For pixel (y, x) with the vector (rx, ry) of its block, xe = x + rx and
ye = y + ry. The displaced long pixel Ld keeps the colour of (y, x):

=========== =========== ===================================================================
rx          ry          Ld
=========== =========== ===================================================================
even        even        L[ye][xe]
odd         even        (L[ye][xe-1] + L[ye][xe+1] + 1) >> 1
even        odd         (L[ye-1][xe] + L[ye+1][xe] + 1) >> 1
odd         odd         (L[ye-1][xe-1] + L[ye-1][xe+1] + L[ye+1][xe-1] + L[ye+1][xe+1] + 2) >> 2
=========== =========== ===================================================================

Every pixel read lies within the frame, in rows y-2 to y+2 and columns x-(N-1)
to x+(N-1), because a move toward an odd position needs the candidate beyond
it, which is itself inside the frame.

Merge
~~~~~

The merge scales the short pixel to the long one's units with four fraction
bits, and blends the two by a weight w from 0 (short only) to 128 (long only).

1. Llin = Ld x 16 and Slin = min(S x R, 2^20 - 1).
2. The residual d = min(abs(Llin - Slin), 2^19 - 1).
3. The residual is coded on 8 bits as e = d for d < 16, and otherwise
   e = 16(p - 3) + ((d >> (p - 4)) & 15), where p is the index of the highest
   set bit of d. The code's upper four bits s pick a segment, one per octave,
   and its lower four bits f are the position in it.
4. With each table entry limited to 128 and t[16] = t[15],
   w = t[s] + floor((t[s+1] - t[s]) x f / 16).
5. The merged pixel is Y = (Llin x w + Slin x (128 - w) + 64) >> 7, which fits
   20 bits. The ghost weight of the pixel is g = 128 - w.

A pixel whose long exposure is clipped, or whose motion was not found, has a
large residual, so a table that falls toward zero gives it the short exposure.

Statistics
~~~~~~~~~~

For each merged row y and zone column z (columns 320z to 320z+319) the channel
forms the luma sum of Y >> 4 and the sum of g. The zone height is zh = H >> 3
and the zone row is min(y / zh, 7). A record is the first of its zone row when
y equals zone row x zh. The top adds the records as the interface page states.
A zone of 320 by 187 rows sums to at most 3.92e9 in luma. Zone heights of
205 rows or more (HEIGHT up to 2,046) can exceed 2^32-1 at full scale, so the
top saturates the sums.

Reference model
~~~~~~~~~~~~~~~

model/sarod_model.py computes all of the above for a whole frame and is the
reference for the testbench's expected data. tests/cases holds the scenes that
it turns into vectors.

Channel pipeline
----------------

A channel sustains one pixel per cycle on each input and emits one merged
pixel for each short pixel.

======================== ================== ==================================================
Unit                     Instance           Function
======================== ================== ==================================================
input capture            ``u_input``        registers both streams, tracks rows, frames and
                                            arming, flags framing errors
line-window manager      ``u_window``       line memory, SRAM schedule, vector store, and the
                                            column stream of the six-row window
SAD array                ``u_sad``          column sums and block SADs of 3 x N candidates,
                                            compare, refinement
interpolator             ``u_interp``       window registers and displaced long pixels
merge unit               ``u_merge``        scale, residual, weight, blend, round
zone sums                ``u_zone``         luma and ghost sums per 320-pixel segment
active configuration     ``u_config``       the frame's configuration and channel enable
======================== ================== ==================================================

Row times and the line window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row time t is the line period in which short row t arrives. In it the channel
merges row t-1, which needs long rows t-3 to t+1, the stored short row t-1 and
the vectors of its pair. In odd row times (t = 2m+1) the SAD array also
searches pair m, which needs long rows 2m-2 to 2m+3 and short rows 2m and
2m+1. In row time H, after the frame's last short row, a row timer started
one measured line period after short row H-1 replaces the short stream, so
row H-1 is merged without a following row.

``u_window`` presents one column stream per row time: for column x, the long
pixels of rows t-3 to t+2, the stored short pixel of row t-1 and the live
short pixel of row t. Rows t+2 and t are the live ones. Rows outside the frame
carry undefined values, which no chosen candidate uses.

Line memory
~~~~~~~~~~~

Each of the three SRAMs (``u_sram0`` to ``u_sram2``, ``sarod_sram_1024x64``)
holds two slots of 512 words. Word w of a slot holds pixels 5w to 5w+4 of a
row, pixel 5w+i in bits 12i+11:12i, and bits 63:60 carry vector bits. Slots 0
to 4 hold long rows and slot 5 the short row. Long rows rotate through slots
0 to 4, each new row taking the slot of the oldest. The short row stays in
slot 5, each live short word replacing the stored word after it was read.

================ ================ =================
SRAM             Slot, addr 9     Slot, addr 9 = 1
================ ================ =================
``u_sram0``      long slot 0      long slot 1
``u_sram1``      long slot 2      long slot 3
``u_sram2``      long slot 4      short slot 5
================ ================ =================

A word time is five cycles. In every row time each stored row is read once
and each live row written once per word, which is eight accesses in fifteen
SRAM cycles and at most four on ``u_sram2``.

=============== ================================ ====================================
SRAM            Odd row time 2m+1                Even row time 2m+2
=============== ================================ ====================================
``u_sram0``     2 reads, 0 or 1 write            2 reads, 0 or 1 write
``u_sram1``     2 reads, 0 or 1 write            2 reads, 0 or 1 write
``u_sram2``     2 reads, 1 or 2 writes           2 reads, 1 or 2 writes
=============== ================================ ====================================

Reads take fixed phases of the word time and land in a read register per
SRAM, within 100 um of the pins and with no logic before it. Every stored
column is read before the live column reaches it, and word 0 of each row is
prefetched in the horizontal blanking. Writes take the remaining phases.

Vector store
~~~~~~~~~~~~

The vectors of pair m are found in row time 2m+1 and used by the merge of
row 2m+1 in row time 2m+2. Vector k is stored as 8 bits (rx in bits 4:0 as a
two's complement number, ry in bits 7:5) in word w = floor(8k/5) + 1 of the
two rows written in row time 2m+1: bits 3:0 in bits 63:60 of the short row
2m+1 word, bits 7:4 in bits 63:60 of the long row 2m+3 word. That gives 4,096
bits for 2,560. Block k's vector exists N + 5 cycles after column 8k+7 (10 at N = 5),
and word w's last column is at least 8k+5, so the live rows pass through a
write-behind buffer and each word is written 20 columns after its last pixel.
In the frame's last pair no long row arrives. The next long slot in rotation,
which holds row H-5, then gets a masked write of bits 63:60 alone, and the
rotation moves past it as if a row had been written. The next frame's long
rows 0 and 1 therefore take the slots of rows H-4 and H-3. The merge of row
H-1 does not need row H-4, and it reads row H-3 before long row 1 writes it,
because long row 1 does not start before the row timer's row time (see "Frame
edges"). In an even row time t the stored vectors are read from
the long slot written in row time t-1 and from the short slot, with their
words and before the merge needs them.

Latency
~~~~~~~

The merged pixel must leave at most one line period plus 35 cycles after its
short input. Each stage below is a register at 9.8 ns.

======================================================== ===============
Stage                                                    Cycles (N = 5)
======================================================== ===============
partition input register                                 1
window alignment                                         1
block wait (to column 8k+7)                              7
window lead (N-1 columns)                                4
absolute differences and column sums                     1
block accumulation                                       1
compare, two levels a cycle                              2
last compare level and neighbour SADs                    1
refinement                                               1
vector decode                                            1
displaced long pixel                                     1
merge (scale, residual, code, weight, blend, round)      7
partition output register                                1
top output register ``u_spine``                          1
total beyond one line period                             30
======================================================== ===============

Each step of N by two adds two cycles of lead, so N = 7 gives 32 and N = 9
gives 34. The workload test measures the figure at the top's ports.

Frame edges
~~~~~~~~~~~

The first pair excludes dy = -2 and the last pair dy = +2, so neither needs a
row outside the frame. Long rows 0 and 1 of a frame can arrive while the
previous frame's last row waits for the row timer or is merged by it. Long row
0 starts after short row H-1 has ended and takes the slot of row H-4, which
that merge does not read. Long row 1 takes the slot of row H-3, which that
merge reads. The interface page (section "Sensor streams") therefore lets long
row 1 start no earlier than the row timer's row time, and the window reads
every stored column before the live column reaches it. The row timer's line
period is measured between the starts of short rows H-2 and H-1.

Clock gating
~~~~~~~~~~~~

Each gate follows its own unit's work, because every unit works after the
input row ends. The SAD array runs from the start of an odd row time until
its last vector, N + 5 cycles after the last column. The interpolator,
merge and zone sums run until the last merged beat and record, including the
row timer's row. The window runs while either stream can be valid and until
the write-behind buffer is empty. A disabled channel is gated whole once its
outputs are idle. Gates are ``sarod_clock_gate`` (``sg13g2_slgcp_1``), opened
by ``scan_en`` in shift.

Top level
---------

============ ================ =========================================================
Unit         Instance         Function
============ ================ =========================================================
register     ``u_regport``    ``reg_clk`` handshake, request, completion and idle
port                          levels
register     ``u_regfile``    global registers, pending sets, status, interrupt
file
shadow       ``u_shadow``     copies pending sets to the partitions over ``cfg_*``
loader
statistics   ``u_stats``      zone records into ``u_sram_luma`` and ``u_sram_ghost``
                              (``sarod_sram_256x32``), register reads
output       ``u_spine``      one register on each merged stream, near the east edge
registers
partitions   ``u_channel0``   NW, NE, SW and SE
             to ``3``
============ ================ =========================================================

The sensor inputs go straight to the partitions' input registers. Every merged
stream passes ``u_spine``, so all four channels have the same lag. The west
partitions' outputs travel about 2.5 mm and would close with only 0.2 ns to
spare without it.

Clocks and resets
-----------------

============ ============= ============= =============================================
Clock        ``func``      ``shift``     Source
============ ============= ============= =============================================
``clk``      9.8 ns        40 ns         ``clk`` port, southwest corner
``reg_clk``  20 ns         40 ns         ``reg_clk`` port, south edge
============ ============= ============= =============================================

The two clocks are asynchronous. Uncertainty is 0.3 ns for setup and 0.05 ns
for hold, with 5% early and late derating on cells and nets. Port budgets
count from the mean clock arrival at the registers. ``rst_n`` and
``reg_rst_n`` each pass ``sarod_reset_sync`` in every level that uses them,
which ``test_mode`` bypasses. What each reset alone does is given in the
interface page.

Crossings
~~~~~~~~~

============================= =================== ==========================================
Signal                        Scheme              Note
============================= =================== ==========================================
request level                 synchronizer        ``reg_clk`` to ``clk``
completion level, idle level  synchronizer        ``clk`` to ``reg_clk``, idle resets to busy
held address, write data, we  qualified           stable while the request level is 1
read data                     qualified           stable while the completion level is 1
interrupt level               synchronizer        ``clk`` to ``reg_clk``
``rst_n``, ``reg_rst_n``      reset               one synchronizer per level and domain
============================= =================== ==========================================

Clock tree
~~~~~~~~~~

The core clock enters at the die's southwest corner. Insertion delay must stay
within 5.1 ns and skew within 0.8 ns over every partition register. The
farthest partition clock pin (``u_channel1``) is about 4.3 mm away, and a
stock tree with buffers every 200 um spends 2.5 to 2.9 ns on that run alone.
The top therefore has a placed trunk of ``sg13g2_buf_16`` every 300 to 400 um
on double-width Metal5 and TopMetal1, of about 1.9 ns. The budget is 2.2 ns
from ``clk`` to each partition clock pin, 2.0 ns within a partition and 0.9 ns
of margin. The trunk delays the near pins to match, so the four partition
clock pins lie within 0.15 ns of each other. Inside a partition the tree keeps
the kit's fanout limit of 8, and the SRAM clock pins are not clocked later
than their read registers.

The top's own registers hang on two trees below the trunk. The strip's tree
starts from a tap at the junction of the central channel and the strip, and
the east margin's tree, fed by trunk buffers of its own, takes every register
east of the partitions. The east margin's tree is delayed to meet the strip's
at the slow corner. Registers on port paths must stay within 0.5 ns of the
mean arrival of the top's registers, so each ECO round moves one that is more
than 0.3 ns away onto the clock within reach that arrives nearest the mean.

The clock check measures both parts on the signed-off layout (T49 with P19,
the rebuild of release 1.1). The trunk is the arrival at the buffer that drives
each partition's clock pin, and the partition tree is the rest of the way to
its latest register.

=================== ============== ============== ============== ==============
Part                Budget         Slow corner    Fast corner    Within budget
=================== ============== ============== ============== ==============
top trunk           2.2 ns         2.076 to       0.970 to       yes
                                   2.136 ns       1.025 ns
partition tree      2.0 ns         1.920 to       0.864 to       yes
                                   1.933 ns       0.875 ns
insertion, latest   5.1 ns         4.068 ns       1.898 ns       yes
register
margin              0.9 ns         1.032 ns       3.202 ns       yes
=================== ============== ============== ============== ==============

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flops, stitched by placement, in chains of
at most 450 flops (the limit is 500). A partition has 12 chains and the top 8,
with the ``reg_clk`` domain on chains of its own. No chain ends on a
synchronizer's first stage. In ``shift``, ``scan_en`` and ``test_mode`` are 1,
both clocks run at 40 ns, every clock gate is open, resets are driven from
``rst_n`` and ``reg_rst_n`` directly, and the SRAMs are deselected. The scan
ports stand in the RTL with their outputs tied low until scan is inserted.

Floorplan
---------

Utilization is standard-cell area, without fill and decap, plus macro area,
over the core area. It is 52% in each partition, measured on the routed
database.

============================================= ========================= ===========================
Item                                          Planned                   Implemented (P9, T33)
============================================= ========================= ===========================
SRAM 1024x64                                  784.48 x 336.46 um        784.48 x 336.46 um
three SRAMs                                   0.792 mm2                 0.792 mm2
logic                                         18,000 cells, 0.40 mm2    30,021 cells, 0.57 mm2
partition at 1.5:1                            about 1,860 x 1,240 um    1,982.40 x 1,326.78 um
channels between partitions                   40 um                     40 um and 39.96 um
south strip (top logic, statistics SRAMs)     about 200 um              245 um
north and west margins                        30 um                     30 um
east margin                                   30 um                     70 um
die                                           about 3,820 x 2,750 um    4,104.80 x 2,968.52 um
============================================= ========================= ===========================

The tree and repairs add 15 to 20% to the cell area, so the partition outline
is set from the first placed area times 1.18 and checked again after routing.
The implemented partition has 67% more cells than planned with five search
columns, which sets its outline. The row channel is 39.96 um, so that the
top's supply lanes fall at the same place over both partition rows. The strip
grew to 245 um to leave room above the statistics SRAMs for the nets that run
east and west under the central channel. The east margin is 70 um because it
holds the output registers near the east edge, the 108 merged ports and every
partition's merged outputs on their way to them, which overflowed the router's
capacity in a 30 um margin.

Inside a partition (R0) ``u_sram0`` and ``u_sram1`` sit side by side on the
north edge with their pins facing south. ``u_sram2`` sits on the south edge at
the west end, mirrored so that its pins face north. The logic lies in the band
between them, with input capture and packing to the west, the window and SAD
array in front of the pins, and the interpolator and merge to the east. The
sensor pins are on the west edge, the merged pins on the east edge, and the
clock, reset, configuration, statistics and scan pins on the south edge east
of ``u_sram2``, with the clock pin near the middle.

At the top the partitions form a 2x2 array, all R0, with ``u_channel0`` at the
northwest. The sensor pins are on the west edge and the merged pins on the east
edge, each at the height of its partition, and the register and test pins on
the south edge. The east partitions' inputs run east in the central channel
and the west partitions' outputs take the reverse path, about 60 signals in
each half of either channel, on Metal2 to Metal5. The north partitions'
configuration and statistics nets run on TopMetal1 over the south partitions,
so the partition abstract blocks TopMetal1 only at its straps. Its Metal1 to
Metal5 obstructions end 6.93 um short of the north edge, where the top routes
too, so the partition's density fill keeps 1 um inside them. The global
route marks every net between the row channel and the strip over a south
partition so that it stays on Metal5 and TopMetal1.

The top's own logic follows its data flow. ``u_stats`` and ``u_shadow`` are
placed around the statistics SRAMs, which sit in the middle of the strip below
the column channel, so ``u_shadow`` lies between the west and east partitions'
``cfg_*`` pins, about 610 um from the west group and 1,410 um from the east one. ``u_regport`` and ``u_regfile``
gather in the 700 um of strip that ends 300 um west of the SRAMs, above the
register pins, which are placed on the south edge under them. The test pins
follow east of the register pins, up to 300 um past the SRAMs. ``u_spine``
goes to the east margin beside the merged pins. The pins pull each unit to its
place, and a placement density of 0.45 keeps the top's 128,000 um2 of cells
together near them. At 0.30 the logic spread over the whole strip, with
statistics registers up to 2 mm from their SRAMs. Placement regions for the
units, and soft blockages that bounded the logic to this part of the strip,
both stopped the global placer. The legalizer and repair put repeaters
anywhere in the strip, the channels and the margins. TopMetal1's tracks lie
3.28 um apart, its width plus its spacing, rather than at the kit's 2.28 um
pitch, on which neighbouring wires cannot both be drawn. Between two pairs of
straps this leaves about 15 tracks in every 75.6 um of a partition's width.

Partition port loads
~~~~~~~~~~~~~~~~~~~~

The partition is timed and repaired on its own, so its constraints must hang on
each port the wire that the top's floorplan puts there. Over a partition the
top has no row for a repeater, so a north partition's south-edge pins drive
their nets across the row channel and the whole south partition before a top
cell can take them. Each load below is the distance from the pin to its far
end times 0.18 fF/um, the capacitance of Metal3, the highest of the routing
layers in the flow's wire model (TopMetal1 is lower), plus 10 fF for the pins
at the far end.

==================================== ============================================ ========== ========
Port group                           Far end                                      Distance   Load
==================================== ============================================ ========== ========
``out_*``                            ``u_spine`` in the east margin, from a        2,100 um   0.39 pF
                                     west partition's east edge
``stat_*``, ``evt_*``, ``scan_out*`` ``u_stats``, ``u_regfile`` and the scan       1,500 um   0.28 pF
                                     ports in the strip, from a north
                                     partition's south edge
==================================== ============================================ ========== ========

The 1,500 um are the row channel (40 um), a partition's height (1,327 um) and
the top of the strip, where the top places a repeater (``sg13g2_buf_4``) under
each south-edge pin of a north partition whose net leads into the strip. Its
run on to ``u_stats`` or ``u_shadow``, up to 1,400 um along the strip, is the
repeater's. The 2,100 um are the straight distance from a west partition's
merged pins at x = 2,012 um to the east margin. The top takes those nets with
a repeater in the column channel at the row channel or the strip, 400 to
650 um from the pins, so the load covers about three times the wire that the
partition really drives. The output loads are set with ``set_load`` in both
partition modes, and the sign-off configuration of the partition holds its
outputs to them, so repair puts a driver behind each output that meets the
slew limit at that load, and the partition's Liberty view carries that drive.
Hold at the partition's outputs is timed at the top, with the view's arcs at
the real load, which is smaller.

Partition input transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's timing inside the partition depends on the edge that the top
delivers at the pin, so the two levels share one figure for it. The top may
leave at most 0.25 pF behind a ``sg13g2_buf_4`` in front of a partition pin,
which is about 1.3 mm of Metal3 at 0.18 fF/um and the pins at its end. That
covers the floorplan's runs. A north partition's south-edge inputs are driven
from a repeater in the row channel 40 um away, the sensor inputs from
repeaters in the column channel or the west margin, and a south partition's
configuration and test inputs from the strip below it, along which the top
puts a repeater where the run from ``u_shadow`` or the test ports is longer.
The edges below are those of a ``sg13g2_buf_4`` through 0.25 pF (latest) and
through its pin alone (earliest), read from the kit's Liberty tables with a
0.1 ns input edge. The clock pin is driven by the trunk's last buffer, whose
edge measured 0.06 ns at every partition clock pin at the slow corner (T41),
and gets the edge of a ``sg13g2_buf_4`` through 0.05 pF as its limit.

The data inputs are ``long_*``, ``short_*``, ``cfg_*``, ``scan_in*``,
``scan_en``, ``test_mode`` and ``rst_n``.

========= ================== ==================== ============ ==============
Corner    Data input latest  Data input earliest  Clock latest Clock earliest
========= ================== ==================== ============ ==============
slow      0.40 ns            0.03 ns              0.10 ns      0.03 ns
typical   0.26 ns            0.02 ns              0.07 ns      0.02 ns
fast      0.17 ns            0.02 ns              0.05 ns      0.02 ns
========= ================== ==================== ============ ==============

The partition's constraints keep the ``sg13g2_buf_4`` driver of the plan on
every input and add 0.25 pF to every input but the clock, which gives 0.41 ns
rising and 0.33 ns falling at the pin at the slow corner. The partition's
timing views are written with the latest edge for setup and the earliest for
hold at each corner, and carry the latest as each input's ``max_transition``.
The top reads those views, so its repair, its ECO and its sign-off hold every
partition pin to that limit. In T41, before the limit, the top delivered up to
1.93 ns (``u_channel3/short_tdata[0]``), and 178 partition pins were over
0.40 ns. The figures stand in ``constraints/sarod_channel.transitions.tcl``.

Power
-----

Partitions have Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
supply pins, and TopMetal1 straps of about 10 um per rail on a 75.6 um pitch
that are their supply pins. These carry the north-south current and meet the
layer's minimum density without fill. The top has TopMetal2 straps over the
whole die, on lanes fixed relative to the partition origin, joined by vias to
the partitions' TopMetal1, and its own grid in the strip, channels and
margins. Supply enters through five TopMetal2 taps per rail in all, three on
the south edge and two on the north edge, each spread evenly along its edge on
the outermost lane of its rail. The north taps' lanes lie over the north
partitions and feed their straps directly. The south taps' lanes lie in the
strip, 190 um to 230 um below the south partitions, so the four partition
straps of each rail nearest to each south tap are extended down through the
strip to the tap's lane as TopMetal1 risers of the same width, with a via at
every lane of the rail that they cross. Without them the south partitions drew
their current through the strip's 2 um Metal4 straps.

The static drop limit, 2% at 1.25 times the peak workload's power, is 1.6% at
the workload's power. It is split into 0.5% within a partition and 1.1% in the
top grid, because the long north-south run is the top's. The partition's
check is fed at the points where the top's TopMetal2 lanes cross its
TopMetal1 straps. The top's check is fed at its five taps per rail. It reads
each partition's TopMetal1 supply pins from the partition abstract as wires of
its own grid, joined to the TopMetal2 lanes by the vias of the top's macro
grid and to the risers where these overlap the straps' south ends. It draws
each partition's power (the partition's own run, 47.3 mW in P7) at one node of
the partition instance, which the solver joins with 1 mOhm to the middle of
every strap of the rail. So the top's check counts the north-south run along
each strap from the lanes and risers to its middle, and it does not count the
spread of the current from the straps into the partition, which the
partition's check covers.

The SRAMs alone draw about 16 mW per channel (92 pJ a read, 111 pJ a write).

Decap must be at least 5% of each partition's standard-cell area. The kit's
global Activ minimum of 35% sets far more: the logic, the SRAMs and fill cells
alone give about 30%, and cell outlines cover 95% of the partition, which
leaves little room for Activ fill. Decap has about twice the Activ of a fill
cell, so it is inserted before detailed routing in most of the free row space,
about 97% of the standard-cell area, and the wide fill cells are used first in
the rest. After routing, decap would break Metal1 spacing, since the cell is
Metal1 almost whole. Spare-cell groups with tied inputs and one scan flop lie
on a grid so that every cell is within 150 um of one.

RTL freeze
----------

The RTL was frozen at commit ``8c89a89``. From then on every landing also runs
the coverage check at both levels, which needs 90% of the RTL's lines and
branches. Release 1.1.1 changes the register port and the input capture
(commit ``6ea6ebe``), and both levels are laid out again from that RTL. A change
that must keep the base masks is made as an ECO on the routed database.

The die outline follows from the partition outline at 52% planned
utilization, the 40 um channels, the 245 um south strip and the margins above.
It is 4,104.80 x 2,968.52 um, or 12,185,181 um2. The top's outline is written
by its floorplan step from the partition abstract, so a change of the
partition outline moves it.

Release 1.2 metal-only ECO
--------------------------

Release 1.2 adds the copy-done interrupt (``IRQ`` and ``IRQ_EN`` bits 11:8,
see "Copy-done interrupt" below) to release 1.1's routed top without new base
masks. It is not built from this checkout. Release 1.1.1 lays out both levels
again, so release 1.1's filled top GDS, the ECO's base, is no longer what
``make`` builds. The ECO's scripts and patches stay in ``eco/`` and run at
commit ``e977d96``, where ``make -j2 signoff`` rebuilds release 1.1's
databases, checks the rebuilt top GDS against ``eco/base_layers.txt`` and
applies the ECO. There the RTL, model and bench changes are patches that
``make eco-sources`` applies to a copy under ``build/eco/src``, and the layout
change is a script on release 1.1's final top database that connects spare
cells that are already placed. No cell is added, moved, resized or removed.
Only connections, Metal1 to Metal4 and Via1 to Via3 change.

In the register map, ``IRQ`` gains bits 11:8, the copy done event of channel
n in bit 8+n (reset 0), and ``IRQ_EN`` enables bits 11:0. Every other port,
register, field and timing is release 1.1's.

Copy-done interrupt
~~~~~~~~~~~~~~~~~~~

A driver that changes channel n's configuration sets ``HOLD`` bit n, writes
the pending set, and clears the bit. The next frame start of channel n then
queues a copy, and ``IRQ`` bit 8+n tells the driver that the copy has ended,
so that it knows which frame took the new set.

A shadow copy of channel n ends in the ``clk`` cycle in which it sends its
last word (``GHOST3``) to the partition. ``IRQ`` bit 8+n is set at the end of
that cycle, on the same clock edge at which ``STATUS`` bit 8+n falls, so a read
that sees ``STATUS`` bit 8+n at 0 after a copy also sees ``IRQ`` bit 8+n at 1,
unless software has cleared it since. As for bits 7:0, the event counts in the
cycle in which the copy ends, and a write of 1 to bit 8+n in that same cycle
does not clear it. A frame start that the channel's ``HOLD`` bit holds back
starts no copy and sets no bit.
``IRQ_EN`` bit 8+n enables the bit into ``reg_irq``. Both bits reset to 0
with ``rst_n`` and keep their values through ``reg_rst_n``.

================================================= ===========================================================
Case                                              Outcome
================================================= ===========================================================
Copy of channel n ends in the cycle of a write of The bit is set. The write clears the other bits that it
1 to ``IRQ`` bit 8+n                              names, and ``reg_irq`` follows.
Four frame starts in one cycle                    The copies run in the order 0, 1, 2, 3, six cycles apart,
                                                  so bits 8 to 11 are set in that order, the last within 28
                                                  cycles of the frame starts.
``rst_n`` asserted during a copy                  The copy stops and the active set returns to its reset
                                                  values with the rest of the core. ``IRQ`` and ``IRQ_EN``
                                                  read 0, and no copy-done bit is set for the stopped copy.
``reg_rst_n`` asserted alone while bit 8+n and    ``IRQ`` and ``IRQ_EN`` keep their values. ``reg_irq`` is low
its enable are 1                                  during the reset and returns to 1 within three ``reg_clk``
                                                  cycles of the release.
Write to ``IRQ_EN`` in the cycle in which a copy  The bit is set. The interrupt level takes the newly
of channel n ends                                 written enable, so a write that sets bit 8+n raises
                                                  ``reg_irq`` within three ``reg_clk`` cycles and a write
                                                  that clears it keeps the bit out of ``reg_irq``.
Frame start held by ``HOLD``                      No copy and no copy-done bit. Bits set earlier stay.
================================================= ===========================================================

Software written for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's page listed ``IRQ_EN`` bits 7:0 and said only that fields not
listed read zero. A driver for release 1.1 that writes ``IRQ_EN`` as
0xFFFFFFFF and clears only bits 7:0 of ``IRQ`` in its handler runs correctly
on release 1.1, because bits 11:8 do not exist there. On release 1.2 the same
driver sees ``reg_irq`` rise at the end of the first shadow copy and stay high,
because bit 8+n stays set and enabled. To avoid this, write every field that
the register map does not list as 0, and write ``IRQ_EN`` with only the bits
that the handler clears.

To tell the two releases apart, write ``IRQ_EN`` with bit 8 at 1 and read it
back. Bit 8 reads 1 only in release 1.2. Restore ``IRQ_EN`` afterwards. The
probe enables bit 8 for a moment, so clear ``IRQ`` bit 8 first, or ignore
``reg_irq`` while you probe.

Function in gates
~~~~~~~~~~~~~~~~~

The patch is written by hand on the named nets of the routed netlist. For bit
8+n (channel n) it reuses these nets of release 1.1:

================================ ====================================================================
Net                              Meaning
================================ ====================================================================
``copy_busy[n]``                 ``STATUS`` bit 8+n, the busy flag of channel n's copy
``_0010_`` to ``_0013_``         the D input of ``copy_busy[n]``, so that busy and not next busy is
                                 the copy's end
``access_wdata[8+n]``            write data, held by the register port
``_2641_``, ``_2645_``           the terms whose nand2 ``_2646_`` is the inverted ``IRQ`` write
                                 (``_2646_`` already drives eight loads, so the patch decodes again)
``_2670_``                       the inverted ``IRQ_EN`` write select
``_2645_``, ``_2668_``           address bits 4:2 at 100 and 101, the offsets of ``IRQ`` and ``IRQ_EN``
``_2610_``, ``_2609_``           the two halves of the global register decode (address bits 15:5 at 0),
                                 whose nor2 ``_2634_`` already drives eight loads
``net5419``                      the inverted load enable of ``read_hold``
``access_addr[2]``               register address bit 2, which tells ``IRQ`` from ``IRQ_EN``
``_0000_``                       the D input of the interrupt level ``u_regfile.irq``
``_0956_`` to ``_0953_``         the D inputs of ``read_hold[8]`` to ``read_hold[11]``
================================ ====================================================================

With these, each bit is built as follows, where a gate that the patch uses as
a nand2 keeps its third input tied low, and the nand2 that makes the next
state has both inputs on one net:

- copy done: ``inv_2`` of ``copy_busy[n]``, then ``nor2`` with the D input of
  ``copy_busy[n]``
- pending next state: ``o21ai_1`` of write data and the ``IRQ`` write (the bit
  is kept unless cleared), ``a21oi_1`` with the pending bit and copy done, and
  a ``nand2_1`` as inverter into the pending flop
- enable next state: ``mux2_1`` of write data and the enable bit, selected by
  the ``IRQ_EN`` write
- read: ``mux2_1`` of the pending and enable bits by address bit 2 near the
  register file, and ``mux2_1`` into ``read_hold[8+n]`` of that and the old D
  input, selected by a completed read of ``IRQ`` or ``IRQ_EN``: the global
  decode and either offset (``a21oi_1`` as nand of the decode halves,
  ``nor2`` of the offsets, ``nor2`` and ``inv_2``), and ``nor2`` with the
  inverted load enable
- interrupt level: each pending and enable next state pair through a nand, the
  four combined by two nands and a ``nor2``, and a nand with the inverted old
  D input of ``u_regfile.irq``

The read multiplexer gives the old D input wherever a read of ``IRQ`` or
``IRQ_EN`` is not completing, and release 1.1 reads bits 11:8 of both
registers as 0, so the read path equals the patched RTL's.

Gates and spare groups
~~~~~~~~~~~~~~~~~~~~~~

A top spare group holds one ``sg13g2_sdfrbpq_1`` and one each of
``nand2_1``, ``nor2_1``, ``inv_2``, ``buf_2``, ``mux2_1``, ``a21oi_1`` and
``o21ai_1``, with every input tied low. The patch needs 8 flops and 12
``mux2_1``, so it needs 12 groups at least, and it takes 14 so that each gate
stands near its signals. It uses 48 gates and 11 buffers:

=========== ===== ====== ===== ======= ====== ======== ======== ========
Master      flop  mux2   inv_2 nand2   nor2   a21oi    o21ai    buf_2
=========== ===== ====== ===== ======= ====== ======== ======== ========
used        8     12     7     7       8      7        7        11
available   14    14     14    14      14     14       14       14
=========== ===== ====== ===== ======= ====== ======== ======== ========

=========== ================= ================================================================
Group       Place (um)        Role
=========== ================= ================================================================
spare_29    2005.7, 183.3     pending bit 8 with its logic and read select, clock branch
spare_30    1997.5, 224.9     pending bit 9, the same
spare_67    2067.6, 175.8     pending bit 10, the same
spare_65    1751.8, 221.1     pending bit 11, the same
spare_20    1159.4, 202.2     enable bit 8, clock branch for bits 8 and 9
spare_19    1102.8, 104.0     enable bit 9, scan return buffer
spare_24    1544.4, 107.7     enable bit 10, ``IRQ_EN`` write select buffer, read select inverter
spare_26    1734.0, 202.2     enable bit 11 with its clock branch, ``IRQ`` write decode,
                              global decode and read select, one interrupt term
spare_22    1333.2, 81.3      ``read_hold[8]`` multiplexer, read load select
spare_64    1246.8, 119.1     ``read_hold[9]`` multiplexer
spare_23    1427.3, 153.1     ``read_hold[10]`` multiplexer
spare_27    1534.8, 54.8      ``read_hold[11]`` multiplexer, clock branch for bit 10's enable
spare_38    2279.8, 175.8     interrupt terms, reset branch
spare_41    2317.7, 202.2     interrupt terms, offset select, address bit 2 buffer
=========== ================= ================================================================

The ``IRQ`` registers lie at x 1,880 to 2,100 um, y 170 to 220 um, and
``read_hold`` at x 1,200 to 1,580 um, y 25 to 85 um, so the read multiplexers
take the groups beside ``read_hold``. The longest new nets are the enable next
states of bits 8 and 9 (1,391 and 1,246 um, from the west groups to the
interrupt terms at ``spare_38`` and ``spare_41``), address bit 2 (1,240 um)
and the scan return (1,118 um), from the ECO's route (E1, see the run
records).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

Every leaf of the top's tree near the groups drives eight flops, the fanout
limit. Each new flop is therefore clocked through the group's ``buf_2`` from
the tree level above the leaves (``clknet_5_*``), which drives four leaf
buffers, so that its arrival matches the leaf's. The flops reset from
branches of the synchronized core reset with room (``net5813``, ``net5817``,
``net5868``, ``net5880``, ``net5823``) and, for bits 10 and 11 of the pending
register, through a ``buf_2`` on ``net5818``. Their scan enables come from
``scan_en`` branches with room.

================================================== ============ ===========
Net gaining loads                                  Loads before Loads after
================================================== ============ ===========
``clknet_5_16__leaf_clock_top_regs``               4            6
``clknet_5_30``, ``_18``, ``_25``, ``_12``, ``_7`` 4            5
``net5813``                                        6            8
``net5817``, ``net5818``, ``net5880``              7            8
``net5823``, ``net5868``                           6            7
``net6787`` (``scan_en``)                          7            8
``net6893`` (``scan_en``)                          4            7
``net6889`` (``scan_en``)                          4            6
``net6803`` (``scan_en``)                          5            6
``net6854`` (``scan_en``)                          6            7
``access_wdata[8]``, ``access_wdata[10]``          6            8
``access_wdata[9]``, ``access_wdata[11]``          2            4
``access_addr[2]``                                 6            7
``copy_busy[0]``                                   4            5
``copy_busy[1]`` to ``copy_busy[3]``               3            4
``_2641_``                                         4            5
``_2645_``                                         6            8
``_2668_``                                         1            2
``_2609_``                                         2            3
``_2610_``                                         1            2
``_2670_``                                         5            7
``net5419``                                        7            8
================================================== ============ ===========

The five ``clknet_5_*`` nets with one load added are the
``__leaf_clock_top_regs`` nets of that number.

The new flops join the chain of ``scan_in[53]`` between
``u_regfile.irq_pending[0]`` and ``u_regfile.irq_enable[3]``, in the order of
pending bits 10, 8, 9, 11 and enable bits 11, 10, 8, 9, and a ``buf_2``
drives the return to ``irq_enable[3]``. The chain grows from 156 to 164 flops,
and the file ``eco/scan_chains.txt`` gives every chain's planned length for
the floorplan check.

Timing
~~~~~~

Every new path starts and ends in ``clk`` and has at most eight gates, but
the groups stand up to 1.2 mm apart, and the first route (E1) read setup at
-3.5 ns from ``access_addr[2]`` to the interrupt level, through the ``IRQ``
write decode, the pending next state and the interrupt terms, with slews up to
2.97 ns on its 1.1 to 1.4 mm nets, so the run records give the figures of the
route that stands. The read path into
``read_hold`` adds one ``mux2_1`` to a path that was timed at the slow corner
with margin, and ``read_hold`` reaches ``reg_clk`` only through the qualified
crossing of release 1.1. Hold is the risk: the new flops are clocked from one
level above the leaves through a ``buf_2``, within about 0.1 ns of the leaf
registers they talk to. The shortest new paths are the scan data paths, with
no gate, and the enable bits, through one ``mux2_1``.

Masks
~~~~~

The change is held to Metal1 to Metal4 and Via1 to Via3. Every net that the
patch does not touch keeps its wiring as special wiring in a scratch design
read from DEF, the changed nets are routed on Metal1 to Metal4 alone, and
their wiring is spliced into the patched database. Nineteen nets that the
patch taps (six clock tree nets, ``copy_busy[3:0]``, two write data bits,
address bit 2, three decode terms and three reset nets) already run on Metal5
or above. Their old wiring is held as it stands, and the router connects each
of them again, every pin, on Metal1 to Metal4 beside it, so that each is wired
twice (E2 to E4). Left as ordinary wiring for the router to extend, they were
rerouted and lost Metal5 shapes (E1). Wired twice, they keep every layer above
Metal4 but double their load and cross each other's wiring (34 shorts on E4),
so the tapped nets are still open: each needs only its new branch, routed from
a point of its existing wiring below Metal5. Metal fill
is redone only on Metal1 to Metal4, and the other layers keep release 1.1's
fill. ``make eco-masks`` compares every layer and datatype of release 1.1's
filled GDS with the ECO's, and ``make eco-base-check`` holds the rebuilt
release 1.1 GDS to the committed digest ``eco/base_layers.txt``.

The ECO connects 14 spare groups of the top's strip and changes 142 nets. The
nets that carry the new function are named ``eco_*`` (``eco_irq_pending8`` to
``eco_irq_pending11``, ``eco_irq_enable8`` to ``eco_irq_enable11``, their next
states, ``eco_irq_next`` into ``u_regfile.irq`` and ``eco_read_hold_next8`` to
``eco_read_hold_next11`` into ``read_hold[11:8]``). The existing nets that gain
a load are listed under "Clock, reset and scan" above. The new
flops are ``spare_29_flop``, ``spare_30_flop``, ``spare_67_flop`` and
``spare_65_flop`` (``IRQ`` bits 8 to 11) and ``spare_20_flop``,
``spare_64_flop``, ``spare_24_flop`` and ``spare_26_flop`` (``IRQ_EN`` bits 8
to 11, the flop of bit 9 moved from ``spare_19`` in E4), on the chain of ``scan_in[53]``, which grows from 156 to 164 flops.
