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
testbenches and reference model pass at both levels. The partition
`sarod_channel` is signed off: its whole run gives `SIGNOFF PASS` (P10, an
exact rebuild of P9 on a new machine by `make`), with each port loaded for
the wire that the top hangs on it. The top `sarod_top` is not. Its last whole
run, on T35, passes routing, LVS, antenna, IR drop, mutants and coverage, but
misses setup by 1.31 ns and hold by 0.13 ns, mostly on the held register
access from `reg_clk` into `clk`, and has 42 slew, 12 capacitance and one
fanout miss and one output register with a slow clock edge. The scripted ECO
stage that `make` now runs on the routed top was tried on a copy of T35
(T36): with it every timing item passes and routing stays clean, and 17 slew
and 10 capacitance pins and the one clock pin remain, but T36 has had only
the layout and timing checks of the sign-off command, not a whole run. The
top has no spare cells yet.

![Routed top level, T36](runs/images/sarod_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). All of them are on the RTL of commit
`8c89a89`, the frozen RTL. P10 is the partition and T35 the top, both built
from an empty `build/` by `make` (the top by `make -j2 signoff`) with the flow
of commit `0d7a01a`, which has no ECO stage. T36 is that ECO stage, since
committed, run on a copy of T35 and judged by sign-off's layout and timing
checks alone. "Whole run" is `signoff run` on that level with every check;
"own check" is a script under `checks/`, run with `make checks` on those runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 9.8 ns | partition +0.121 ns in both modes at every corner; top -1.314 ns, 417 endpoints, most on the 9.8 ns bound of the held register access, and met with the ECO stage; flat -1.485 ns in function and in shift | P10 whole run, T35 whole run, T36, own check on T35 with P10 |
| Hold, every corner | no violation | partition +0.057 ns; top -0.126 ns at the fast corner (5 endpoints), met with the ECO stage; flat -0.190 ns at the fast corner | P10 whole run, T35 whole run, T36, own check on T35 with P10 |
| Pixel rate per channel | at least 1.0 pixel per cycle | 1.0 | bench, `workload` run |
| Lag behind the short input, less one line | at most 35 cycles | 30 | bench, `workload` run |
| Partition size | 18,000 cells planned, 36,000 at most | 24,946 synthesized, 30,021 placed with repair and spares (sign-off's count) | P10 whole run |
| Partition utilization | 52% | 52.80% on the routed database | P10 whole run, own check on P10 |
| Die outline | partitions at 52%, 40 um channels; 12,185,181 um2 at most since RTL freeze | 4,104.80 x 2,968.52 um, 12,185,181 um2 | T35 whole run (goals) |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | own check on T35 |
| Search width | 5 to 9 columns, 7 planned | 5 columns | P1, P2 |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns | 4.018 ns and 0.449 ns at the slow corner, 1.865 ns and 0.235 ns at the fast one | own check on T35 with P10 |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% in all | partition 0.09% (VSS), top 0.77% (VDD) and 0.72% (VSS), 0.86% in all | P10 whole run, T35 whole run |
| Scan chains | at most 500 flops | partition 12 chains of 397 to 401, top 56 ports with its own 8 chains of 91 to 157 | own checks on P10 and T35 |
| Decap | at least 5% of cell area | 96.38%, for Activ density | own check on P10 |
| Spare cells | every cell within 150 um | partition 81 groups, farthest cell 145.0 um; the top has none | own checks on P10 and T35 |
| Antenna, DRC, LVS | clean | partition clean; top clean (DRC on the filled GDS with the kit's extra rules, LVS, antenna, routing) | P10 whole run, T35 whole run |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 14 of 20 | T35 whole run, [runs/mutants.rst](runs/mutants.rst) |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (26 of 30 and 15 of 20 with the top's bench alone) | P10 whole run, [runs/mutants.rst](runs/mutants.rst) |
| RTL coverage | 90% of lines and branches | partition 99.9% and 98.9%, top 99.8% and 98.8% | P10 whole run, T35 whole run |

### Checklist figures

| Item | Partition | Top | Run |
|---|---|---|---|
| Antenna | 0 nets | 0 nets | P10 and T35 whole runs |
| Density after fill (Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2) | 36.69, 25.85, 39.82, 38.02, 38.35, 39.37, 39.07, 25.94, 25.83% | 36.50, 25.51, 38.62, 38.15, 38.08, 38.12, 38.10, 28.91, 48.09% | the density fill of P10 and T35 |
| Decap share of standard-cell area | 96.38% | not a target | own check on P10 |
| Farthest cell from a spare group with a scan flop | 145.0 um | no groups | own checks on P10 and T35 |
| DRC on the filled GDS | clean | clean | P10 and T35 whole runs |
| LVS on the filled GDS | clean | clean | P10 and T35 whole runs |
| Static drop, VDD and VSS | 0.080% and 0.09% | 0.77% and 0.72% | P10 and T35 whole runs; 0.86% in all against 1.6% |
| Clock insertion and skew over every partition register | see the top | 4.018 ns and 0.449 ns (slow), 1.865 ns and 0.235 ns (fast) | own check on T35 with P10 |
| Scan chains | 12 of 397 to 401 flops | 56 ports: 48 through the partitions, 8 of 91 to 157 flops | own checks on P10 and T35 |
| Utilization | 52.80% | not a target | P10 whole run |
| Channels | | 39.84 um (columns), 39.90 um (rows) | own check on T35 |
| Die outline against its goal | 1,982.40 x 1,326.78 um, 2,630,209 um2, goal 2,630,209 | 4,104.80 x 2,968.52 um, 12,185,181 um2, goal 12,185,181 | P10 and T35 whole runs |
| Placed cells against the plan | 30,021 against 18,000 (24,946 synthesized) | 9,906 (5,821 synthesized) against 10,000 | P10 and T35 whole runs |

## RTL freeze

The RTL is frozen at commit `8c89a89`, and coverage runs in CI from then on
(99.9% of lines and 98.9% of branches in the partition, 99.8% and 98.6% at
the top). The die outline that the partitions at 52%, the 40 um channels, the
245 um south strip and the 30 um north and west and 70 um east margins give is
4,104.80 x 2,968.52 um, or 12,185,181 um2, with partitions of
1,982.40 x 1,326.78 um (T33, P9). The plan's floorplan section derives it.

## Running it

You need the installed tools: `signoff` (the sign-off command of this
project), Verilator, Icarus Verilog, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with numpy, and the
ihp-sg13g2 PDK in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command, which CI runs, is:

    make test

It runs, in three lanes side by side, the reference model's tests, the
statistics unit test, the four-state run and
`signoff run --only lock,design,bench,coverage,mutants` on the partition; the
same on the top; and the partition's flow through placement with its
constraint, macro and supply gate, the floorplan and scan check, and
`signoff run --early` on both levels. It ends with a line
`N passed, M failed` (12 minutes on an idle machine, 16 on a loaded one).

Other targets:

| Target | Result |
|---|---|
| `make` | the hand-off views in `build/handoff`: the filled top GDS with the partitions merged, both netlists and SPEF files, the top's constraints, and the abstracts and Liberty views of both levels |
| `make synth`, `make floorplan`, `make place` | each level's flow up to that stage, partition first |
| `make channel-final`, `make views` | the partition's filled GDS, and its abstract and Liberty views for the top |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-fill` | the top's later stages, up to its filled GDS |
| `make -j2 signoff` | both levels from a clean checkout to filled GDS, every level's sign-off run (the partition's beside the top's build) and the own checks under `checks/`; `SIGNOFF_ARGS=--record` records the figures |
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

Every miss stands in [signoff/pending](signoff/pending) with its figure and
run. The records of the runs that decided them are in runs/.

- The top's whole run (T35) misses setup by 1.31 ns on 417 endpoints, most
  on the 9.8 ns bound of the held register access, hold by 0.13 ns at the
  fast corner and recovery by 0.34 ns at one output register. The global
  route read the held access at +1.32 ns; on the routed database its decode's
  small gates drive up to 0.38 pF. The ECO stage, now in `make`, meets every
  timing item on a copy of T35 (T36), but the top has not had a whole run
  with it.
- Slew and capacitance: 42, 12 and one fanout miss in T35, and 17 and 10 with
  the ECO stage (T36), mostly the east partitions' sensor inputs, whose runs
  from the west edge along the strip and up the column channel the router
  still lengthens, and two hold buffers that legalization took from over a
  south partition to the row channel.
- One output register (`u_spine.out_tdata[6]`) has a 0.95 ns clock edge at the
  typical corner: the tree hangs it on a level-5 net whose driver stands 3 mm
  to the west (T35).
- Four tries of the ECO that routed only the changed nets again left a clock
  net open (T36, as T21 and T25); routing the whole top again on its guides
  (eco5) is clean, and is what the stage now does.
- The top has no spare-cell groups. Groups in the west and north margins would
  need a clock branch of their own, since the top's tree does not reach there
  and a spare flop on a far leaf breaks the clock slew limit (T27).
- The partition's Liberty views are written from the flow's extraction at
  nominal capacitance, while sign-off and flat timing scale it by 1.12 at the
  slow corner, which is one likely part of the gap between flat timing and the
  top's own run.
- The partition's clock insertion is about 2.3 ns against its 2.0 ns share
  (4.028 ns flat at the slow corner, less the trunk's 1.75 ns, T33).
- The partition has 67% more cells than planned, so the die is
  4,104.80 x 2,968.52 um against the plan's 3,820 x 2,750 um.
- Two top mutant survivors (15, 16) change only power, which no port shows
  ([runs/mutants.rst](runs/mutants.rst)).
- Release 1.0 has not been made, and the integration guide's tap currents and
  Liberty-versus-flat figures are still those of T25n.
