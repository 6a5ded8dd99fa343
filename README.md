# Leine-ACQ

Leine-ACQ is the burst acquisition engine of a LEO AIS/VDES receiver. It
takes candidate windows of 256 complex samples from the channelizer,
searches each one over 4,096 hypotheses of timing offset, frequency bin and
Doppler rate with parallel dechirp-and-correlate lanes, and sends the
strongest hypothesis as a 64-bit detection record. It is one flat level in
IHP SG13G2 at 125 MHz, with 12 two-port SRAM macros, closed on a long-life
view of the kit (6% aging derate, tighter transition limits, double-width
clock trunks). The block comes as two levels of module `leine_acq`:
`leine_acq` with six lanes and the derivative `leine_acq8` with eight.

![Routed layout of leine_acq8](doc/images/leine_acq8_routed.png)

The picture marks the spare cells (red) of the first revision-B layout of
`leine_acq8`, with its islands on the hexagonal grid, and
`doc/images/leine_acq_routed.png` those of the six-lane level (`make
picture`, layouts of commit `41919d8`).

Main holds revision B of both levels, the base of release 2.0, which is
in progress. Revision B is a new base of all layers for the second mask
set of the receiver ASIC. It carries the channel record mask of revision 1
in its RTL and is planned to draw less power through clock gates in the
RTL, with the function, register map, ports, outline, pins, clocks, modes
and limits of revision 1 (`doc/spec.rst`, section 19). `CHMASK` at 0x09
holds one bit per channel tag, and a candidate of a masked channel ends
as one below threshold (`doc/interface.rst`, section 7.6). ID reads
0x4C41_0106 on `leine_acq` and 0x4C41_0108 on `leine_acq8`, as on
revision 1.

The latest release is 1.3 (commit `240d694`), revision 1 of both levels:
the 1.2 bases (revision A) with the mask made by a metal fix. rtl/ and tb/
now describe revision B, and the locked testbench is revision 1's, which
the 1.2 base does not pass, so releases 1.2 and 1.3 are built from their
release commit. `make rev-a LEVEL=...` exports `240d694` into
`build/revision_a/LEVEL`, rebuilds the level's 1.2 base and revision 1
there and checks both routed DEFs against the SHA-256 of their release
records. It did so on both levels (`runs/revision_a.rst`). The sign-off of
releases 1.2 and 1.3 stands as recorded in `runs/release_1.2.rst` and
`runs/release_1.3.rst` and is not run again.

## State of revision B

The table below gives what revision B has and what it still lacks.

| Item | State | Record |
|---|---|---|
| Mask in `rtl/`, `tb/` and `model/`, testbench equal to the locked one | done | `signoff run --only lock,design,bench,coverage,mutants` of both levels |
| `CHMASK` cleared by the register reset through D | done, abort ahead of the cleared mask by 6.9 ns or more | `make reset-race`, `runs/reset_race_LEVEL.txt` |
| Revision A rebuilt from `240d694` to its DEF SHA-256 | done on both levels | `runs/revision_a.rst` |
| Power of revision 1 by unit and kind, workload and idle | done on both levels | `runs/power_rev1.rst` |
| Idle bench with the gated clock edge count, seen to fail on a gate tied open | done | `runs/power_rev1.rst` |
| Spare islands with the 150 um bound met by 5 um | done: bounds 139.6 um (`leine_acq`) and 139.9 um (`leine_acq8`); spares and ties 2.41% and 1.97% of placed instances | `make spare-report` |
| Clock gates in the RTL and their proof against revision 1 | not landed: the proof was undecided (below) | - |
| Power targets | open: no gate is in yet | - |
| Sign-off of revision B, views, integration notes, ECO trial on revision B | not run as release; whole runs of the present layouts below | `runs/revision_b.rst` |
| Release 2.0 from a clean clone | not done | - |

The power targets of revision B are given in the next table, against the
revision-1 figures measured on the rebuilt release 1.3 layouts.

| Level | Workload, revision 1 | Workload target | Idle, revision 1 | Idle target |
|---|---|---|---|---|
| `leine_acq` | 145.801 mW | <= 135.6 mW | 31.457 mW | <= 11.010 mW |
| `leine_acq8` | 193.283 mW | <= 183.6 mW | 32.287 mW | <= 11.300 mW |

The first revision-B layouts, with the mask in the RTL and the new
islands but no new gate, were signed off by the whole run with `--record`
(runs 75 and 76 of `runs/index.rst`, layouts of commit `41919d8`,
`runs/revision_b.rst`). They are not the layouts of release 2.0. The next
table holds them against revision 1 (release 1.3, runs 60 and 61).

| Figure | Limit | `leine_acq8` rev. 1 | `leine_acq8` rev. B | `leine_acq` rev. 1 | `leine_acq` rev. B |
|---|---|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS, 30 passed | PASS, 29 passed | PASS, 30 passed | PASS, 29 |
| Setup slack, slow corner, OCV and aging | >= 0 | +0.220 ns | +0.212 ns | +0.164 ns | +0.187 ns |
| Hold slack, every corner and mode | >= 0 | +0.072 ns | +0.075 ns | +0.070 ns | +0.081 ns |
| Cycles per candidate | <= 23,000 (lanes x cycles <= 184,000 for `leine_acq`) | 21,039 | 21,039 | 28,079 | 28,079 |
| Clock insertion delay / skew, `clk`, every sink | <= 3.0 / 0.6 ns | 2.399 / 0.413 ns | 2.382 / 0.397 ns | 2.402 / 0.493 ns | 2.402 / 0.469 ns |
| Trunk nets at double width | all | 383 of 383 | 378 of 378 | 346 of 346 | 322 of 322 |
| Spare bound, 5 um in hand | <= 145 um | 139.2 um | 139.9 um | 148.4 um | 139.6 um |
| Spares and ties, share of placed instances | about 1.5 to 2% | 1.96% | 1.97% | 2.02% | 2.41% |
| Reset race window, widest bound | < 0 | -190 ps | -6,886 ps | -97 ps | -7,158 ps (slow, CHMASK[0]) |
| Workload power, slow corner, func | rev. B target | 193.28 mW | 193.63 mW (target 183.6) | 145.80 mW | 145.33 mW (target 135.6) |
| Idle power, slow corner, func | rev. B target | 32.287 mW | 32.429 mW (target 11.300) | 31.457 mW | 31.616 mW (target 11.010) |
| Static IR drop | <= 2.5% | 0.074% | 0.096% | 0.100% | 0.089% |
| Placed instances | about 128,000 / 105,000 | 128,704 | 128,927 | 105,170 | 105,994 |
| Coverage, lines and branches | >= 90% | 99.64%, 99.48% | 99.64%, 99.48% | 99.56%, 99.31% | 99.56%, 99.31% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 18 | 27, 18 | 26, 18 | 26, 18 |

The outline, pins, macro places and grid are those of revision 1. The
power of revision B is that of revision 1 with the added spare
flip-flops, since no new gate is in. The measurement of revision 1 by
unit and kind (`runs/power_rev1.rst`) shows that at idle 23.8 of the
31.5 mW of `leine_acq` go to the peak detector, the banks' registers,
`cfg_regs`, the sequencer and the crossbar, and 7.3 mW to the shared tree,
the spares, the register port, the lanes and the sample buffers, which no
planned gate reaches.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, OpenROAD, KLayout, Python 3, Tcl and git (with the history,
for `make rev-a`), and the team tools described in `tools/README.rst`.
Build outputs go to `build/LEVEL/`, with the long-life view shared in
`build/view`.

The test command, which CI runs, is:

    make ci

It runs the model self-check and the long-life view with its limit check,
then for each level sign-off's function checks (lock, design, bench,
coverage, mutants, with the mask cases as an extra bench), the flow at
full size through detailed routing, sign-off's early check on the placed
design, the floorplan and scan check, the scan shift and reset-value
simulations, the route result check against `signoff/pending`, the trunk,
clock and spare reports, the equivalence check of the routed netlist
against the RTL, the register reset race, and the hand-off views with the
check of their timing models. The idle bench with its count of gated
clock edges runs on each routed level beside the other steps. The checks
of the layer difference on damaged copies and of the DEF comparison on
damaged DEFs run once. The last line is `N passed, N failed`. The whole
sign-off runs are not part of CI: `make signoff` runs them.

Every target below takes `LEVEL`:

| Target | What it does |
|---|---|
| `make view` | long-life Liberty per corner and the trunk rule, in `build/view` |
| `make synth` | synthesis of the RTL with the level's lane define |
| `make netlist-proof` | equivalence of the netlist with a released one, `RELEASED_NETLIST=path` |
| `make place` | floorplan, macros, pins, grid, scan chains, spare islands, placement, floorplan check |
| `make finish` | clock tree, routing, fill, the ECO on the routed design, DEF, netlist, SPEF and GDS |
| `make eco` | the scripted ECO alone (slew, setup and hold repair on sign-off's extraction of the routed DEF, and tapered trunk nets routed again) |
| `make signoff` | every stage from a clean build, the whole `signoff` run and the project's own checks; `SIGNOFF_FLAGS=--release` passes the flag |
| `make rev-a` | releases 1.2 and 1.3: `240d694` exported, the 1.2 base and revision 1 rebuilt and checked against their DEF SHA-256 |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC, manifest) and the check of their timing models |
| `make pin-table` | the level's pin table of the integration notes, from the LEF |
| `make trunk-report`, `make trunk-table` | the trunk report, and its copy in `runs/` |
| `make clock-report` | insertion delay and skew of every clock sink, macros included |
| `make spare-report`, `make spare-table` | the spare cell report and its check, and its copy in `runs/` |
| `make reset-race` | the register reset race between the mask clear and the abort, on sign-off's extraction of the routed DEF (`runs/reset_race_LEVEL.txt`) |
| `make idle-sim` | the idle bench on the routed netlist, with the gated clock edge count and the activity of the idle window |
| `make idle-edges-fault` | the idle bench on a copy with one gate tied open (`IDLE_FAULT_GATE`), which must fail |
| `make power-idle` | idle power per instance on the level's sign-off run (`SIGNOFF_OUT`), with the breakdown by unit and kind |
| `make power-breakdown` | power by unit and kind of any per-instance table (`POWER_TABLE`) |
| `make picture` | the README picture of the level, with the spare cells marked |
| `make eco-trial`, `make eco-trial-signoff` | `leine_acq8` only: the ECO trial of release 1.2 on the level's base and its sign-off checks |
| `make eco-spare-report`, `make layer-diff`, `make wire-diff` | the checks of an ECO build (`eco/README.rst`) |
| `make timing-record`, `make power-corners`, `make aged-timing` | worst paths, exceptions and clock spread, power by corner and mode, and aged timing of a sign-off run |
| `make model` | replays the test cases through the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench, equal to the locked one |
| `model/` | bit-exact reference model and the sine table generator |
| `tests/` | test cases (`cases/`, generated), model self-check, netlist benches (scan shift, reset values, idle), damaged inputs for the checks (`faults/`) |
| `constraints/` | SDC by clock and interface, with `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `designs/` | design description of the derivative |
| `view/` | long-life view generator |
| `flow/` | layout stages |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration of each level and of the ECO trial, locked limits, open items |
| `eco/` | metal-only fixes as patch folders: the trial of release 1.2 |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

On revision B, the whole sign-off runs with `--record` of both levels
(runs 75 and 76), the project's checks of both routed layouts (clock,
trunk and spare reports, reset race, routed netlist proof, scan shift,
reset-value and idle simulations, idle power) and sign-off's function
checks were run, with the results in `runs/revision_b.rst`. The reset
race was seen to fail on revision 1's layout, and the spare report on the
release 1.3 six-lane base. `make rev-a` rebuilt revision A on both
levels to its DEF sums. Revision 1's power was measured by unit and kind
on the rebuilt layouts, and the edge count of the idle bench was seen to
fail on a copy with a lane gate tied open (`runs/power_rev1.rst`).

Not run on revision B: the kit's extra DRC rules, the views and their
check, the ECO trial, the integration notes, `make signoff` and the
release runs from a clean clone, and CI on a clean checkout before
landing. Not run at all: ATPG (the scan check is a shift test), IR drop
at other corners than slow and in shift, a shift simulation for power,
the typical timing models against the netlist, and the abstract in a
chip-level router. The base carries no metal fill, which is left to the
chip.

## Open items

No sign-off item is open (`signoff/pending` is empty). Revision B lacks
its clock gates, so its power targets are open. A first set of gates
passed the testbench on both levels, but the equivalence checker gave no
verdict on it against revision 1's RTL in any mode, and the peak
detector's scan pipeline and the banks' sums cannot be gated under the
rule that a gate is open whenever revision 1 changes a register behind
it, because they follow the banks' capture flip-flops in nearly every
cycle (`runs/revision_b.rst`, section 4). The six-lane level's spares and
ties are 2.41% of its placed instances, above the planned 1.5 to 2%. The
other weaknesses on record are the mutant survivors that no port shows
(`runs/mutants_first.rst`, `runs/mutants_second.rst`,
`runs/leine_acq8_closure.rst`; reasons by reading, not proved), the
limits of the hand-off views given in `doc/integration.rst`, and the IR
drop, which is fed from the block's own pins and must be shared with the
chip.
