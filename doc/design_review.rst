=======================
Leine-ACQ design review
=======================

The plan of Leine-ACQ was reviewed before design work began, by readers who
had no part in it and were given only the statement of work and the plan.
They worked concrete cases through the plan step by step, recomputed its
budgets, and kept only the faults that they could show with a failing case.
Each fault was then fixed in the plan. No requirement was eased. The
specification, the interface document and the constraints hold the fixes as
settled.

Each run named in the tables has its record in runs/.


1. Round 1
==========

The first round covered ordinary operation, limits with errors and mode
changes, and the budgets. Its findings are listed in the table below.

.. table:: Round 1

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | R1   | Window B of channel 0 starts in the      | high     | One-beat holding register at the loader  | Bench run +test=framing  |
   |      | cycle after window A of channel 0 ends.  |          | input, with s_ready meaning that it is   |                          |
   |      | A per-channel s_ready from a flip-flop   |          | free. A start beat for a busy buffer     |                          |
   |      | still shows buffer 0 free, so B's start  |          | waits there and holds back every         |                          |
   |      | beat meets a full buffer and either      |          | channel. The channel is taken from the   |                          |
   |      | overwrites A's sample 0 during its       |          | start beat, and a tag change inside a    |                          |
   |      | search or is dropped, which discards B   |          | window discards the window.              |                          |
   |      | as 255 samples. A combinational s_ready  |          |                                          |                          |
   |      | has 8.0 - 4.0 - 4.0 - 0.24 = -0.24 ns.   |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R2   | B_DOUT of the 512x32 macro is 6.636 ns   | high     | Each bank's clock pins and its 32        | runs/lane_sizing.rst     |
   |      | at 0.2 ns clock slew and 10 fF, 7.386 ns |          | capture flip-flops on one local branch,  | (256 DOUT endpoints at   |
   |      | with the 1.113 derate, leaving +0.073 ns |          | with the macro pins about 0.3 ns early   | placement, +0.09 ns) and |
   |      | at zero skew after 0.24 ns uncertainty   |          | inside the 0.6 ns skew. Nothing between  | runs/route_first.rst     |
   |      | and 0.301 ns setup. A separate macro     |          | DOUT and the capture flip-flop, placed   | (after the tree, +0.28   |
   |      | clock tree leaves about 2 ns unshared,   |          | within 50 um, with a low-setup cell.     | ns)                      |
   |      | at 0.016 ns per 0.1 ns, so all 256 DOUT  |          | Figure corrected to 7.36 to 7.43 ns.     |                          |
   |      | endpoints fail by about 0.25 ns. The     |          |                                          |                          |
   |      | plan's figure of 7.3 ns was too low.     |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R3   | A read of LANE_EN (reset value 0xFF)     | high     | No reset on the address, write data and  | Bench runs               |
   |      | loads the read hold and raises the       |          | read data holds. The control of each     | +test=reset_reg_port and |
   |      | acknowledge. rst_n alone, between the    |          | half reset by both resets, the other one | +test=random_start       |
   |      | stages of the reg_clk synchronizer,      |          | through a synchronizer. r_ack withheld   |                          |
   |      | clears both, and the read is             |          | while the core is in reset, and the held |                          |
   |      | acknowledged with 0, or with random bits |          | request carried out after both domains   |                          |
   |      | if rst_n falls in the capture window.    |          | leave reset.                             |                          |
   |      | reg_rst_n on the edge where the bridge   |          |                                          |                          |
   |      | captures can write mixed bits to a mixed |          |                                          |                          |
   |      | address. A two-cycle core reset can      |          |                                          |                          |
   |      | repeat the read while the reg_clk side   |          |                                          |                          |
   |      | samples the hold.                        |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R4   | LANE_EN = 0 makes a t block last         | high     | Settings copied into active registers at | Bench run +test=settings |
   |      | ceil(256 / 0) cycles, so the candidate   |          | candidate start after the lanes drain,   |                          |
   |      | never ends and s_ready stays low. Lane 7 |          | with the lane clock gates on the active  |                          |
   |      | switched off in pass 0 loses its         |          | LANE_EN (replaced by CTRL.UPDATE in      |                          |
   |      | products in flight, so its hypotheses    |          | round 2, case 1). Template writes        |                          |
   |      | keep the last candidate's sums and an    |          | refused while the engine runs. LANE_EN   |                          |
   |      | old peak can return under a new sequence |          | with no built lane on, and TSTEP outside |                          |
   |      | number. A 40-entry template reload spans |          | 1 to 6, refused and flagged.             |                          |
   |      | about 1,200 cycles of a candidate. TSTEP |          |                                          |                          |
   |      | = 7 gives n = 261, which wraps to sample |          |                                          |                          |
   |      | 5.                                       |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R5   | A peak of magnitude 40,000 at 0 degrees  | medium   | No change to the ranking, for the reason | Bench run +test=clip     |
   |      | clips to I = 32,767 and scores 1.074e9.  |          | given. Symmetric clip at plus and minus  |                          |
   |      | A neighbour of 36,000 at 40 degrees is   |          | 32,767, metric in 31 bits, record bit 31 |                          |
   |      | not clipped and scores 1.296e9, so the   |          | set when any sum of the grid clipped,    |                          |
   |      | record names the neighbour. SCALE cannot |          | and a status counter of such candidates. |                          |
   |      | prevent this for strong bursts without   |          |                                          |                          |
   |      | losing weak ones.                        |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R6   | rst_n alone in mid-traffic resets the    | medium   | Configuration reset by reg_rst_n alone,  | Bench runs               |
   |      | template and THRESHOLD. Two cycles later |          | synchronized into clk, and kept over a   | +test=reset_core and     |
   |      | windows are searched against the reset   |          | core reset. A sticky CORE_RESET flag. A  | +test=reset_reg          |
   |      | template, so every candidate gives a     |          | register reset during a candidate        |                          |
   |      | record of metric 0, or none does, and    |          | abandons it without a record and counts  |                          |
   |      | software is not told.                    |          | it.                                      |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R7   | At 62% and 1.6:1 the core width is       | medium   | Utilization counts the scan-inserted     | runs/lane_sizing.rst,    |
   |      | sqrt(1.6 (A + 1.590) / 0.62). The bank   |          | netlist entering placement plus the      | with cell area, core     |
   |      | rows need 2,880 um, so A must be at      |          | macros. If the core is still narrower    | width and the            |
   |      | least 1.624 mm2. A synthesized area of   |          | than 2,880 um, BANK3 and BANK7 stand as  | arrangement used         |
   |      | 1.58 to 1.65 mm2 gives 2,860 to 2,892    |          | a facing pair at the east end of the     |                          |
   |      | um, and one lane fewer gives about 2,775 |          | centre band.                             |                          |
   |      | to 2,807 um.                             |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R8   | sg13g2_slgcp_1 driving eight scan flip-  | medium   | Tree target of 0.2 ns at the slow        | Clock slew at typical in |
   |      | flop clock pins (23.5 fF) over 80 to 100 |          | corner. Each clock gate drives one leaf  | runs/route_first.rst (98 |
   |      | um gives 0.155 to 0.165 ns at typical,   |          | buffer or at most four flip-flops.       | ps) and the sign-off     |
   |      | over sign-off's 150 ps, and about 0.25   |          |                                          | clocks check             |
   |      | ns at slow. A tree built to the 0.4 ns   |          |                                          |                          |
   |      | of the long-life view passes the view    |          |                                          |                          |
   |      | and fails sign-off.                      |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | R9   | The kit names the fast SRAM views        | medium   | The view script and the sign-off corners | runs/signoff_first.rst,  |
   |      | fast_1p32V_m55C and the fast cell view   |          | name each view explicitly, pairing m40C  | with the hold checks at  |
   |      | fast_1p32V_m40C. A script that builds    |          | cells with m55C SRAMs at the fast        | the macro pins at the    |
   |      | file names from the corner name leaves   |          | corner.                                  | fast corner              |
   |      | the 12 macros without a fast view, so    |          |                                          |                          |
   |      | their hold checks (0.32 to 0.38 ns on    |          |                                          |                          |
   |      | ADDR and DIN) go unchecked or stop the   |          |                                          |                          |
   |      | run.                                     |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

The round also recomputed the following and found them sound: the cycle
budget of about 21,052 cycles at eight lanes, and 164,412 to 169,764 cycles
times lanes for 1 to 8 enabled lanes; the bank mapping without contention for
any number of enabled lanes; bank addresses up to 511; the revisit gap of at
least 512 cycles against the 4-cycle read-modify-write; the sample index up
to 246; the record and stream widths; the sample buffer read, with about
1.2 ns spare; SRAM write and address setup; the port budgets; a clock
insertion of about 2 ns against 3.0 ns; and an IR drop well inside 2.5% at
about 200 mW (estimates).


2. Round 2
==========

The second round was made by reading the revised plan, and nothing was run
for it. Its findings and their fixes are listed in the table below.

.. table:: Round 2

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | 1    | Software lowers SCALE from 8 to 6 and    | high     | CTRL.UPDATE. Setting writes go to shadow | Bench run +test=settings |
   |      | raises THRESHOLD 16 times, in two        |          | registers, which are copied to the       |                          |
   |      | writes. A candidate that starts between  |          | active ones only when UPDATE is set and  |                          |
   |      | them runs with products four times       |          | no candidate runs. No candidate starts   |                          |
   |      | larger against the old threshold and can |          | while UPDATE is pending, and setting     |                          |
   |      | give false records. The copy at          |          | writes are refused while it is pending.  |                          |
   |      | candidate start takes whatever mix of    |          |                                          |                          |
   |      | settings it finds.                       |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 2    | Software reads CORE_RESET as 1 and       | medium   | The read since set rule. A write of 1    | Bench run                |
   |      | writes 1 to clear it. The write takes    |          | clears a sticky flag only if a STATUS    | +test=reset_reg_port     |
   |      | effect, and a second core reset arrives  |          | read has returned it as 1 since it was   |                          |
   |      | before r_ack. The held write is carried  |          | last set, and CORE_RESET is set in every |                          |
   |      | out again after that reset and clears    |          | cycle of a core reset. Every write is    |                          |
   |      | the flag that the second reset set, so   |          | shown to be harmless to repeat.          |                          |
   |      | the record of that reset is lost. The    |          |                                          |                          |
   |      | write is also carried out twice.         |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 3    | No planned sign-off check is certain to  | high     | The sign-off constraints carry the 1.113 | scripts/aged_timing.tcl, |
   |      | include the aging derate. A path of 7.0  |          | late cell derate, so sign-off times with | run by make signoff;     |
   |      | ns of cells, 0.30 ns setup and 0.24 ns   |          | it. A project script times the extracted | results in               |
   |      | uncertainty passes at 1.05 (7.35 + 0.54  |          | netlist at the slow and fast corners     | runs/signoff_first.rst   |
   |      | = 7.89 ns) and fails at 1.113 (7.79 +    |          | with 1.113, reports the derate in force  |                          |
   |      | 0.54 = 8.33 ns).                         |          | and fails on negative slack.             |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 4    | STATUS.IDLE is not defined with windows  | medium   | IDLE means that no candidate is running, | Bench run +test=settings |
   |      | queued. If it reads 0 while a window     |          | whatever is queued. Clearing ENABLE lets |                          |
   |      | waits, a template load (which needs IDLE |          | the running candidate finish and keeps   |                          |
   |      | = 1 and ENABLE = 0) is blocked, because  |          | the queued windows.                      |                          |
   |      | the queue cannot drain with ENABLE       |          |                                          |                          |
   |      | clear.                                   |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 5    | The statement of work counts as trunks   | high     | The double width and spacing rule on     | Trunk report after       |
   |      | all nets from the root through the last  |          | Metal4 and Metal5 applies to every net   | routing, in              |
   |      | buffer level ahead of the leaf nets. The |          | in both clock trees that drives a clock  | runs/route_first.rst     |
   |      | plan left the nets below its own trunk   |          | buffer or clock gate. The trunk report   |                          |
   |      | to the ordinary leaf trees, and planned  |          | lists all of them.                       |                          |
   |      | no trunk for reg_clk, so the trunk       |          |                                          |                          |
   |      | report would show trunk nets at single   |          |                                          |                          |
   |      | width.                                   |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

3. Round 3, derivative leine_acq8
=================================

The eight-lane derivative was reviewed in one round against its budgets
and limits, with the measured figures of release 1.0. Its findings are
listed in the table below.

.. table:: Round 3

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | D1   | The top sets LANES = 6 as a parameter,   | high     | One RTL change, the define               | Sign-off function run of |
   |      | sign-off's benches cannot override it,   |          | LEINE_ACQ_LANES with a default of 6,     | leine_acq8 (bench prints |
   |      | and a design description passes only     |          | defined to 8 in the derivative's design  | lanes 8 and 21,039       |
   |      | defines. The bench then builds six       |          | description, with its reason in the      | cycles); rtl and equiv   |
   |      | lanes, prints lanes 6 and 28,079 cycles, |          | specification's RTL freeze section.      | checks of both levels;   |
   |      | and both throughput goals fail (8 lanes, |          | Synthesis and the equivalence checks     | make netlist-check (the  |
   |      | at most 23,000 cycles). Synthesis with   |          | take the same define. The rebuilt        | six-lane netlist's       |
   |      | LANES = 8 as its own parameter gives an  |          | six-lane netlist equals release 1.0's.   | SHA-256 against release  |
   |      | eight-lane netlist that sign-off's RTL   |          |                                          | 1.0); record in          |
   |      | check compares with six-lane RTL.        |          |                                          | runs/leine_acq8_closure  |
   |      |                                          |          |                                          | .rst, section 1          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | D2   | The cells ceiling doubled the estimate   | medium   | cells = 210,000, twice the estimate of   | Size check of the        |
   |      | of 128,000 placed instances, which count |          | about 105,000 synthesized cells at eight | derivative's sign-off    |
   |      | the clock tree, hold buffers and ties,   |          | lanes, as for leine_acq.                 | run, with its counted    |
   |      | so the size check, which allows 1.5      |          |                                          | and planned cells        |
   |      | times the planned cells, would pass up   |          |                                          | (runs/leine_acq8_closure |
   |      | to 384,000 cells.                        |          |                                          | .rst)                    |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | D3   | The locked testbench instantiates        | medium   | The derivative is signed off as module   | make views LEVEL=leine_  |
   |      | leine_acq. A top named leine_acq8 fails  |          | leine_acq and its views keep that cell   | acq8 (manifest) and make |
   |      | to elaborate in every bench, gate and    |          | name. The level name is carried by the   | views-check on them      |
   |      | mutant run, and renamed copies of a      |          | view files' names and the manifest, and  |                          |
   |      | layout signed off as leine_acq would be  |          | the integration notes say that the       |                          |
   |      | views that DRC, LVS and the views check  |          | receiver ASIC carries one such block.    |                          |
   |      | never read.                              |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

The round found sound the derivative's outline by the specification's
rule, the cycle count at eight lanes, the testbench at eight lanes, the
bank read slack, the lane, crossbar and bank address paths, clock
insertion and skew on the wider die, clock slew, IR drop, and the trial
placement on rows.

4. Round 4, metal-fix readiness
===============================

The spare cells, the metal revision and the metal-only ECO stage of
release 1.2 were reviewed in one round against the statement of work, the
released design and the sign-off command's notes on ECOs. The findings
are listed in the table below.

.. table:: Round 4

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | E1   | After every reset the testbench reads ID | high     | REVISION is 0 in the base, so the ID and | Base: sign-off bench and |
   |      | and fails unless ID[15:4] is 0, so a     |          | the testbench are unchanged. A patch     | gatesim runs of both     |
   |      | patch that sets revision 1 fails bench   |          | that sets a revision carries its         | levels at revision 0     |
   |      | and gatesim.                             |          | testbench change in eco/, applied to a   | (runs/release_1.2.rst).  |
   |      |                                          |          | copy. The committed testbench is never   | Trial: bench and gatesim |
   |      |                                          |          | edited.                                  | on the patched copy at   |
   |      |                                          |          |                                          | revision 1               |
   |      |                                          |          |                                          | (runs/eco_trial.rst)     |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | E2   | With every island cell dont_touch, the   | medium   | Spare flip-flops are left free. Only     | make finish of both      |
   |      | spare flip-flops stop the tree builder   |          | spare gates, ties and tie nets are       | levels; the spare report |
   |      | (ODB-0370), and neither level reaches    |          | dont_touch.                              | lists each spare         |
   |      | routing.                                 |          |                                          | flip-flop's ties, clock  |
   |      |                                          |          |                                          | tree and chain           |
   |      |                                          |          |                                          | (runs/spare_report*.txt) |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | E3   | An ECO that changes rtl/ leaves no way   | high     | From release 1.2 on, rtl/, tb/ and flow/ | make def-check in CI and |
   |      | to rebuild the base: make would build    |          | keep the base's state. make rebuilds the | in make signoff; a clean |
   |      | the new function, the netlist check      |          | base and compares each routed DEF with   | clone rebuilding both    |
   |      | would fail, and make signoff would sign  |          | the release record by SHA-256. A change  | base DEFs to their       |
   |      | off new full-mask layouts.               |          | is a patch folder in eco/.               | recorded hashes          |
   |      |                                          |          |                                          | (runs/release_1.2.rst)   |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | E4   | The routing stage cures antennas with    | medium   | The ECO stage cures antennas by routing  | The trial's frozen       |
   |      | diodes and fill, which are base-layer    |          | alone and stops on any instance added,   | figures and antenna      |
   |      | changes, so frozen with base_layers      |          | removed or moved. Each island holds      | check                    |
   |      | fails on cells added.                    |          | unconnected antenna diodes.              | (runs/eco_trial.rst)     |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | E5   | Synthesis removes logic that reaches no  | medium   | The trial rebuilds one live cfg_regs     | The trial's equiv and    |
   |      | output, and spares that nothing reads    |          | register bit and its next-state gates on | rtl checks; a copy of    |
   |      | pass equiv and rtl whatever their        |          | a spare flip-flop and at least three     | the patch with two spare |
   |      | wiring, so a trial of no consequence     |          | spare gates, and disconnects the         | inputs swapped fails     |
   |      | tests nothing.                           |          | original cells.                          | equiv                    |
   |      |                                          |          |                                          | (runs/eco_trial.rst)     |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

The round found sound the spare count, utilization on the fixed outlines,
clock insertion and skew with a few hundred more ungated sinks, IR drop
and power, the ID at revision 0, scan chains with spare flip-flops, the
keys of frozen for a metal-only change, and a proof of the 1.2 netlist
against the released one.

5. Round 5, channel record mask
===============================

The channel record mask of release 1.3, revision 1 of both levels, was
reviewed in one round against the change request, the 1.2 bases and the
metal-only ECO stage. The findings are listed in the table below. Where a
row names a make target, the run's result belongs in runs/rev1_1.3.rst.

.. table:: Round 5

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | F1   | A mask held in CTRL is cleared by every  | high     | CHMASK at the undefined address 0x09,    | Bench and gatesim runs   |
   |      | CTRL write that software makes today,    |          | bits [3:0], reset by the register reset, | of the patched           |
   |      | 0x3 for UPDATE and 0x0 then 0x1 around a |          | never refused and in force without       | testbench, which writes  |
   |      | template load. A write of ones to the    |          | UPDATE. CTRL and every other register    | CTRL as the base one     |
   |      | undefined CTRL bits, which is legal,     |          | keep their 1.2 definition.               | does with the mask set   |
   |      | masks every channel. Software written    |          |                                          | (make rev1-signoff of    |
   |      | for 1.2 then loses the mask, or every    |          |                                          | both levels)             |
   |      | record.                                  |          |                                          |                          |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | F2   | The ECO stage routed a touched net on    | high     | The stage gives Metal2 to Metal4 to each | frozen with its layers   |
   |      | every signal layer and checked no layer, |          | touched net alone, stops on a touched    | list (make rev1-signoff  |
   |      | so a fix could change Via4 to TopMetal2, |          | net with base wiring above Metal4 and on | of both levels); make    |
   |      | which carry the grid and the clock       |          | any rerouted net above it, and the maps  | layer-diff, in           |
   |      | trunks, and frozen with base_layers      |          | tap only nets at or below Metal4. The    | runs/layer_diff.txt and  |
   |      | would not see it. A tapped net with base |          | upper layers are listed under frozen     | runs/layer_diff_leine\_  |
   |      | wire on Metal5 is rerouted whole.        |          | layers, and a report of the GDS names    | acq8.txt; the damaged    |
   |      |                                          |          | every changed mask layer.                | copies of tests/faults/  |
   |      |                                          |          |                                          | layer_diff_bad.py,       |
   |      |                                          |          |                                          | which it must reject     |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | F3   | With d_ready low and four records        | medium   | A masked candidate behaves in every      | Bench run of the patched |
   |      | waiting, a candidate of a masked channel |          | respect as one below threshold, with no  | testbench with the link  |
   |      | can either wait for space, holding back  |          | record and no wait for space.            | stalled, four records    |
   |      | the queue with IDLE at 0, or end at once |          | CANDIDATES, CLIPPED and the sticky flags | waiting and a masked     |
   |      | with no record. IDLE, QUEUED and         |          | count it as without the mask, and        | channel (make            |
   |      | RECORDS_WAITING differ between the two,  |          | records already queued or on the link    | rev1-signoff of both     |
   |      | and the plan gave neither.               |          | are sent.                                | levels)                  |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | F4   | With the mask gated straight into record | medium   | cand_masked, a register of the peak      | Bench run of the patched |
   |      | wanted, a register reset clears it and   |          | detector on the core reset, samples      | testbench with a         |
   |      | reaches the record push in the same      |          | CHMASK[mask_channel] in every cycle, and | register reset during a  |
   |      | cycle, one cycle ahead of the abort. A   |          | mask_channel is a copy of cand_channel   | masked candidate;        |
   |      | masked candidate that drains in that     |          | that takes its next value. The mask of   | reset-value simulation   |
   |      | cycle pushes its record, and the reset   |          | the cycle before decides an end.         | of the revision-1        |
   |      | gains a one-cycle path into the queue    |          |                                          | netlist (make            |
   |      | load. The base holds its threshold from  |          |                                          | rev1-checks, x-sim); the |
   |      | the scan start against the same path.    |          |                                          | reset window timed on    |
   |      |                                          |          |                                          | each layout (make        |
   |      |                                          |          |                                          | reset-race)              |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | F5   | The spare report fails every spare that  | medium   | A revision-1 mode of the spare report    | make signoff of each     |
   |      | a fix uses, because it holds each spare  |          | checks each used spare against the       | level with make          |
   |      | to its ties and an unloaded output. The  |          | stage's spares_used.txt and holds the    | rev1-spare-report; the   |
   |      | ECO targets build leine_acq8 alone and   |          | unused ones to the base rules. One map   | mode on the map of       |
   |      | copy neither model/ nor the design       |          | per level, sharing its procedures. make  | tests/faults/chmask\_    |
   |      | descriptions, so leine_acq has no        |          | copies model/ and the design             | used_on_tie.patch,       |
   |      | revision-1 build and no project check    |          | descriptions with rtl/ and tb/ and       | which leaves a used      |
   |      | accepts one on either level.             |          | patches them.                            | spare on its tie and     |
   |      |                                          |          |                                          | must fail                |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

6. Round 6, revision B
======================

Revision B, the new base of release 2.0 with the channel record mask in
its RTL and clock gates for power, was reviewed in one round against the
statement of work, the released RTL, the reset-race analysis of revision
1, the locked testbench and the per-instance power of the 1.3 sign-off
run. The findings are listed in the table below.

.. table:: Round 6

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | G1   | The power targets asked for more than    | high     | Workload power at most 93% of revision   | Revision 1 measured by   |
   |      | the planned gates can remove. The lanes  |          | 1's on leine_acq and 95% on leine_acq8,  | unit and kind            |
   |      | already close their gates between        |          | idle power at most 35% of revision 1's   | (runs/power_rev1.rst),   |
   |      | candidates, and the workload keeps       |          | idle figure. The means no longer count   | and revision B with its  |
   |      | lanes, crossbar and banks busy in about  |          | on the lanes and add the sequencer's     | 14 gates in runs 81 and  |
   |      | 98% of its cycles, so what it clocks for |          | counters and broadcast registers while   | 82                       |
   |      | nothing is the peak detector, cfg_regs   |          | idle.                                    | (runs/gates_rev_b.rst):  |
   |      | and their share of the tree, 18.4 mW at  |          |                                          | 139.9 and 188.2 mW at    |
   |      | most. The idle target of 25% left about  |          |                                          | workload, 17.3 and 17.6  |
   |      | 8 mW for the trunk, sequencer, loader,   |          |                                          | mW at idle. All four     |
   |      | bridge and over 200 ungated spare        |          |                                          | targets are missed and   |
   |      | flip-flops.                              |          |                                          | open in signoff/pending. |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | G2   | Gate enables that follow a unit's busy   | high     | A gate is open in every cycle in which   | The gate proof of G4 on  |
   |      | phase miss the edges at both ends: a     |          | revision 1 would change any register     | both levels; make        |
   |      | record pushed into an empty queue is     |          | behind it, the pulse-clearing edge, the  | lockstep, three seeds of |
   |      | lost, RECORDS counts up every cycle      |          | candidate start and the push and pop of  | 10^6 cycles on each      |
   |      | after a pop, CANDIDATES runs away after  |          | a record included, with the enable taken | level with no            |
   |      | a scan, and CLIPPED reads 4 for three    |          | as the registered next state of that     | difference, which        |
   |      | clipped candidates.                      |          | condition. Pulse and event registers     | stopped the faulty copy  |
   |      |                                          |          | stay on clk.                             | at cycle 29,585; the     |
   |      |                                          |          |                                          | locked testbench on both |
   |      |                                          |          |                                          | levels.                  |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | G3   | On revision 1 no masked record escapes a | high     | The register reset clears CHMASK through | make reset-race on both  |
   |      | register reset only because the reset    |          | its D input, so the abort leads the      | layouts: every path from |
   |      | window is negative, by 97 ps on          |          | cleared mask by one clock by design.     | the clk synchronizers of |
   |      | leine_acq at the fast corner, a margin   |          | make reset-race times its paths on       | both resets, and those   |
   |      | that comes from the long mask nets of    |          | each layout.                             | of cfg_rst_n to          |
   |      | the metal fix. Placed normally, the mask |          |                                          | scan_abort and to each   |
   |      | path gets shorter and the window can     |          |                                          | CHMASK bit, meets setup  |
   |      | open.                                    |          |                                          | and hold at the slow and |
   |      |                                          |          |                                          | fast corners (runs/reset |
   |      |                                          |          |                                          | _race_LEVEL.txt); the    |
   |      |                                          |          |                                          | mask cases of the locked |
   |      |                                          |          |                                          | testbench, register      |
   |      |                                          |          |                                          | reset included, in the   |
   |      |                                          |          |                                          | coverage and mutant runs |
   |      |                                          |          |                                          | of both levels; the      |
   |      |                                          |          |                                          | reset-value simulation   |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | G4   | A bench that watches gated clocks must   | high     | The equivalence checker proves the       | make gate-proof,         |
   |      | read internal nets, which sign-off's     |          | synthesized netlist equal to revision    | EQUIVALENT on both       |
   |      | bench rules forbid, the locked testbench |          | 1's patched RTL, each clock gate read as | levels through the       |
   |      | has no run to spare, and a gate that     |          | a load enable. The idle power simulation | enable form of revision  |
   |      | misses an edge shows only where the      |          | counts each gated clock's edges and      | 1. On the copy whose     |
   |      | bench happens to read a counter.         |          | fails on a gate that should be closed    | enable drops its         |
   |      |                                          |          | and is not.                              | scan_start term it ended |
   |      |                                          |          |                                          | INCONCLUSIVE, not NOT    |
   |      |                                          |          |                                          | EQUIVALENT (the          |
   |      |                                          |          |                                          | difference lies 27,000   |
   |      |                                          |          |                                          | cycles deep), which is   |
   |      |                                          |          |                                          | open. The edge count on  |
   |      |                                          |          |                                          | both revision-B layouts, |
   |      |                                          |          |                                          | seen to fail with        |
   |      |                                          |          |                                          | u_peak.u_peak_gate tied  |
   |      |                                          |          |                                          | open                     |
   |      |                                          |          |                                          | (runs/gates_rev_b.rst,   |
   |      |                                          |          |                                          | section 2.3).            |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | G5   | leine_acq measured 146.4 um against the  | medium   | Islands on a hexagonal grid with rows on | The spare report of both |
   |      | 150 um bound with the islands of section |          | the core edges, added to 135 um with the | revision-B layouts,      |
   |      | 14, so a bound met by 5 um fails with    |          | core edges searched. The spare report    | 139.6 um and 139.9 um;   |
   |      | the same islands.                        |          | fails a bound within 5 um of 150 um.     | the same report fails    |
   |      |                                          |          |                                          | the release 1.3 six-lane |
   |      |                                          |          |                                          | base at 148.65 um        |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

A later change of the architecture is reviewed in the same way, and its
findings are added here as a new round.

7. Reset assertion in clk
=========================

The finding below was raised against release 2.0, after its layouts were
signed off, and is mended in release 2.1.

.. table:: Reset assertion

   +------+------------------------------------------+----------+------------------------------------------+--------------------------+
   | Case | Failing case                             | Severity | Fix, or reason for none                  | Covered by               |
   +======+==========================================+==========+==========================================+==========================+
   | H1   | Both resets were asserted asynchronously | high     | In clk both resets pass through          | make reset-domains on    |
   |      | in clk, and the engine, the register     |          | synchronizers whose stages are plain     | both levels, no finding  |
   |      | file and the bridge take them, or        |          | flip-flops, so they assert as well as    | (the 40 holding          |
   |      | flip-flops that they clear, as data. One |          | release at clk edges, and every register | registers allowed with   |
   |      | clk edge could take a register reset at  |          | in clk takes them through D on a timed   | their reason); on        |
   |      | the sequencer's state and miss it at     |          | path. rst_n masks s_ready and d_valid at | release 2.0's netlists   |
   |      | buf_release, so the buffer stayed full   |          | the ports at once and reaches no D       | it lists 3,267           |
   |      | and s_ready stayed 0 until rst_n; or     |          | input. The UPDATE copy waits for         | (leine_acq) and 3,299    |
   |      | miss it at scan_abort, so a masked       |          | core_rst_n to rise. reg_clk keeps        | (leine_acq8), and make   |
   |      | channel's record was sent. A core reset  |          | asynchronous assertion; its holding      | reset-domains-fault      |
   |      | with UPDATE pending could copy part of   |          | registers, which carry no reset, are     | fails with 968. make     |
   |      | the shadow settings, so later candidates |          | loaded whole at the edge that raises     | reset-race on both       |
   |      | ran on a mix of two sets.                |          | req_level and read by clk only after it. | layouts. The locked      |
   |      |                                          |          |                                          | testbench, reset cases   |
   |      |                                          |          |                                          | included, on both        |
   |      |                                          |          |                                          | levels.                  |
   +------+------------------------------------------+----------+------------------------------------------+--------------------------+

