======================
Metal-only ECO patches
======================

The receiver ASIC that carries Leine-ACQ is changed after tape-out by its
metal and via masks alone. From release 1.2 on, ``rtl/``, ``tb/`` and
``flow/`` keep the state of the base layout, so that ``make`` rebuilds the
base database in any checkout. A functional change is a patch folder here.
Make applies its patches to a copy of the RTL, testbench, model and design
descriptions, synthesizes the copy, and runs the metal-only ECO stage
(``flow/eco_metal.tcl``), which reconnects spare cells of the base's
routed database as the folder's map says. Every cell of the base keeps its
master, place and orientation.

The folder ``trial`` holds the trial, which is never released. It
rebuilds the control bit ``enable`` of ``cfg_regs`` on spare cells of the
``cfg`` island and moves the metal revision up by one. It was written for
release 1.2 on revision A, where it set the revision from 0 to 1, and is
now mapped onto revision B, where it sets the revision from 1 to 2. Bit 0
is lowered by the map itself, because ``eco_revision`` only raises a bit,
and bit 1 is raised by ``eco_revision``. Its results on both bases are
kept in the record of the ECO trial.

The folder ``chmask`` was release 1.3, revision 1 of both levels, which
added the channel record mask CHMASK at address 0x09 (Leine-ACQ
specification, section 18). Revision B carries the mask in its RTL, so the
folder is no longer built. It stays in the history at the release commit
``240d694``, from which ``make rev-a`` rebuilds revision 1.


1. Patch folder
===============

A patch folder holds the files below.

.. table:: Files of a patch folder

   ===================  ==========================================================
   File                 Content
   ===================  ==========================================================
   ``*.patch``          Unified diffs against ``rtl/``, ``tb/``, ``model/``,
                        ``design.json`` and ``designs/leine_acq8.json``, with
                        paths such as ``a/rtl/FILE`` and ``b/rtl/FILE``, applied
                        with ``patch -p1`` in name order. Text ahead of the first
                        diff is ignored.
   ``map_LEVEL.tcl``    The mapping of the change onto the cells of one level's
                        base, sourced by the ECO stage on the routed database
   ``map.tcl``          The map of a folder that serves ``leine_acq8`` alone,
                        such as ``trial``
   Other ``*.tcl``      Procedures that the maps source
   ===================  ==========================================================

Make takes ``map_LEVEL.tcl`` where it exists and ``map.tcl`` otherwise,
and refuses ``map.tcl`` for ``leine_acq``. A change of any ``*.tcl`` file
of the folder runs the stage again.

Make copies ``rtl/``, ``tb/``, ``model/``, ``design.json`` and
``designs/leine_acq8.json`` to ``build/LEVEL/NAME/src``, applies the
patches there, and writes the level's patched design description to
``src/design.json`` with its paths pointed at the copy. It stops when a
path of that file still names ``rtl/``, ``tb/`` or ``model/`` of the
checkout. Sign-off of the patched layout reads that description, so its
benches, model and checks are those of the patch.

The map reconnects cells that the base holds, and may create nets. It must
not add, remove, move, turn or resize a cell. It finds the cells of the
change by query from register names and logic functions, and stops when
the base differs from what it was written for. A functional load must
never stay on a cell that the change replaces, and no input of any cell
may be left open. A replaced flip-flop keeps its scan link, so its chain
stays whole. A map names each spare that it takes with ``eco_use`` and
taps only nets and spares whose base wiring lies at or below Metal4.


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
   ``eco_connect INST PIN NET``         Moves the pin from its net to NET. On a spare the
                                        pin and NET are listed for the spare report
   ``eco_disconnect INST PIN``          Takes the pin off its net
   ``eco_use INST ROLE``                Lists the spare as used for ROLE. Stops on a cell
                                        that is no spare and on a spare used twice
   ``eco_keep INST PIN``                Lists a pin of a used spare that stays on its net,
                                        such as RESET_B on its tie
   ``eco_revision BIT``                 Moves revision bit BIT from its tie-low to its
                                        tie-high and returns the bit's net. Stops when the
                                        pair differs from the base's
   ``eco_low_net NET``                  1 when the net's wire lies at or below Metal4
   ===================================  =====================================================

The variable ``max_fanout`` holds the kit's fanout limit of 8, and
``eco_top_layer`` the highest layer that the fix may change, Metal4. A
source net that is full gives its signal through another driver of the
same value, such as a sibling buffer of its tree.

2.1 Layer range
---------------

A metal fix changes Metal1 to Metal4 and Via1 to Via3 only. The layers
above carry the power grid and the clock trunks, and their masks stay as
the base's. The stage routes every touched net on Metal2 to Metal4 and
reaches cell pins on Metal1. The range is set on each touched net alone
(``set_net_routing``), because as the session's range it made the
detailed router route again every net with wire above it.

Two checks hold the range. Before routing, the stage stops on a touched
net whose base wiring reaches above Metal4, because its wire is destroyed
and routed again whole. After routing, it stops on any rerouted net,
touched or moved aside by the router, with wire above Metal4. The log then
reads ``eco_metal: every rerouted net lies on Metal1 to Metal4``. The GDS
of the fix is compared with the base's by the layer-difference report
(section 3.2).

2.2 Spare use file
------------------

The stage writes ``spares_used.txt`` beside its database. The spare
report reads it in its revision-1 mode. Its lines are given below, with
fields separated by spaces.

.. table:: Lines of spares_used.txt

   ============================  ==============================================================
   Line                          Meaning
   ============================  ==============================================================
   ``# ...``                     Comment. The first names the map
   ``use INST MASTER ROLE``      A spare that the fix uses, its master and its role, which may
                                 hold spaces
   ``pin INST PIN NET``          A pin of that spare and its net after the fix, from
                                 ``eco_connect`` or ``eco_keep``
   ``revision BIT 1``            A revision bit raised by ``eco_revision``
   ============================  ==============================================================

The first lines of the file of ``leine_acq8`` revision 1 (release 1.3)
are given below as an example.

.. code-block:: text

   # Spares used by eco/chmask/map_leine_acq8.tcl, written by the ECO stage
   use       spare_cfg_and2_1             sg13g2_and2_1      chmask address
   pin       spare_cfg_and2_1             A        _044498_
   pin       spare_cfg_and2_1             B        _044431_
   pin       spare_cfg_and2_1             X        eco_chmask_address

A spare that the map connects without ``eco_use`` is listed with the role
"no role given", and the log says so. A spare diode that the stage wires
to a net for an antenna is listed with that net in its role.

In its revision-1 mode the spare report checks each listed spare against
the file. Its master must be the listed one, each listed pin must be on
its listed net, no input but CLK, SCD and SCE may stay open or on a tie
net unless the file lists it there, and its output must drive a load other
than a scan input. The unused spares are held to the rules of the base,
and every revision bit that the file does not list must be 0. Two files in
``tests/faults`` are wrong on purpose. On the base database
``spares_used_on_tie.txt`` (a used spare left on its ties) and
``spares_used_wrong_net.txt`` (a pin listed on another net) must each make
the report fail.

3. Build and checks
===================

3.1 Trial
---------

The trial is built on ``leine_acq8``, whose base is ``make finish``'s
database. The commands are given below.

.. code-block:: text

   make eco-trial LEVEL=leine_acq8 THREADS=6
   make eco-trial-signoff LEVEL=leine_acq8

On revision B the trial's ECO stage and its sign-off checks pass, but its
equivalence step ends undecided, so ``make eco-trial`` fails (Metal-only
ECO trial, section 7.3).

``ECO_PATCH`` names another patch folder and ``ECO_NAME`` another build
folder under ``build/LEVEL``. Each step reruns when its inputs change,
the base database among them. The steps of an ECO build and their outputs
are given below, for the trial in ``build/leine_acq8/eco_trial``.

.. table:: Steps of an ECO build

   ======================  ==============================================  ==========================================
   Step                    Action                                          Output in build/LEVEL/NAME
   ======================  ==============================================  ==========================================
   Copy                    rtl/, tb/, model/ and the design descriptions   ``src/``, ``src/design.json``
                           copied and patched, and the level's design
                           description pointed at them
   Synthesis               The patched RTL, as the base's synthesis        ``synth/leine_acq.v``
   ECO stage               The map on the base's final database, then      ``leine_acq.def``, ``.v``, ``.gds``,
                           incremental global and detailed routing         ``eco_metal.odb``, ``eco_metal.log``,
                                                                           ``spares_used.txt``
   Equivalence             The ECO netlist with its scan chains against    ``equiv/equivalence.log``, copied to
                           the patched RTL, scan_en and test_mode at 0     ``equiv.log``
   ======================  ==============================================  ==========================================

3.2 Checks of an ECO build
--------------------------

The targets below check an ECO build. They take ``ECO_PATCH`` and
``ECO_NAME`` as the build does.

.. table:: Targets of an ECO build

   ==========================  ================================================================
   Target                      Action
   ==========================  ================================================================
   ``make eco-spare-report``   The spare report in its revision mode on ``eco_metal.odb`` and
                               ``spares_used.txt``, into ``spare_report.txt``
   ``make layer-diff``         The layer-difference report of the build's GDS against the
                               base's, into ``layer_diff.txt``
   ``make wire-diff``          The nets whose routed DEF differs from the base's, against the
                               stage's count, into ``wire_diff.txt``
   ==========================  ================================================================

Revision 1 of release 1.3 was an ECO build of ``eco/chmask`` on each
level's 1.2 base. It is rebuilt from its release commit by ``make rev-a``
(Leine-ACQ specification, section 19.5).

``make signoff LEVEL=...`` builds and signs off the base from a clean
build, with its own checks, and then revision 1 of the level by
``rev1``, ``rev1-checks``, ``rev1-signoff`` and ``rev1-views``.
``SIGNOFF_FLAGS`` passes flags such as ``--release`` to both sign-off
runs.

The layer-difference report (``scripts/layer_diff.py``) compares both
GDS files cell by cell from the top cell down, names every mask layer on
which they differ, and fails on a changed layer outside Metal1 to Metal4
and Via1 to Via3, or on a layer that the kit's layer table does not name.
``tests/faults/layer_diff_bad.py`` writes damaged copies of a base GDS
that the report must reject.

3.3 Faults that stop the stage
------------------------------

The stage stops on any of the faults below, so that a layout that it
writes is a metal-only change of the base.

.. table:: Faults that stop the ECO stage

   =========================================  ==================================================
   Fault                                      Where it is found
   =========================================  ==================================================
   Cell added, removed, moved, turned,        After the map and again after routing
   resized or with a new status
   Net removed, or no connection changed      After the map
   Net with more than 8 loads, or with        On every touched net
   no or several drivers
   Open input                                 On every cell of a touched net
   Cell that is no spare named as used,       When the map names it
   or a spare used twice
   Revision bit without its tie pair, or      When the map raises it
   not on its tie-low
   Touched net with base wiring above         After the map, before routing
   Metal4
   Router violation                           After each detailed route
   Antenna violation                          After a reroute and a spare diode have been tried
   Rerouted net with wire above Metal4        After routing, on every rerouted net
   Trunk net rerouted or tapered              After routing
   =========================================  ==================================================

The wires of every touched net (a net whose connections changed) are
destroyed and routed again. An antenna violation that remains is routed
again once, and then the nearest unused spare diode is wired to the net.
No diode or filler is ever added. The base holds no metal fill, since the
density rules are left to the chip, so only the supply connections are made
again.

Each patched layout has its own sign-off configuration with the level's
limits and a ``frozen`` table that holds the base layers, pins, pin order
and outline to the base's routed DEF. The trial's is
``signoff/leine_acq8_trial.toml``. Those of revision 1, at the release
commit ``240d694``, also listed Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 under ``[frozen] layers``.
