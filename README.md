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

The picture marks the spare cells (red) of the release 2.0 layout of
`leine_acq8`, with its islands on the hexagonal grid, and
`doc/images/leine_acq_routed.png` those of the six-lane level (`make
picture`, layouts of commit `c70c743`).

The latest release is 2.0 (commit `ee9aaea`), revision B of both levels.
Revision B is a new base of all layers for the second mask set of the
receiver ASIC, a drop-in for revision 1 with the same function, register
map, ports, outline, pins, clocks, modes and limits (`doc/spec.rst`,
section 19). It carries the channel record mask of revision 1 in its RTL:
`CHMASK` at 0x09 holds one bit per channel tag, and a candidate of a
masked channel ends as one below threshold (`doc/interface.rst`, section
7.6). The register reset clears `CHMASK` through its D input, one clock
after the abort of a running candidate. Fourteen clock gates in the RTL
stop the peak detector's scan control and record queue, the crossbar,
the banks' product stages, the sequencer's counters and the register
file while they hold still. ID reads 0x4C41_0106 on `leine_acq` and
0x4C41_0108 on `leine_acq8`, as on revision 1, and the chip tells the two
mask sets apart by its own ID code (`doc/integration.rst`, section 8.2).

Releases 1.2 and 1.3 (revision A and its metal fix, revision 1) are built
from their release commit `240d694`, because rtl/ and tb/ describe
revision B and the locked testbench is revision 1's, which the 1.2 base
does not pass. `make rev-a LEVEL=...` exports `240d694` into
`build/revision_a/LEVEL`, rebuilds the level's 1.2 base and revision 1
there, checks both routed DEFs against the SHA-256 of their release
records and writes revision 1's abstract for `make lef-compare`
(`runs/revision_a.rst`). The sign-off of releases 1.2 and 1.3 stands as
recorded in `runs/release_1.2.rst` and `runs/release_1.3.rst` and is not
run again.

## Release 2.0

Release 2.0 is commit `ee9aaea`. Both levels passed the whole sign-off
run with `--record` and the `--release` run with SIGNOFF PASS, on routed
DEF files that a clean clone rebuilt byte for byte (SHA-256 in
`runs/LEVEL_2.0_def.sha256`). The records of these runs are in
`runs/release_2.0.rst` and `runs/gates_rev_b.rst`; later commits hold
only records and documents. The gates were proved equal to revision 1,
register by register with each gate as a load enable (`make gate-proof`),
and checked by a lockstep simulation of both RTLs (`make lockstep`). The
power targets are missed and open.

The table of each level gives the targets and limits against the figures
of revision 1 (release 1.3, layouts rebuilt by `make rev-a`) and of
revision B. The revision-B figures come from the whole sign-off runs with
`--record` of commit `c70c743` (runs 81 and 82 of `runs/index.rst`) and
from the project's checks of the same DEF files, which the release runs
rebuilt byte for byte (`runs/release_2.0.rst`). The revision-1 figures
come from runs 60 and 61 and `runs/power_rev1.rst`.

Table of `leine_acq8` (eight lanes):

| Figure | Target or limit | Revision 1 (release 1.3) | Revision B (release 2.0) |
|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS, 30 passed (run 60) | PASS, 29 passed (run 81, `--record`); `--release`: PASS, 30 passed (run 83) |
| Workload power, slow corner, func | <= 183.6 mW | 193.283 mW | 188.237 mW, **missed** |
| Idle power, slow corner, func | <= 11.300 mW | 32.287 mW | 17.623 mW, **missed** |
| Setup slack, slow corner, OCV and aging | >= 0 | +0.220 ns | +0.209 ns |
| Hold slack, every corner and mode | >= 0 | +0.072 ns | +0.027 ns (gating check of the loader's gate from `s_valid`, fast corner) |
| Cycles per candidate | <= 23,000 | 21,039 | 21,039 |
| Clock insertion delay / skew, `clk`, every sink | <= 3.0 / 0.6 ns | 2.399 / 0.413 ns | 2.524 / 0.431 ns |
| Trunk nets at double width | all | 383 of 383 | 433 of 433 |
| Spare bound, 5 um in hand | <= 145 um | 139.2 um | 139.5 um |
| Spares and ties, share of placed instances | about 1.5 to 2% | 1.96% | 1.94% |
| Reset race window, widest bound | < 0 | -190 ps | -7,053 ps |
| Static IR drop | <= 2.5% | 0.074% | 0.086% |
| Placed instances | about 128,000 | 128,704 | 131,056 |
| Coverage, lines and branches | >= 90% | 99.64%, 99.48% | 99.65%, 99.49% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27, 18 | 27, 16 |
| Gate proof against revision 1 | EQUIVALENT | - | EQUIVALENT, both jobs (commit `4b80c7c`) |
| Lockstep against revision 1, 3 x 10^6 cycles | no difference | - | no difference, 77 candidates |
| Outline and pins against revision 1 | equal | - | equal: SIZE 2958.24 by 1848.95 um, 219 pins, 265 shapes |
| ECO trial: frozen, equiv, slack | pass | 10 of 10 (release 1.2 base) | 3 of 3 on the release base |


Table of `leine_acq` (six lanes):

| Figure | Target or limit | Revision 1 (release 1.3) | Revision B (release 2.0) |
|---|---|---|---|
| Verdict of the whole run | SIGNOFF PASS | PASS, 30 passed (run 61) | PASS, 29 passed (run 82, `--record`); `--release`: PASS, 30 passed (run 84) |
| Workload power, slow corner, func | <= 135.6 mW | 145.801 mW | 139.944 mW, **missed** |
| Idle power, slow corner, func | <= 11.010 mW | 31.457 mW | 17.256 mW, **missed** |
| Setup slack, slow corner, OCV and aging | >= 0 | +0.164 ns | +0.166 ns |
| Hold slack, every corner and mode | >= 0 | +0.070 ns | +0.074 ns |
| Cycles per candidate | lanes x cycles <= 184,000 | 28,079 | 28,079 |
| Clock insertion delay / skew, `clk`, every sink | <= 3.0 / 0.6 ns | 2.402 / 0.493 ns | 2.456 / 0.503 ns |
| Trunk nets at double width | all | 346 of 346 | 404 of 404 |
| Spare bound, 5 um in hand | <= 145 um | 148.4 um | 139.7 um |
| Spares and ties, share of placed instances | about 1.5 to 2% | 2.02% | 2.40% |
| Reset race window, widest bound | < 0 | -97 ps | -6,356 ps |
| Static IR drop | <= 2.5% | 0.100% | 0.095% |
| Placed instances | about 105,000 | 105,170 | 106,548 |
| Coverage, lines and branches | >= 90% | 99.56%, 99.31% | 99.57%, 99.33% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26, 18 | 26, 16 |
| Gate proof against revision 1 | EQUIVALENT | - | EQUIVALENT, both jobs (commit `4b80c7c`) |
| Lockstep against revision 1, 3 x 10^6 cycles | no difference | - | no difference, 50 candidates |
| Outline and pins against revision 1 | equal | - | equal: SIZE 2825.28 by 1765.79 um, 219 pins, 263 shapes |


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
| `make rev-a` | releases 1.2 and 1.3: `240d694` exported, the 1.2 base and revision 1 rebuilt and checked against their DEF SHA-256, and revision 1's abstract written |
| `make lef-compare` | revision B's abstract against revision 1's: outline, every pin and its shapes |
| `make gate-proof`, `make gate-proof-fault` | the synthesized netlist proved equal to revision 1's RTL with each clock gate read as a load enable, and the same on a copy with a gate enable that misses an edge, which must fail |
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
| `tests/` | test cases (`cases/`, generated), model self-check, netlist benches (scan shift, reset values, idle), the lockstep bench against revision 1 (`lockstep/`), the gate proof's hints (`gate_proof/`), damaged inputs for the checks (`faults/`) |
| `constraints/` | SDC by clock and interface, with `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `designs/` | design description of the derivative |
| `view/` | long-life view generator |
| `flow/` | layout stages |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration of each level and of the ECO trial, locked limits, open items |
| `eco/` | metal-only fixes as patch folders: the trial, mapped onto revision B |
| `tools/` | everything that names the team tools, with their versions |
| `doc/` | specification, interface, plan review, integration notes |
| `runs/` | run table and run records |

## What was run and what was not

On release 2.0, each level passed the whole sign-off run with `--record`
(runs 81 and 82) and the `--release` run (runs 83 and 84), on layouts that
a clean clone rebuilt byte for byte (`runs/release_2.0.rst`). The
project's checks of both routed layouts passed: trunk, clock and spare
reports, reset race, the routed netlist's proof, scan shift, reset-value
and idle simulations, route check, aged timing, timing record, power by
corner and mode, idle power, the views and their check, and the abstract
against revision 1's. The gate proof passed on both levels, the lockstep
simulation found no difference on either, and the ECO trial passed
sign-off's frozen, equiv and slack checks on the release base of
`leine_acq8` (`runs/eco_trial.rst`, section 7). `make rev-a` rebuilt
revision A on both levels to its DEF sums. The lockstep simulation, the
edge count of the idle bench and the abstract comparison were seen to
fail on bad inputs; the gate proof did not pass on its fault copy but
ended undecided (below).

Not run on release 2.0: `make signoff` as one command from the clean
clone (its steps ran one by one on the same DEF files), the kit's extra
DRC rules on the revision-B layouts, the third attempt on the power
targets, and CI on a clean checkout before landing. The lockstep and
gate proof targets are not in CI, because they need the history of the
release commit `240d694`. Not run at all: ATPG (the scan check is a shift
test), IR drop at other corners than slow and in shift, a shift
simulation for power, the typical timing models against the netlist, and
the abstract in a chip-level router. The base carries no metal fill,
which is left to the chip.

## Open items

The open items are listed in `signoff/pending`; no sign-off check of
either level is open.

- All four power targets are missed (tables above, `runs/gates_rev_b.rst`,
  section 4.3). Two attempts were made and measured; the third was not.
- `make gate-proof-fault` ends INCONCLUSIVE, not NOT EQUIVALENT, because
  the planted difference lies about 27,000 cycles after reset. The proof
  does not pass on the faulty copy, and the lockstep simulation finds it.
- The ECO trial's own equivalence step (`make eco-trial`) ends
  INCONCLUSIVE on revision B, most likely because the rebuilt register
  sits behind the register file's write gate in the RTL and on `clk` on
  the spares. The ECO stage cannot lower a revision bit through its
  revision command, and its spare use file misses a lowered bit.
- The hold slack of `leine_acq8` fell from +0.072 to +0.027 ns, at the
  clock gating check of the loader's inferred gate from `s_valid`.
- The six-lane level's spares and ties are 2.40% of its placed
  instances, above the planned 1.5 to 2%.
- Control mutants caught fell from 18 to 16 of 20 on both levels. The
  new survivors hold a gate enable at 1 (`u_sequencer.seq_clk_en`,
  `u_crossbar.bank_clk_en`), which changes no port; the idle bench's edge
  count fails such a gate. The older survivors that no port shows are in
  `runs/mutants_first.rst`, `runs/mutants_second.rst` and
  `runs/leine_acq8_closure.rst` (reasons by reading, not proved).
- The limits of the hand-off views are given in `doc/integration.rst`,
  and the IR drop is fed from the block's own pins and must be shared
  with the chip.
