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
to a filled GDS, the top's with the four partitions merged. The partition
`sarod_channel` is signed off: its whole run gives `SIGNOFF PASS` (P8b). The
top `sarod_top` is not. Its whole run (T20, on its routed database before any
ECO) reported every check but the decks, mutants, levels and record before
the machine ran out of memory in its KLayout deck, and it misses timing,
slew, clock slew, one routing short and IR drop. The top's flow now carries
the fixes that this run called for. Its rebuild (T25) routed to 0 detailed
route violations, but its ECO left five clock trunk nets open, so the picture
and the top's figures below are of that rebuild before its ECO (T25n).

![Routed top level](runs/images/sarod_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). All of them are on the RTL of commit
`8c89a89`, the frozen RTL. "Bench" is `signoff run --only bench` on the top
level, which CI repeats on every landing; "own check" is a script under
`checks/`. P8 and P8b are the partition with decap for Activ density, T20 the
top's routed database before any ECO, and T25n the top rebuilt with the fixes
that T20 called for, before its ECO.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 9.8 ns | partition +0.125 ns in both modes at every corner; top -1.98 ns before its ECO (-7.46 ns in T20); flat -2.28 ns in function and -1.76 ns in shift, before the top's ECO | P8b sign-off run, T25n, T20 sign-off run, own check on T25n with P8 |
| Hold, every corner | no violation | partition +0.046 ns; top -0.053 ns before its ECO; flat -0.105 ns | P8b sign-off run, T25n, own check on T25n with P8 |
| Pixel rate per channel | at least 1.0 pixel per cycle | 1.0 | bench, `workload` run |
| Lag behind the short input, less one line | at most 35 cycles | 30 | bench, `workload` run |
| Partition size | 18,000 cells planned, 36,000 at most | 29,430 placed cells with repair and spares, without fill and decap | own check on P8 |
| Top size, own logic | 10,000 cells planned, 20,000 at most | 5,821 cells synthesized, 9,656 placed with repeaters and the clock tree | T25n |
| Partition utilization | 52% | 52.86% on the routed database | own check on P8 |
| Die outline | partitions at 52%, 40 um channels | 4,104.80 x 2,968.52 um, 12,185,181 um2 | T25n |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | own check on T25n |
| Search width | 5 to 9 columns, 7 planned | 5 columns | P1, P2 |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns | 4.057 ns and 0.405 ns at the slow corner, 1.866 ns and 0.185 ns at the fast one | own check on T25n with P8 |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% in all | partition 0.108%, top 0.79% (18.1% in T20, before the supply risers), 0.90% in all, added by hand since the own check reads only a run named `sarod_top` | P8b sign-off run, T25n, T20 sign-off run |
| Scan chains | at most 500 flops | partition 12 chains of 396 to 401, top 56 ports; every chain shifts intact at both levels | own checks on P8 and T25n |
| Decap | at least 5% of cell area | 96.41%, for Activ density | own check on P8 |
| Spare cells | every cell within 150 um | partition 72 groups, farthest cell 147.3 um; top has none | own checks on P8 and T25n |
| Antenna, DRC, LVS | clean | partition clean (Activ 36.69%); top antenna and router clean, one VDD to VSS short, Activ 36.29% in the GDS fill, decks not judged | P8b sign-off run, T25n |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, passed | bench with mutants, [runs/mutants.rst](runs/mutants.rst) |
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

- The top has had no complete whole sign-off run. T20's run was killed by
  the kernel's out-of-memory handler while six parts of the KLayout deck ran
  side by side (12 to 26 GB each on 47 GB), so the top's DRC, LVS, mutants,
  levels and record were not judged. Its next whole run needs fewer cores
  (`-j 2`) and the machine to itself.
- The top's ECO has to keep the clock trunk's nets out of its antenna repair
  and its second route: on T25 it met hold but left five trunk nets open and
  a sensor input 7.36 ns late. Before it (T25n) setup misses by 1.98 ns at
  the north-west partition's statistics output and hold by 0.053 ns, with
  slew and capacitance misses on long nets.
- T25n has one VDD to VSS short where a supply riser crosses a VSS via stack.
  The riser step now takes such stacks out, which has not been through a
  route yet.
- The top's global route overflows by 7,115 with the true TopMetal1
  capacity (T25), in the strip and the east margin, though its detailed route
  reached 0 violations.
- The top has no spare cells. Its channels and margins hold about 1,500
  cells, and a spare flop there needs a clock that the trunk and the top's
  trees do not reach.
- The change of `scan_en` between shift and capture is timed only inside the
  partitions.
- The partition has 63% more cells than planned, so the die is
  4,104.80 x 2,968.52 um against the plan's 3,820 x 2,750 um.
- Clock insertion inside the partition is about 2.3 ns against its 2.0 ns
  share (4.057 ns flat at the slow corner in T25n, less the trunk's 1.76 ns).
- Nine mutants survive across the two levels, none of which changes a port
  ([runs/mutants.rst](runs/mutants.rst)).
