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

This is release 1.3 of the block: revision 1 of both levels, a metal fix
of the release 1.2 layouts that lets software stop the records of any of
the four channels. `CHMASK` at address 0x09 holds one bit per channel tag,
and a candidate of a masked channel ends as one below threshold, with no
record and no wait for queue space (`doc/interface.rst`, section 7.6).
ID reads 0x4C41_0106 on `leine_acq` and 0x4C41_0108 on `leine_acq8`.
Only the masks of Metal1 to Metal4 and Via1 to Via3 change, and every cell
of the base keeps its master and place.

The change is the patch folder `eco/chmask` (`eco/README.rst`): patches of
the RTL and testbench that make applies to a copy, and one map per level
that the metal-only ECO stage (`flow/eco_metal.tcl`) applies to the
level's 1.2 database, which make rebuilds from `rtl/` and `flow/` and
holds to its 1.2 DEF SHA-256. `make rev1 LEVEL=...` builds revision 1 and
proves its netlist equal to the patched RTL, and its sign-off
configuration is `signoff/LEVEL_rev1.toml`, whose `[frozen]` table holds
the cells, pins, outline and the layers Via4 to TopMetal2 to the base.
`rtl/`, `tb/` and `flow/` keep the state of the 1.2 base, which stays
buildable and signed off, and `make signoff LEVEL=...` builds and checks
the base and then revision 1. The picture above marks the spare cells
(red) of the derivative's 1.2 base, and `doc/images/leine_acq_routed.png`
those of the six-lane level.

Release 1.3 is commit `240d694`. Later commits hold records, documents,
the check of the revision-1 DEFs against their SHA-256 and the analyses
of the reset race and of the rerouted nets, and change no build output.
From a clean clone of `240d694`, both bases rebuilt to their 1.2 DEF sums
and both revisions to the DEFs of `runs/LEVEL_1.3_rev1_def.sha256`, and
the release runs gave `SIGNOFF PASS leine_acq8_rev1: 31 passed`,
`SIGNOFF PASS leine_acq_rev1: 31 passed`, `SIGNOFF PASS leine_acq8: 30
passed` and `SIGNOFF PASS leine_acq: 30 passed`. From a clean clone of
`2dd37f4`, `make signoff LEVEL=... SIGNOFF_FLAGS=--release` built and
checked base and revision 1 of each level in one call, with SIGNOFF PASS
in all four of its sign-off runs. The kit's extra DRC rules, 862
rules in runs of their own, found no marker on both 1.2 bases and both revision-1 layouts
(`runs/release_1.3.rst`, sections 3 and 4). CI passed on a clean checkout
of `2dd37f4` in 63 minutes. `signoff/pending` is empty.

The figures below name their runs. Revision-1 figures come from the whole
sign-off runs with `--record` on the layouts of commit `a3360fa` (runs 60
and 61 of `runs/index.rst`) and from `runs/rev1_1.3.rst`, and base figures
from release 1.2 (commit `00faf30`, `runs/release_1.2.rst`).

## Targets and results of leine_acq8

Each target of the specification is given against the measured results
of the derivative's 1.2 base and of its revision 1. Base figures come from
release 1.2 (run 43 and the release clone, `runs/release_1.2.rst`), and
revision-1 figures from the whole run with `--record` (run 60) unless the
last column names another source.

| Target | Limit | Base, release 1.2 | Revision 1 | Source of revision 1 |
|---|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.220 ns | +0.220 ns | sign-off run |
| Hold, every corner and mode | slack >= 0 | +0.072 ns | +0.072 ns | sign-off run |
| Lanes | 8 | 8 | 8 | sign-off run |
| Cycles per candidate | <= 23,000 | 21,039 (158 a 26.67 ms slot) | 21,039 | sign-off run |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.398 ns | 2.399 ns | `make rev1-checks` |
| Clock skew, `clk`, every sink, macros included | <= 0.6 ns | 0.413 ns | 0.413 ns | `make rev1-checks` |
| Clock-pin slew at typical | <= 150 ps | 94 ps | 94 ps | sign-off run |
| Trunk nets on Metal4/Metal5 at double width | all | 383 of 383 | 383 of 383 | `make rev1-checks` |
| Outline | 1.6:1 | 1.59996:1 (die 2958.24 x 1848.95 um) | unchanged, LEF byte-equal | `runs/rev1_1.3.rst` |
| Die area goal | 5.40 to 5.55 mm2 | 5.470 mm2 | 5.470 mm2 | sign-off run |
| Spare cells and their ties | about 1.5 to 2% of placed instances | 2,520 (2,016 spares, 504 ties), 1.96% | 53 used, 1,963 spares and 504 ties left | `make rev1-spare-table` |
| Largest distance from the rows to a spare island | <= 150 um | 136.9 um (bound 139.2 um) | 136.9 um (bound 139.2 um), over unused spares | `make rev1-spare-table` |
| Spares within 100 um of `cfg_regs`, record push, `reg_port` | flip-flops and gates | 37 + 232, 16 + 113, 10 + 65 | 33 + 204, 13 + 103, 10 + 56 unused | `make rev1-spare-table` |
| ID register, REVISION | 0 | 0x4C41_0008 read | 0x4C41_0108 read (patched testbench) | bench, patched copy |
| Netlist proof | equal | equal | revision-1 netlist equal to the patched RTL | `make rev1` |
| Synthesized cells | about 105,000 (ceiling 210,000) | 108,086 (103,539 counted) | 107,699 (patched RTL, for the proof) | `make rev1` |
| Placed instances | about 128,000 | 128,704 | 128,704, no instance added or removed | sign-off run |
| Power, workload, func, slow corner | - | 193.3 mW | 193.3 mW | sign-off run |
| Register clock and scan shift | 40 ns | +19.1 ns shift setup | +19.0 ns shift setup | sign-off run |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst clock pin 0.266 ns) | met (worst clock pin 0.266 ns) | sign-off run |
| Static IR drop per rail | <= 2.5% | 0.074% | 0.074% | sign-off run |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | clean | sign-off run |
| Coverage, lines and branches | >= 90% | 99.64% and 99.48% | 99.64% and 99.48% | sign-off run |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off run |

## Targets and results of leine_acq

Base figures come from release 1.2 (run 44 and the release clone), and
revision-1 figures from the whole run with `--record` (run 61) unless the
last column names another source.

| Target | Limit | Base, release 1.2 | Revision 1 | Source of revision 1 |
|---|---|---|---|---|
| Core clock, setup at slow corner with OCV and aging | 8.0 ns, slack >= 0 | +0.164 ns | +0.164 ns | sign-off run |
| Hold, every corner and mode | slack >= 0 | +0.071 ns | +0.070 ns | sign-off run |
| Cycles per candidate times lanes | <= 184,000 | 168,474 (28,079 x 6) | 168,474 (28,079 x 6) | sign-off run |
| Lanes | 4 to 8 | 6 | 6 | sign-off run |
| Clock insertion delay, `clk`, latest sink | <= 3.0 ns | 2.402 ns | 2.402 ns | `make rev1-checks` |
| Clock skew, `clk`, every sink, macros included | <= 0.6 ns | 0.494 ns | 0.493 ns | `make rev1-checks` |
| Clock-pin slew at typical | <= 150 ps | 91 ps | 91 ps | sign-off run |
| Trunk nets on Metal4/Metal5 at double width | all | 346 of 346 | 346 of 346 | `make rev1-checks` |
| Outline | 1.6:1 | 1.60001:1 (die 2825.28 x 1765.79 um) | unchanged, LEF byte-equal | `runs/rev1_1.3.rst` |
| Die area goal | 4.93 to 5.00 mm2 | 4.989 mm2 | 4.989 mm2 | sign-off run |
| Spare cells and their ties | about 1.5 to 2% of placed instances | 2,120 (1,696 spares, 424 ties), 2.02% | 43 used, 1,653 spares and 424 ties left | `make rev1-spare-table` |
| Largest distance from the rows to a spare island | <= 150 um | 146.4 um (bound 148.7 um) | 146.1 um (bound 148.4 um), over unused spares | `make rev1-spare-table` |
| Spares within 100 um of `cfg_regs`, record push, `reg_port` | flip-flops and gates | 28 + 196, 10 + 65, 10 + 65 | 24 + 171, 7 + 55, 8 + 58 unused | `make rev1-spare-table` |
| ID register, REVISION | 0 | 0x4C41_0006 read | 0x4C41_0106 read (patched testbench) | bench, patched copy |
| Netlist proof | equal | equal | revision-1 netlist equal to the patched RTL | `make rev1` |
| Synthesized cells | about 87,000 | 87,506 (84,289 counted) | 87,631 (patched RTL, for the proof) | `make rev1` |
| Placed instances | about 105,000 | 105,170 | 105,170, no instance added or removed | sign-off run |
| Power, workload, func, slow corner | - | 145.8 mW | 145.8 mW | sign-off run |
| Register clock and scan shift | 40 ns | +19.1 ns shift setup | +19.1 ns shift setup | sign-off run |
| Maximum transition, data / clock | 0.8 / 0.4 ns | met (worst data 0.681 ns) | met (worst data 0.764 ns) | sign-off run |
| Static IR drop per rail | <= 2.5% | 0.100% | 0.100% | sign-off run |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | clean | sign-off run |
| Coverage, lines and branches | >= 90% | 99.55% and 99.30% | 99.56% and 99.31% | sign-off run |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off run |

Revision 1 is held against its base in `runs/rev1_1.3.rst`, section 9.
Every figure stays within run-to-run noise but the wire length, which grew
by 12 to 14 mm with the new nets, and the worst data transition of
`leine_acq`, 0.764 ns at the copy of the candidate's channel register,
36 ps under the limit. The layer-difference reports
(`runs/layer_diff.txt`, `runs/layer_diff_leine_acq8.txt`, generated by
`make layer-diff`) find Metal1 to Metal4 and Via1 to Via3 changed and
every other layer equal to the base. The register reset race of the
specification, section 18.2, was timed on both revision-1 layouts
(`make reset-race`, `runs/reset_race_1.3.rst`): the abort is taken at or
before the edge of the mask clear, with at least 97 ps to spare on
`leine_acq` and 190 ps on `leine_acq8`, so no record of a masked channel
follows a register reset.

The RTL is frozen at commit `a825c3a` with two later changes, the lane
define and the revision field (`doc/spec.rst`, section 14.1). The outlines
are fixed in `doc/spec.rst`, sections 10.1 and 16.1, the spare cells and
the ECO stage are specified in section 17, and revision 1 in section 18.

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
its routed DEF against the release SHA-256, and revision 1 is built and
proved (`make rev1`), with the spare report's revision mode, the layer
difference against the base and the check of its DEF against the release
1.3 SHA-256. The checks of the layer difference on damaged
copies and of the DEF comparison on damaged DEFs run once. The last line is `N passed, N failed`. The sign-off runs
of revision 1 are not part of CI: they are run by `make signoff` and
`make rev1-signoff` and recorded in `runs/rev1_1.3.rst`. The ECO trial of
release 1.2 is run by `make eco-trial eco-trial-signoff LEVEL=leine_acq8`
(`runs/eco_trial.rst`); since release 1.3 the stage routes it on Metal2 to
Metal4, so a rebuild no longer gives the layout of that record.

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
| `make signoff` | every stage from a clean build, the whole `signoff` run and the project's own checks, then the same for revision 1; `SIGNOFF_FLAGS=--release` passes the flag to both runs |
| `make views` | hand-off views: GDS, LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode, manifest |
| `make views-check` | times every port through the Liberty models and through the netlist with its SPEF |
| `make pin-table` | the level's pin table of the integration notes, from the LEF |
| `make trunk-table` | the trunk report, copied to `runs/` |
| `make spare-report`, `make spare-table` | the spare cell report and its check, and its copy in `runs/` |
| `make def-check` | the routed DEF against its release 1.2 SHA-256 |
| `make rev1` | revision 1: the channel mask patches applied to a copy, synthesized, mapped onto spares of the level's base by the metal-only ECO stage, and proved equal to the patched RTL |
| `make rev1-checks` | trunk and clock reports, scan shift and reset-value simulations, the spare report's revision mode, the layer difference and the register reset race of revision 1 |
| `make reset-race` | the register reset race between the mask clear and the abort, timed on the revision's extraction (`runs/reset_race_LEVEL.txt`) |
| `make wire-diff` | the nets whose routed DEF differs between base and revision 1, against the ECO stage's count (`runs/wire_diff_LEVEL.txt`) |
| `make rev1-signoff`, `make rev1-views` | the whole `signoff` run of `signoff/LEVEL_rev1.toml`, and the views of revision 1 with their check |
| `make rev1-spare-table`, `make layer-diff` | the copies of the revision's spare report and layer difference in `runs/` |
| `make rev1-def-check` | the revision's routed DEF against its release 1.3 SHA-256 |
| `make picture` | the README picture of the level, with the spare cells marked |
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
| `signoff/` | sign-off configuration of each level, its revision 1 and the ECO trial, locked limits, open items |
| `eco/` | metal-only fixes as patch folders: `chmask` (revision 1) and the trial of release 1.2 |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

Revision 1 of both levels was checked in the work tree by the whole
`signoff` runs of `signoff/LEVEL_rev1.toml` with `--record` (SIGNOFF PASS,
30 passed, on each), by `make rev1` (stage and proof), `make rev1-checks`
(trunk and clock reports, scan shift and reset-value simulations, the
spare report's revision mode, the layer difference) and `make rev1-views`
(views check, 1,720 rows and no miss on each), all recorded in
`runs/rev1_1.3.rst`, with the runs of the clean clone in
`runs/release_1.3.rst`. A map with two spare inputs swapped failed the
proof, and a map that leaves a used spare on its tie failed the spare
report's revision mode.

The kit's extra DRC rules (`-D decks=extra --only drc`) ran in runs of
their own on both 1.2 bases and both revision-1 layouts, with no marker
(`runs/release_1.3.rst`, section 4). They ran in the work tree on the DEFs
that the clones rebuilt byte for byte, and did not check density.

Not run: ATPG (the scan check is a shift test), IR drop at other corners
than slow and in shift, a shift simulation for power (the shift power is
an estimate), the typical timing models against the netlist, and the
abstract in a chip-level router. The base carries no metal fill, which is
left to the chip.

## Open items

No sign-off item is open (`signoff/pending` is empty). The weaknesses on
record are the mutant survivors that no port shows (`runs/mutants_first.rst`,
`runs/mutants_second.rst`, `runs/leine_acq8_closure.rst` and, for the
patch, `runs/rev1_1.3.rst`; reasons by reading, not proved), the limits
of the hand-off views given in `doc/integration.rst`, the IR drop, which
is fed from the block's own pins and must be shared with the chip, the
spare coverage of the six-lane level, whose sampled bound of 148.4 um over
the unused spares leaves 1.6 um below the 150 um limit, the worst data
transition of revision 1 of `leine_acq` (0.764 ns against 0.8 ns), and the
ECO stage's own count of rerouted nets, which compares each net's length,
segment count and bounding box and so missed one net whose jog moved
inside its box (`runs/wire_diff_leine_acq.txt`).
