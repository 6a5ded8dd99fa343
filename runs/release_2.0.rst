====================
Release 2.0 sign-off
====================

Release 2.0 is revision B of ``leine_acq8`` and ``leine_acq``, at commit
``ee9aaea``. Its RTL and flow are those of commit ``c70c743``, whose
layouts the whole sign-off runs with ``--record`` read (runs 81 and 82);
the commits between them add the proof's hints, the lockstep bench, the
ECO trial's map, a fix of the idle bench, documents and the record. The
routed DEF files of both levels are given by their SHA-256 in
runs/LEVEL_2.0_def.sha256::

   0fed67ddd6882c1c4ec1a813cc31f494c50f1023b6bb28f0cb748155e5a80af6  leine_acq8
   ba510f45e4ea4f394d866392e574a560d4e0d0cba6fbb991f6bdf9e1ff071e89  leine_acq


1. Rebuild from a clean clone
=============================

A clean clone of ``9b77a0c``, whose flow, RTL and constraints equal the
release commit's, ran ``make place finish LEVEL=... THREADS=8`` for each
level from an empty build folder, beside the lock. Both routed DEF files
came out byte-equal to the ones that were signed off::

   leine_acq.def: OK      (sha256sum -c runs/leine_acq8_2.0_def.sha256)
   leine_acq.def: OK      (sha256sum -c runs/leine_acq_2.0_def.sha256)


2. Whole runs with --record
===========================

The runs read the layouts of ``c70c743`` in a clone of that commit, with
``-j 7`` and both levels side by side::

   SIGNOFF PASS leine_acq8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS leine_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Their figures are in runs/signoff.csv, committed in ``ee9aaea``. The
main figures are given in the README and in runs/gates_rev_b.rst.


3. Release runs
===============

``signoff run signoff/LEVEL.toml --release -j 6`` ran for both levels side
by side in a clean clone of ``ee9aaea`` beside the lock, on the same DEF,
GDS and netlist files (equal by SHA-256 to those of section 1), which had
been copied into the clone's build folder::

   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed on both, and the record check matched
runs/signoff.csv (17 and 18 items). The runs started at 03:04 and ended
at 04:13 (``leine_acq8``) and 04:00 (``leine_acq``), beside other runs.
Their figures equal those of runs 81 and 82: setup +0.209 and +0.166 ns,
hold +0.027 and +0.074 ns, power 188.24 and 139.94 mW.


4. Project checks of the routed layouts
=======================================

The checks that ``make signoff`` runs beside the sign-off run were run on
the same layouts in the clone of ``c70c743``, with the results below.

.. table:: Project checks of the release layouts

   ==========================================  ==========================  ==========================
   Check                                       ``leine_acq8``              ``leine_acq``
   ==========================================  ==========================  ==========================
   Trunk report                                PASS, 433 of 433            PASS, 404 of 404
   Clock report, insertion / skew              PASS, 2.524 / 0.431 ns      PASS, 2.456 / 0.503 ns
   Spare report, bound                         PASS, 139.49 um             PASS, 139.73 um
   Routed netlist against the RTL              EQUIVALENT (exit 0)         EQUIVALENT (exit 0)
   Scan shift, reset values                    PASS, PASS                  PASS, PASS
   Route check                                 PASS                        PASS
   Reset race, widest bound                    PASS, -7,053 ps             PASS, -6,356 ps
   Aged timing, timing record                  PASS, PASS                  PASS, PASS
   Power by corner and mode                    PASS, 187.73 mW             PASS, 139.55 mW
   Idle simulation and idle power              PASS, 17.623 mW             PASS, 17.256 mW
   Views and views check                       PASS, 0 of 1,720 missed     PASS, 0 of 1,720 missed
   Abstract against revision 1                 PASS, 219 pins, 265 shapes  PASS, 219 pins, 263 shapes
   ==========================================  ==========================  ==========================

The idle simulations ran in the work tree on the same DEF files, with the
idle bench of ``c1cc0e3``. The abstract comparison read the revision-1
abstracts written by ``make rev-a`` in the clone of section 5. Its script
failed on a copy of the six-lane abstract with one shape of ``d_ready``
moved by 0.28 um and on one with the width changed::

   LEF COMPARE DIFF SIZE 2825.28 BY 1765.79 against 2825.00 BY 1765.79
   LEF COMPARE FAIL: 1 differences between ...


5. Revision A
=============

``make rev-a`` ran for both levels in a clean clone of ``9b77a0c`` (the
target equals the release commit's), which exported ``240d694``, rebuilt
the 1.2 base and revision 1 of the level, and checked both routed DEFs:

.. table:: Revision A rebuilt from 240d694

   ==============  ================  ================
   Level           1.2 base DEF      Revision 1 DEF
   ==============  ================  ================
   ``leine_acq``   OK                OK
   ``leine_acq8``  OK                OK
   ==============  ================  ================

Both levels together took from 01:30 to 03:12 at low priority beside the
sign-off runs.


6. Not run
==========

- ``make signoff`` as one command from the clean clone. Its steps ran one
  by one: the layout rebuild of section 1, the sign-off runs of sections
  2 and 3, and the checks of section 4, all on the same DEF files.
- The kit's extra DRC rules on the revision-B layouts. A run on the
  ``leine_acq`` layout was stopped after 32 minutes to free memory for
  the sign-off runs.
- CI on a clean checkout before landing.
