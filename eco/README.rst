======================
Metal-only ECO patches
======================

The receiver ASIC that carries Leine-ACQ is changed after tape-out by its
metal and via masks alone. From release 1.2 on, ``rtl/``, ``tb/`` and
``flow/`` keep the state of the base layout, so that ``make`` rebuilds the
base database in any checkout. A functional change is a patch folder here.
Make applies its patches to a copy of the RTL and testbench, synthesizes
the copy, and runs the metal-only ECO stage (``flow/eco_metal.tcl``), which
reconnects spare cells of the base's routed database as the folder's map
says. Every cell of the base keeps its master, place and orientation.

The folder ``trial`` is the trial of release 1.2, which is never
released. It sets the metal revision to 1 and rebuilds the control bit
``enable`` of ``cfg_regs`` on spare cells of the ``cfg`` island.


1. Patch folder
===============

A patch folder holds the files below.

.. table:: Files of a patch folder

   =============  ==========================================================
   File           Content
   =============  ==========================================================
   ``*.patch``    Unified diffs against ``rtl/`` and ``tb/``, with paths
                  ``a/rtl/FILE`` and ``b/rtl/FILE``, applied with
                  ``patch -p1`` in name order. Text ahead of the first diff
                  is ignored.
   ``map.tcl``    The mapping of the change onto the base's cells, sourced
                  by the ECO stage on the routed database.
   =============  ==========================================================

The map reconnects cells that the base holds, and may create nets. It must
not add, remove, move, turn or resize a cell. It finds the cells of the
change by query from register names, and stops when the base differs from
what it was written for. A functional load must never stay on a cell that
the change replaces, and no input of any cell may be left open. A replaced
flip-flop keeps its scan link, so its chain stays whole.


2. Stage procedures
===================

The ECO stage gives the map the procedures below. Spare gates, their ties
and the revision cells are ``dont_touch`` in the base. The stage clears the
flag on each cell and net that an edit reaches and sets it again before the
database is written.

.. table:: Procedures for the map

   ===================================  =====================================================
   Procedure                            Action
   ===================================  =====================================================
   ``eco_inst NAME``                    The instance, with brackets escaped as ``\[``
   ``eco_net NAME``                     The net
   ``eco_new_net NAME``                 A new net, which must not exist yet
   ``eco_pin INST PIN``                 The instance pin
   ``eco_connect INST PIN NET``         Moves the pin from its net to NET
   ``eco_disconnect INST PIN``          Takes the pin off its net
   ===================================  =====================================================

The variable ``max_fanout`` holds the kit's fanout limit of 8. A source net
that is full gives its signal through another driver of the same value,
such as a sibling buffer of its tree.


3. Build and checks
===================

The trial is built on ``leine_acq8``, whose base is ``make finish``'s
database. The commands are given below.

.. code-block:: text

   make eco-trial LEVEL=leine_acq8 THREADS=6
   make eco-trial-signoff LEVEL=leine_acq8

``ECO_PATCH`` names another patch folder and ``ECO_NAME`` another build
folder under ``build/leine_acq8``. Each step reruns when its inputs change,
the base database among them. The steps and their outputs are given below.

.. table:: Steps of make eco-trial

   ======================  ==============================================  ==========================================
   Step                    Action                                          Output in build/leine_acq8/eco_trial
   ======================  ==============================================  ==========================================
   Copy                    rtl/ and tb/ copied and patched, and the        ``src/``, ``src/design.json``
                           level's design description pointed at them
   Synthesis               The patched RTL, as the base's synthesis        ``synth/leine_acq.v``
   ECO stage               The map on the base's final database, then      ``leine_acq.def``, ``.v``, ``.gds``,
                           incremental global and detailed routing         ``eco_metal.odb``, ``eco_metal.log``
   Equivalence             The ECO netlist with its scan chains against    ``equiv/equivalence.log``
                           the patched RTL, scan_en and test_mode at 0
   ======================  ==============================================  ==========================================

The stage stops on any of the faults below, so that a layout that it
writes is a metal-only change of the base.

.. table:: Faults that stop the ECO stage

   =====================================  ==================================================
   Fault                                  Where it is found
   =====================================  ==================================================
   Cell added, removed, moved, turned,    After the map and again after routing
   resized or with a new status
   Net removed, or no connection changed  After the map
   Net with more than 8 loads, or with    On every touched net
   no or several drivers
   Open input                             On every cell of a touched net
   Router violation                       After each detailed route
   Antenna violation                      After a reroute and a spare diode have been tried
   Trunk net rerouted or tapered          After routing
   =====================================  ==================================================

The wires of every touched net (a net whose connections changed) are
destroyed and routed again. An antenna violation that remains is routed
again once, and then the nearest unused spare diode is wired to the net.
No diode or filler is ever added. The base holds no metal fill, since the
density rules are left to the chip, so only the supply connections are made
again.

The patched layout has its own sign-off configuration,
``signoff/leine_acq8_trial.toml``, with the level's limits and a ``frozen``
table that holds the base layers, pins, pin order and outline to the base's
routed DEF.
