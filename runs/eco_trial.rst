=====================
Metal-only ECO trial
=====================

The trial of release 1.2 tries the metal-only ECO stage on the base of
``leine_acq8`` with a patch of the form that release 1.3 will use. It is
built in build/leine_acq8/eco_trial by ``make eco-trial LEVEL=leine_acq8``
and checked by ``make eco-trial-signoff``, and it is never released. The
figures of sections 1 to 6 are from the base of commit ``b7f9abc`` (the
release 1.2 layout of run 46), with the trial files of commit
``c275537``. Section 7 gives the trial mapped again onto revision B.

1. The patch
============

The patch folder eco/trial holds two patches and a map. rtl.patch sets
REVISION to 8'h01 in a copy of rtl/cfg_regs.v, so ID reads 0x4C41_0108.
tb.patch changes the four places where a copy of the testbench expects
ID[15:4] to be 0. The committed testbench is not touched. map.tcl
reconnects cells of the base as the next table gives, and adds none.

.. table:: Cells that the trial reconnects

   ==================================  ================  ================  ================================
   Cell                                Master            Place (um)        Role in the patch
   ==================================  ================  ================  ================================
   u_cfg.g_revision[0].u_bit._1_       sg13g2_tielo      1776.00, 652.05   taken off the bit's net
   u_cfg.g_revision[0].u_bit.opposite  sg13g2_tiehi      1778.40, 652.05   drives the bit's net
   u_cfg.enable (original register)    sg13g2_sdfrbpq_1  1708.56, 731.43   keeps only its scan link
   spare_cfg_flop_0                    sg13g2_sdfrbpq_1  1693.20, 519.75   the new CTRL.ENABLE register
   spare_cfg_inv1_0                    sg13g2_inv_1      1710.48, 527.31   inverted enable
   spare_cfg_oai21_0                   sg13g2_o21ai_1    1702.32, 527.31   hold term
   spare_cfg_oai21_1                   sg13g2_o21ai_1    1714.32, 531.09   next state
   ==================================  ================  ================  ================================

Places are cell centres on the release 1.2 base. The revision ties stand
beside the read mux, and the cfg island 212 um south of the original
register.

The next state is rebuilt as in the base, ``hold = !((enable | write) &
data)`` and ``next = !((!enable | write) & hold)``, which is the written
bit when CTRL is written and the held value otherwise. The spare takes
the original's reset net, and the functional loads of the original and of
its inverter move to the spare's output and the spare inverter. The
original register keeps its scan link and its gates keep their inputs, so
no input floats and the chain stays whole.

2. ECO stage
============

The stage found the 15 touched nets below (nets whose connections
changed), given with their loads after the edit. ``_063900_`` is the CTRL
write strobe, ``net1154`` the data bit and ``net30132`` the reset, and no
net exceeds the fanout limit of 8. All 15 were routed again by incremental
global and detailed routing, with no router violation and no antenna
violation, and the router moved no untouched net::

   eco_metal: touched net _020561_                                 1 loads
   eco_metal: touched net _024495_                                 1 loads
   eco_metal: touched net _063900_                                 5 loads
   eco_metal: touched net u_cfg.enable                             3 loads
   eco_metal: touched net spare_cfg_low0                           7 loads
   eco_metal: touched net spare_cfg_high0                          7 loads
   eco_metal: touched net spare_cfg_low1                           7 loads
   eco_metal: touched net spare_cfg_low2                           5 loads
   eco_metal: touched net spare_cfg_low5                           5 loads
   eco_metal: touched net scan_110499_Q                            5 loads
   eco_metal: touched net net1154                                  7 loads
   eco_metal: touched net net30132                                 6 loads
   eco_metal: touched net eco_enable_inverted                      3 loads
   eco_metal: touched net eco_enable_hold                          1 loads
   eco_metal: touched net eco_enable_next                          1 loads

Its own count before and after the route was::

   eco_metal: after the map: instances added 0, removed 0, moved 0, reoriented 0, resized 0, status changed 0
   eco_metal: route: 0 router violations
   eco_metal: no antenna violation
   eco_metal: 15 nets rerouted, 0 of them untouched:
   eco_metal: instances added 0, removed 0, moved 0

The base carries no metal fill, so the stage renews none. The patched
layout's netlist was proved equal to the patched RTL with scan held off
(``Verdict: EQUIVALENT (exit 0)``, make eco-trial).

The trial was built on three bases in turn, since the base was rebuilt
twice during the work, and redid itself each time. The map finds its
cells by query from the register name, so it needed no change. The
table below gives the run times with six threads. The equivalence check
shared the machine with other sign-off runs, so its time varies.

.. table:: Run times of make eco-trial

   ====================  ============  ============  =============  ==============
   Base DEF (SHA-256)    Synthesis     ECO stage     Equivalence    Trial DEF
   ====================  ============  ============  =============  ==============
   ``ca7fd9df...``       14 s          26 s          9 min 24 s     ``b92e8c7d...``
   ``a3f48507...``       not rerun     23 s          11 min 33 s    ``7e5008db...``
   ``395670a6...``       not rerun     18 s          5 min 37 s     ``61e77be1...``
   ====================  ============  ============  =============  ==============

The ECO stage times include the GDS merge. Run again on the same base, the
stage wrote the same DEF. The last row is the release 1.2 base of
commit ``b7f9abc``, on which the figures above and below were taken.

3. Sign-off of the trial
========================

``make eco-trial-signoff`` ran signoff/leine_acq8_trial.toml, with the
level's limits, on the patched copy, with ``--only
frozen,equiv,rtl,bench,gatesim,routing,antenna,drc,lvs,slack`` in 35
minutes beside other runs::

   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL leine_acq8_trial (not signed off): 10 passed

Setup slack was +0.220 ns and hold +0.072 ns, as on the base. The bench
and gate-level runs read ID 0x4C41_0108 with the patched testbench.

The frozen table kept base_layers, pins, pin_order and outline, each with
0 changes. Its figures were:

.. table:: Figures of frozen

   ===============  =====
   Figure           Value
   ===============  =====
   cells_added      1
   cells_removed    1
   cells_resized    0
   cells_moved      0
   nets_rerouted    15
   ===============  =====

cells_added and cells_removed read 1 although no instance was added or
removed. The start and final layouts that frozen wrote hold the same
instances with the same masters and places, and the stage's own count is
0. The two figures count netlist cells, and a cell with no pin connected
is not one. The tie-high ``u_cfg.g_revision[0].u_bit.opposite`` has no
connection in the base and drives the revision net after the patch, so it
counts as added, and the tie-low ``u_cfg.g_revision[0].u_bit._1_``, now
with no connection, counts as removed. Every revision flip by its opposite
tie will read 1 and 1 in these figures, while base_layers reads 0
changes.

4. Swapped spare inputs
=======================

tests/faults/eco_swapped_inputs.patch swaps the write strobe and the data
bit on the inputs of spare_cfg_oai21_0 in a copy of the map, so that a
write of 0 to CTRL no longer clears CTRL.ENABLE. It was applied to a
scratch copy of eco/trial and built into build/leine_acq8/eco_trial_swapped
with ``make eco-trial ECO_PATCH=<copy> ECO_NAME=eco_trial_swapped``, on the
first base of the table above (``ca7fd9df...``, before commit
``69fcee1``). The stage accepted the map, whose fanout and connections were
sound, and the project's equivalence check in make eco-trial failed in
2 min 46 s::

   diagnosis: suspect: spare_cfg_flop_0 (sg13g2_sdfrbpq_1) net scan_110499_Q, may have to be the golden's u_cfg.enable
   Verdict: NOT-EQUIVALENT (exit 1)

``signoff run signoff/leine_acq8_trial.toml -D
trial=build/leine_acq8/eco_trial_swapped --only equiv`` then failed with
exit status 1 in 1 min 35 s::

   FAIL  equiv        5 of 6 items passed, 92 s
           fail registers: 743 of 12993 registers' next states differ from the synthesised netlist: u_cfg.sticky[1], u_cfg.sticky_read[1], u_cfg.template_bits[0], u_cfg.template_bits[100], u_cfg.template_bits[101] and 738 more
           note: 1 registers of the final netlist have no partner: spare_cfg_flop_0
   SIGNOFF FAIL leine_acq8_trial (not signed off): 0 passed; failed: equiv

5. Stops of the stage
=====================

The stage's own checks were each seen to stop it once, on scratch maps
that were not kept. A map that moved spare_cfg_inv1_0 by one site gave::

   eco_metal:   moved spare_cfg_inv1_0: 1709760 525420 to 1710240 525420
   Error: eco_metal.tcl, 194 after the map: 1 instance changes in a metal-only ECO

and one that left the input of spare_cfg_inv4_0 open gave::

   eco_metal:   input spare_cfg_inv4_0/A is open
   Error: eco_metal.tcl, 271 the map leaves 1 faults

The antenna cure was exercised on a net of about 2 mm from
spare_g000_nand2_0 to spare_g040_nand2_0, with the router's own antenna
cure switched off in a scratch copy of the stage. The reroute left the
violation, and the nearest unused spare diode cured it::

   eco_metal: antenna on probe_long at spare_g040_nand2_0, routed again
   eco_metal: antenna on probe_long at spare_g040_nand2_0, wired to spare_g040_diode_0
   eco_metal: no antenna violation

6. Not run
==========

The trial was not run through the structure, crossings, electrical,
power, IR or mutant checks, nor with the kit's extra DRC rules or its
density rules, and no metal fix of the six-lane level was tried. The
project's own checks of a routed layout (trunk report, clock report, scan
shift and reset-value simulations) were not run on the trial. The stage's
handling of a router stop on an untouched net (DRT-1231) was never
reached, so it is untested. The swapped-input patch has no entry under the
command's faults check, and was run by hand as above. CI does not run the
trial.

7. Revision B
=============

Revision B is a new base of all layers. Its RTL carries REVISION 0x01 (ID
0x4C41_0108) from the eight revision bits and adds 14 clock gates
(specification, section 19.3). The trial was mapped onto it first on an
earlier layout of ``leine_acq8``, whose routed DEF has the SHA-256
``69fa6683...`` (sections 7.1 to 7.5), and then on the release 2.0 base,
``0fed67dd...`` (section 7.6), with the folder's files of this section.

7.1 Changes of the patch
------------------------

rtl.patch sets REVISION from 8'h01 to 8'h02, so ID reads 0x4C41_0208.
tb.patch sets the testbench's own REVISION from 8'h01 to 8'h02, which
every ID check of the testbench reads. The map was changed as given below.

.. table:: Changes of map.tcl for revision B

   ===============================  =========================================================
   Change                           Reason
   ===============================  =========================================================
   Bit 0 lowered by the map with    On revision B the synthesized cell of bit 0 is a tie-high
   ``eco_disconnect`` and           and its opposite a tie-low. ``eco_revision`` only raises a
   ``eco_connect``, bit 1 raised    bit and stops on that pair.
   by ``eco_revision 1``
   Loads that reach only scan       Hold fixing put a buffer behind most spare flip-flops
   inputs, through buffers or       (hold32273 behind spare_cfg_flop_0), which the old check
   delay cells, count as the        took for a functional load. Such a buffer behind the
   scan link                        original register would also have been moved.
   Next state checked by its        The three gates are found with either order of the OR
   truth table (0xE2 over           inputs, and the table from the kit's Liberty functions
   enable, write and data) in the   must be ``write ? data : enable`` before and after the
   base and on the spares           edit.
   CLK and SCE of the spare must    Revision B has gated clocks, and a spare on a gated or
   follow the same source and       inverted clock would be wrong. Both reach port clk, and
   polarity as the original's       both scan enables reach port scan_en.
   Nets with room searched over     The whole tree of the same value is searched, and a net
   the buffer tree                  with wire above Metal4 is refused before the stage sees it.
   ``eco_use`` and ``eco_keep``     The spare use file names each spare's role and its clock,
                                    scan enable and scan link.
   ===============================  =========================================================

The next-state gates have the form of revision A. Q of ``u_cfg.enable``
now has three functional loads outside them, one of them a NAND3B with
update_pending, and its inverter has none, so no load moves to
``eco_enable_inverted``. The cells that the trial reconnects are listed
below.

.. table:: Cells that the trial reconnects on revision B

   ==================================  ================  ================  ===============================
   Cell                                Master            Place (um)        Role in the patch
   ==================================  ================  ================  ===============================
   u_cfg.g_revision[0].u_bit._1_       sg13g2_tiehi      1769.76, 655.83   taken off the bit's net
   u_cfg.g_revision[0].u_bit.opposite  sg13g2_tielo      1772.16, 655.83   drives the bit's net
   u_cfg.g_revision[1].u_bit._1_       sg13g2_tielo      1774.56, 655.83   taken off the bit's net
   u_cfg.g_revision[1].u_bit.opposite  sg13g2_tiehi      1776.96, 655.83   drives the bit's net
   u_cfg.enable (original register)    sg13g2_sdfrbpq_1  1699.92, 754.11   keeps only its scan link
   spare_cfg_flop_0                    sg13g2_sdfrbpq_1  1696.08, 523.53   the new CTRL.ENABLE register
   spare_cfg_inv1_0                    sg13g2_inv_1      1714.80, 531.09   inverted enable
   spare_cfg_oai21_0                   sg13g2_o21ai_1    1703.28, 531.09   hold term
   spare_cfg_oai21_1                   sg13g2_o21ai_1    1719.12, 534.87   next state
   ==================================  ================  ================  ===============================

7.2 ECO stage
-------------

The map reported the nets that it chose, and the stage touched 15 nets.
``_083096_`` is the CTRL write strobe, ``net1026`` the data bit,
``net27322`` a sibling of the original's reset net and ``scan_110251_Q``
the spare's output::

   map: loads moved to scan_110251_Q: 3, to eco_enable_inverted: 0
   map: write strobe _083096_, data net1026, reset net27322
   map: next state table 0xE2 in the base and on the spares
   eco_metal: touched net _001843_                                 1 loads
   eco_metal: touched net _001866_                                 1 loads
   eco_metal: touched net _083096_                                 5 loads
   eco_metal: touched net u_cfg.enable                             3 loads
   eco_metal: touched net scan_110251_Q                            6 loads
   eco_metal: touched net net1026                                  7 loads
   eco_metal: touched net net27322                                 5 loads
   eco_metal: 15 touched nets
   eco_metal: route: 0 router violations
   eco_metal: no antenna violation
   eco_metal: 16 nets rerouted, 1 of them untouched: _063635_
   eco_metal: every rerouted net lies on Metal1 to Metal4
   eco_metal: after the route: instances added 0, removed 0, moved 0, reoriented 0, resized 0, status changed 0
   eco_metal: 4 spares used, 1 revision bits set

The other eight touched nets are the spares' five tie nets and the three
new nets, as on revision A. The untouched net ``_063635_`` was moved
aside by the router and stays below Metal5. The spare use file lists the
four spares and ``revision 1 1``. It has no line for a lowered bit, so
bit 0 is not in it, and the spare report would hold bit 0 to the base's
value of 1.

7.3 Equivalence
---------------

The equivalence step of ``make eco-trial`` did not decide, so the target
failed::

   diagnosis: registers without partner (clock gates): candidate clockgate$_1, candidate clockgate$_2
   diagnosis: 973 points rest on registers without partner and were not compared in full
   diagnosis: no trace: no run was found that reaches a case in which the designs part; 7106 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The check ran 947 s of its 1,200 s budget. It names the clock gate
registers and 7,106 registers of the reference. The most likely cause is
that ``u_cfg.enable`` sits behind the register file's write gate in the
patched RTL while the spare flip-flop sits on ``clk`` with its own hold
term: the two agree only because the write gate is open at every write,
which the gate proof states as a hint and this job does not. The same job
was not run on the unchanged base, so that reading is not shown. The sign-off equiv check of
section 7.4, against the synthesized patched RTL, passed.

7.4 Sign-off
------------

``make eco-trial-signoff`` ran ``--only
frozen,equiv,rtl,bench,gatesim,routing,antenna,drc,lvs,slack`` with
``-j 4`` beside other runs::

   PASS  bench        16 of 16 items passed, 363 s
   PASS  antenna      1 of 1 items passed, 601 s
   PASS  slack        39 of 39 items passed, 1330 s
   PASS  frozen       4 of 4 items passed, 1806 s
   PASS  equiv        6 of 6 items passed, 3287 s
   PASS  lvs          11 of 11 items passed, 3354 s
   PASS  routing      6 of 6 items passed, 3925 s
   PASS  gatesim      24 of 24 items passed, 4531 s
   PASS  drc          3 of 3 items passed, 4766 s
   PASS  rtl          7 of 7 items passed, 5231 s
   SIGNOFF PARTIAL leine_acq8_trial (not signed off): 10 passed

Setup slack was +0.159 ns and hold +0.005 ns. The rtl check compared
3,876 of its 42,883 points only over 20,000 random cycles, and the drc
check ran without the kit's extra rules and density rules. The bench and
gate-level runs passed with the patched testbench, which expects ID
0x4C41_0208.

7.5 Run times
-------------

The run times with four threads on a loaded machine are given below.

.. table:: Run times on revision B

   ==========================  ==============
   Step                        Time
   ==========================  ==============
   Synthesis of the copy       40 s
   ECO stage with GDS merge    56 s
   Equivalence (undecided)     15 min 47 s
   Sign-off, ten checks        87 min 48 s
   ==========================  ==============

The trial DEF has the SHA-256 ``88dc45ff...``. After the correction of
section 7.6 the stage was run again in 61 s and wrote the same DEF and
netlist. Its GDS differs from the first, whose records hold the time of
writing. Sign-off ran on the first GDS and was not repeated.

7.6 Not checked
---------------

The spare report, layer-difference report and wire difference were not
run, because their targets need a passing equivalence step. The new checks
of the map were each seen to stop a scratch copy of it once, as given
below.

.. table:: Stops of scratch copies of the map on revision B

   ===============================================  ==========================================================================
   Change in the scratch copy                       Stop of the stage
   ===============================================  ==========================================================================
   Write strobe and data swapped on                 ``the spares compute table 0xEA, not 0xE2``
   spare_cfg_oai21_0
   spare_reg_flop_0 taken as the register           ``spare_reg_flop_0/CLK follows {{port reg_clk} 0},
                                                    u_cfg.enable$_DFFE_PP0P_/CLK follows {{port clk} 0}``
   The original register checked as a spare         ``spare u_cfg.enable$_DFFE_PP0P_ drives u_cfg.enable``
   ``eco_revision 0`` alone                         ``revision bit 0 has no tie pair``
   ===============================================  ==========================================================================

Each stopped in the map, about 7 s after the start. The clock check first
stopped with a Tcl error in its own message, which was corrected before
the copy above was run. The correction touches only that message, and
the trial was rebuilt with it (section 7.5).

7.6 Release base
----------------

The trial was built again on the release 2.0 base of ``leine_acq8``
(layout of commit ``c70c743``, DEF SHA-256 ``0fed67dd...``). The stage
gave the same counts::

   eco_metal: every rerouted net lies on Metal1 to Metal4
   eco_metal: 4 spares used, 1 revision bits set
   eco_metal: instances added 0, removed 0, moved 0

The project's equivalence step again ended ``INCONCLUSIVE (exit 2)``
after 947 s. Sign-off's frozen, equiv and slack checks passed, run with
``make eco-trial-signoff ECO_CHECKS=frozen,equiv,slack``::

   PASS  frozen       4 of 4 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  slack        39 of 39 items passed, 760 s
   figures: period_ns=8 setup_slack_ns=0.20911 hold_slack_ns=0.027177

The other seven checks of the target were run on the earlier base only
(section 7.4). The stage cannot lower a revision bit through
``eco_revision``, and its spare use file has no line for a lowered bit,
so ``make eco-spare-report`` would hold bit 0 to the base's value; it
was not run, nor were ``layer-diff`` and ``wire-diff``, which need a
passing equivalence step.
