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

This is release 1.2 of the block. It prepares both levels for metal-only
fixes after tape-out. Each level carries spare cell islands over its whole
standard-cell area, with larger islands beside `cfg_regs`, the record push
and `reg_port`, and ID bits [15:8] read a metal-programmable `REVISION`,
0 in this release, so the ID is unchanged. Each revision bit has a tie-low
and a tie-high in the base, and a fix flips a bit in metal and vias. A fix
is a patch folder in `eco/`, applied by make to a copy of `rtl/` and `tb/`
and mapped onto named spares by the metal-only ECO stage
(`flow/eco_metal.tcl`), which stops on any instance added, removed or
moved. `rtl/`, `tb/` and `flow/` keep the base's state, and
`make def-check` holds each level's routed DEF to its release SHA-256.
Function, ports, outlines, clocks and limits are those of release 1.1.

Release 1.2 is commit `00faf30`. From a clean clone of it, `make signoff`
gave `SIGNOFF PASS` with every project check passing at both levels, and
`signoff run signoff/LEVEL.toml --release` gave `SIGNOFF PASS leine_acq8:
30 passed` and `SIGNOFF PASS leine_acq: 30 passed`
(`runs/release_1.2.rst`). Later commits hold only its records and
documents. The
figures below come from the release layouts (commit `b7f9abc` for
`leine_acq8` and `69fcee1` for `leine_acq`, whose layout that commit
leaves unchanged; runs 41 to 47 of `runs/index.rst`), which rebuild to the
DEF hashes in
`runs/leine_acq_1.2_def.sha256` and `runs/leine_acq8_1.2_def.sha256`.
`signoff/pending` is empty.

The trial of the ECO stage (`eco/trial`, `make eco-trial LEVEL=leine_acq8`,
never released) flips revision bit 0 and rebuilds one live `cfg_regs`
register bit on spares of `leine_acq8`, and is checked by its own sign-off
configuration, `signoff/leine_acq8_trial.toml` (`runs/eco_trial.rst`).

## Targets and results of leine_acq8

Each target of the specification is given against the measured result of
the derivative's release layout. Sign-off figures come from the run with
`--record` on that layout (run 43) unless the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.220 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.072 ns | sign-off slack |
| Lanes | 8 | 8 | testbench workload run |
| Cycles per candidate | <= 23,000 | 21,039 (158 a 26.67 ms slot) | testbench workload run |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.398 ns | `make clock-report` |
| Clock skew, `clk`, every sink, macros included | <= 0.6 ns | 0.413 ns | `make clock-report` |
| Clock-pin slew at typical | <= 150 ps | 94 ps | sign-off clocks |
| Trunk nets on Metal4/Metal5 at double width | all | 383 of 383 | `runs/trunk_report_leine_acq8.txt` |
| Outline | 1.6:1 | 1.59996:1 (die 2958.24 x 1848.95 um) | `make check` |
| Die area goal | 5.40 to 5.55 mm2 | 5.470 mm2 | sign-off placement |
| Spare cells and their ties | about 1.5 to 2% of placed instances | 2,520 (2,016 spares, 504 ties), 1.96% | `runs/spare_report_leine_acq8.txt` |
| Largest distance from the rows to a spare island | <= 150 um | 136.9 um (bound 139.2 um) | `runs/spare_report_leine_acq8.txt` |
| Spares within 100 um of `cfg_regs`, record push, `reg_port` | flip-flops and gates | 37 + 232, 16 + 113, 10 + 65 | `runs/spare_report_leine_acq8.txt` |
| ID register, REVISION | 0 | 0x4C41_0008 read | testbench registers run |
| 1.2 netlist against release 1.1's | equal | equal | `runs/netlist_1.2.rst` |
| Synthesized cells | about 105,000 (ceiling 210,000) | 108,086 (103,539 counted) | sign-off size |
| Placed instances | about 128,000 | 128,704 | `runs/spare_report_leine_acq8.txt` |
| Power, workload, func, slow corner | - | 193.3 mW | sign-off power |
| Register clock and scan shift | 40 ns | +19.1 ns shift setup | release clone, sign-off slack |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst clock pin 0.266 ns) | release clone, sign-off electrical |
| Static IR drop per rail | <= 2.5% | 0.074% | release clone, sign-off ir |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | release clone, sign-off |
| Coverage, lines and branches | >= 90% | 99.64% and 99.48% | release clone, sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release clone, sign-off mutants |

## Targets and results of leine_acq

Sign-off figures come from the run with `--record` on the six-lane
release layout (run 44) unless the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.164 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.071 ns | sign-off slack |
| Cycles per candidate times lanes | <= 184,000 | 168,474 (28,079 x 6) | testbench workload run |
| Lanes | 4 to 8 | 6 | `runs/lane_sizing.rst` |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.402 ns | `make clock-report` |
| Clock skew, `clk`, every sink, macros included | <= 0.6 ns | 0.494 ns | `make clock-report` |
| Clock-pin slew at typical | <= 150 ps | 91 ps | sign-off clocks |
| Trunk nets on Metal4/Metal5 at double width | all | 346 of 346 | `runs/trunk_report.txt` |
| Outline | 1.6:1 | 1.60001:1 (die 2825.28 x 1765.79 um) | `make check` |
| Die area goal | 4.93 to 5.00 mm2 | 4.989 mm2 | sign-off placement |
| Spare cells and their ties | about 1.5 to 2% of placed instances | 2,120 (1,696 spares, 424 ties), 2.02% | `runs/spare_report.txt` |
| Largest distance from the rows to a spare island | <= 150 um | 146.4 um (bound 148.7 um) | `runs/spare_report.txt` |
| Spares within 100 um of `cfg_regs`, record push, `reg_port` | flip-flops and gates | 28 + 196, 10 + 65, 10 + 65 | `runs/spare_report.txt` |
| ID register, REVISION | 0 | 0x4C41_0006 read | testbench registers run |
| 1.2 netlist against release 1.0's | equal | equal | `runs/netlist_1.2.rst` |
| Synthesized cells | about 87,000 | 87,506 (84,289 counted) | sign-off size |
| Placed instances | about 105,000 | 105,170 | `runs/spare_report.txt` |
| Power, workload, func, slow corner | - | 145.8 mW | sign-off power |
| Register clock and scan shift | 40 ns | +19.1 ns shift setup | release clone, sign-off slack |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst data 0.681 ns) | release clone, sign-off electrical |
| Static IR drop per rail | <= 2.5% | 0.100% | release clone, sign-off ir |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | release clone, sign-off |
| Coverage, lines and branches | >= 90% | 99.55% and 99.30% | release clone, sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | release clone, sign-off mutants |

Both levels are held against release 1.1 in `runs/spares_1.2.rst`. The
setup slack of `leine_acq` fell by 39 ps and the skew of both levels rose,
by 110 and 40 ps, because the spare flip-flops are ungated sinks spread
over the whole die. The whole sign-off runs of the release, with DRC, LVS,
IR drop, coverage and mutants, are recorded in `runs/release_1.2.rst`.

The RTL is frozen at commit `a825c3a` with two later changes, the lane
define and the revision field (`doc/spec.rst`, section 14.1). The outlines
are fixed in `doc/spec.rst`, sections 10.1 and 16.1, and the spare cells
and the ECO stage are specified in section 17.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, OpenROAD, KLayout, Python 3 and Tcl, and the team tools
described in `tools/README.rst`. Build outputs go to `build/LEVEL/`, with
the long-life view shared in `build/view`.

The test command, which CI runs, is:

    make ci

It runs the model self-check and the long-life view with its limit check,
then for each level sign-off's function checks (lock, design, bench,
coverage, mutants), the flow at full size through detailed routing,
sign-off's early check on the placed design, the floorplan and scan check,
the scan shift and reset-value simulations, the route result check
against `signoff/pending`, the trunk and clock reports, the equivalence
check of the routed netlist against the RTL, and the hand-off views with
the check of their timing models. Each level also gets the check of its
netlist against the 1.2 SHA-256, the spare report's check and the check of
its routed DEF against the release SHA-256. The last line is
`N passed, N failed`. The ECO trial is not part of CI: it is run by
`make eco-trial eco-trial-signoff LEVEL=leine_acq8` and recorded in
`runs/eco_trial.rst`.

Every target below takes `LEVEL`:

| Target | What it does |
|---|---|
| `make view` | long-life Liberty per corner and the trunk rule, in `build/view` |
| `make synth` | synthesis of the RTL with the level's lane define |
| `make netlist-check` | the netlist against its release 1.2 SHA-256 |
| `make netlist-proof` | equivalence of the netlist with a released one, `RELEASED_NETLIST=path` |
| `make place` | floorplan, macros, pins, grid, scan chains, placement, floorplan check |
| `make finish` | clock tree, routing, fill, the ECO on the routed design, DEF, netlist, SPEF and GDS |
| `make eco` | the scripted ECO alone (slew, setup and hold repair on sign-off's extraction of the routed DEF, and tapered trunk nets routed again) |
| `make signoff` | every stage from a clean build, then the whole `signoff` run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode, manifest |
| `make views-check` | times every port through the Liberty models and through the netlist with its SPEF |
| `make pin-table` | the level's pin table of the integration notes, from the LEF |
| `make trunk-table` | the trunk report, copied to `runs/` |
| `make spare-report`, `make spare-table` | the spare cell report and its check, and its copy in `runs/` |
| `make def-check` | the routed DEF against its release 1.2 SHA-256 |
| `make eco-trial` | `leine_acq8` only: the trial patch applied to a copy, synthesized, mapped onto spares by the metal-only ECO stage, and proved equal to the patched RTL |
| `make eco-trial-signoff` | the trial's sign-off checks (frozen, equiv, rtl, bench, gatesim, routing, antenna, drc, lvs, slack) |
| `make timing-record` | worst paths by group, exceptions and clock spread of a sign-off run |
| `make power-corners` | power by corner and mode on a sign-off run |
| `make model` | replays the test cases through the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the sine table generator |
| `tests/` | test cases (`cases/`, generated), model self-check, netlist check benches |
| `constraints/` | SDC by clock and interface, with `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `designs/` | design description of the derivative |
| `view/` | long-life view generator |
| `flow/` | layout stages |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration of each level and of the ECO trial, locked limits, open items |
| `eco/` | metal-only fixes as patch folders, and the trial patch |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

The release 1.2 layouts of both levels were checked by sign-off runs with
`--record` (timing, power, placement, routing), by the spare reports, the
trunk and clock reports, and by the proofs of the 1.2 netlists against the
released ones. The whole `signoff` runs, `make signoff` with the project's
own checks, and the `--release` runs of both levels are those of the
clean clone of the release commit (`runs/release_1.2.rst`). The kit's
extra DRC rules (`-D decks=extra --only drc`) had not finished on the
derivative's release layout when the release landed, and were not run on
the six-lane one, so they stand unchecked on the 1.2 layouts.

Not run: ATPG (the scan check is a shift test), IR drop at other corners
than slow and in shift, a shift simulation for power (the shift power is
an estimate), the typical timing models against the netlist, the
abstract in a chip-level router, and a metal fix of the six-lane level
(the trial runs on `leine_acq8` only). The base carries no metal fill,
which is left to the chip.

## Open items

No sign-off item is open (`signoff/pending` is empty). The weaknesses on
record are the mutant survivors that no port shows (`runs/mutants_first.rst`,
`runs/mutants_second.rst` and, for the derivative,
`runs/leine_acq8_closure.rst`; reasons by reading, not proved), the limits
of the hand-off views given in `doc/integration.rst`, the IR drop,
which is fed from the block's own pins and must be shared with the chip,
the spare coverage of the six-lane level, whose sampled bound of
148.7 um leaves 1.3 um below the 150 um limit, and the kit's extra DRC
rules, not yet run to the end on the 1.2 layouts.
