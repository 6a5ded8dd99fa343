===========
Release 1.1
===========

Release 1.1 is commit ``cdbd16e``. It was cloned into an empty folder
beside the locked limits and built there from the committed files alone,
with eight threads, once for each level, and then judged by the whole
sign-off run of each level, by the release run of the derivative and by
the project's own checks. The runs were made one after the other, while a
CI run of the same commit went on beside them.


1. make signoff LEVEL=leine_acq8
================================

``make signoff LEVEL=leine_acq8 THREADS=8`` rebuilt the long-life view,
synthesis and every layout stage, ran the project's checks of the routed
design, the whole sign-off run and then the checks on its extraction. It
took 58 minutes and ended with exit status 0. Its verdict lines were::

   floorplan check: passed
   Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 2048 bits
   X AFTER RESET PASS: 200 clk cycles after a reset of 80.0 ns
   check_route: PASS
   trunk_report: PASS
   clock_report: PASS
   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   AGED TIMING PASS
   TIMING RECORD PASS
   POWER CORNERS PASS: build/leine_acq8/power_corners/power_corners.txt
   1720 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

The lock check compared the three locked files and passed, and the record
check matched runs/signoff.csv on 17 of 17 figures. The routed DEF had
the same SHA-256 sum (``42c244af...``) as that of run 34, whose figures
the README gives, and the clock report read 2.381 ns of insertion and
0.373 ns of skew again.


2. make signoff LEVEL=leine_acq
===============================

``make signoff LEVEL=leine_acq THREADS=8`` then did the same for the
six-lane level in 44 minutes, with exit status 0::

   floorplan check: passed
   Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 16 chains, 2048 bits
   X AFTER RESET PASS: 200 clk cycles after a reset of 80.0 ns
   check_route: PASS
   trunk_report: PASS
   clock_report: PASS
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   AGED TIMING PASS
   TIMING RECORD PASS
   POWER CORNERS PASS: build/leine_acq/power_corners/power_corners.txt
   1720 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

The lock check passed, and the record check matched runs/signoff.csv on
18 of 18 figures. The routed DEF had the same SHA-256 sum
(``c1ed120c...``) as that of run 36, and the clock report read 2.526 ns
of insertion and 0.384 ns of skew again. Its synthesized netlist matched
runs/leine_acq_1.0_netlist.sha256, in the CI run below.


3. Release run of leine_acq8
============================

``signoff run signoff/leine_acq8.toml --release -j 8`` then judged the
derivative's build in the clone against the release bars, with nothing
open. It took 30 minutes and gave::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equalled those of the whole run above. A release run counts
the design's own bench alone, so the extra bench of the derivative did not
run, and survivor 29 of the mutant draw (lane 7's lowest product bit)
stood again, with 27 of 30 and 18 of 20 caught (runs/leine_acq8_closure.rst,
section 7). The command's own equivalence check of the routed netlist
rests 3,844 of 42,806 compare points on 20,000 random cycles, and the
project's equivalence check, run by ``make signoff`` before it, proved the
whole netlist with ``scan_en`` and ``test_mode`` at 0. The kit's extra DRC
rules, which a release run leaves out at this size, ran on the same
layout in a run of their own (runs/leine_acq8_closure.rst, section 8).


4. Hand-off views
=================

``make views`` ran in the clone as part of each ``make signoff``. The
manifests begin as follows.

.. code-block:: text

   level   leine_acq8
   cell    leine_acq
   commit  cdbd16e4fc5a8e669995fc2405d13d1eb28fad0f
   layout  build/leine_acq8/flow/eco.odb
   tree    clean

      147598948  59855f25...  leine_acq8.gds
          95817  25a1641f...  leine_acq8.lef
       15012086  04812fce...  leine_acq8.v
      134201188  a443b051...  leine_acq8_max.spef

.. code-block:: text

   level   leine_acq
   cell    leine_acq
   commit  cdbd16e4fc5a8e669995fc2405d13d1eb28fad0f
   layout  build/leine_acq/flow/eco.odb
   tree    clean

      119719148  c692bf75...  leine_acq.gds
         101673  3f121986...  leine_acq.lef
       12355588  c5ca23ba...  leine_acq.v
      105076401  ad0186a8...  leine_acq_max.spef

Each manifest goes on with the nominal and min SPEF, the SDC of func and
shift, and the Liberty models of both modes at the three corners, named
after the level. Every view of either level holds the cell
``leine_acq``.

The pin tables of the integration notes were written by ``make
pin-table`` from these views.


5. CI
=====

``bash .ci/run`` ran on a fresh clone of the release commit beside the
locked limits, with an empty home folder, ``CI=true`` and no standard
input, while the sign-off runs above went on beside it. It installed its
packages, ran ``make ci`` with eight threads and ended::

   28 passed, 0 failed

in 32 minutes. The steps of each level took the times below (seconds),
and the last step found the six-lane netlist equal to release 1.0's.

.. table:: CI steps

   ======================  ===========  ============
   Step                    leine_acq    leine_acq8
   ======================  ===========  ============
   function                298          368
   placement               64           88
   early                   93           107
   scan shift, reset       13           16
   routing                 219          238
   route, trunks, clocks   27           29
   equivalence             66           86
   views and their check   98           102
   ======================  ===========  ============

The model self-check, the long-life view and its limit check took 18 s.
