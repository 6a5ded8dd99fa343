==========================
Revision A rebuilt from git
==========================

Releases 1.2 and 1.3 are revision A of both levels and its metal fix.
From release 2.0 on, rtl/ and tb/ describe revision B, so revision A is
built from its release commit ``240d694`` by ``make rev-a LEVEL=...``
(Leine-ACQ specification, section 19.5). The target exports the commit
with ``git archive`` into build/revision_a/LEVEL, builds there the view,
the 1.2 base (``make place finish``) and revision 1 (``make rev1``, with
its proof against the patched RTL), all with eight threads, and checks
both routed DEFs against runs/LEVEL_1.2_def.sha256 and
runs/LEVEL_1.3_rev1_def.sha256. It fails when the commit is missing from
the repository, as in a shallow clone.

1. Rebuild in the work tree
===========================

The target ran once for each level in the work tree of commit
``db1e14a`` with the target added, one level after the other, on
2026-12-24. The results are given in the next table.

.. table:: Revision A rebuilt from 240d694

   ==============  ==================  ================  ================  =========================
   Level           Time                1.2 base DEF      Revision 1 DEF    Proof of revision 1
   ==============  ==================  ================  ================  =========================
   ``leine_acq``   14 min 27 s         OK                OK                EQUIVALENT (exit 0)
   ``leine_acq8``  12 min 36 s         OK                OK                EQUIVALENT (exit 0)
   ==============  ==================  ================  ================  =========================

The lines of sha256sum were ``leine_acq.def: OK`` for each of the four
DEFs. The proofs are those of the 240d694 tree, the revision-1 netlist
with its scan chains against the patched RTL, in mode replace with
clock gates read as enables.

2. Rebuild for release 2.0
==========================

The target ran again for both levels in a clean clone of ``9b77a0c``, as
part of release 2.0, and all four DEFs matched (``leine_acq.def: OK``
each). It now also writes revision 1's abstract with the layout step of
the release commit's views, which ``make lef-compare`` reads
(runs/release_2.0.rst, section 5).

3. What is not run
==================

The sign-off of revision A is not run again. It stands as recorded in
runs/release_1.2.rst and runs/release_1.3.rst. The 1.2 base no longer
passes the locked testbench, which now expects CHMASK and REVISION 1, and
revision 1's configurations stay in the history of 240d694. The power of
revision 1, which is the baseline of revision B's targets, is measured on
these rebuilt layouts (runs/power_rev1.rst).
