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

This checkout is release 1.1.2. It mends two layout faults of release
1.1.1's filled top GDS that the sign-off command does not see, and changes no
RTL:

- A top wire ran within 0.42 um of a partition's Metal3 fill (rule M3Fil.c).
  The partition abstract leaves Metal1 to Metal5 open in a 6.93 um strip along
  the partition's north edge, where the top routes, and the density fill of
  the partition's GDS covered that strip. The fill now keeps its metal 1 um
  inside the abstract's obstruction of each layer. The top's hand-off abstract
  blocks every layer over its whole outline.
- The luma SRAM's `A_REN` net reached an antenna ratio of 222 against 200
  once the SRAM's own wiring and gates are counted. The top now puts a diode
  in front of every SRAM input that a tie cell does not drive, and gives every
  partition input and every gate behind a partition output a diode again
  after the pin buffers, repair and each ECO round have made new nets there.

The top's clock and ECO scripts changed with them. Every register east of
the partitions hangs on the east margin's clock tree, each ECO round moves a
register on a port path whose clock comes more than 0.3 ns from the mean
onto a nearer clock, and the ECO's hold repair keeps 0.1 ns of setup.

Its release run (P25, T57), `make -j2 signoff` from an empty `build/` with
the flow of commit `d941f98`, gave `SIGNOFF PASS` for the partition. The top's run in it
met every limit and failed only on two pending rows of an earlier layout's
misses, under which nothing failed. With the rows removed (commit `014d441`),
the top's whole run on the same databases gave `SIGNOFF PASS`, and the release
bars (`signoff run --release`) passed at both levels. The hand-off views were
written and read back, and 9 of the 10 own checks under `checks/` passed.
`strict-antenna` marks one top net at 200.15 against 200, below the 220 that
the sign-off command's notes allow its deck, and no SRAM input, partition
input or partition-driven gate. It stays a listed miss (Open items), so
release 1.1.2 is not signed off in full. The record is [runs/release-1.1.2.rst](runs/release-1.1.2.rst).

Release 1.1.1 (commit `2de3025`) gave `SIGNOFF PASS` at both levels with the
two faults above. It mends two defects of release 1.1 and adds nothing else:

- A register access that completed in the core just before `rst_n` was
  asserted could be acknowledged with its pre-reset effect, and with a long
  `rst_n` pulse `reg_ack` could rise while `rst_n` was still low. The
  register port now drops a completion that a core reset cancels and carries
  the waiting request out once after the release.
- A second long `tuser` during the row timer's row time of a frame's last row
  cut that frame and lost the next. The channel now re-arms there, as the
  interface page allows.

Both levels are laid out again from the mended RTL, so every mask differs
from release 1.1's. Its release run (P22, T54), `make -j2 signoff` from an
empty `build/`, gave `SIGNOFF PASS` at both levels. The hand-off views were
written and read back, and all 8 own checks under `checks/` of that commit
passed, the view comparison among them. The release bars (`signoff run --release`) passed at
both levels on the same databases. The record is
[runs/release-1.1.1.rst](runs/release-1.1.1.rst).

Release 1.1 (commit `1a2e66b`) stays buildable and signed off from its own
commit. Release 1.2, the copy-done interrupt as a metal-only ECO on release
1.1's routed top, is not signed off and is not built from this checkout: its
scripts and patches stay in `eco/` and run at commit `e977d96`, where
`make -j2 signoff TOP_SIGNOFF_JOBS=4` rebuilds release 1.1 and applies the
ECO. Its record is [runs/release-1.2.rst](runs/release-1.2.rst) and the plan's
section "Release 1.2 metal-only ECO" describes it.

![Routed top level, T57](runs/images/sarod_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/runs.rst](runs/runs.rst). P25 and T57 are both levels of release
1.1.2's release run, built by `make -j2 signoff` from an empty `build/`.
"Whole run" is `signoff run` on that level with every check; "own check" is a
script under `checks/`, run on T57 with P25.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 9.8 ns | partition +0.219 ns; top +0.171 ns; flat +0.171 ns (`func`) and +0.325 ns (`shift`) | P25 whole run, T57 whole run, own check |
| Hold, every corner | no violation | partition +0.050 ns; top +0.104 ns; flat +0.051 ns at the fast corner and +0.213 ns at the slow one | P25 whole run, T57 whole run, own check |
| Slew, capacitance, fanout | Liberty's limits | met at every corner in both modes; clock slew at most 89 ps at the typical corner against the sign-off command's 150 ps | P25 whole run, T57 whole run |
| Pixel rate per channel | at least 1.0 pixel per cycle | 1.0 | bench, `workload` run |
| Lag behind the short input, less one line | at most 35 cycles | 30 | bench, `workload` run |
| Partition size | 18,000 cells planned, 36,000 at most | 24,831 synthesized, 29,940 placed with repair and spares (sign-off's count) | P25 whole run |
| Partition utilization | 52% | 52.75% on the routed database | P25 whole run, own check |
| Die outline | partitions at 52%, 40 um channels; 12,185,181 um2 at most since RTL freeze | 4,101.92 x 2,968.52 um, 12,176,632 um2 | T57 whole run (goals) |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | own check |
| Search width | 5 to 9 columns, 7 planned | 5 columns | P1, P2 |
| Clock insertion and skew, flat | 5.1 ns and 0.8 ns | 4.032 ns and 0.368 ns at the slow corner, 1.862 ns and 0.176 ns at the fast one; port skew at the top 0.203 ns against the sign-off command's 0.5 ns | own check; T57 whole run |
| Static IR drop | 0.5% partition, 1.1% top, 1.6% in all | partition 0.092%; top 0.721%; 0.813% in all | P25 whole run, T57 whole run, own check |
| Scan chains | at most 500 flops | partition 12 chains of 399 to 401, top 56 ports with its own 8 chains of 93 to 157 | own check |
| Decap | at least 5% of cell area | 96.42%, for Activ density | own check |
| Spare cells | every cell within 150 um | partition farthest cell 141.5 um, top 139.5 um | own check |
| Antenna, DRC, LVS | clean | sign-off clean at both levels, on the filled GDS; the kit's main and maximal decks mark nothing within 8 um of any macro edge; the stricter antenna deck marks one top net at 200.15 against 200 and no macro input | P25 whole run, T57 whole run, own checks |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | T57 whole run, [runs/mutants.rst](runs/mutants.rst) |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; 26 of 30 and 15 of 20 with the top's bench alone, which the release bars count | P25 whole run, [runs/mutants.rst](runs/mutants.rst) |
| RTL coverage | 90% of lines and branches | partition 99.9% and 98.9%, top 99.8% and 98.8% | P25 whole run, T57 whole run |

### Checklist figures

| Item | Partition | Top | Run |
|---|---|---|---|
| Antenna | 0 nets | 0 nets by sign-off; 1 net (`net761`, 200.15 on Metal4) and no macro input with the SRAMs' own wiring counted | P25 and T57 whole runs; the stricter deck of the sign-off command's notes on T57's filled GDS (own check) |
| Density after fill (Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2) | 36.66, 25.85, 39.69, 38.00, 38.27, 39.60, 39.44, 25.96 (not filled at this level), 25.82% | 36.42, 25.48, 38.63, 38.10, 38.05, 38.13, 38.12, 28.37, 48.09% | the density fill of P25 and T57 |
| Decap share of standard-cell area | 96.42% | not a target | own check on P25 |
| Farthest cell from a spare group with a scan flop | 141.5 um | 139.5 um | own checks on P25 and T57 |
| DRC on the filled GDS | clean; no marker of the kit's main or maximal deck within 8 um of an SRAM edge | clean; no marker of either deck within 8 um of a partition or SRAM edge | P25 and T57 whole runs; own check |
| LVS on the filled GDS | clean | clean | P25 and T57 whole runs |
| Static drop, worst rail | 0.092% | 0.721% | P25 and T57 whole runs; 0.813% in all against 1.6% (own check) |
| Supply tap currents, VDD and VSS | | 168.7 and 168.8 mA over five taps | own check on T57 |
| Clock insertion and skew over every partition register | see the top | 4.032 ns and 0.368 ns (slow), 1.862 ns and 0.176 ns (fast) | own check on T57 with P25 |
| Scan chains | 12 of 399 to 401 flops | 56 ports: 48 through the partitions, 8 of 93 to 157 flops | own checks on P25 and T57 |
| Utilization | 52.75% | not a target | P25 whole run |
| Channels | | 39.84 um (columns), 39.90 um (rows) | own check on T57 |
| Die outline against its goal | 1,980.96 x 1,326.78 um, 2,628,298 um2 | 4,101.92 x 2,968.52 um, 12,176,632 um2, goal at most 12,185,181 | P25 and T57 whole runs |
| Placed cells against the plan | 29,940 against 18,000 (24,831 synthesized) | 11,629 (5,754 synthesized) against 10,000 | P25 and T57 whole runs |

## RTL freeze

The RTL was frozen at commit `8c89a89`, and coverage runs in CI from then on.
Release 1.1.1 changes the register port and the input capture (commit
`6ea6ebe`). The die outline follows from the partitions at 52%, the 40 um
channels, the 245 um south strip and the 30 um north and west and 70 um east
margins. The plan's floorplan section derives it.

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
`N passed, M failed` (about 10 minutes from a fresh clone, beside another
flow).

Run the full build with the job counts of the release runs:

    make -j2 signoff TOP_SIGNOFF_JOBS=4

A new user's run of release 1.1 with the default job counts took 6 h 04 min
on one machine, against about 3 h with these. It builds both levels, runs both sign-off runs, writes
the hand-off and runs the own checks. To build release 1.1, check out commit
`1a2e66b` and run the same command there; release 1.2's ECO runs at commit
`e977d96` in the same way.

Other targets:

| Target | Result |
|---|---|
| `make` | the hand-off views in `build/handoff`: the filled top GDS with the partitions merged, both netlists and SPEF files, the top's constraints, the abstracts, the Liberty views of every corner and mode and the SDF of both levels, read back and checked |
| `make synth`, `make floorplan`, `make place` | each level's flow up to that stage, partition first |
| `make channel-final`, `make views` | the partition's filled GDS, and its abstract and Liberty views for the top |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-fill` | the top's later stages, up to its filled GDS |
| `make -j2 signoff` | both levels from a clean checkout to filled GDS, every level's sign-off run (the partition's beside the top's build), the hand-off views and the own checks under `checks/`; `SIGNOFF_ARGS=--record` records the figures |
| `make checks` | the own checks alone, on the latest sign-off runs; with the default 12 threads `strict-antenna` took 19 minutes and `edge-drc` 7 minutes at the partition and 26 at the top in the release run |
| `make layout-checks-fail` | the two layout checks on small layouts that break the kit's rules, each of which must fail |
| `make pin-table` | the top's outline, block placements and pin table by interface, read from its final database, in `build/pin-table` |
| `make view-compare` | the block's timing views, and the top timed with the partition's views, against flat timing arc by arc at every corner in both modes, in `build/view-compare`; `make checks` runs it too |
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
| `checks/` | the project's own checks beside sign-off (scan shift, four-state run, floorplan targets, flat clock and timing, IR sum, supply tap currents, view comparison, the kit's DRC deck at macro edges, antennas through the macros) |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations, hooks, floorplan and check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs, their records and layout pictures |
| `eco/` | release 1.2's ECO on release 1.1's top: RTL, model and bench patches and the layout scripts, run at commit `e977d96` and not by this checkout's Makefile |

## Open items

[signoff/pending](signoff/pending) lists one miss of release 1.1.2.
`strict-antenna` marks one top net on T57, `net761` from `rst_n`'s input
buffer into `place6472` in the strip, at 200.15 against 200, 182.9 of it on
Metal4. `check_antennas` passes it, and the sign-off command's notes allow
that deck up to 220. It marks no SRAM input, partition input or gate behind a
partition output.

[signoff/pending](signoff/pending) also lists the misses of release 1.2's ECO
(`sarod_top_eco`), which stands at commit `e977d96` and is not signed off:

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

Of release 1.1.2 as a whole:

- The top timed with the partition's views reads clock to `scan_out` up to
  0.020 ns optimistic at the fast corner; the integration notes give the cause
  and the correction.
- The top's ECO rounds mark a slew or capacitance line as handled by its
  instance name, which the report prints without the escapes that the
  database's name has, so a driver with a bus index in its name can get a
  second buf_16 behind it (two behind `u_shadow.cfg_data[27]` on T57, one for
  a load and one for the register's own output). This costs area only, and
  sign-off passes with it.
- Top mutant survivor 15 changes only power, which no port shows
  ([runs/mutants.rst](runs/mutants.rst)).
- Sign-off leaves out the kit's extra DRC rules above 10,000 cells, and reads
  the kit's SRAMs as black boxes. The copy of the kit's antenna deck without
  any diode credit marks 10,292 shapes on T49's filled GDS, every top cell that
  it marks on TopMetal2, a layer that only the supply reaches at the top, so it
  names no signal net and is not a usable check
  ([runs/release-1.2.rst](runs/release-1.2.rst)). The stricter deck of the
  sign-off command's notes, which `strict-antenna` runs, credits a diode or
  driver from the layer that joins it, and named release 1.1.1's SRAM input
  above.
