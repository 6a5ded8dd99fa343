===========
Release 1.3
===========

Release 1.3 is revision 1 of both levels, the channel record mask made by
a metal fix of the release 1.2 bases (runs/rev1_1.3.rst). Its release
commit is ``240d694``. The commits after it hold records, documents, the
check of the revision-1 DEFs against their SHA-256 (``make
rev1-def-check``) and further analyses, none of which changes a build
output.

Sections 1 and 2 give the release runs of all four configurations from a
clean clone of ``240d694``. Section 3 gives ``make signoff`` of each level
from a clean clone of ``2dd37f4``, whose build inputs are those of
``240d694`` (it adds only the DEF check target and records). Section 4
gives the kit's extra DRC rules on the four layouts. Every clone ran
beside the locked limits, built from the committed files alone.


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



3. make signoff from a clean clone
==================================

A clean clone of ``2dd37f4`` ran both levels side by side, eight threads
each, with the release flag passed to both sign-off runs::

   make signoff LEVEL=leine_acq8 SIGNOFF_FLAGS=--release THREADS=8
   make signoff LEVEL=leine_acq SIGNOFF_FLAGS=--release THREADS=8

Each call rebuilds the level from an empty build, checks the base, runs
its whole sign-off run and the project's checks of the routed design, then
builds revision 1 on that base, proves it, checks it and runs its whole
sign-off run and views. The machine's 47 GB could not hold two whole runs
beside the extra DRC runs of section 4, so each call was held between two
steps, after the revision-1 checks and before the revision-1 sign-off run,
until memory was free (from 06:33 to 09:22 for ``leine_acq8``, and from
06:20 to 08:49 for ``leine_acq``). No tool ran while a call was held.
Both calls ended with status 0, ``leine_acq`` at 09:34 (started 04:53) and
``leine_acq8`` at 10:17 (started 04:49), each after about 2 h 10 min of
work. The next table gives the result of each step.

.. table:: Steps of make signoff in the clone

   ==========================================  ======================  ======================
   Step                                        leine_acq8              leine_acq
   ==========================================  ======================  ======================
   Base DEF against its 1.2 SHA-256            OK                      OK
   Routed netlist against the RTL (proof)      equivalent              equivalent
   Trunk report, nets with a miss              0                       0
   Clock report, insertion and skew (ns)       2.398, 0.413            2.402, 0.494
   Spare report                                PASS                    PASS
   Scan shift simulation                       16 chains, 2,048 bits   16 chains, 2,048 bits
   Reset-value simulation                      PASS                    PASS
   Route result check                          PASS                    PASS
   Base whole run, --release                   PASS, 30 passed         PASS, 30 passed
   Aged timing, timing record, power corners   PASS                    PASS
   Views check of the base                     1,720 rows, 0 misses    1,720 rows, 0 misses
   Revision 1 against the patched RTL          equivalent              equivalent
   Revision-1 DEF against its 1.3 SHA-256      OK                      OK
   Revision-1 trunk, clock, scan, reset        PASS                    PASS
   Revision-1 spare report, layer difference   PASS, PASS              PASS, PASS
   Revision-1 whole run, --release             PASS, 31 passed         PASS, 31 passed
   Views check of revision 1                   1,720 rows, 0 misses    1,720 rows, 0 misses
   ==========================================  ======================  ======================

The verdict lines of the four sign-off runs were::

   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS leine_acq8_rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS leine_acq_rev1: 31 passed; not applicable: rebuilt, levels, faults

The DEF sums were checked by ``make def-check`` inside the call and by
``make rev1-def-check`` in the clone after it (``leine_acq.def: OK`` on
each). The revision-1 DEFs are those of runs/LEVEL_1.3_rev1_def.sha256::

   395670a64d6bccb608e6ee0320b8ce2fa4af077e2290dc5aacc49fe364a26e57  leine_acq8 base
   389eb0dc72f28bb92b8f31f8537686f33e127648493292a801934ec10c40b8e2  leine_acq base
   004aecfd42545205361b6913ffeea347997204d1811eef22471b243140b1c08e  leine_acq8 revision 1
   f18463465f39e928d100ecf2d43b755e8dbcb9187e06ba3ea6a149d9bec6823a  leine_acq revision 1

The runs' figures are those of sections 1 and 2: setup +0.220 and
+0.164 ns, hold +0.072 and +0.071 ns (+0.070 ns on revision 1 of
``leine_acq``), 193.3 and 145.8 mW, IR drop 0.074% and 0.100%, the same
on base and revision 1. Mutants read 26 of 30 and 18 of 20 on both
revisions, where the extra bench of the mask cases does not count.


4. The kit's extra DRC rules
============================

The extra rules ran in the work tree on the layouts that the clones
rebuilt byte for byte, each in a run of its own with eight threads::

   signoff run signoff/CONFIG.toml -D decks=extra --only drc -j 8 --out build/signoff/drcx_NAME

The command splits the rules into nine parts (the main deck in three and
the extra rules in six), each one flat on one thread, and the longest
part (85 to 158 minutes) sets the run's time. The next table gives the
result of each run from its report.

.. table:: Extra DRC rules on the four layouts

   ================  ============  ==========  =======  =========  =========
   Configuration     Layout        Rules run   Markers  Time (s)   Result
   ================  ============  ==========  =======  =========  =========
   leine_acq8        1.2 base      862         0        9,477      PASS
   leine_acq         1.2 base      862         0        5,796      PASS
   leine_acq8_rev1   revision 1    862         0        10,285     PASS
   leine_acq_rev1    revision 1    862         0        5,759      PASS
   ================  ============  ==========  =======  =========  =========

All four runs passed, with no marker in any of the nine parts. The drc check held the GDS to the database on each (no shape
missing, no cell differing) and, as in every run, did not look inside the
two SRAM macros, which are the kit's black boxes, and did not check
density. Earlier attempts, one-thread runs that had not ended after three
hours and eight-thread runs that the kernel ended for want of memory
beside whole sign-off runs, gave no result and are not counted.


5. Not run
==========

- The extra DRC runs were made in the work tree, not in the clones, on
  DEFs that both clones rebuilt byte for byte, with the GDS streamed in
  the work tree from those DEFs.
- Density was not checked, and the two SRAM macros are the kit's black
  boxes in every DRC run.
- The whole runs inside ``make signoff`` used ``--release``, so none of
  them added ``--record`` rows. The rows of revision 1 come from the work
  tree's runs (runs/rev1_1.3.rst).
- CI passed on the clean checkout of ``2dd37f4`` (63 minutes). Its step
  ``wire_diff_faults``, added after that commit, has run in the work tree
  only.
