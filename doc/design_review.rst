Sarod-HDR design review
=======================

The plan was reviewed against the customer's requirements before design work
started, by reviewers who had no part in it and who worked concrete cases
through it. A second reading of the plan against the requirements added the
cases R1 to R4, and a reading of the partition's port loads and the top's
placement of its own logic, when both changed after RTL freeze, added R5 to R8.
A reading of release 1.0's hand-off views against its layout added H1 to H11.
A reading of the release 1.2 ECO's plan, with the statement of work and the
interface change alone, added C1 to C10, and a reading of release 1.1's
records added V1 to V3. A reading of release 1.1.1's filled top GDS with the
kit's main and maximal decks and a stricter copy of its antenna deck added L1
and L2.
Each row gives the failing case, its severity, the fix that
the plan and the specification took, and the test or run that covers it.
Bench runs are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Clock gates keyed to blanking stop the pipeline tail. Block 319's
       vector is ready about 10 cycles after column 2,559 and the last merged
       pixels leave about 30 cycles after the row, while the frame's last row
       is merged by the row timer in vertical blanking.
     - serious
     - Each gate follows its own unit's work: the SAD array until its last
       vector, the merge side until its last beat and record, the window until
       the write-behind buffer is empty.
     - ``frame_edges`` and ``workload`` runs with gating on, checking every
       pixel including columns 2,544 to 2,559 and each frame's last row
   * - DR2
     - With toggle signalling, a reset of one clock domain alone leaves the
       toggles unequal and repeats or invents a register access, and a request
       raised during ``rst_n`` can be acknowledged at once and lost.
     - serious
     - Level signalling both ways, each side waiting for the other's level to
       fall, requests left unacknowledged while the core is in reset.
     - ``core_reset`` and ``reg_reset`` runs: each reset alone after odd and
       even access counts, with a request outstanding, and an access in the
       first cycle after each reset ends
   * - DR3
     - In the frame's last pair only the short row is written, which leaves
       2,048 spare bits for 2,240 bits of vectors.
     - serious
     - Vectors go under the bit mask into bits 63:60 of the long and short
       words written in the odd row time. In the last pair the next long slot
       gets a masked write of those bits alone.
     - ``frame_edges`` run, whose last pair has large motion in the left-most
       and right-most blocks
   * - DR4
     - Re-arming on "the next ``tuser``" after a reset released one cycle
       before the long ``tuser`` takes the short ``tuser`` two rows later and
       merges against unwritten line memory.
     - serious
     - A channel arms on the long ``tuser`` and takes the short stream only
       from the next short ``tuser``, after reset, framing error and enable.
     - ``core_reset`` run (release one cycle before the long ``tuser`` and
       between the two) and ``malformed`` run
   * - DR5
     - The stock partition abstract blocks TopMetal1 over the whole outline,
       so the north partitions' configuration and statistics nets cannot pass
       over the south partitions, and partition fill on TopMetal1 or TopMetal2
       would short the top's wires.
     - serious
     - The abstract blocks TopMetal1 only at the straps, which are wide enough
       to meet density without fill, and partition fill leaves the top's
       TopMetal2 lanes empty.
     - Top-level global route and DRC and LVS of the merged GDS (not run yet)
   * - DR6
     - TopMetal2 runs east-west from taps on the north and south edges, so the
       current reaches the die's middle on the partitions' TopMetal1. A
       partition check fed over whole pins sees almost none of it.
     - serious
     - Split of 0.5% in the partition and 1.1% in the top. Partition
       TopMetal1 straps four times stock width, and the partition's check fed
       at the TopMetal2 crossing points.
     - ``signoff`` ir at both levels with those sources (not run yet)
   * - DR7
     - The west partitions' merged outputs close with about 0.2 ns to spare
       over the 2.5 mm route to the east edge.
     - minor
     - One ``u_spine`` register per merged stream near the east edge, on all
       four channels, for a lag of 30 cycles at five search columns.
     - Top-level placed timing and the ``workload`` run's latency figure
   * - DR8
     - The clock run to the far partition was not specified, and a stock tree
       spends 2.5 to 2.9 ns on it.
     - minor
     - Placed ``sg13g2_buf_16`` trunk on double-width Metal5 and TopMetal1,
       2.2 ns from ``clk`` to each partition clock pin.
     - Insertion and skew measured over every partition register on the
       routed top (not run yet)
   * - DR9
     - An outline sized from placed area at 52% ends near 55% after the tree
       and repairs.
     - minor
     - Utilization is measured on the routed database and the outline is set
       from placed area times 1.18.
     - The floorplan check on the placed partition, and on the routed one
       once it exists
   * - DR10
     - Zone luma sums of 20-bit pixels overflow 32 bits (6.0e10 for a zone of
       320 by 187 rows).
     - minor
     - Luma is bits 19:4 of the merged pixel, and sums saturate at 2^32-1.
     - Statistics unit test at full scale and full zone height, and the
       model's saturation test
   * - DR11
     - A row without ``tlast`` runs into the neighbouring slot of its SRAM.
     - minor
     - The write address stops at word 511, excess beats are dropped and a
       framing error is raised.
     - ``malformed`` run with long and short rows that lack ``tlast``
   * - DR12
     - The write-behind depth was justified by reads lagging 40 columns, which
       breaks the latency.
     - minor
     - Stored columns are read ahead of the live column, and words are written
       20 columns behind it, sized from the vector timing.
     - ``workload`` run's latency figure
   * - DR13
     - The SRAM read slack was given as 1.7 ns, but after flop setup and
       derating it is about 1.3 ns.
     - minor
     - Read data is registered at the SRAM pins with no logic before it.
     - Placed slow-corner timing of the SRAM read paths
   * - R1
     - Disabling a channel in mid-row and gating it whole freezes
       ``out_tvalid`` high, so the top repeats a pixel every cycle. A shadowed
       enable could never be loaded again, because a gated channel raises no
       frame start.
     - serious
     - ``cfg_enable`` is its own unshadowed partition port, sampled on the
       free clock. A running frame finishes, and the channel is gated only
       once all its outputs are idle.
     - ``enable`` run
   * - R2
     - After ``reg_rst_n`` alone, a new request can be raised while the core
       still finishes the old one, and the old completion is taken as the new
       one's.
     - serious
     - An idle level returns from the core through a synchronizer that resets
       to busy, and the port raises no request until it reads idle.
     - ``reg_reset`` run
   * - R3
     - Setting a hold bit while that channel's shadow copy runs lets a later
       write reach a word not yet copied, so a frame runs with a mixed set.
     - serious
     - Writes to a channel's pending set wait while its copy is queued or
       running, and ``HOLD`` writes wait while any copy is.
     - ``config`` run
   * - R4
     - A frame height that is not a multiple of eight leaves rows past the
       eighth zone row, which would write into the next channel's words.
     - minor
     - The zone row is min(y / zh, 7), so the eighth zone row takes the rows
       that remain, and the ready bit follows the frame's actual last row.
     - ``stats`` run on a 20-row frame, and the model's zone tests at 1,498
       rows
   * - R5
     - The partition's south-edge loads counted only the run across a south
       partition. A net from the north-east partition's statistics pins to
       ``u_stats`` is about 2,900 um (0.53 pF) with no repeater on the way,
       and nothing in the top held the first repeater to a place.
     - serious
     - The top places a repeater at the strip's top under every south-edge
       pin of a north partition whose net leads into the strip, so the
       partition drives the 1,500 um that its constraints assume.
     - T31 and later routed tops (the corridor repeaters in the placement
       log), and the partition's sign-off run at its loads
   * - R6
     - The merged outputs' 2,100 um is a straight line across the east
       partition, which no layer of the top can follow, and a lumped load
       leaves out the wire's resistance.
     - minor
     - The load is kept, since the top's repeater in the column channel takes
       each west partition's merged net 400 to 650 um from its pins, a third
       of the wire that the load assumes. The wire's resistance is the top's
       and is timed there.
     - the top's sign-off run
   * - R7
     - The input transition was quoted only for a falling edge (0.37 ns), and
       no top rule held the far-end driver to an ``sg13g2_buf_4``.
     - minor
     - The plan gives 0.46 ns rising as well, and the top's repeaters under
       the north partitions' pins are ``sg13g2_buf_4``.
     - the top's placement log
   * - R8
     - ``u_shadow`` cannot lie 800 um from both configuration pin groups,
       since with every partition in R0 the two distances add up to 2,022 um.
     - minor
     - The plan gives 610 um to the west group and 1,410 um to the east one.
     - none needed
   * - H1
     - The partition's constraints drove ``long_*`` and ``short_*`` from an
       ``sg13g2_buf_4`` through 0.05 pF, and its views were written with an
       ideal edge, while the top delivered edges of up to 1.93 ns at
       partition inputs (``u_channel3/short_tdata[0]``, T40). The block's
       view was 0.562 ns optimistic for setup at the sensor inputs and
       0.206 ns at ``scan_in`` against flat timing (T41 with P10).
     - serious
     - One input transition for each corner, shared by both levels and
       derived in the plan ("Partition input transitions"). The partition
       is constrained with it, its views are written with its earliest and
       latest edge and carry the latest as ``max_transition``. The top holds
       the nets into partition inputs out of placement repair, which had
       buffered them over the partitions (T42), and its repair stage and ECO
       put a buffer beside each partition input over that limit (T43).
     - ``make view-compare`` and the top's sign-off run (electrical check at
       the partition pins), T46 with P16 and T48 with P18
   * - H2
     - The views were written from the extraction at nominal capacitance,
       while sign-off and flat timing scale it by 1.12 at the slow corner
       and 0.88 at the fast one.
     - serious
     - Each corner's views and delays read the extraction with the corner's
       scale, as sign-off scales it. The manifest says so.
     - ``make view-compare``, whose flat reference reads sign-off's own
       parasitics, T44 with P15, T46 with P16 and T48 with P18
   * - H3
     - The block's view gave 1.838 ns as its earliest clock tree path, the
       partitions' clock pins, against 3.452 ns to the earliest register in
       flat timing.
     - minor
     - The block's views are written from flat timing of both netlists, so
       their clock tree paths end at the registers.
     - ``make view-compare``, T44 with P15, T46 with P16 and T48 with P18
   * - H4
     - The views had no arcs on ``scan_en`` and ``test_mode`` and no shift
       mode.
     - minor
     - Each level has shift views, written with ``scan_en`` and
       ``test_mode`` free of case analysis and timed from ``clk``, beside
       the function views. The integration notes list which view carries
       which arcs.
     - ``make handoff`` (views check) and ``make view-compare``, T44 with P15,
       T46 with P16 and T48 with P18
   * - H5
     - The Liberty views declared ``VDD`` and ``VSS`` as plain inputs.
     - minor
     - Supply pin groups with voltage maps, and related power and ground pins
       on every signal pin.
     - ``make handoff`` (views check), T44 with P15, T46 with P16 and T48 with P18
   * - H6
     - Neither abstract carried ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``,
       so the top's antenna check could not see the gates inside a partition.
     - serious
     - Both abstracts carry the areas summed over each pin's net, the top's
       flow and sign-off read the partition's. With the areas read, T41's
       top had 0 antenna violations with its diodes beside the partition
       pins and 52 violating nets with those diodes removed, so the diodes
       stay.
     - ``flow/partition_diodes.tcl`` on T41, the top's sign-off antenna
       check, T46 and T48
   * - H7
     - The kit's antenna deck without its diode credit marked
       ``scan_in[47]`` into ``hold6135`` at 202.6 against 200 on T41's
       filled GDS.
     - minor
     - The top's ECO puts a diode beside every gate that an input port
       reaches more than 30 um from the port.
     - the stricter deck of the sign-off command's notes, run by hand on the
       filled GDS of T44, T46 and T48, no marker. The copy without diode
       credit, which marked ``scan_in[47]`` on T41, marks 10,292 shapes on
       T49, every marked top cell on TopMetal2, which only the supply reaches,
       so it names no signal net (release 1.2 record). The notes' deck as
       corrected since marks an SRAM input on release 1.1.1 (L2).
   * - H8
     - The supply-pin netlists left out the decap cells, which hold devices.
     - serious
     - The ``.pg.v`` netlists keep every cell with devices and leave out
       only fill cells, which hold none in the kit's cell netlist.
     - ``make handoff`` (``flow/check_netlists.py`` on both levels), T44 with
       P15, T46 with P16 and T48 with P18
   * - H9
     - There was no SDF for gate-level simulation.
     - minor
     - SDF of each level at the slow and fast corners, from the scaled
       parasitics.
     - ``make handoff`` (views check reads each back), T44 with P15, T46
       with P16 and T48 with P18
   * - H10
     - The records said "from a clean checkout (with ``build/`` kept)",
       while the run had redone only the ECO rounds.
     - minor
     - Release runs start from a fresh clone with an empty ``build/``, and
       the records say so.
     - the release record (P18 and T48, the release run of release 1.1)
   * - H11
     - Mutant 16 (statistics SRAM always selected) survived, since the
       interface page gave no content for the statistics memories across a
       test-mode interval.
     - minor
     - The interface page gives it ("Statistics in test mode"), and the
       ``test_mode_stats`` run checks it at the ports. It failed with the
       mutant applied by hand.
     - ``test_mode_stats`` run
   * - C1
     - The read select of the patch took the offset decodes ``_2645_`` and
       ``_2668_``, which leave out the global register decode, so every
       completed read with address bits 4:2 at 100 or 101 loaded
       ``read_hold[11:8]`` from the new bits. Reading ``GHOST2`` at 0x0030
       after channel 0's first copy returned 0x10203140, not 0x10203040, and
       the gate-level workload run of E1 read wrong statistics words.
     - serious
     - The select is the global decode (``_2610_`` and ``_2609_``, whose nor2
       ``_2634_`` already drives eight loads) with either offset, in
       ``spare_26`` and ``spare_24``.
     - equivalence of E3 with the patched RTL's synthesis, and the top's
       bench on E3's netlist (sign-off run E3)
   * - C2
     - No choice of eight spare flops keeps every cell within 150 um of a
       group with an unused flop. Of the 17 south groups at most seven can
       go. E3's choice leaves the farthest cell 387.5 um from one, and
       ``spare_19`` or ``spare_24`` alone breaks the rule.
     - serious
     - A metal-only change cannot add cells, so the reach is a listed miss
       of release 1.2, with this figure, in the sign-off pending list.
     - the floorplan check on E3 (own check)
   * - C3
     - E1, which kept the old wiring of the 18 tapped nets that run on
       Metal5 and let the router extend it, removed Metal5, Via4, TopVia1 and
       TopMetal1 shapes (Metal5 36,004 to 35,958), and ended with five DRC
       markers, one a Metal1 short to VDD.
     - serious
     - E2 and E3 hold that wiring as it stands and route the nets again
       below Metal5 beside it.
     - ``make eco-masks`` on E2 and E3
   * - C4
     - The plan said the router only extends the tapped nets, while E2 and
       E3 wire each of them twice, six top clock nets among them, whose added
       load on the tree was not measured.
     - serious
     - The plan says what is built. The clock check reports insertion and
       skew over the partitions' registers and the new flops on E3.
     - clock tree check on E3 (own check)
   * - C5
     - A driver for release 1.1 that writes ``IRQ_EN`` as 0xFFFFFFFF, which
       release 1.1's page allowed, sees ``reg_irq`` stay high after the first
       copy on release 1.2.
     - serious
     - Accepted as the change's own definition, which puts the enables in
       ``IRQ_EN`` bits 11:8. The interface page and the integration notes
       give the case, the rule for fields not listed and the release check.
     - ``driver_r11`` bench run
   * - C6
     - The bench patch was empty when the ECO's description listed the
       ``copy_done`` and ``driver_r11`` runs, so both aborted.
     - serious
     - The bench patch adds both runs, written from the interface page.
     - ``copy_done`` and ``driver_r11`` runs in CI
   * - C7
     - The plan named the chain of ``scan_in[49]``, but the new flops join
       the chain of ``scan_in[53]``, and the planned lengths file did not
       exist.
     - minor
     - The plan names chain 53 (156 to 164 flops), and ``eco/scan_chains.txt``
       holds every chain's length for the floorplan check.
     - the floorplan check on E3 (own check)
   * - C8
     - The plan said the shortest new path passes three gates, while the
       scan data path has none and the enable path one.
     - minor
     - The plan gives the real shortest paths and takes hold from the run.
     - hold at the fast corner in sign-off run E3
   * - C9
     - The loads table left out ten nets that gain loads (``net6787`` reaches
       eight).
     - minor
     - The table lists every net that gains loads.
     - the patch script's own count, which fails above eight
   * - C10
     - The plan listed ``_0953_`` to ``_0956_`` as ``read_hold[8]`` to
       ``[11]``, the reverse order, and the release check of the interface
       page raises ``reg_irq`` briefly when ``IRQ`` bit 8 is already set.
     - minor
     - The plan gives the order as the netlist has it, and the page tells
       you to mask the interrupt or clear bit 8 first.
     - reading of the plan and the page
   * - V1
     - The top timed with the partition's views reads clock to
       ``scan_out[23]`` 0.020 ns optimistic at the fast corner, on the view
       comparison's limit (T48 with P18, again in T49 with P19).
     - minor
     - The cause is the partition's fast view, written with a 0.05 ns edge at
       ``clk`` against the 0.020 ns that the top delivers (11.8 ps), and its
       clock pin capacitance lumped without wire resistance (6.5 ps). The
       integration notes give the cause and a correction of 0.020 ns. Views
       written with a 0.02 ns fast edge read 0.008 ns in an ``sta`` rebuild;
       release 1.1's views stay, since a change rebuilds the top.
     - the view comparison of T49 with P19, and the rebuild in ``sta``
   * - V2
     - H7's row cites the stricter deck of the sign-off command's notes, not
       the copy without diode credit that marked ``scan_in[47]`` on T41; the
       copy rebuilt for release 1.1 marked 10,419 shapes and its signal nets
       were not listed.
     - minor
     - The deck without diode credit ran on T49's filled GDS: 10,292
       markers, 7,964 of them in 1,019 top logic cells, each of which has a
       marker on TopMetal2, a layer that only the supply reaches at the top.
       Its markers therefore measure supply-net ratios and name no signal
       net. H7 now says which deck shows what. A per-net list was not made.
     - the release 1.2 record (T49)
   * - V3
     - The partition's clock insertion was given as about 2.3 ns against its
       2.0 ns share, from the trunk's 1.75 ns estimate.
     - minor
     - Measured on T49 with P19, the trunk takes 2.08 to 2.14 ns (share 2.2)
       and the partition tree 1.92 to 1.93 ns (share 2.0) at the slow corner,
       with 1.03 ns left under 5.1 ns, and 0.97 to 1.03, 0.86 to 0.88 and 3.20
       ns at the fast corner. The plan's clock tree section gives the table.
     - the clock check (own check) on T49 with P19
   * - L1
     - A top wire came within 0.42 um of a partition's Metal3 fill (M3Fil.c at
       32.685, 1566.880 um on release 1.1.1's filled GDS). The partition
       abstract blocked Metal1 to Metal5 only up to y 1319.85 um, 6.93 um
       short of the north edge, while the partition's density fill reaches to
       within 1 um of its edge. The sign-off command's drc did not mark it.
     - serious
     - The partition's density fill keeps its metal 1 um inside the
       abstract's obstruction of each layer, so the strip stays free for the
       top's wires and holds no fill. The top's hand-off abstract blocks every
       obstructed layer over the whole outline, since its obstructions ended
       8.6 um short of its north edge in the same way and its fill reaches to
       within 1 um of its edge.
     - ``edge-drc`` (own check, the kit's main and maximal decks): no marker
       within 8 um of any macro outline on P25 and T57
   * - L2
     - The luma SRAM's ``A_REN`` net reached an antenna ratio of 222 on
       Metal4 against 200, counted with the SRAM's own wiring and gates, which
       ``check_antennas`` does not see, and with a driver credited only from
       the layer that joins it.
     - serious
     - The top puts a diode in front of each SRAM input that a tie cell does
       not drive, in the routing preparation, after repair and in each ECO
       round.
     - ``strict-antenna`` (own check) on T57: no SRAM input marked; one top
       net outside the macros at 200.15 against 200 (pending)
   * - L3
     - A partition input behind a pin buffer had no diode, since the diodes
       were placed before the buffers moved the pin onto a new net. Its net
       ran 475 um on the top's Metal4, joined to the buffer only through a
       Metal5 jog, and reached 217.4 against 200 at ``u_channel3``'s
       ``long_tlast`` (T55s, the kit's antenna deck without the higher-metal
       credit). On T55s, 106 partition inputs and partition-driven gates
       had no diode near them.
     - serious
     - After the pin buffers and repair, and in each ECO round, the top gives
       a diode to every partition input whose net has none, and to every gate
       that a partition output drives with none within 30 um.
     - ``strict-antenna`` (own check) on T57: no partition input or gate
       behind a partition output marked
