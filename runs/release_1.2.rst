===========
Release 1.2
===========

Release 1.2 is commit ``00faf30``. It was cloned into an empty folder
beside the locked limits and built there from the committed files alone,
with eight threads, once for each level, then judged by the whole
sign-off run of each level inside ``make signoff``, by the release run of
each level and by the project's own checks. The two ``make signoff`` runs
overlapped by about 15 minutes, and the release runs came after them.

A first clone, of commit ``b1dd5b2``, failed the port buffer check of the
derivative's whole run (run 45 of runs/index.rst, runs/spares_1.2.rst).
The ECO was mended in commit ``b7f9abc``, and the release was cloned
again.


1. make signoff LEVEL=leine_acq8
================================

``make signoff LEVEL=leine_acq8 THREADS=8`` rebuilt the long-life view,
synthesis and every layout stage, ran the project's checks of the routed
design, the whole sign-off run and then the checks on its extraction. It
took 42 minutes and ended with exit status 0. Its verdict lines were::

   floorplan check: passed
   Verdict: EQUIVALENT (exit 0)
   leine_acq.def: OK
   SCAN SHIFT PASS: 16 chains, 2048 bits
   X AFTER RESET PASS: 200 clk cycles after a reset of 80.0 ns
   check_route: PASS
   trunk_report: PASS
   clock_report: PASS
   spare_report: PASS
   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   AGED TIMING PASS
   TIMING RECORD PASS
   POWER CORNERS PASS: build/leine_acq8/power_corners/power_corners.txt
   1720 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

The routed DEF matched runs/leine_acq8_1.2_def.sha256, the sum of run 46. The lock
check passed, and the record check matched runs/signoff.csv on 17 of 17
figures. Setup slack was +0.220 ns and hold +0.072 ns, IR drop 0.074% on
VDD and 0.071% on VSS, coverage 99.64% of lines and 99.48% of branches,
and 28 of 30 mutants and 18 of 20 control mutants were caught. The clock
report read 2.398 ns of insertion and 0.413 ns of skew.


2. make signoff LEVEL=leine_acq
===============================

``make signoff LEVEL=leine_acq THREADS=8`` did the same for the six-lane
level, with exit status 0::

   floorplan check: passed
   Verdict: EQUIVALENT (exit 0)
   leine_acq.def: OK
   SCAN SHIFT PASS: 16 chains, 2048 bits
   X AFTER RESET PASS: 200 clk cycles after a reset of 80.0 ns
   check_route: PASS
   trunk_report: PASS
   clock_report: PASS
   spare_report: PASS
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   AGED TIMING PASS
   TIMING RECORD PASS
   POWER CORNERS PASS: build/leine_acq/power_corners/power_corners.txt
   1720 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

It took 46 minutes, beside the derivative's run and the ECO trial's
sign-off run. The routed DEF matched runs/leine_acq_1.2_def.sha256. Setup slack was
+0.164 ns and hold +0.071 ns, IR drop 0.100% on VDD and 0.088% on VSS,
coverage 99.55% of lines and 99.30% of branches, and 27 of 30 mutants and
18 of 20 control mutants were caught. The clock report read 2.402 ns of
insertion and 0.494 ns of skew.


3. Release runs
===============

``signoff run signoff/LEVEL.toml --release`` then judged each level's
build in the clone against the release bars, with nothing open, one
level after the other. The derivative's run took 42 minutes with six
threads, beside the kit's extra DRC run below, and gave::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The six-lane level's run took 30 minutes with eight threads and gave::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run of over 10,000 cells leaves out the kit's extra DRC rules,
as the command says.


4. Extra DRC rules
==================

The kit's extra DRC rules (``-D decks=extra --only drc``) were started
on the derivative's release layout in the work tree, whose DEF matched the
release sum, and had not finished after an hour, when this release
landed. They were not run on the six-lane release layout. On the 1.1
layouts of both levels they found no marker (runs/leine_acq8_closure.rst,
runs/extraction.rst), but the 1.2 layouts are new, so these rules stand
unchecked on release 1.2.


5. Not run
==========

CI was not rehearsed on a clean clone of the release before it landed;
the stop's own CI run is the first. The ECO trial is not part of the
release (runs/eco_trial.rst).
