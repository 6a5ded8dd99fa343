=====================
Metal-only ECO trial
=====================

The trial of release 1.2 tries the metal-only ECO stage on the base of
``leine_acq8`` with a patch of the form that release 1.3 will use. It is
built in build/leine_acq8/eco_trial by ``make eco-trial LEVEL=leine_acq8``
and checked by ``make eco-trial-signoff``, and it is never released. The
figures below are from the base of commit ``b7f9abc`` (the release 1.2
layout of run 46), with the trial files of commit ``c275537``.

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
