Mutant survivors
================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic at each level. The bars are 26 of 30 and 14 of 20. At a
release only the design's own bench counts, so the partition-level bench
described below is left out of the figures that bind there.

========= ================================= ========= ========= =====================================================
Level     Benches                           All       Control   Run
========= ================================= ========= ========= =====================================================
top       ``sarod_tb``, ten runs            29 of 30  14 of 20  ``signoff run signoff/sarod_top.toml --only mutants``
                                                                in CI on a clean clone of commit ``3edb992``,
                                                                22 December 2026
top       ``sarod_tb``, nine runs           28 of 30  14 of 20  the same, 21 December 2026
partition ``sarod_tb`` and the partition    28 of 30  16 of 20  ``signoff run signoff/sarod_channel.toml --only
          bench                                                 mutants``, 21 December 2026
partition ``sarod_tb`` alone                26 of 30  15 of 20  the same, on a copy of the partition's configuration
                                                                without its ``[[extra_bench]]`` table, 21 December
                                                                2026
========= ================================= ========= ========= =====================================================

Release 1.1.1's RTL changes the draw, since the register port and the input
capture have new lines. On it the top's control draw took mutant 108, which
loads ``reg_rdata`` from the read hold register in every ``reg_clk`` cycle.
The interface page had let ``reg_rdata`` change once ``reg_ack`` fell, so no
run could see it, and the top read 13 of 20. The page now gives what the port
does (``reg_rdata`` changes only as ``reg_ack`` rises), and the bench's
register-port monitor checks it in every run:

========= ================================= ========= ========= =====================================================
Level     Benches                           All       Control   Run
========= ================================= ========= ========= =====================================================
top       ``sarod_tb``, twelve runs         29 of 30  13 of 20  ``signoff run signoff/sarod_top.toml --only ...,
                                                                mutants`` in CI on a clean clone of ``e73c73e``
top       the same, with the ``reg_rdata``  29 of 30  14 of 20  ``signoff run signoff/sarod_top.toml --only
          check                                                 mutants`` on the tree of ``b7fa7f2``
partition ``sarod_tb`` and the partition    28 of 30  16 of 20  P20's whole run
          bench
partition ``sarod_tb`` alone                26 of 30  15 of 20  the same run's figures for the design's own bench
top       the same, with the ``reg_rdata``  29 of 30  14 of 20  T54's whole run, the release run
          check
partition ``sarod_tb`` and the partition    28 of 30  16 of 20  P22's whole run, the release run
          bench
========= ================================= ========= ========= =====================================================

The top's survivors are then 15 (all) and 93, 98, 100, 103, 107 and 109
(control). 109 holds the term ``row_active | (long_count != 3'd0)`` at 0 in
``u_channel0.u_window.window_busy``, the enable of the window's clock gate. It
was not applied by hand to a copy of the RTL, so whether it changes a port is
not known. The partition's
survivors are 1, 17, 90, 91, 102 and 107, as below.

The top has no extra bench, so its figures are the same either way. Its
control survivors (93, 98, 100, 103, 107 and 108) are those of the earlier
draws. With the tenth run, ``test_mode_stats`` (see "Test mode"), mutant 16
is caught and 15 is the only survivor of the 30.

At the partition the bench first caught 25 of 30, because every framing error
of the ``malformed`` run had landed with the write-behind buffer empty. One
error moved inside a write-behind word (beat 1,507 instead of 1,500) raised
that to 26 of 30 and 15 of 20, which the design's own bench still reaches.

The survivors of the first draw were each applied by hand to a copy of the
RTL, and every top port was compared in every cycle of all eight runs of that
time. None of those still surviving, below, changed a port of the top.

========= ======= ========================================================== ==================================================
Level     Mutant  Change                                                     Why the ports do not show it
========= ======= ========================================================== ==================================================
top       15      clock gate test enable inverted                            the gate stays open, which costs only power
top       16      statistics SRAM always selected                            idle reads that no output uses, with ``test_mode``
                                                                             at 0
partition 1       last-pair flag inverted in the row's first cycle           the SAD array takes the flag again on every column
partition 17      merge weight register without reset                        reloaded every cycle from reset registers
partition 90      extra frame begin in the double-frame error cycle          the error branch wins in that cycle
partition 91      last refine stage dropped from the SAD busy term           rewrites the same vector one cycle later
partition 102     short write offset never loaded                            the offset is 0 at every row start
partition 107     short write offset held over an abort                      as above
========= ======= ========================================================== ==================================================

None of those runs sent zone records with ``test_mode`` at 1, which is where
mutant 16 changes a port (see "Test mode").

Mutants 9 and 101 could be seen only at the partition's own ports, so a
partition-level bench (``tb/sarod_channel_tb.sv``, an extra bench of the
partition) was added. Its ``reset`` run asserts ``rst_n`` between clock edges
on a row's last beat, and its ``arming`` run releases ``rst_n`` three cycles
before a long ``tuser``. With it the partition's draw lost mutants 6, 9 and
101 as well. Without it these three survive again, and the design's own bench
still meets both bars.

Test mode
---------

Mutant 14 made the reset synchronizer's bypass take ``~rst_n``, which acts
only with ``test_mode`` at 1. The ``test_mode`` run of ``sarod_tb`` holds
``test_mode`` at 1 and ``scan_en`` at 0 through reset and the whole run. The
interface page gives ``test_mode`` as a reset bypass with the SRAMs deselected
(Sarod-HDR interface, section "Top-level ports"), and the plan adds that the
resets are then driven from ``rst_n`` and ``reg_rst_n`` directly (Sarod-HDR
plan, section "Test"). The run checks what the interface page gives for the
register port and the resets, none of which needs an SRAM:

- the reset values of all registers, and a write and read back of each
  writable one, of ``ID`` and of an unmapped word,
- a framing error on long row 1 of every channel, seen in ``IRQ``,
  ``STATUS`` and ``reg_irq``,
- a ``reg_rst_n`` pulse, after which an access in the first ``reg_clk`` cycle
  is acknowledged, ``reg_irq`` returns within three cycles and the core keeps
  its registers,
- an ``rst_n`` pulse of 80 cycles with a read waiting, which must be
  acknowledged only after the release and return the reset value, and a write
  of ``ENABLE`` in the first ``reg_clk`` cycle after a second pulse.

The run reads no statistics and expects no merged beat, because the interface
page gives no value for either with the SRAMs deselected. With mutant 14 every
reset is held while its port is high, so the first read of ``ID`` is never
acknowledged. The run failed that way on a copy of the RTL with the mutant
applied, and the top's mutants run gives 14 as caught by ``test=test_mode``.

Mutant 16 holds ``u_sram_luma``'s select at 1, so test mode no longer
deselects that SRAM, and a zone record taken with ``test_mode`` at 1 writes
its word. The interface page gives the statistics words' content across a
test-mode interval (Sarod-HDR interface, section "Statistics in test mode"),
and the ``test_mode_stats`` run of ``sarod_tb`` checks it:

- frame 0 runs with ``test_mode`` at 0, and zones 0 to 7 and 56 to 63 of
  every channel are read and compared with the model,
- ``test_mode`` rises between frames with ``scan_en`` at 0, and frame 1 runs
  on all four channels, whose merged beats are not judged,
- during frame 1, ``STATUS`` shows the ready bits cleared by its first
  records, two statistics reads are acknowledged (their data are not judged)
  and two statistics words are written,
- after frame 1, the ready bits, ``IRQ`` and ``reg_irq`` show its ready
  events, ``reg_rst_n`` leaves ``IRQ`` as it was, and an ``rst_n`` pulse
  clears ``STATUS`` and ``IRQ``,
- ``test_mode`` falls, and the same words must read frame 0's sums again,
- frame 2 runs with ``test_mode`` at 0, and its merged beats and the same
  zones must match the model.

The run was seen to fail on a copy of the RTL in which ``u_sram_luma`` has
``select`` tied to 1 and ``test_mode`` to 0, which leaves its enable stuck at
1 as mutant 16 does. The ``LUMA`` words read after the interval held sums
written in frame 1 until the run stopped at its twelfth error, and the other
nine runs passed:

.. code-block:: text

   cycle 63329: ERROR frame 0 statistics after test mode: channel 0 zone 0 LUMA expected 0x0004643f, got 0x00067e7c
   SIGNOFF FAIL sarod_top (not signed off): 1 passed; failed: bench; ...

The run failed in the same way on the mutants check's mutated top with
``+signoff_mutant=16``, and passed there with no mutant and with mutant
15. On the unchanged RTL it passes. The mutants check in CI on commit
``3edb992`` then counted 16 as caught, with 29 of 30 and 14 of 20.

The top's bench had nine runs, which took 18.9 s of simulation together in
``signoff run signoff/sarod_top.toml --only lock,design,bench`` on 21 December
2026, with the partition's bench check running beside it. The ``test_mode``
run took 0.3 s of that. With ``test_mode_stats`` the ten runs took 14.6 s in
``signoff run signoff/sarod_top.toml -j 4 --only lock,design,bench`` with no
other check beside it, where the nine took 14.1 s. The ``test_mode_stats`` run
took 1.8 s of that.

Survivors 15 and 16
-------------------

The mutants check sets a survivor aside, and draws another in its place, when
its analysis shows that the change reaches only a RAM's pins while idle, reads
that no output uses, or a clock gate's test pin that ``[[inserted]]`` holds at
0 (``signoff help function``, section "mutants"). In the top's run of
21 December 2026 it set neither 15 nor 16 aside, and both are counted as
survivors.

=========== ==================================================================================================
Mutant      What the analysis did
=========== ==================================================================================================
15          stopped at its CPU limit without a verdict, which leaves a survivor on a design of this size
16          found a sequence of 12 steps in which the change reaches beyond idle reads. Its model holds only
            ``scan_en`` at 0 and leaves ``test_mode`` free. The likely sequence is a zone record with
            ``test_mode`` at 1, which the stuck select lets write the statistics SRAM that test mode
            deselects.
=========== ==================================================================================================

No port-level test can show mutant 15, and none was added. It inverts
``scan_en`` at the clock gates' ``SCE`` pin. With ``scan_en`` at 0 every such
gate stays open. A gate only stops the clock of a unit that has no work, so
every port keeps its value in every cycle. With ``scan_en`` at 1 the gates
would follow their enables instead, but no functional run can use that,
because the scan flops of the netlist then shift. Mutant 15 changes power
alone, which the bench cannot observe, because it may not reach inside
``dut``.

Mutant 16 selects ``u_sram_luma`` in every cycle. With ``test_mode`` at 0
the extra accesses are reads while the statistics unit is idle, and each
record and register read takes its data from its own access, so only power
changes. With ``test_mode`` at 1 it lets zone records write the SRAM, which
the ``test_mode_stats`` run catches (see "Test mode").
