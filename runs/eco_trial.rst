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

   ==================================  ================  ==================  ================================
   Cell                                Master            Place (um)          Role in the patch
   ==================================  ================  ==================  ================================
   u_cfg.g_revision[0].u_bit._1_       sg13g2_tielo      beside the read mux taken off the bit's net
   u_cfg.g_revision[0].u_bit.opposite  sg13g2_tiehi      beside the read mux drives the bit's net
   u_cfg.enable (original register)    sg13g2_sdfrbpq_1  1708.56, 731.43     keeps only its scan link
   spare_cfg_flop_0                    sg13g2_sdfrbpq_1  1693.20, 519.75     the new CTRL.ENABLE register
   spare_cfg_inv1_0                    sg13g2_inv_1      1710.48, 527.31     inverted enable
   spare_cfg_oai21_0                   sg13g2_o21ai_1    1702.32, 527.31     hold term
   spare_cfg_oai21_1                   sg13g2_o21ai_1    1714.32, 531.09     next state
   ==================================  ================  ==================  ================================

The next state is rebuilt as in the base, ``hold = !((enable | write) &
data)`` and ``next = !((!enable | write) & hold)``, which is the written
bit when CTRL is written and the held value otherwise. The spare takes
the original's reset net, and the functional loads of the original and of
its inverter move to the spare's output and the spare inverter. The
original register keeps its scan link and its gates keep their inputs, so
no input floats and the chain stays whole.

2. ECO stage
============

The stage changed 16 nets and routed 15 of them again by incremental
global and detailed routing in about 3 s of routing time, with no router
violation and no antenna violation. Its own count before and after the
route was::

   eco_metal: after the map: instances added 0, removed 0, moved 0, reoriented 0, resized 0, status changed 0
   eco_metal: route: 0 router violations
   eco_metal: no antenna violation
   eco_metal: 15 nets rerouted, 0 of them untouched:
   eco_metal: instances added 0, removed 0, moved 0

The base carries no metal fill, so the stage renews none. The patched
layout's netlist was proved equal to the patched RTL with scan held off
(``Verdict: EQUIVALENT (exit 0)``, make eco-trial).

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
instances with the same masters and places (their dumps are equal, and
the instance lists of their netlists differ only by the three new nets),
and the stage's own count is 0. The figure most likely counts the
CTRL.ENABLE register, whose function moved from the original cell to a
spare, but the command's report does not say so, and this remains
unexplained.

4. Swapped spare inputs
=======================

tests/faults/eco_swapped_inputs.patch swaps the write strobe and the data
bit on the inputs of spare_cfg_oai21_0 in a copy of the map. Built into
build/leine_acq8/eco_trial_swapped on the base of commit ``69fcee1`` and
checked with ``--only equiv``, it failed as it must::

   FAIL  equiv
     registers fail 743 of 12993 registers' next states differ from the
     synthesised netlist: u_cfg.sticky[1], u_cfg.sticky_read[1], ...

5. Not run
==========

The trial was not run through the structure, crossings, electrical,
power, IR or mutant checks, nor with the kit's extra DRC rules, and no
metal fix of the six-lane level was tried. CI does not run the trial.
