===================================
Revision 1, the channel record mask
===================================

Revision 1 of both levels adds the channel record mask CHMASK by a metal
fix of the release 1.2 base (Leine-ACQ specification, section 18). It is
built by ``make rev1`` from the patch folder eco/chmask on each level's
base, which make rebuilds from rtl/ and flow/ and holds to its 1.2 DEF
SHA-256. The figures below come from the layouts of commit ``a3360fa``,
whose ECO stage, maps and patches are those of the release, on the bases
``395670a6...`` (``leine_acq8``) and ``389eb0dc...`` (``leine_acq``).


1. Making the maps fit the base
===============================

The first maps tapped the register outputs of the bridge and the
channel, and put the change on the nearest spares. Each run below found
one more thing that a metal fix of this base must respect, and each fix
went into the maps or the stage.

.. table:: Runs of the ECO stage during the work

   ===  ==========  =====================================================  ==============================================================
   No.  Level       Result                                                 Cause and fix
   ===  ==========  =====================================================  ==============================================================
   53   leine_acq8  stopped: address bit 0 has no net with room            Its register drives six loads on a Metal5 wire. The map finds
                    below Metal5                                           the decode of the low nibble 9, the high nibble 0 and the
                                                                           write access by their logic function in the base instead.
   54   leine_acq8  stopped: a spare flip-flop's scan link reaches         A spare is taken only where every net that its use reroutes
                    Metal5                                                 lies at or below Metal4.
   55   leine_acq8  4,264 router shorts, 286 nets rerouted                 The layer range of the session made the router route every net
                                                                           with wire above Metal4 again. The range now goes to each
                                                                           touched net alone (tools/README.rst, section 4).
   56   leine_acq8  proof undecided after 990 s                            The two channel bits were copied onto spare flip-flops that the
                                                                           RTL lacked. The patch now writes the copy, mask_channel, in the
                                                                           RTL, on both levels.
   57   both        proved; slew over 0.8 ns on 17 (leine_acq) and 16      Spare flip-flops and buf_1 repeaters drove up to 400 um. Each
                    (leine_acq8) pins                                      mask register and the write strobe got a buf_4.
   58   both        slew over 0.8 ns on 6 and 5 pins                       buf_1 repeaters across the bank rows, which hold no island, and
                                                                           the read decode on an and2_1. Repeaters are buf_4 only, and the
                                                                           read decode got a buf_4.
   59   both        proved; slack and electrical pass                      The release maps.
   ===  ==========  =====================================================  ==============================================================

Runs 53 to 56 were not kept. The comparison of the running peak with the
candidate's threshold is found in the same way on both levels, as the one
net that depends on exactly those 62 registers and feeds wider logic. Its
last cell is an a21oi on ``leine_acq8`` and an a21o on ``leine_acq``, whose
output net reaches Metal5, so the maps gate both OR terms of that cell
with the inverted mask bit and leave its output net alone.


2. ECO stage
============

The stage's own counts on the release maps are given in the next table,
from ``build/LEVEL/rev1/eco_metal.log``.

.. table:: ECO stage of revision 1

   =====================================  ==============  ==============
   Figure                                 leine_acq       leine_acq8
   =====================================  ==============  ==============
   Spares used (spares_used.txt)          43              53
   Revision bits raised                   1               1
   Touched nets                           98              119
   Rerouted nets, of them untouched       104, 6          122, 3
   Highest layer of any rerouted net      Metal4          Metal4
   Router and antenna violations          0               0
   Instances added, removed, moved        0, 0, 0         0, 0, 0
   Resized, turned, status changed        0, 0, 0         0, 0, 0
   =====================================  ==============  ==============

The untouched nets that the router moved to make way are signal nets, and
on ``leine_acq`` one clock leaf net, ``clknet_leaf_188_clk``. None is a
trunk net, and all stay at or below Metal4. A clean clone of the release
commit rebuilt both revision-1 DEFs byte for byte, and
``make rev1-def-check`` holds them to runs/leine_acq_1.3_rev1_def.sha256
and runs/leine_acq8_1.3_rev1_def.sha256 (it failed on a sum with one
digit changed).


3. Proofs
=========

The equivalence checker proved each revision-1 netlist, with its scan
chains and scan held off, equal to the patched RTL::

   leine_acq8  Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free
   leine_acq   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free

tests/faults/chmask_swapped_inputs.patch swaps the masks of channels 0 and
1 on the first mask select. Built on ``leine_acq`` with
``make eco-patch ECO_PATCH=<patched copy>/eco/chmask ECO_NAME=rev1_swapped``,
the stage accepted it and the proof failed with exit status 2, naming the
four points that the swap changes::

   diagnosis: points that differ, with registers paired by name or behaviour (4): _4231_[0]:data, _4231_[1]:data, _4243_[0]:data, _4243_[1]:data
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It found no trace to a port, so this fault is shown by an undecided proof,
which fails the target, and not by a counterexample.


4. Frozen layers and figures
============================

``signoff/LEVEL_rev1.toml`` holds the base's routed DEF under
``[frozen]``, with ``base_layers``, ``pins``, ``pin_order`` and
``outline`` kept and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 under ``layers``. The whole runs gave:

.. table:: Figures of frozen

   ===============  ==========  ==========
   Figure           leine_acq   leine_acq8
   ===============  ==========  ==========
   cells_added      1           1
   cells_removed    1           1
   cells_resized    0           0
   cells_moved      0           0
   nets_rerouted    105         122
   ===============  ==========  ==========

The ten items of frozen passed on both levels, among them base_layers,
pins, pin_order, outline and the six held layers, each with no change.
nets_rerouted counts one net more than the stage on ``leine_acq``
(105 against 104). ``make wire-diff`` (scripts/def_wire_diff.py) compares
the NETS sections of the base and revision-1 DEFs and names the nets that
differ but are missing from the stage's count (runs/wire_diff_leine_acq.txt,
runs/wire_diff_leine_acq8.txt). On ``leine_acq`` it is one untouched net,
``u_cfg.records_count[1]``: the router moved a Metal2 jog from y = 430.08
to 432.60 um, which keeps the wire's length, segment count and bounding
box. The stage compares those three figures, not the shapes, so it missed
the move; the DEFs differ in 105 nets (36 new, 69 with changed wiring),
as frozen counts. On ``leine_acq8`` the DEFs differ in 122 nets, equal to
the stage's count. tests/faults/def_wire_diff_bad.py rejects four damaged
DEFs and a stage log without its count, and finds a jog moved inside its
box in a small pair (CI step ``wire_diff_faults``).

As in the trial of release 1.2, cells_added and cells_removed count
connected cells, not instances. The revision tie-high
``u_cfg.g_revision[0].u_bit.opposite``, unconnected in the base, now
drives the revision net, and the tie-low ``u_cfg.g_revision[0].u_bit._1_``
lost its only connection. Every used spare was connected in the base to
its ties, so it counts in neither figure. base_layers reads no change.


5. Mask layers
==============

``make layer-diff`` compared the revision-1 GDS of each level with its
base (runs/layer_diff.txt and runs/layer_diff_leine_acq8.txt). On both,
the changed layers are Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4, and every other layer, Via4 to TopMetal2 and the front-end layers
among them, is unchanged. Metal1 and Via1 change only by via instances at
pins, whose Metal1 covers the same area as before. The next table gives the area added and removed on each changed layer, in um2.

.. table:: Changed mask layers of revision 1

   ==================  ======================  ======================
   Layer               leine_acq               leine_acq8
   ==================  ======================  ======================
   Metal1.drawing      +0.000 / -0.000         +0.000 / -0.000
   Metal2.drawing      +225.047 / -40.537      +348.511 / -53.744
   Via1.drawing        +1.960 / -0.661         +2.280 / -0.619
   Via2.drawing        +9.788 / -6.033         +12.527 / -7.220
   Metal3.drawing      +1933.881 / -190.099    +1487.504 / -170.217
   Via3.drawing        +7.473 / -0.253         +6.967 / -0.686
   Metal4.drawing      +822.901 / -1.544       +912.225 / -26.766
   ==================  ======================  ======================

The check was seen to fail on damaged copies of the six-lane base
(tests/faults/layer_diff_bad.py): a Metal5 shape, a cell moved by one site,
a shape on an unnamed layer, a missing top cell and a cut file each failed
it, and an identical copy and a copy with one more Metal2 shape passed.


6. Spares
=========

The spare report's revision mode (``make rev1-spare-report``) passed on
both levels (runs/spare_report_rev1.txt and
runs/spare_report_leine_acq8_rev1.txt). Every used spare is on the nets
that the stage listed, off its ties and loaded, and every other spare
keeps the base rules. Distances are computed over the unused spares.

tests/faults/chmask_used_on_tie.patch leaves the second input of both
gates on "record wanted" on the island's tie. Built on ``leine_acq`` as
``rev1_on_tie``, the stage accepted it, and the revision mode failed::

   MISS spare_record_flop_1 output drives no load besides scan inputs
   MISS spare_record_inv1_0 output drives no load besides scan inputs
   MISS spare_g054_and2_0 input B is still on tie net spare_g054_high0
   MISS spare_g053_and2_0 input B is still on tie net spare_g053_high0
   spare_report: FAIL used (4)

tests/faults/spares_used_on_tie.txt and spares_used_wrong_net.txt fail the
mode on the base database as well.


7. Project checks of the routed revision
========================================

``make rev1-checks`` and ``make rev1-views`` ran the checks below on each
revision-1 layout, all passing.

.. table:: Project checks of revision 1

   ============================  =========================  =========================
   Check                         leine_acq                  leine_acq8
   ============================  =========================  =========================
   Trunk report                  346 of 346                 383 of 383
   Clock report, clk insertion   2.402 ns                   2.399 ns
   Clock report, clk skew        0.493 ns                   0.413 ns
   Scan shift simulation         16 chains, 2,048 bits      16 chains, 2,048 bits
   Reset-value simulation        200 cycles, no X           200 cycles, no X
   Views check                   1,720 rows, 0 misses       1,720 rows, 0 misses
   LEF against the base's        byte-equal                 byte-equal
   ============================  =========================  =========================

The timing models differ from the base's in their values, and the
resolved SDC of each mode names another register as the reference pin of
the port budgets, because the new loads moved clock arrivals by a few
picoseconds. Outline, pins and LEF are those of the base.


8. Sign-off
===========

``signoff run signoff/LEVEL_rev1.toml --record`` ran every check on each
revision-1 layout in the work tree, with six threads, the two levels side
by side (runs 60 and 61 of runs/index.rst)::

   SIGNOFF PASS leine_acq8_rev1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS leine_acq_rev1: 30 passed; not applicable: rebuilt, levels, faults, record

The first run of ``leine_acq_rev1`` was ended by the kernel for want of
memory, beside the other level's run and two runs of the kit's extra DRC
rules, and was run again alone. The bench check ran the level's twelve
runs on the patched copy and the seven mask cases as an extra bench, and
gatesim ran them all on the synthesized and the final netlists.

The mutant draw on the patched RTL caught 27 of 30 and 18 of 20 on
``leine_acq8``, and 26 of 30 and 18 of 20 on ``leine_acq``. One survivor is
new to the patch: ``'state == STATE_IDLE && scan_start' stuck at 0, in the
logic of u_peak.mask_channel``. mask_channel then takes the value of
cand_channel one cycle late, which cand_channel holds from the start of a
candidate to its end, hundreds of cycles later, so no port can show it. The
other survivors are those of the base draw (runs/mutants_first.rst,
runs/mutants_second.rst), and ``u_lane[1].out_valid is never reset`` on
``leine_acq``, which the base draw of that level also left.


9. Revision 1 against its base
==============================

Each figure of revision 1 is given against its base in the next table.
The base figures are those of release 1.2 (runs/release_1.2.rst and the
README of that release), the revision-1 figures those of the runs above
and of section 7.

.. table:: Revision 1 against the 1.2 base

   ====================================  =====================  =====================
   Figure                                leine_acq, base / 1    leine_acq8, base / 1
   ====================================  =====================  =====================
   Setup slack, slow corner (ns)         +0.164 / +0.164        +0.220 / +0.220
   Hold slack, fast corner (ns)          +0.071 / +0.070        +0.072 / +0.072
   clk insertion, clock report (ns)      2.402 / 2.402          2.398 / 2.399
   clk skew, clock report (ns)           0.494 / 0.493          0.413 / 0.413
   Clock-pin slew at typical (ps)        91 / 91                94 / 94
   Worst data transition, slow (ns)      0.681 / 0.764          met / met
   Power, workload, slow (mW)            145.8 / 145.8          193.3 / 193.3
   IR drop per rail                      0.100% / 0.100%        0.074% / 0.074%
   Trunk report                          346 / 346 of 346       383 / 383 of 383
   Wire length (m)                       4.732 / 4.745          6.901 / 6.913
   Spares used                           0 / 43                 0 / 53
   ====================================  =====================  =====================

Every figure stays within run-to-run noise except two. The wire grew by
13.6 mm on ``leine_acq`` and 12.4 mm on ``leine_acq8``, the length of the new nets and repeater chains. The
worst data transition of ``leine_acq`` rose from 0.681 to 0.764 ns, at
the D input of ``spare_record_flop_0``, the copy of cand_channel[1]: the
copy takes the D net of cand_channel[1], whose small driver now also
carries the net to the record island. It meets the 0.8 ns limit by
36 ps, the least margin of any data pin of the revision.


10. Not run or open
===================

The items below were not run, or stay open.

- The kit's extra DRC rules on the revision-1 layouts, and their outcome
  on the 1.2 bases, are given in runs/release_1.3.rst.
- The ECO stage's own count of rerouted nets compares each net's length,
  segment count and bounding box, so a jog moved inside the same box goes
  uncounted (one net on ``leine_acq``, found by ``make wire-diff``). The
  stage's count is a log figure only; frozen and the DEF comparison count
  every changed net.
- The reset race of the specification, section 18.2, was timed on both
  layouts after this record (runs/reset_race_1.3.rst): the abort is taken
  at or before the edge of the mask clear, with 97 ps to spare on
  ``leine_acq`` and 190 ps on ``leine_acq8``. The typical corner was not
  timed.
- The worst data transition of revision 1 of ``leine_acq`` is 0.764 ns,
  36 ps under the 0.8 ns limit.
- The mutant survivor of the patch is argued by reading, not proved.
- Structure, crossings, electrical and power ran in the whole sign-off
  runs, and ATPG was not run, as for the base.
