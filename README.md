# Leine-ACQ

Leine-ACQ is the burst acquisition engine of a LEO AIS/VDES receiver. It
takes candidate windows of 256 complex samples from the channelizer, searches
each one over 4,096 hypotheses of timing offset, frequency bin and Doppler
rate with six dechirp-and-correlate lanes, and sends the strongest hypothesis
as a 64-bit detection record. It is one flat level, `leine_acq`, in IHP
SG13G2 at 125 MHz, with 12 two-port SRAM macros, closed on a long-life view
of the kit (6% aging derate, tighter transition limits, double-width clock
trunks).

![Routed layout](doc/images/leine_acq_routed.png)

This is release 1.0 of the block, commit `5b39289`. Its layout is that of
the flow at commit `e43ce20` on the fixed outline of 2825.28 x 1765.79 um.
A whole `signoff` run of commit `905a3f1` on it gave
`SIGNOFF PASS leine_acq: 30 passed` (run record `runs/closure.rst`, run 7).
From a clean clone of the release commit, `make signoff` and
`signoff run signoff/leine_acq.toml --release` both gave
`SIGNOFF PASS leine_acq: 29 passed` with the same figures, since the lock
check had no locked limits to compare there, and every project check
passed (`runs/release.rst`). `signoff/pending` is empty. Sign-off's timing
is flat, since the block is one level.

## Targets and results

The table gives each target of the specification against the measured
result of that run. Sign-off figures come from the whole run, whose
figures `runs/signoff.csv` records, and the others name their script.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.200 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.051 ns | sign-off slack |
| Register clock and scan shift | 40 ns | +18.7 ns shift setup | sign-off slack |
| Aged timing, 1.113 late cell derate in force | slack >= 0 | +0.200 / +0.051 ns | `make aged-timing` |
| Cycles per candidate times lanes | <= 184,000 | 168,474 (28,079 x 6) | testbench workload run |
| Lanes | 4 to 8 | 6 | `runs/lane_sizing.rst` |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.397 ns (sign-off mean 2.226 ns) | `make clock-report` |
| Clock skew, `clk`, macros included | <= 0.6 ns | 0.432 ns | `make clock-report` |
| Clock-pin slew at typical | <= 150 ps | 84 ps | sign-off clocks |
| Trunk nets on Metal4/Metal5 at double width | all | 373 of 373 | `runs/trunk_report.txt` |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst data 0.755 ns) | sign-off electrical |
| Static IR drop per rail | <= 2.5% | 0.076% | sign-off ir |
| Outline | 1.6:1 | 1.60001:1 (die 2825.28 x 1765.79 um) | `make check` |
| Die area goal | 4.93 to 5.00 mm2 | 4.989 mm2 | sign-off goals |
| Starting utilization | 62% | 62.0% | `make check` |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | sign-off |
| KLayout DRC with the kit's extra rules | clean | clean | `runs/closure.rst` |
| Coverage, lines and branches | >= 90% | 99.55% and 99.30% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (seed 2: 30, 18) | sign-off mutants |
| Placed instances | about 105,000 | 105,064 | sign-off placement |

Power on the workload run is 143 mW at the slow corner (SRAMs 34 mW); by
corner and mode it is given in `doc/integration.rst`. IR drop is fed from
the block's TopMetal2 pins, which is the boundary that a block has, so the
chip adds its own share of the 2.5%.

The RTL is frozen at commit `a825c3a` (`doc/spec.rst`, section 14.1), and
the outline is fixed in `doc/spec.rst`, section 10.1.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, OpenROAD, KLayout, Python 3 and Tcl, and the team tools
described in `tools/README.rst`. Build outputs go to `build/`.

The test command, which CI runs, is:

    make ci

It runs the model self-check, the long-life view and its limit check,
sign-off's function checks (lock, design, bench, coverage, mutants), the
flow at full size through detailed routing, sign-off's early check on the
placed design, the floorplan and scan check, the scan shift and reset-value
simulations, the route result check against `signoff/pending`, the trunk and
clock reports, the equivalence check of the routed netlist against the
RTL, and the hand-off views with the check of their timing models. Its
last line is `N passed, N failed`. On a clean clone of release 1.0 with an
empty home folder and four threads it gave `15 passed, 0 failed` in 12
minutes (`runs/release.rst`).

Other targets:

| Target | What it does |
|---|---|
| `make view` | long-life Liberty per corner and the trunk rule, in `build/view` |
| `make synth` | synthesis of the RTL |
| `make place` | floorplan, macros, pins, grid, scan chains, placement, floorplan check |
| `make finish` | clock tree, routing, fill, the ECO on the routed design, DEF, netlist, SPEF and GDS |
| `make eco` | the scripted ECO alone (slew, setup and hold repair on sign-off's extraction of the routed DEF) |
| `make signoff` | every stage from a clean build, then the whole `signoff` run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode, manifest |
| `make views-check` | times every port through the Liberty models and through the netlist with its SPEF |
| `make pin-table` | the pin table of the integration notes, from the LEF |
| `make trunk-table` | the trunk report, copied to `runs/trunk_report.txt` |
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
| `view/` | long-life view generator |
| `flow/` | layout stages |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

The whole `signoff` run of commit `905a3f1` passed every check on the
release layout, and the project's own checks pass on it: the floorplan and
scan check, the trunk and clock reports, the route check, equivalence of
the routed netlist, the scan shift and reset-value simulations, the aged
timing check, the timing record, the power by corner and the check of the
timing models against the netlist. The kit's extra DRC rules, which the
command leaves out of a release run at this size, were run once on the
release layout with `-D decks=extra --only drc` and found no marker.

Not run: ATPG (the scan check is a shift test), IR drop at other corners
than slow and in shift, a shift simulation for power (the shift power is
an estimate), the typical timing models against the netlist, and the
abstract in a chip-level router.

## Open items

No sign-off item is open (`signoff/pending` is empty). The weaknesses on
record are the mutant survivors that no port shows (`runs/mutants_first.rst`
and `runs/mutants_second.rst`, reasons by reading, not proved), the limits
of the hand-off views given in `doc/integration.rst`, and the IR drop,
which is fed from the block's own pins and must be shared with the chip.
