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

This is release 1.1 of the block. It adds `leine_acq8`, which
builds the eight lanes that the statement of work plans on an outline of
its own, 2958.24 x 1848.95 um, and takes a candidate in 21,039 cycles. The
lane count is the define `LEINE_ACQ_LANES`, 6 unless a level's design
description sets it, and the six-lane netlist is the same file as release
1.0's. The ECO now repairs on sign-off's own extraction, which moved the
layout of `leine_acq`, so that layout is signed off again as its 1.1
layout. Both levels build from one Makefile with `LEVEL=leine_acq` (the
default) or `LEVEL=leine_acq8`.

Whole `signoff` runs with `--record` on the release layouts gave
`SIGNOFF PASS leine_acq8: 29 passed` (layout of commit `6dbd56a`) and
`SIGNOFF PASS leine_acq: 29 passed` (layout of commit `f575802`,
the same as `6dbd56a`'s), and the project's own checks passed on both.
Release 1.1 is commit `cdbd16e`. From a clean clone of it, `make signoff`
gave `SIGNOFF PASS` with every project check passing at both levels, and
`signoff run signoff/leine_acq8.toml --release` gave
`SIGNOFF PASS leine_acq8: 30 passed` (`runs/release_1.1.rst`). Later
commits hold only its records and documents. `signoff/pending` is empty.

## Targets and results of leine_acq8

Each target of the specification is given against the measured result of
the derivative's release layout. Sign-off figures come from the whole run
on the layout of commit `6dbd56a` (run 34 of `runs/index.rst`), and the
others name their script, run on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.218 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.077 ns | sign-off slack |
| Register clock and scan shift | 40 ns | +18.8 ns shift setup | sign-off slack |
| Aged timing, 1.113 late cell derate in force | slack >= 0 | +0.218 / +0.077 ns | `make aged-timing` |
| Lanes | 8 | 8 | testbench workload run |
| Cycles per candidate | <= 23,000 | 21,039 (158 a 26.67 ms slot) | testbench workload run |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.381 ns (sign-off mean 2.117 ns) | `make clock-report` |
| Clock skew, `clk`, every sink, macros included | <= 0.6 ns | 0.373 ns | `make clock-report` |
| Clock spread over the flip-flops | - | 0.217 ns | `make timing-record` |
| Clock-pin slew at typical | <= 150 ps | 96 ps | sign-off clocks |
| Trunk nets on Metal4/Metal5 at double width | all | 406 of 406 | `runs/trunk_report_leine_acq8.txt` |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst data 0.677 ns) | sign-off electrical |
| Static IR drop per rail | <= 2.5% | 0.095% | sign-off ir |
| Outline | 1.6:1 | 1.59996:1 (die 2958.24 x 1848.95 um) | `make check` |
| Die area goal | 5.40 to 5.55 mm2 | 5.470 mm2 | sign-off goals |
| Starting utilization | 62% | 62.1% | `make check` |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | sign-off |
| KLayout DRC with the kit's extra rules | clean | clean, 862 rules, 0 markers | `runs/leine_acq8_closure.rst` |
| Coverage, lines and branches | >= 90% | 99.64% and 99.48% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Synthesized cells | about 105,000 (ceiling 210,000) | 107,495 (103,626 counted) | sign-off size |
| Placed instances | about 128,000 | 126,323 | sign-off placement |

Power on the workload run is 191.3 mW at the slow corner (SRAMs 59.8 mW),
and by corner and mode it is given in `doc/integration.rst`.

## Targets and results of leine_acq

The six-lane level keeps its release 1.0 netlist and outline. Its 1.1
layout differs from 1.0's only in the ECO, which now adds 920 cells
where it added 2,673 hold buffers. Sign-off figures come from the whole
run on the layout of commit `f575802`, and the others name their script,
run on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.203 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.064 ns | sign-off slack |
| Register clock and scan shift | 40 ns | +18.7 ns shift setup | sign-off slack |
| Aged timing, 1.113 late cell derate in force | slack >= 0 | +0.203 / +0.064 ns | `make aged-timing` |
| Cycles per candidate times lanes | <= 184,000 | 168,474 (28,079 x 6) | testbench workload run |
| Lanes | 4 to 8 | 6 | `runs/lane_sizing.rst` |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.526 ns (sign-off mean 2.226 ns) | `make clock-report` |
| Clock skew, `clk`, every sink, macros included | <= 0.6 ns | 0.384 ns | `make clock-report` |
| Clock-pin slew at typical | <= 150 ps | 83 ps | sign-off clocks |
| Trunk nets on Metal4/Metal5 at double width | all | 373 of 373 | `runs/trunk_report.txt` |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst data 0.685 ns) | sign-off electrical |
| Static IR drop per rail | <= 2.5% | 0.076% | sign-off ir |
| Outline | 1.6:1 | 1.60001:1 (die 2825.28 x 1765.79 um) | `make check` |
| Die area goal | 4.93 to 5.00 mm2 | 4.989 mm2 | sign-off goals |
| Starting utilization | 62% | 62.0% | `make check` |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | sign-off |
| KLayout DRC with the kit's extra rules | clean | clean, 862 rules, 0 markers | `runs/extraction.rst` |
| Coverage, lines and branches | >= 90% | 99.55% and 99.30% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Placed instances | about 105,000 | 103,311 | sign-off placement |

Power on the workload run is 143.0 mW (SRAMs 34.5 mW) at the slow corner, and by corner and
mode it is given in `doc/integration.rst`. IR drop of either level is fed
from the block's TopMetal2 pins, which is the boundary that a block has, so
the chip adds its own share of the 2.5%.

The RTL is frozen at commit `a825c3a` with one later change, the lane
define (`doc/spec.rst`, section 14.1). The outlines are fixed in
`doc/spec.rst`, sections 10.1 and 16.1.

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
the check of their timing models. It ends with the check that the
six-lane netlist keeps release 1.0's SHA-256, and its last line is
`N passed, N failed`. On a clean clone of release 1.1 with an empty home
folder and eight threads it gave `28 passed, 0 failed` in 32 minutes
(`runs/release_1.1.rst`).

Every target below takes `LEVEL`:

| Target | What it does |
|---|---|
| `make view` | long-life Liberty per corner and the trunk rule, in `build/view` |
| `make synth` | synthesis of the RTL with the level's lane define |
| `make netlist-check` | the six-lane netlist against release 1.0's SHA-256 |
| `make place` | floorplan, macros, pins, grid, scan chains, placement, floorplan check |
| `make finish` | clock tree, routing, fill, the ECO on the routed design, DEF, netlist, SPEF and GDS |
| `make eco` | the scripted ECO alone (slew, setup and hold repair on sign-off's extraction of the routed DEF, and tapered trunk nets routed again) |
| `make signoff` | every stage from a clean build, then the whole `signoff` run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode, manifest |
| `make views-check` | times every port through the Liberty models and through the netlist with its SPEF |
| `make pin-table` | the level's pin table of the integration notes, from the LEF |
| `make trunk-table` | the trunk report, copied to `runs/` |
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
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

On each level's release layout the whole `signoff` run passed every check,
and the project's own checks passed: the floorplan and scan check, the
trunk and clock reports, the route check, equivalence of the routed
netlist, the scan shift and reset-value simulations, the aged timing
check, the timing record, the power by corner, and the hand-off views with
the check of their timing models. The kit's extra DRC rules were run on
the derivative's release layout with `-D decks=extra --only drc`
and on the six-lane level's 1.1 layout in the same way
(`runs/leine_acq8_closure.rst`, `runs/extraction.rst`). Neither found a
marker.

Not run: ATPG (the scan check is a shift test), IR drop at other corners
than slow and in shift, a shift simulation for power (the shift power is
an estimate), the typical timing models against the netlist, and the
abstract in a chip-level router.

## Open items

No sign-off item is open (`signoff/pending` is empty). The weaknesses on
record are the mutant survivors that no port shows (`runs/mutants_first.rst`,
`runs/mutants_second.rst` and, for the derivative,
`runs/leine_acq8_closure.rst`; reasons by reading, not proved), the limits
of the hand-off views given in `doc/integration.rst`, and the IR drop,
which is fed from the block's own pins and must be shared with the chip.
