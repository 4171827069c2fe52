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

Release 1.1, commit `1a2e66b`, is the signed-off release. Its release run,
`make -j2 signoff TOP_SIGNOFF_JOBS=4` on a fresh clone with an empty
`build/`, gave `SIGNOFF PASS` for the partition (P18) and the top (T48), and
every own check under `checks/` passed. A rebuild of release 1.1's flow on a
fresh clone of `f2ed964` (P19, T49, 3 h 02 min) gave the same figures and
`SIGNOFF PASS` at both levels. The record is
[runs/release-1.1.rst](runs/release-1.1.rst).

Release 1.2 is in progress and is not signed off. It adds one interrupt per
channel for the end of a configuration shadow copy, `IRQ` and `IRQ_EN` bits
11:8 (see the interface page), as a metal-only ECO on release 1.1's routed
top, built from 14 placed spare groups. Every other port, register and timing
is release 1.1's. The RTL, model and bench changes are patches in `eco/`,
and `rtl/` stays release 1.1's. On the ECO's databases E3 and E4 the masks
below Metal1 and above Metal4, the passivation and the GDS structure equal
release 1.1's, the frozen check passes (no cell added, removed or moved), and
the layout is proved equal to the patched RTL. Its sign-off run fails on
antenna ratios of 7 new nets, setup (-4.71 ns), slew and capacitance, because
19 nets that the patch taps already run on Metal5 and are wired twice to keep
Metal5 unchanged, and on the spare reach, which no choice of eight spare
flops keeps within 150 um. Wiring the tapped nets twice also leaves 34 to 35
shorts (E3, E4), so that approach does not stand. No release run of release 1.2 has been made. The
record is [runs/release-1.2.rst](runs/release-1.2.rst).

![Routed top level, T48](runs/images/sarod_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). All of them are on the frozen RTL of commit
`8c89a89`. P18 and T48 are both levels of the release run, built by
`make -j2 signoff` from an empty `build/`. "Whole run" is `signoff run` on
that level with every check; "own check" is a script under `checks/`, run on
T48 with P18.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 9.8 ns | partition +0.130 ns; top +0.327 ns; flat +0.327 ns (`func`) and +0.693 ns (`shift`) | P18 whole run, T48 whole run, own check |
| Hold, every corner | no violation | partition +0.047 ns; top +0.048 ns; flat +0.038 ns at the fast corner and +0.213 ns at the slow one | P18 whole run, T48 whole run, own check |
| Slew, capacitance, fanout | Liberty's limits | met at every corner in both modes | P18 whole run, T48 whole run |
| Pixel rate per channel | at least 1.0 pixel per cycle | 1.0 | bench, `workload` run |
| Lag behind the short input, less one line | at most 35 cycles | 30 | bench, `workload` run |
| Partition size | 18,000 cells planned, 36,000 at most | 24,946 synthesized, 30,034 placed with repair and spares (sign-off's count) | P18 whole run |
| Partition utilization | 52% | 52.77% on the routed database | P18 whole run, own check |
| Die outline | partitions at 52%, 40 um channels; 12,185,181 um2 at most since RTL freeze | 4,104.80 x 2,968.52 um, 12,185,181 um2 | T48 whole run (goals) |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | own check |
| Search width | 5 to 9 columns, 7 planned | 5 columns | P1, P2 |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns | 4.068 ns and 0.417 ns at the slow corner, 1.898 ns and 0.228 ns at the fast one | own check |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% in all | partition 0.083%; top 0.728%; 0.811% in all | P18 whole run, T48 whole run, own check |
| Scan chains | at most 500 flops | partition 12 chains of 399 to 401, top 56 ports with its own 8 chains of 91 to 157 | own check |
| Decap | at least 5% of cell area | 96.43%, for Activ density | own check |
| Spare cells | every cell within 150 um | partition 64 groups with a scan flop, farthest cell 145.1 um; top 70 groups with a scan flop, farthest cell 140.0 um | own check |
| Antenna, DRC, LVS | clean | clean at both levels, on the filled GDS | P18 whole run, T48 whole run |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | T48 whole run, [runs/mutants.rst](runs/mutants.rst) |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; 26 of 30 and 15 of 20 with the top's bench alone, which the release bars count | P18 whole run, P18r, [runs/mutants.rst](runs/mutants.rst) |
| RTL coverage | 90% of lines and branches | partition 99.9% and 98.9%, top 99.8% and 98.8% | P18 whole run, T48 whole run |

### Checklist figures

| Item | Partition | Top | Run |
|---|---|---|---|
| Antenna | 0 nets | 0 nets; the stricter deck of the sign-off command's notes marks nothing | P18 and T48 whole runs, that deck by hand on T48 |
| Density after fill (Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2) | 36.70, 25.85, 39.72, 38.02, 38.37, 39.27, 39.29, 25.94, 25.83% | 36.52, 25.48, 38.62, 38.14, 38.08, 38.11, 38.10, 28.68, 48.09% | the density fill of P18 and T48 |
| Decap share of standard-cell area | 96.43% | not a target | own check on P18 |
| Farthest cell from a spare group with a scan flop | 145.1 um | 140.0 um | own checks on P18 and T48 |
| DRC on the filled GDS | clean | clean | P18 and T48 whole runs |
| LVS on the filled GDS | clean | clean | P18 and T48 whole runs |
| Static drop, worst rail | 0.083% | 0.728% | P18 and T48 whole runs; 0.811% in all against 1.6% (own check) |
| Supply tap currents, VDD and VSS | | 169.5 mA and 168.7 mA over five taps each | own check on T48 |
| Clock insertion and skew over every partition register | see the top | 4.068 ns and 0.417 ns (slow), 1.898 ns and 0.228 ns (fast) | own check on T48 with P18 |
| Scan chains | 12 of 399 to 401 flops | 56 ports: 48 through the partitions, 8 of 91 to 157 flops | own checks on P18 and T48 |
| Utilization | 52.77% | not a target | P18 whole run |
| Channels | | 39.84 um (columns), 39.90 um (rows) | own check on T48 |
| Die outline against its goal | 1,982.40 x 1,326.78 um, 2,630,209 um2, goal 2,630,209 | 4,104.80 x 2,968.52 um, 12,185,181 um2, goal 12,185,181 | P18 and T48 whole runs |
| Placed cells against the plan | 30,034 against 18,000 (24,946 synthesized) | 11,400 (5,821 synthesized) against 10,000 | P18 and T48 whole runs |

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

It runs, in four lanes side by side, the reference model's tests, the
statistics unit test, the GDS layer tool's test, the four-state run and
`signoff run --only lock,design,bench,coverage,mutants` on the partition; the
same on the top; release 1.2's patched model tests and
`signoff run --only design,bench,coverage,mutants` on the patched top; and
the partition's flow through placement with its constraint, macro and supply
gate, the floorplan and scan check, and `signoff run --early` on both levels.
It ends with a line `N passed, M failed` (13 minutes on a machine running two
other flows, from a fresh clone).

Run the full build with the job counts of the release runs:

    make -j2 signoff TOP_SIGNOFF_JOBS=4

A new user's run with the default job counts took 6 h 04 min on one machine,
against about 3 h with these. It builds release 1.1's databases, checks the
rebuilt top GDS against `eco/base_layers.txt`, applies the ECO and runs every
sign-off run, the hand-off, the own checks, the ECO's mask comparison and its
own checks. To build release 1.1 alone from this checkout, run
`make -j2 top-signoff TOP_SIGNOFF_JOBS=4` and then `make handoff checks`; its
databases are those of release 1.1's commit.

Other targets:

| Target | Result |
|---|---|
| `make` | the hand-off views in `build/handoff`: the filled top GDS with the partitions merged, both netlists and SPEF files, the top's constraints, the abstracts, the Liberty views of every corner and mode and the SDF of both levels, read back and checked |
| `make synth`, `make floorplan`, `make place` | each level's flow up to that stage, partition first |
| `make channel-final`, `make views` | the partition's filled GDS, and its abstract and Liberty views for the top |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-fill` | the top's later stages, up to its filled GDS |
| `make -j2 signoff` | both levels from a clean checkout to filled GDS, every level's sign-off run (the partition's beside the top's build), the hand-off views and the own checks under `checks/`; `SIGNOFF_ARGS=--record` records the figures |
| `make checks` | the own checks alone, on the latest sign-off runs |
| `make pin-table` | the top's outline, block placements and pin table by interface, read from its final database, in `build/pin-table` |
| `make view-compare` | the block's timing views, and the top timed with the partition's views, against flat timing arc by arc at every corner in both modes, in `build/view-compare`; `make checks` runs it too |
| `make images` | the layout pictures in runs/images |
| `make eco-sources` | release 1.2's RTL, model and bench: the patches in `eco/` applied to a copy in `build/eco/src` |
| `make eco-patch`, `make eco-route`, `make eco-final`, `make eco-fill` | the ECO's stages on release 1.1's final top, in `build/sarod_top/results/ihp-sg13g2/sarod_top/eco` |
| `make eco-base-check`, `make eco-masks` | release 1.1's rebuilt GDS against the committed layer digest, and the ECO's GDS against release 1.1's, layer by layer |
| `make eco-signoff`, `make eco-checks` | the ECO's sign-off run (`signoff/sarod_top_eco.toml`) and the own checks on the ECO's top |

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
| `checks/` | the project's own checks beside sign-off (scan shift, four-state run, floorplan targets, flat clock and timing, IR sum, supply tap currents) |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations, hooks, floorplan and check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs, their records and layout pictures |

## Open items

Release 1.1 has no open item of its own; [signoff/pending](signoff/pending)
lists those of release 1.2's ECO (`sarod_top_eco`):

- The patch taps 19 nets that already run on Metal5. Rerouting them below
  Metal5 changes the frozen layers (E1: Metal5, Via4, TopVia1 and TopMetal1
  changed), and wiring them twice (E2, E3) keeps every layer above Metal4
  equal but leaves 8 of them partially open to extraction and loads
  `access_addr[2]` with 564 fF against 300, and crosses their wiring into 34
  shorts (E4). Routing only the new branches from their lower-metal wiring is
  the next attempt.
- Setup at -4.71 ns and 595 endpoints, slew up to 3.60 ns, and 7 nets over the
  antenna ratio on E3, from the same doubled wiring and from 1.1 to 1.4 mm new
  nets driven by spare gates.
- Spare reach: no choice of eight of the 17 south groups' flops keeps every
  cell within 150 um of an unused one; E3 leaves the farthest cell 387.5 um
  away.
- The hand-off views of the ECO's top are not written yet, so the view
  comparison does not run on it.
- Power, static drop and the throughput and lag goals of the ECO's top are
  not judged. E3's whole run took them from a bench copy made before the
  bench patch, and no later run covered them.
- Own checks on E3 with P19: flat timing failed 6 of 20 items (the setup of
  the twice-wired nets), and the IR sum (2 of 4 items) and the supply tap
  currents failed because the ECO's sign-off run wrote no power figures.
- The ECO's release run has not been made.
- The top timed with the partition's views reads clock to `scan_out` up to
  0.020 ns optimistic at the fast corner; the integration notes give the cause
  and the correction.
- Top mutant survivor 15 changes only power, which no port shows
  ([runs/mutants.rst](runs/mutants.rst)).
- Sign-off leaves out the kit's extra DRC rules above 10,000 cells. The copy
  of the kit's antenna deck without diode credit marks 10,292 shapes on T49's
  filled GDS, every top cell that it marks on TopMetal2, a layer that only the
  supply reaches at the top, so it names no signal net and is not a usable
  check ([runs/release-1.2.rst](runs/release-1.2.rst)).
