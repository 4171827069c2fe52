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
to a filled GDS, the top's with the four partitions merged, and both have had
a whole sign-off run. The partition `sarod_channel` is signed off: its whole
run gives `SIGNOFF PASS` (P8b). The top `sarod_top` is not. Its whole run, on
the routed top T25n, gives `SIGNOFF FAIL` with 22 checks passed, among them
IR drop, antenna, mutants, coverage and the levels check. It misses setup and
hold timing, slew and capacitance on long nets, clock slew at ten registers,
33 DRC markers of the supply taps and the grid, and one VDD to VSS short. Two
later builds of the top (T26, T27), with repair after global routing,
partition pin buffers and spare cells, did not improve on it and are not
used.

![Routed top level](runs/images/sarod_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). All of them are on the RTL of commit
`8c89a89`, the frozen RTL. "Bench" is `signoff run --only bench` on the top
level, which CI repeats on every landing; "own check" is a script under
`checks/`. P8 and P8b are the partition with decap for Activ density, T20 the
top's routed database before any ECO, and T25n the top rebuilt with the fixes
that T20 called for, before its ECO. "T25n whole run" is the top's whole
sign-off run on T25n.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 9.8 ns | partition +0.125 ns in both modes at every corner; top -1.98 ns in function and -1.65 ns in shift (-7.46 ns in T20); flat -2.28 ns in function and -1.76 ns in shift | P8b sign-off run, T25n whole run, T20 sign-off run, own check on T25n with P8 |
| Hold, every corner | no violation | partition +0.046 ns; top -0.055 ns; flat -0.105 ns | P8b sign-off run, T25n whole run, own check on T25n with P8 |
| Pixel rate per channel | at least 1.0 pixel per cycle | 1.0 | bench, `workload` run |
| Lag behind the short input, less one line | at most 35 cycles | 30 | bench, `workload` run |
| Partition size | 18,000 cells planned, 36,000 at most | 29,430 placed cells with repair and spares, without fill and decap | own check on P8 |
| Top size, own logic | 10,000 cells planned, 20,000 at most | 5,821 cells synthesized, 9,656 placed with repeaters and the clock tree | T25n |
| Partition utilization | 52% | 52.86% on the routed database | own check on P8 |
| Die outline | partitions at 52%, 40 um channels | 4,104.80 x 2,968.52 um, 12,185,181 um2 | T25n |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | own check on T25n |
| Search width | 5 to 9 columns, 7 planned | 5 columns | P1, P2 |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns | 4.057 ns and 0.405 ns at the slow corner, 1.866 ns and 0.185 ns at the fast one | own check on T25n with P8 |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% in all | partition 0.108%, top 0.79% (18.1% in T20, before the supply risers), 0.900% in all | P8b sign-off run, T25n whole run, T20 sign-off run, own check on both |
| Scan chains | at most 500 flops | partition 12 chains of 396 to 401, top 56 ports; every chain shifts intact at both levels | own checks on P8 and T25n |
| Decap | at least 5% of cell area | 96.41%, for Activ density | own check on P8 |
| Spare cells | every cell within 150 um | partition 72 groups, farthest cell 147.3 um; top has none in T25n (92 groups in T27, not used, 20 port buffers out of reach) | own checks on P8 and T25n, T27's placement log |
| Antenna, DRC, LVS | clean | partition clean (Activ 36.69%); top antenna and router clean, DRC 33 markers (TM1.b 16, topmetal2_pin_Offgrid 16, TM2.bR 1), LVS one VDD to VSS short, density passed | P8b sign-off run, T25n whole run |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | T25n whole run, [runs/mutants.rst](runs/mutants.rst) |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | P8b sign-off run, [runs/mutants.rst](runs/mutants.rst) |
| RTL coverage | 90% of lines and branches | partition 99.9% and 98.9%, top 99.8% and 98.6% | P8b sign-off run, T20a |

## RTL freeze

The RTL is frozen at commit `8c89a89`, and coverage runs in CI from then on
(99.9% of lines and 98.9% of branches in the partition, 99.8% and 98.6% at
the top). The die outline that the partitions at 52%, the 40 um channels, the
245 um south strip and the 30 um north and west and 70 um east margins give is
4,104.80 x 2,968.52 um, or 12,185,181 um2, with partitions of
1,982.40 x 1,326.78 um (T25n, P8). The plan's floorplan section derives it.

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

- The top misses timing on long nets that no repair has seen on routed
  wires (T25n: setup -1.98 ns at the north-west partition's statistics
  output, hold -0.055 ns, 418 slew and 115 capacitance misses). The flow's
  repair between global and detailed routing stopped on a corrupted edge
  usage (T19), and repair by ECO on the routed database moved the clock
  trunk's wires and left five of its nets open (T25), so the top has no repair
  after placement and the tree. Repair after global routing with an
  incremental route (T26, T27) worked on a route that missed pins of a
  thousand nets, and came out worse after detailed routing (setup -3.69 ns,
  hold -0.53 ns); it was taken back out of the flow. The next attempt should
  route the repaired netlist globally from the start in a session of its own.
- The top's DRC markers: the supply risers' lane vias stood 0.33 um from via
  stacks of their own rail, and the taps were off the 5 nm grid. The riser
  step and the taps are fixed since, and the VDD to VSS short of T25n (a riser
  over a VSS via stack) with them: T28, built by the committed flow, passes
  the routing, grid and IR checks, but the decks have not run on it. One
  TM2.bR marker in the row channel has not been traced. T28 misses setup by
  3.33 ns, more than T25n, so T25n stays the top's database.
- The top's global route overflows by 7,115 with the true TopMetal1
  capacity (T25), in the strip and the east margin, though its detailed route
  reached 0 violations.
- The top has no spare cells in T25n. T27 had 92 groups, each placed at the
  cell farthest from those before it, with their scan enables tied low, but
  20 port buffers in the west margin were out of reach, and groups in the
  holes of the blocked central channel crowded the trunk's buffers there.
  T27's top registers were also clocked about 1.3 ns later than T25n's
  (5.68 ns at `u_stats.record_ghost[12]`), which has not been traced to the
  spare flops or to the far-load clock buffers yet.
- The top's antenna repair needs a site beside every gate it protects. With
  spare cells and far-load clock buffers in the central channel's holes, its
  diodes found none (DPL-0036), which stopped the stage (T26, T27).
- The change of `scan_en` between shift and capture is timed only inside the
  partitions.
- The partition has 63% more cells than planned, so the die is
  4,104.80 x 2,968.52 um against the plan's 3,820 x 2,750 um.
- Clock insertion inside the partition is about 2.3 ns against its 2.0 ns
  share (4.057 ns flat at the slow corner in T25n, less the trunk's 1.76 ns).
- Nine mutants survive across the two levels, none of which changes a port
  ([runs/mutants.rst](runs/mutants.rst)).
