===========
Release 1.0
===========

Release 1.0 is commit ``5b39289``. It was cloned into an empty folder and
built there from the committed files alone, with eight threads, and then
judged by the whole sign-off run, by the release run and by the project's
own checks. The layout is the one of runs 6 and 7 of the closure record: its
DEF had the same SHA-256 sum (``198b531a...``) as the DEF that run 7 read,
and its GDS differed only in the dates that the stream format stores.


1. make signoff
===============

``make signoff THREADS=8`` rebuilt the long-life view, synthesis and every
layout stage, ran the project's checks of the routed design, the whole
sign-off run and then the checks on its extraction. It took 31 minutes and
ended with exit status 0. Its verdict lines were::

   floorplan check: passed
   SCAN SHIFT PASS: 16 chains, 2048 bits
   X AFTER RESET PASS: 200 clk cycles after a reset of 80.0 ns
   check_route: PASS
   trunk_report: PASS
   clock_report: PASS
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS leine_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   AGED TIMING PASS
   TIMING RECORD PASS
   POWER CORNERS PASS
   1720 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

The lock check had nothing to compare in the clone, since the locked limits
are kept outside the repository. It passed in runs 6 and 7, which read the
same limits file. Every figure of the run equalled that of run 7 except the
simulation time, and the record check matched runs/signoff.csv.


2. Release run
==============

``signoff run signoff/leine_acq.toml --release -j 8`` then judged the same
build against the release bars, with nothing open. It took 18 minutes and
gave::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS leine_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equalled those of the whole run above, apart from the
simulation time. Among its notes, the command's own equivalence check of
the routed netlist rests 3,044 of 36,860 compare points on 20,000 random
cycles, and the project's equivalence check, run by ``make signoff`` before
it, proved the whole netlist with ``scan_en`` and ``test_mode`` at 0. The
mutant survivors that the run reported are the five of the first mutant
analysis, with the reasons given there and in the second analysis.


3. Hand-off views
=================

``make views`` ran in the clone as part of ``make signoff``, and its
manifest begins as follows.

.. code-block:: text

   commit  5b3928932ac15d016b8a0c8af41c1662f92ecd57
   layout  build/flow/eco.odb
   tree    clean

      120604814  3e9bd69c...  leine_acq.gds
         103248  4e68ee89...  leine_acq.lef
       12485856  28996c31...  leine_acq.v
      106113419  2fe753fc...  leine_acq_max.spef
      106113416  40bdf2f2...  leine_acq_nom.spef
      106113419  65323d1d...  leine_acq_min.spef

The check of the timing models against the netlist is recorded in
views_check.rst, and the pin table of the integration notes was written
from this LEF.


4. CI
=====

CI (``.ci/run``, which runs ``make ci``) was run on a clean clone of the
release commit with an empty home folder and four threads. It ended with
``15 passed, 0 failed`` in 12 minutes 14 seconds.


5. Not run
==========

The kit's extra DRC rules are not part of a release run at this size. They
were run on this layout with ``-D decks=extra --only drc`` and found no
marker (closure record, section 4). ATPG, IR drop at other corners than
slow, and a chip-level use of the views were not run.
