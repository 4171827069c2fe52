Sarod-HDR interface
===================

Sarod-HDR takes the long and short exposures of four staggered-HDR sensors and
returns four streams of 20-bit linear pixels. This page gives what you see at
the ports of the top level (``sarod_top``) and of the channel partition
(``sarod_channel``), and the register map. The processing itself is defined in
the plan (Sarod-HDR plan, sections "Pixel processing" and "Statistics").

The page describes release 1.1.1.

Top-level ports
---------------

=============================== ===== ========= ==========================================
Port                            Dir   Clock     Function
=============================== ===== ========= ==========================================
``clk``                         in              core clock, 9.8 ns
``rst_n``                       in    async     core reset, active low
``sensor<n>_long_tdata[15:0]``  in    clk       long exposure pixel in bits 11:0
``sensor<n>_long_tvalid``       in    clk       beat valid
``sensor<n>_long_tuser``        in    clk       first beat of a frame
``sensor<n>_long_tlast``        in    clk       last beat of a row
``sensor<n>_short_*``           in    clk       the same four signals for the short exposure
``merged<n>_tdata[23:0]``       out   clk       merged pixel in bits 19:0, bits 23:20 zero
``merged<n>_tvalid``            out   clk       beat valid
``merged<n>_tuser``             out   clk       first beat of a frame
``merged<n>_tlast``             out   clk       last beat of a row
``reg_clk``                     in              register port clock, 20 ns
``reg_rst_n``                   in    async     register port reset, active low
``reg_req``                     in    reg_clk   request level
``reg_we``                      in    reg_clk   1 for a write
``reg_addr[15:0]``              in    reg_clk   byte address, bits 1:0 ignored
``reg_wdata[31:0]``             in    reg_clk   write data
``reg_ack``                     out   reg_clk   acknowledge level
``reg_rdata[31:0]``             out   reg_clk   read data, valid while ``reg_ack`` is 1
``reg_irq``                     out   reg_clk   interrupt level
``scan_en``                     in    clk       scan shift enable
``test_mode``                   in    static    test mode: reset bypass, SRAMs deselected
``scan_in[55:0]``               in    clk       scan chain inputs
``scan_out[55:0]``              out   clk       scan chain outputs
=============================== ===== ========= ==========================================

``<n>`` is the channel number, 0 to 3. Streams have no ``tready``.
All clocked ports are sampled and driven on the rising edge.

Sensor streams
--------------

Each sensor sends rows of exactly 2,560 beats on consecutive cycles. The
first beat of a frame carries ``tuser`` and the last beat of every row carries
``tlast``. Long row r+2 and short row r share a line period, and their first
beats arrive in the same cycle. A line period is at least 2,600 cycles
(2,720 at 25 frames per second) and at most 65,535 cycles, the longest that
the row timer counts. Line periods may differ. The long stream's rows 0 and 1
of a frame arrive in the two line periods before the short stream's row 0, so
the short stream's vertical blanking is at least two rows. Bits 15:12 of
``tdata`` are ignored.

The channel merges a frame's last row in a row time of its own. The row timer
begins it one line period after the start of short row H-1, the frame's last,
taking the line period between the starts of short rows H-2 and H-1. Of the
long rows that follow short row H-1, the second must not start before the row
timer's row time begins. Equal line periods always meet this. The sensor must
keep to it, because if the line period falls below half across a frame
boundary, the next frame's long row 1 can overwrite the line-memory row that
the merge of the last row still reads.

A channel arms when its long stream shows ``tuser`` while the channel is
enabled. It then takes the short stream from the first short ``tuser`` that
follows, and that frame is the armed frame. Only an armed frame produces
merged pixels, zone statistics and the frame-start event. The rule is the same
after a reset, after a framing error and after a channel is enabled. A channel
that sees ``tuser`` on the short stream without having armed on the long one
ignores that frame.

A framing error is any of the following, seen on either stream while the
channel is armed or running a frame:

- a row that ends (``tlast``) before its 2,560th beat,
- a row whose ``tvalid`` falls before ``tlast``,
- a row without ``tlast`` on its 2,560th beat (the excess beats are dropped and
  never written to the line memory),
- ``tuser`` on a beat that does not start a row,
- a short row start without a long row start in the same cycle, while long
  row r+2 of the frame is due, or a long row 2 to H-1 that starts without a
  short row,
- a short ``tuser`` while a short frame is still running. The channel ends the
  frame at its inputs 2,560 cycles after the row timer's row time begins.
  After that a short ``tuser`` starts the next armed frame, and a row without
  ``tuser`` is ignored unless the channel is armed. With the rule on line
  periods above, the next short ``tuser`` cannot come before 2,600 cycles into
  that row time, after the last row's beats, records and frame-end event.
- a long ``tuser`` before the running frame's last short row has ended, also
  in the cycle of that row's last beat,
- a short row without ``tuser`` while the channel is armed and waits for the
  short ``tuser``, and
- a row on either stream after the frame's last row and before the next
  ``tuser``.

The long rows after a long ``tuser`` that did not arm the channel belong to
no frame and are ignored up to the next long ``tuser``, faults included, also
while the channel runs a frame.

A second long ``tuser`` while the channel is armed, before any short row,
arms it again from that row and is not an error.

On a framing error the channel raises its error event two cycles after the
faulty input cycle, stops its merged stream and zone records at once (a row in
progress is cut without ``tlast``), and disarms. No merged beat or zone record
of the channel follows the cycle of the error event (one cycle later at the
top's merged ports). It arms again on the next long ``tuser``.

Merged streams
--------------

Row y of a frame leaves in the line period of short row y+1. Pixel x of row y
leaves a fixed number of cycles after pixel x of short row y+1 arrived, so a
merged row is 2,560 beats on consecutive cycles. The lag of a merged pixel
behind its short input, less one line period, is at most 35 cycles (30 at
``SEARCH_COLS`` = 5). The last row of a frame has no following short row and
leaves one line period after its own arrival, where the line period is that
between the starts of the frame's last two short rows. ``tuser`` marks pixel
(0, 0) of the frame and ``tlast`` pixel 2,559 of each row.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and keep them stable until ``reg_ack`` rises.
2. The block raises ``reg_ack`` once the write has taken effect, or with
   ``reg_rdata`` valid for a read.
3. You drop ``reg_req``. The block then drops ``reg_ack``.

``reg_rdata`` changes only on the ``reg_clk`` edge at which ``reg_ack`` rises,
and holds that value until the next acknowledge. After a write its value is
undefined. ``reg_rst_n`` clears it to 0.

The request crosses into ``clk`` as a level, and the completion returns as a
level, each through a two-flop synchronizer. A further level returns from
``clk`` to say that the core side is idle, through a synchronizer that resets
to busy. The port takes a new request only when it sees the completion low
and the core side idle, so an access is never acknowledged for another.
An access takes at most eight ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``, and a statistics read at most ten, unless a case of the shadowing
table, zone records or a reset makes it wait. At the rated clocks the
requester first samples ``reg_ack`` high seven ``reg_clk`` edges after the edge
that launches ``reg_req`` (eight for a statistics read), or one edge later at
some phases of the two clocks.

Every address is acknowledged. Unmapped addresses read zero and ignore writes,
as do writes to read-only registers.

Resets
------

=============================== ==================================================================
Event                           Outcome
=============================== ==================================================================
``rst_n`` asserted              All ``clk`` state returns to its reset value: channels disarmed,
                                merged streams idle, pending and active configuration at reset
                                values, ready, status and interrupt bits clear. Sensor beats are
                                dropped. Zone sums in the statistics SRAMs are undefined until a
                                frame writes them. Register requests wait unacknowledged.
``rst_n`` released              An enabled channel arms on a long ``tuser`` sampled on the fifth
                                rising edge of ``clk`` after the release or later. A register
                                request that was waiting is carried out once, with the reset
                                values as its starting point.
``reg_rst_n`` asserted alone    ``reg_ack``, ``reg_rdata`` and ``reg_irq`` go low and requests are
                                ignored. The core keeps running. An access already in the core
                                completes there (a write takes effect) but is not acknowledged.
``reg_rst_n`` released          The port takes no request until the core side shows idle. The
                                first request after that is carried out normally.
=============================== ==================================================================

A request made in the first ``reg_clk`` cycle after either reset ends is
carried out and acknowledged. ``reg_irq`` returns within three ``reg_clk``
cycles of ``reg_rst_n`` release if an enabled interrupt is still pending.

Register map
------------

Registers are 32 bits wide at byte addresses. Fields not listed read zero.
Write them as 0, because a later release may give them a function.

=========== ============= ====== ===============================================================
Address     Name          Access Fields
=========== ============= ====== ===============================================================
0x0000      ``ID``        RO     0x53484452
0x0004      ``ENABLE``    RW     3:0 channel enable, applied without shadowing (reset 0)
0x0008      ``HOLD``      RW     3:0 hold channel n's pending set (reset 0)
0x000C      ``STATUS``    RO     3:0 statistics ready, 7:4 frame active, 11:8 copy busy
0x0010      ``IRQ``       RW1C   3:0 statistics ready event, 7:4 framing error event (reset 0)
0x0014      ``IRQ_EN``    RW     7:0 enables for ``IRQ`` (reset 0)
0x20n+0x20  ``RATIO``     RW     8:0 exposure ratio in 1/16 steps (reset 16, which is 1x)
0x20n+0x24  ``HEIGHT``    RW     10:0 frame height in rows (reset 1498)
0x20n+0x28  ``GHOST0``    RW     ghost table entries 0 to 3, entry i in bits 8i+7:8i
0x20n+0x2C  ``GHOST1``    RW     entries 4 to 7
0x20n+0x30  ``GHOST2``    RW     entries 8 to 11
0x20n+0x34  ``GHOST3``    RW     entries 12 to 15
0x1000      ``LUMA``      RO     zone luma sums, word 64n + zone at 0x1000 + 4(64n + zone)
0x2000      ``GHOSTSUM``  RO     zone ghost sums, word 64n + zone at 0x2000 + 4(64n + zone)
=========== ============= ====== ===============================================================

The per-channel registers of channel n lie at 0x20(n+1) to 0x20(n+1)+0x1F, so
channel 0's ``RATIO`` is at 0x0020 and channel 3's ``GHOST3`` at 0x0094. The
reset ghost table, entries 0 to 15, is 128, 128, 128, 128, 128, 112, 96, 80,
64, 48, 32, 16, 0, 0, 0, 0. ``HEIGHT`` is used as max(HEIGHT with bit 0
cleared, 8).

``STATUS`` bit 4+n is 1 from channel n's frame-start event to its frame-end
event or framing error. Bit 8+n is 1 while a shadow copy of channel n is queued or running.
``IRQ`` bit n is set when channel n's statistics become ready, and bit 4+n on
channel n's framing error.
Writing 1 clears a bit, and a set in the same cycle wins. ``reg_irq`` is 1
while any bit of ``IRQ`` and the same bit of ``IRQ_EN`` are both 1. It is
registered in ``clk`` from the values that ``IRQ`` and ``IRQ_EN`` take at the
end of the cycle, and follows the core through a two-flop synchronizer, so it
lags by up to three ``reg_clk`` cycles.

Configuration shadowing
-----------------------

Each channel has a pending set (``RATIO``, ``HEIGHT``, ``GHOST0`` to
``GHOST3``) in the register file and an active set inside the partition. The
active set is what the channel uses. When channel n raises its frame-start
event and its ``HOLD`` bit is 0 in that cycle, a copy of its pending set is
queued. Copies run one at a time, lowest channel first, and each takes six
cycles, so every copy ends within 40 cycles of its frame start. The channel
uses the new values from the start of its second row time, the first that
needs them.

The following cases can meet on one register or resource.

================================================= ===========================================================
Case                                              Outcome
================================================= ===========================================================
Write to channel n's pending set while a copy of  The write waits, unacknowledged, until the copy has ended.
channel n is queued or running                    The copy takes the old values of every word.
Write to ``HOLD`` while any copy is queued or     The write waits until no copy is queued or running. Once
running                                           it is acknowledged, no copy starts for a channel whose hold
                                                  bit it set.
Write to ``HOLD`` in the cycle of a frame start   The frame start sees the old hold bit. If that starts a
                                                  copy, the write then waits as above.
Hold bit cleared and frame start in one cycle     The frame start sees the bit still set, so no copy is made
                                                  for that frame.
Four frame starts in one cycle                    All four copies are queued and run in the order 0, 1, 2, 3,
                                                  ending within 28 cycles.
Write to ``ENABLE``                               Never waits. See "Channel enable".
Statistics read while zone records are added      Records and reads share the SRAMs. Records go first and a
                                                  read waits at most 16 cycles. The read returns the word as
                                                  it stands before or after a record for it; the order is
                                                  free.
Write and read of ``IRQ`` in the cycle an event   The event's bit is set, and a write of 1 to it in that
sets a bit                                        cycle does not clear it.
================================================= ===========================================================

Channel enable
--------------

``ENABLE`` bit n reaches channel n on ``cfg_enable``, which the partition
samples on its free-running clock. A change of ``cfg_enable`` applies to every
``tuser`` that reaches the partition's ports two or more cycles after it, and a
write to ``ENABLE`` to every ``tuser`` that reaches the top's ports after its
``reg_ack`` rises. While a channel is disabled it does not arm.
Clearing the bit during a frame lets that frame finish: its last merged beat,
its last zone record and its frame-end event all appear, and the channel then
stops. Clearing it while the channel is armed but no short frame has started
disarms it at once. The partition gates its clock only while it is disabled
and all its outputs are idle (no valid beat, record or event), so no valid is
ever frozen high. Setting the bit again lets the channel arm on the next long
``tuser``.

Statistics
----------

Each channel divides its merged frame into 8 by 8 zones. A zone column is 320
pixels wide. The zone height is zh = H / 8, rounded down, where H is the
height as used (see the register map), and row y
belongs to zone row min(y / zh, 7), so the eighth zone row takes the rows
that remain. For each row and zone column the channel sends one record, and
the top adds it to word 64n + zone of each SRAM, where zone = 8 x zone row +
zone column.

============ ===================================================================
Sum          Definition
============ ===================================================================
``LUMA``     sum of merged pixel bits 19:4 over the zone, saturating at 2^32-1
``GHOSTSUM`` sum of the ghost weight 128 - w over the zone, saturating at 2^32-1
============ ===================================================================

The first row of a zone row replaces the word instead of adding to it. The
record of the frame's last row and last zone column sets channel n's ready
bit and ``IRQ`` bit n. The first record of the channel's next frame clears the
ready bit, so a frame's sums stay readable from the ready event until the
first record of the next frame.

Statistics in test mode
-----------------------

While ``test_mode`` is 1 both statistics SRAMs are deselected, and so are the
line memories. The channels still arm, run frames and send zone records, but
their merged ``tdata`` and the sums in their records are undefined, and the top
takes each record without writing it. ``tvalid``, ``tuser``, ``tlast`` and the
records' zone, first and last fields are as with ``test_mode`` at 0.

================================= =============================================================
Event while ``test_mode`` is 1    Outcome
================================= =============================================================
Zone record                       No ``LUMA`` or ``GHOSTSUM`` word changes. The ready bits and
                                  ``IRQ`` follow the records as with ``test_mode`` at 0, so the
                                  frame's first record clears channel n's ready bit and its last
                                  record sets the ready bit and ``IRQ`` bit n.
Statistics read                   Acknowledged. ``reg_rdata`` is undefined.
Write to a statistics word        Ignored, as at any time.
``rst_n`` pulse                   The ready bits clear with the rest of the core. No word
                                  changes, although the same pulse with ``test_mode`` at 0
                                  leaves the sums undefined (see "Resets").
``reg_rst_n`` pulse               No word changes.
================================= =============================================================

After ``test_mode`` returns to 0, each of channel n's words reads what it held
when ``test_mode`` rose, until the first zone record of channel n that arrives
with ``test_mode`` at 0. A ready bit that is set after the interval does not
mean that the words hold the last frame's sums, because a frame that ran in
test mode sets it without writing them.

This holds only if ``test_mode`` changes while no zone record is being added.
Change it between frames, after the last record of every frame that was
running (its ready event or framing error) and before the next frame's first
record. A record that is being added when ``test_mode`` falls may leave an
undefined value in its word, and one that is being added when it rises may be
lost. Records that arrive while ``test_mode`` is 1 are not added, so a frame
that ran partly in test mode leaves undefined sums. A statistics read that is
in progress when ``test_mode`` changes returns undefined data.

Channel partition ports
-----------------------

``sarod_channel`` is placed four times. Every output comes from a register,
and every input other than the clock and reset goes to a register in its
first cycle.

======================== ===== ========================================================
Port                     Dir   Function
======================== ===== ========================================================
``clk``, ``rst_n``       in    core clock and raw core reset (synchronized inside)
``test_mode``            in    test mode
``scan_en``              in    scan shift enable
``scan_in[11:0]``        in    scan chain inputs
``scan_out[11:0]``       out   scan chain outputs
``long_tdata[15:0]``     in    long exposure stream, with ``long_tvalid``,
                               ``long_tuser`` and ``long_tlast``
``short_tdata[15:0]``    in    short exposure stream, with ``short_tvalid``,
                               ``short_tuser`` and ``short_tlast``
``out_tdata[19:0]``      out   merged stream, with ``out_tvalid``, ``out_tuser`` and
                               ``out_tlast``
``cfg_enable``           in    channel enable, unshadowed
``cfg_valid``            in    load one word of the active set, in any cycle, also
                               while the channel is disabled and its clock gated
``cfg_addr[2:0]``        in    0 ``RATIO``, 1 ``HEIGHT``, 2 to 5 ``GHOST0`` to ``GHOST3``
``cfg_data[31:0]``       in    the word, laid out as in the register map
``stat_valid``           out   one zone record, one cycle after the zone's last merged
                               beat
``stat_zone[5:0]``       out   zone, 8 x zone row + zone column
``stat_first``           out   first row of the zone row: replace, do not add
``stat_last``            out   the frame's last record
``stat_luma[24:0]``      out   sum of bits 19:4 over 320 pixels
``stat_ghost[15:0]``     out   sum of 128 - w over 320 pixels
``evt_frame_start``      out   one-cycle pulse two cycles after the armed frame's
                               short ``tuser``
``evt_frame_end``        out   one-cycle pulse one cycle after the frame's last record
``evt_error``            out   one-cycle pulse two cycles after the input cycle of a
                               framing error
======================== ===== ========================================================

Records of one channel are at least 300 cycles apart. ``cfg_valid`` may be
1 in consecutive cycles. The active set's reset values equal the register
file's.
