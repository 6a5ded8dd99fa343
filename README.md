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

The picture marks the spare cells (red) of the release 2.1 layout of
`leine_acq8`, with its islands on the hexagonal grid, and
`doc/images/leine_acq_routed.png` those of the six-lane level (`make
picture`, layouts of commit `43680c1`).

The latest release is 2.1 (commit `5e3e4e1`), revision B of both levels.
Revision B is a new base of all layers for the second mask set of the
receiver ASIC, a drop-in for revision 1 with the same function, register
map, ports, outline, pins, clocks, modes and limits (`doc/spec.rst`,
section 19). It carries the channel record mask of revision 1 in its RTL:
`CHMASK` at 0x09 holds one bit per channel tag, and a candidate of a
masked channel ends as one below threshold (`doc/interface.rst`, section
7.6). Fourteen clock gates in the RTL stop the peak detector's scan
control and record queue, the crossbar, the banks' product stages, the
sequencer's counters and the register file while they hold still. ID
reads 0x4C41_0106 on `leine_acq` and 0x4C41_0108 on `leine_acq8`, as on
revision 1, and the chip tells the two mask sets apart by its own ID code
(`doc/integration.rst`, section 8.2).

In `clk` both resets pass through synchronizers that assert as well as
release at `clk` edges, and every register in `clk` takes them through
its D input, so the engine, the register file and the register bridge
take a reset at one edge (`doc/spec.rst`, section 6). `s_ready` and
`d_valid` fall with `rst_n` at once, and an UPDATE pending over a core
reset is copied when the core leaves reset. `make reset-domains` fails
on any register whose data inputs an asynchronously asserted reset can
change inside a cycle.

Release 2.0 (commit `ee9aaea`) asserted both resets asynchronously in
`clk` and is built from that commit; rtl/ and flow/ now give the layouts
of release 2.1. The ECO trial mapped onto revision B (`eco/`,
`signoff/leine_acq8_trial.toml`, `make eco-trial`, `make
eco-trial-signoff`) works on the release 2.0 base of `leine_acq8` and
runs at commit `ee9aaea`; it is outside the build and CI. Releases 1.2
and 1.3 (revision A and its metal fix, revision 1) are built from their
release commit `240d694`, because rtl/ and tb/ describe revision B and
the locked testbench is revision 1's, which the 1.2 base does not pass.
`make rev-a LEVEL=...` exports `240d694` into `build/revision_a/LEVEL`,
rebuilds the level's 1.2 base and revision 1 there, checks both routed
DEFs against the SHA-256 of their release records and writes revision
1's abstract for `make lef-compare` (`runs/revision_a.rst`). The sign-off
of releases 1.2, 1.3 and 2.0 stands as recorded in `runs/release_1.2.rst`,
`runs/release_1.3.rst` and `runs/release_2.0.rst` and is not run again.

## Release 2.1

Release 2.1 is commit `5e3e4e1`. Both levels passed the whole sign-off run
with `--record` (runs 92 and 93 of `runs/index.rst`) on the layouts of
commit `43680c1`, and `make signoff SIGNOFF_FLAGS=--release` in clean
clones of `bf45532`, which rebuilt every stage, ran the whole `--release`
run and the project's checks (runs 94 and 95). Both clones rebuilt the
routed DEFs byte for byte (SHA-256 in `runs/LEVEL_2.1_def.sha256`). Both
commands stopped once at the idle power check, whose breakdown had no line
for tie cells without a load; `5e3e4e1` gives them one, and the idle
power, views and views check ran again in the clones at that commit. The
record is `runs/release_2.1.rst`; later commits hold only records and
documents. The power targets are missed and open.

The table of each level gives the targets and limits against the figures
of release 2.0 (runs 81 to 84, `runs/release_2.0.rst`) and of release
2.1. The release 2.1 figures come from the runs with `--record` and the
project's checks of the same DEF files, and the idle power from the
release runs' own checks.

Table of `leine_acq8` (eight lanes):

| Figure | Target or limit | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS, 29 passed (run 81, `--record`); `--release`: PASS, 30 passed (run 83) | PASS, 29 passed (run 92, `--record`); `--release`: PASS, 30 passed (run 94) |
| Workload power, slow corner, func | <= 183.6 mW | 188.237 mW | 187.521 mW, **missed** |
| Idle power, slow corner, func | <= 11.300 mW | 17.623 mW | 17.773 mW, **missed** |
| Setup slack, slow corner, OCV and aging | >= 0 | +0.209 ns | +0.208 ns |
| Hold slack, every corner and mode | >= 0 | +0.027 ns | +0.067 ns |
| Cycles per candidate | <= 23,000 | 21,039 | 21,039 |
| Clock insertion delay / skew, `clk`, every sink | <= 3.0 / 0.6 ns | 2.524 / 0.431 ns | 2.511 / 0.489 ns |
| Trunk nets at double width | all | 433 of 433 | 567 of 567 |
| Spare bound, 5 um in hand | <= 145 um | 139.5 um | 139.9 um |
| Spares and ties, share of placed instances | about 1.5 to 2% | 1.94% | 1.91% |
| Registers that a reset reaches inside a cycle (`make reset-domains`) | none | 3,299 (netlist of `c92f543`) | none |
| Reset paths from the `clk` synchronizers, worst slack (`make reset-race`) | > 0 | - | +141 ps |
| Static IR drop | <= 2.5% | 0.086% | 0.078% |
| Placed instances | about 128,000 | 131,056 | 132,739 |
| Coverage, lines and branches | >= 90% | 99.65%, 99.49% | 99.66%, 99.50% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 16 | 28, 19 |
| Gate proof against revision 1 | EQUIVALENT | EQUIVALENT, both jobs | NOT-EQUIVALENT, **open**: gated registers take a reset one edge after revision 1's |
| Lockstep against revision 1, 3 x 10^6 cycles | no difference | no difference, 77 candidates | mismatch 3 cycles into a reset, **open**: as for the proof |

Table of `leine_acq` (six lanes):

| Figure | Target or limit | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS, 29 passed (run 82, `--record`); `--release`: PASS, 30 passed (run 84) | PASS, 29 passed (run 93, `--record`); `--release`: PASS, 30 passed (run 95) |
| Workload power, slow corner, func | <= 135.6 mW | 139.944 mW | 139.293 mW, **missed** |
| Idle power, slow corner, func | <= 11.010 mW | 17.256 mW | 17.018 mW, **missed** |
| Setup slack, slow corner, OCV and aging | >= 0 | +0.166 ns | +0.195 ns |
| Hold slack, every corner and mode | >= 0 | +0.074 ns | +0.074 ns |
| Cycles per candidate | lanes x cycles <= 184,000 | 28,079 | 28,079 |
| Clock insertion delay / skew, `clk`, every sink | <= 3.0 / 0.6 ns | 2.456 / 0.503 ns | 2.466 / 0.536 ns |
| Trunk nets at double width | all | 404 of 404 | 506 of 506 |
| Spare bound, 5 um in hand | <= 145 um | 139.7 um | 139.7 um |
| Spares and ties, share of placed instances | about 1.5 to 2% | 2.40% | 2.38% |
| Registers that a reset reaches inside a cycle (`make reset-domains`) | none | 3,267 (netlist of `c92f543`) | none |
| Reset paths from the `clk` synchronizers, worst slack (`make reset-race`) | > 0 | - | +119 ps |
| Static IR drop | <= 2.5% | 0.095% | 0.084% |
| Placed instances | about 105,000 | 106,548 | 107,486 |
| Coverage, lines and branches | >= 90% | 99.57%, 99.33% | 99.57%, 99.33% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26, 16 | 28, 19 |
| Gate proof against revision 1 | EQUIVALENT | EQUIVALENT, both jobs | NOT-EQUIVALENT, **open**: as for `leine_acq8` |
| Lockstep against revision 1, 3 x 10^6 cycles | no difference | no difference, 50 candidates | mismatch 3 cycles into a reset, **open**: as for the proof |

The power targets are not met. The gates remove what the rule lets them
remove (`runs/gates_rev_b.rst`, section 4): at idle most of what is left
is the ungated clock of the banks' capture flip-flops and sums, the peak
detector's scan pipeline that loads from them, the shared tree, the
spares and the register port. A gate on the capture flip-flops or on what
follows them could not be proved against revision 1 register by
register, because the equivalence checker compares the macros only at
their pins.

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
full size through detailed routing, the reset domain check of the
synthesized netlist, sign-off's early check on the placed design, the
floorplan and scan check, the scan shift and reset-value
simulations, the route result check against `signoff/pending`, the trunk,
clock and spare reports, the equivalence check of the routed netlist
against the RTL, the reset paths of the `clk` synchronizers, and the hand-off views with the
check of their timing models. The idle bench with its count of gated
clock edges runs on each routed level beside the other steps. The checks
of the layer difference on damaged copies and of the DEF comparison on
damaged DEFs run once, and so does the reset domain check on the RTL with
the register reset asserted asynchronously in `clk`, which must fail. The last line is `N passed, N failed`. The whole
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
| `make rev-a` | releases 1.2 and 1.3: `240d694` exported, the 1.2 base and revision 1 rebuilt and checked against their DEF SHA-256, and revision 1's abstract written |
| `make lef-compare` | revision B's abstract against revision 1's: outline, every pin and its shapes |
| `make gate-proof`, `make gate-proof-fault` | the synthesized netlist proved equal to revision 1's RTL with each clock gate read as a load enable, and the same on a copy with a gate enable that misses an edge, which must fail |
| `make views`, `make views-check` | hand-off views (GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC, manifest) and the check of their timing models |
| `make pin-table` | the level's pin table of the integration notes, from the LEF |
| `make trunk-report`, `make trunk-table` | the trunk report, and its copy in `runs/` |
| `make clock-report` | insertion delay and skew of every clock sink, macros included |
| `make spare-report`, `make spare-table` | the spare cell report and its check, and its copy in `runs/` |
| `make reset-domains`, `make reset-domains-fault` | every register, clock gate and macro of the synthesized netlist whose data inputs an asynchronously asserted reset reaches, or a `clk` reset through a clear pin, and the same on the RTL with the register reset asserted asynchronously in `clk`, which must fail |
| `make reset-race` | setup and hold of every path from the two `clk` reset synchronizers, and of the register reset's paths to the abort and to `CHMASK`, on sign-off's extraction of the routed DEF (`runs/reset_race_LEVEL.txt`) |
| `make idle-sim` | the idle bench on the routed netlist, with the gated clock edge count and the activity of the idle window |
| `make idle-edges-fault` | the idle bench on a copy with one gate tied open (`IDLE_FAULT_GATE`), which must fail |
| `make power-idle` | idle power per instance on the level's sign-off run (`SIGNOFF_OUT`), with the breakdown by unit and kind |
| `make power-breakdown` | power by unit and kind of any per-instance table (`POWER_TABLE`) |
| `make picture` | the README picture of the level, with the spare cells marked |
| `make eco-trial`, `make eco-trial-signoff` | `leine_acq8` only, at commit `ee9aaea`: the ECO trial on the release 2.0 base and its sign-off checks |
| `make eco-spare-report`, `make layer-diff`, `make wire-diff` | the checks of an ECO build (`eco/README.rst`) |
| `make timing-record`, `make power-corners`, `make aged-timing` | worst paths, exceptions and clock spread, power by corner and mode, and aged timing of a sign-off run |
| `make model` | replays the test cases through the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench, equal to the locked one |
| `model/` | bit-exact reference model and the sine table generator |
| `tests/` | test cases (`cases/`, generated), model self-check, netlist benches (scan shift, reset values, idle), the lockstep bench against revision 1 (`lockstep/`), the gate proof's hints (`gate_proof/`), damaged inputs for the checks (`faults/`) |
| `constraints/` | SDC by clock and interface, with `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `designs/` | design description of the derivative |
| `view/` | long-life view generator |
| `flow/` | layout stages |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration of each level and of the ECO trial, locked limits, open items |
| `eco/` | metal-only fixes as patch folders: the trial, mapped onto the release 2.0 base of revision B |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

On release 2.1, each level passed the whole sign-off run with `--record`
(runs 92 and 93) and `make signoff SIGNOFF_FLAGS=--release` as one command
in a clean clone (runs 94 and 95), which rebuilt both routed DEFs byte for
byte and ran the project's checks (`runs/release_2.1.rst`). The project's
checks of both routed layouts passed: trunk, clock and spare reports, the
reset domain check, the reset paths of the `clk` synchronizers, the routed
netlist's proof, scan shift and reset-value simulations, route check, aged
timing, timing record, power by corner and mode, idle simulation and idle
power, and the views and their check. `make gate-proof` and `make
lockstep` against revision 1 ran and failed (open items). The reset domain
check was seen to fail on the release 2.0 netlists and on the RTL with the
register reset asserted asynchronously in `clk` (`make
reset-domains-fault`), and `make reset-race` with the `clk` period cut to
3 ns (a path missed by 1,434 ps).

Not run on release 2.1: the abstract against revision 1's (`make
lef-compare`, which needs `make rev-a`; the pins and outline come from the
same scripts as in release 2.0), the kit's extra DRC rules, the third
attempt on the power targets, a timed simulation of the routed netlist
that steps a reset across a `clk` cycle, and CI on a clean checkout before
landing. The lockstep and gate proof targets are not in CI, because they
need the history of the release commit `240d694`. Not run at all: ATPG
(the scan check is a shift test), IR drop at other corners than slow and
in shift, a shift simulation for power, the typical timing models against
the netlist, and the abstract in a chip-level router. The base carries no
metal fill, which is left to the chip.

## Open items

The open items are listed in `signoff/pending`; no sign-off check of
either level is open.

- All four power targets are missed (tables above, `runs/gates_rev_b.rst`,
  section 4.3). Two attempts were made and measured; the third was not.
- `make gate-proof` and `make lockstep` against revision 1 fail on
  release 2.1 (`runs/release_2.1.rst`, section 9). Registers behind
  revision B's clock gates take a `clk` reset at the edge after the
  others, because the gates open in reset, while revision 1 has no such
  gates. The lockstep bench compares those registers in every cycle and
  drives reset pulses from 1 ns, below the 80 ns minimum, and the proof
  leaves the reset pins free, so both see that difference. The enable
  form of revision 1 and the proof's hint script also predate registers
  reset through D. With the reference given revision B's `clk` resets,
  the lockstep planted fault was still found at cycle 29,585. The bench,
  the proof's setup and the hints are to be brought to the new reset;
  until then `make gate-proof-fault` and `make lockstep-fault` see the
  reset difference whatever fault is planted. On release 2.0 the proof
  passed, and `make gate-proof-fault` ended INCONCLUSIVE.
- The ECO trial's own equivalence step (`make eco-trial`, at commit
  `ee9aaea`) ends INCONCLUSIVE on the release 2.0 base, most likely
  because the rebuilt register sits behind the register file's write
  gate in the RTL and on `clk` on the spares. The ECO stage cannot lower
  a revision bit through its revision command, and its spare use file
  misses a lowered bit.
- The six-lane level's spares and ties are 2.38% of its placed
  instances, above the planned 1.5 to 2%.
- Three mutants survive on both levels: `bridge_rst_n` stuck at 1, the
  capture condition of `u_peak.mask_channel` stuck at 0, and the control
  mutant that inverts `u_loader.complete_window` in the load of
  `window_channel`. The first keeps the bridge out of reset, which the
  testbench does not see because a register reset resets the register
  file through D as well and the port replays held requests (interface,
  section 10.4); no test for it was added. The older survivors that no
  port shows are in `runs/mutants_first.rst`, `runs/mutants_second.rst`
  and `runs/leine_acq8_closure.rst` (reasons by reading, not proved).
- Nine (`leine_acq`) and eight (`leine_acq8`) tie cells of the split tie
  nets drive nets with no load, because scan stitching moves their loads
  to the chains after the split. They draw leakage only, and the power
  breakdown names them; removing them changes the layout.
- The ECO stage needed all three of its passes on `leine_acq` (12, then
  3, then 0 pins over their slew limit), so a layout that needs a fourth
  stops the stage.
- `reg_port`'s holding registers are allowed in the reset domain check
  by a reason, not by a proof.
- The limits of the hand-off views are given in `doc/integration.rst`,
  and the IR drop is fed from the block's own pins and must be shared
  with the chip.
