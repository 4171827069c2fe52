# Sarod-HDR

Sarod-HDR is the four-channel staggered-HDR merge block of a panoramic
surveillance camera SoC, in IHP SG13G2 at 102 MHz. Each channel takes the
long and short exposures of one 2,560-pixel-wide sensor, finds one motion
vector per 8x2 block, refines it to one pixel, and blends the scaled short
exposure with the displaced long one through a 16-segment ghost table into
20-bit linear pixels. The channel partition `sarod_channel` holds three
1024x64 SRAMs of line memory and is placed four times under the top level
`sarod_top`, which adds the register port, configuration shadowing and 8x8
zone statistics in two 256x32 SRAMs.

The design is **not signed off**. The RTL is frozen, and the RTL,
testbenches and reference model pass at both levels. Both levels are routed
to a filled GDS, the top's with the four partitions merged. The partition's
whole sign-off run (P7) failed on global density in the KLayout deck and
passed every other check that had ended; one set of the deck's extra rules was
still running. The top was judged in three partial runs (T20) on its routed
database before its ECO. Their results are listed below and in
signoff/pending.

![Routed top level](runs/images/sarod_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). All of them are on the RTL of commit
`8c89a89`, the frozen RTL. "Bench" is `signoff run --only bench` on the top
level, which CI repeats on every landing; "own check" is a script under
`checks/`. P7 is the partition rebuilt from synthesis, and T20 the top on its
views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 9.8 ns | partition met in both modes at every corner; top -7.46 ns (scan input of the north-west partition) before its ECO; flat -10.49 ns | P7 sign-off run, T20a, own check on T20 |
| Hold, every corner | no violation | partition met; top -0.025 ns at the fast corner; flat -0.056 ns | P7 sign-off run, T20a, own check on T20 |
| Pixel rate per channel | at least 1.0 pixel per cycle | 1.0 | bench, `workload` run |
| Lag behind the short input, less one line | at most 35 cycles | 30 | bench, `workload` run |
| Partition size | 18,000 cells planned, 36,000 at most | 29,427 placed cells with repair and spares, without fill and decap | own check on P7 |
| Top size, own logic | 10,000 cells planned, 20,000 at most | 5,821 cells synthesized, 9,515 placed with repeaters and the clock tree | T20a |
| Partition utilization | 52% | 52.86% on the routed database | own check on P7 |
| Die outline | partitions at 52%, 40 um channels | 4,104.80 x 2,968.52 um, 12,185,181 um2 | T20a |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | own check on T20 |
| Search width | 5 to 9 columns, 7 planned | 5 columns | P1, P2 |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns | 4.063 ns and 0.428 ns at the slow corner, 1.868 and 0.201 ns at the fast one | own check on T20 |
| Static IR drop | 0.5% partition, 1.1% top | partition 0.08% at 47.3 mW; top 18.1% on VDD with each partition drawn at one node (0.42% without the partitions' power) | P7 sign-off run, T20d |
| Scan chains | at most 500 flops | partition 12 chains of 396 to 401, top 56 ports; every chain shifts intact at both levels | own checks on P7 and T20 |
| Decap | at least 5% of cell area | 5.58% | own check on P7 |
| Spare cells | every cell within 150 um | partition 73 groups, farthest cell 147.3 um; top has none | own checks on P7 and T20 |
| Antenna, DRC, LVS | clean | partition: antenna, LVS, router clean, KLayout AFil.g (Activ 30.0%) and TM2.c (13.1%, 25.8% after the second fill); top: antenna clean, one router short, decks not finished | P7 sign-off run, T20a, T20b |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, passed | bench with mutants, [runs/mutants.rst](runs/mutants.rst) |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | passed in P7 | P7 sign-off run, [runs/mutants.rst](runs/mutants.rst) |
| RTL coverage | 90% of lines and branches | partition 99.9% and 98.9%, top 99.8% and 98.6% | P7 sign-off run, T20a |

## RTL freeze

The RTL is frozen at commit `8c89a89`, and coverage runs in CI from then on
(99.9% of lines and 98.9% of branches in the partition, 99.8% and 98.6% at
the top). The die outline that the partitions at 52%, the 40 um channels, the
245 um south strip and the 30 um north and west and 70 um east margins give is
4,104.80 x 2,968.52 um, or 12,185,181 um2, with partitions of
1,982.40 x 1,326.78 um (T20, P7). The plan's floorplan section derives it.

## Running it

You need the installed tools: `signoff` (the sign-off command of this
project), Verilator, Icarus Verilog, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with numpy, and the
ihp-sg13g2 PDK in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the statistics unit test, the
four-state run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow
through placement with its constraint, macro and supply gate, the floorplan
and scan check, and `signoff run --early` on both levels. It ends with a line
`N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make` | the hand-off views in `build/handoff`: the filled top GDS with the partitions merged, both netlists and SPEF files, the top's constraints, and the abstracts and Liberty views of both levels |
| `make synth`, `make floorplan`, `make place` | each level's flow up to that stage, partition first |
| `make channel-final`, `make views` | the partition's filled GDS, and its abstract and Liberty views for the top |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-fill` | the top's later stages, up to its filled GDS |
| `make signoff` | both levels from a clean checkout to filled GDS, every level's sign-off run and the own checks under `checks/` |
| `make checks` | the own checks alone, on the latest sign-off runs |
| `make images` | the layout pictures in runs/images |

Build results go to `build/`, which a clean checkout creates.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface page, the design review table |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `channel/`, `top/` |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/cases/` | generated scenes of the model, with their generator |
| `tests/unit/` | the statistics saturation test |
| `tb/` | the self-checking testbenches of the top level and of the partition |
| `checks/` | the project's own checks beside sign-off (scan shift, four-state run, floorplan targets, flat clock and timing, IR sum) |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations, hooks, floorplan and check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs, their records and layout pictures |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure.

- The top has not had a whole sign-off run. It was judged in parts (T20a,
  T20b, T20d), and the decks of T20b had not ended when these results were
  written. The partition's whole run (P7) had finished every check but one
  set of the KLayout deck's extra rules, which was still running.
- The top was routed without repair after global routing, because the global
  route stage's repair stopped on a corrupted edge usage (GRT-0229, T19), and
  the ECO that is to repair it afterwards took the clock trunk apart (T21).
  Until the ECO keeps the trunk fixed, the top misses setup by 7.46 ns on
  long unbuffered nets, chiefly the north-west partition's scan inputs, which
  cross the south-west partition on TopMetal1 with nowhere to put a repeater,
  and misses slew and capacitance on the same nets.
- The first global route of the top still overflows by 2,595 (T19), and the
  detailed router left four TopMetal1 shorts between two nets (T20).
- Activ density is 31% at both levels against 35%: outside the cells there is
  too little room, so decap has to replace fill cells before detailed routing.
- With each partition's 47.3 mW the top's static drop reads 18.1% on VDD,
  where the check draws each partition at one node at its centre (T20d).
- The top has no spare cells, and the change of `scan_en` between shift and
  capture is timed only inside the partitions.
- The partition has 63% more cells than planned, so the die is
  4,104.80 x 2,968.52 um against the plan's 3,820 x 2,750 um.
- Clock insertion inside the partition is about 2.3 ns against its 2.0 ns
  share (4.063 ns flat at the slow corner, less the trunk's 1.76 ns, T20).
- Nine mutants survive across the two levels, none of which changes a port
  ([runs/mutants.rst](runs/mutants.rst)).
