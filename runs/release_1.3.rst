===========
Release 1.3
===========

Release 1.3 is revision 1 of both levels, the channel record mask made by
a metal fix of the release 1.2 bases (runs/rev1_1.3.rst). Its release
commit is ``240d694``. The commits after it hold records, documents and
the check of the revision-1 DEFs against their SHA-256
(``make rev1-def-check``), which changes no build output.

The release runs below were made from a clean clone of ``240d694``
beside the locked limits, built there from the committed files alone,
with seven threads for each level and the two levels side by side. All
four configurations passed their release runs. ``make signoff`` of each
level, which builds and checks base and revision 1 in one call, was not
run from the clone (section 4).


1. Revision 1 from the clone
============================

For each level the clone ran::

   make place finish LEVEL=LEVEL THREADS=7
   make def-check LEVEL=LEVEL
   make rev1 LEVEL=LEVEL THREADS=7
   signoff run signoff/LEVEL_rev1.toml --release -j 7 --out build/signoff/LEVEL_rev1

Both bases rebuilt to their 1.2 DEF sums (``leine_acq.def: OK``), both
revision-1 netlists were proved equal to the patched RTL
(``Verdict: EQUIVALENT (exit 0)``), and both revision-1 DEFs came out byte
for byte as in the work tree, with these SHA-256 sums (now
runs/LEVEL_1.3_rev1_def.sha256)::

   004aecfd42545205361b6913ffeea347997204d1811eef22471b243140b1c08e  leine_acq8 rev1 leine_acq.def
   f18463465f39e928d100ecf2d43b755e8dbcb9187e06ba3ea6a149d9bec6823a  leine_acq rev1 leine_acq.def

The release runs gave::

   SIGNOFF PASS leine_acq8_rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS leine_acq_rev1: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed, and the record check matched runs/signoff.csv on
17 of 17 figures (``leine_acq8_rev1``) and 18 of 18 (``leine_acq_rev1``).
frozen passed 10 of 10 on both. The chains took 71 minutes
(``leine_acq8``) and 60 minutes (``leine_acq``) from the first layout stage,
side by side. The release runs give the figures in the next table. In a
release run the extra bench of the mask cases does not count towards
coverage and mutants, so those read lower than in the work tree's runs
(runs/rev1_1.3.rst).

.. table:: Release runs of revision 1

   =========================  ==================  ==================
   Figure                     leine_acq8_rev1     leine_acq_rev1
   =========================  ==================  ==================
   Setup, hold (ns)           +0.220, +0.072      +0.164, +0.070
   Power (mW)                 193.3               145.8
   IR drop                    0.074%              0.100%
   Coverage, lines/branches   99.47%, 99.31%      99.38%, 99.14%
   Mutants, all and control   26 of 30, 18 of 20  26 of 30, 18 of 20
   frozen nets_rerouted       122                 105
   =========================  ==================  ==================

2. Bases from the clone
=======================

The same clone then ran the release runs of the two base configurations,
on the bases that it had rebuilt to the 1.2 DEF sums, side by side with
seven threads::

   signoff run signoff/LEVEL.toml --release -j 7 --out build/signoff/LEVEL

   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and record checks passed on both. The runs took 50 minutes
(``leine_acq8``) and 43 minutes (``leine_acq``). Their figures equal those
of release 1.2: setup +0.220 and +0.164 ns, hold +0.072 and +0.071 ns,
193.3 and 145.8 mW, IR drop 0.074% and 0.100%.



3. The kit's extra DRC rules
============================

The extra rules (``-D decks=extra --only drc``, each run with its own
``--out``) were started on both 1.2 bases at the start of the work, with
two threads. The command then runs the rule deck in flat mode on one
thread, and neither run had ended after 3 hours, while they held about
25 GB between them. They were stopped to give the memory to the
revision-1 runs. Two later runs on the six-lane base with eight threads,
which split the deck into six parts, were each ended by the kernel for
want of memory beside two whole sign-off runs, having been started with
the highest score for it. Of the six parts, only the one that holds rule
LU.a ended, twice, with 0 errors in 940 s. The extra rules therefore stand
unchecked on both 1.2 bases and on both revision-1 layouts. Each needs a
run of its own, with eight threads and about 16 GB free, and no other
whole run beside it.


4. Not run from the clone
=========================

- ``make signoff LEVEL=leine_acq8`` and ``make signoff LEVEL=leine_acq``,
  which rebuild and check the base and then revision 1, with the
  project's own checks of both.
- The project's checks of the clone's layouts (trunk, clock, spare and
  views reports, scan and reset simulations, aged timing, timing record,
  power corners), which make signoff runs. They ran on the same DEFs in
  the work tree (runs/rev1_1.3.rst, section 7).
- CI on a clean clone. Its revision-1 steps (``make rev1``,
  ``rev1-spare-report``, ``layer-diff``, ``rev1-def-check`` and the layer
  difference's fault test) each ran in the work tree.
