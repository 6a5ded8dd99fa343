====================
Release 2.1 sign-off
====================

Release 2.1 is revision B of ``leine_acq8`` and ``leine_acq`` with the
resets taken at ``clk`` edges, at commit ``5e3e4e1``. Its RTL, constraints
and flow are those of commit ``43680c1``, whose layouts the whole sign-off
runs with ``--record`` read (runs 92 and 93); the commits between them add
the reset path check, the record and a fix of the power breakdown. The
routed DEF files are given by their SHA-256 in
runs/LEVEL_2.1_def.sha256::

   3ffc45ea6bbd4db6dac93200d900e6954169feaa24bd8021fa0b638fed2bfab6  leine_acq8
   5f6bf76b35464244f3c616507debafcbe9627819776ef3a0356b854a2641d40f  leine_acq


1. Cause
========

In release 2.0 both reset pins were asserted asynchronously in ``clk``:
the last stage of each ``clk`` reset synchronizer was cleared at once,
and the engine, the register file and the bridge took ``cfg_rst_n``,
the core's state and registers cleared by either reset as data. A reset
that fell inside a cycle could be taken at one ``clk`` edge by some of
them and missed by others. ``make reset-domains`` (scripts/reset_domains.py)
lists each storage element whose data inputs such a reset reaches and
that the reset does not clear. On the release 2.0 netlists, synthesized
again from ``c92f543``, it gave::

   reset rst_n: 591 storage elements cleared or set through their asynchronous pins
     FINDING u_cfg.bin_step[0]$_DFFE_PP0P_ <- u_sequencer.state[1]$_DFFE_PP0P_
     0 synchronizer first stages, 40 allowed, 2056 findings
   reset reg_rst_n: 888 storage elements cleared or set through their asynchronous pins
     FINDING u_sequencer.buf_release[0]$_DFF_PP0_ <- u_cfg_rst_sync.stage2_q$_DFF_PN0_
     0 synchronizer first stages, 40 allowed, 359 findings
   reset_domains: FAIL 3299 findings      (leine_acq8; leine_acq: 3267)

The two findings shown are the cases of the issue: the active settings
behind the sequencer's state, which a core reset could copy in part, and
``buf_release`` behind the register reset, which left a buffer full and
``s_ready`` at 0. The rest of the 3,299 are the same rule elsewhere and,
for the ``clk`` resets, the clear-pin rule of section 2.


2. Fix
======

The mend went through three steps, each driven by a check on a routed
layout.

.. table:: Steps of the mend

   ========  ==================================================  ==========================================================
   Commit    Change                                              Result that led on
   ========  ==================================================  ==========================================================
   81eb420   ``clk`` synchronizers assert at ``clk`` edges;      Bench passes. Routed ``leine_acq``: a detour left 1.361
             ``s_ready`` and ``d_valid`` masked by ``rst_n``;    ns of slew at ``_087365_/B1`` (run 85). With the
             UPDATE copy waits for ``core_rst_n``                clear arcs timed, the core reset reached the template
                                                                 registers through the bridge's access strobe at -0.818
                                                                 ns, and on ``leine_acq8`` the register reset reached
                                                                 the sequencer's ``last_slot`` at -0.665 ns (runs 86, 87)
   399caef   Every ``clk`` register takes its reset through D;   Synthesis folded the test bypass into the template
             ``reset_sync`` keeps its boundary in synthesis      registers' D logic (seven findings), mended by
             (130eb27)                                           keeping the boundary; no finding after it
   10ecc72,  Scan chains close on a register reset through D;    ``leine_acq`` reset values missed 1,990 samples of
   43680c1   ECO stage repairs clock and data slew in up to      ``scan_out`` and the trunk report failed a TopMetal1
             three passes, with timing repair in each            run; ``leine_acq8`` left three clock pins at 0.41 to
                                                                 0.46 ns, then a series buffer took the skew to 0.655
                                                                 ns and a later pass left hold at -0.006 ns (runs
                                                                 88 to 91)
   ========  ==================================================  ==========================================================

On the final design ``make reset-domains`` has no finding on either
level::

   reset rst_n: 40 storage elements cleared or set through their asynchronous pins
     2 synchronizer first stages, 40 allowed, 0 findings
   reset reg_rst_n: 40 storage elements cleared or set through their asynchronous pins
     2 synchronizer first stages, 40 allowed, 0 findings
   edge reset u_core_rst_sync.stage2_q: 0 flip-flops cleared through their clear pins, 554 through D
     12415 registers without a reset counted only, 0 allowed, 0 findings
   edge reset u_cfg_rst_sync.stage2_q: 0 flip-flops cleared through their clear pins, 854 through D
     12115 registers without a reset counted only, 0 allowed, 0 findings
   reset_domains: PASS                    (leine_acq8; leine_acq: PASS)

The 40 allowed elements are ``reg_port``'s holding registers, in reg_clk,
with the reason in tests/reset_domains.allow.

``make reset-domains-fault`` builds the RTL with ``u_cfg_rst_sync``
asserting asynchronously again and passed because the check failed with
968 findings. The same script, with the clear-pin rule for the ``clk``
resets, listed 788 storage elements on the layout of ``81eb420`` (the
register file behind the bridge's access strobe, every clock gate and
the sequencer's ``next_n`` behind the active TSTEP).


3. Layouts
==========

The layouts were built in the work tree with ``make place finish`` and
six threads a level, the ECO stage again after each change of it, and
built again from empty build folders in the clean clones of section 6,
to the same DEF files. The ECO stage left no slew or capacitance
violation, ``leine_acq`` after three passes and ``leine_acq8`` after
two::

   leine_acq   eco: pass 1, 12 pins over their slew limit, 0 over their capacitance limit
               eco: pass 2, 3 pins over their slew limit, 0 over their capacitance limit
               eco: pass 3, 0 pins over their slew limit, 0 over their capacitance limit
   leine_acq8  eco: pass 1, clock net clknet_leaf_0_clk: 2 pins over, clkbuf_leaf_0_clk copied
               to clkbuf_leaf_0_clk_eco1 at 848.2 837.5 to drive them
               eco: pass 2, clock net clknet_0_clk: 2 pins over, clkbuf_0_clk resized to sg13g2_buf_16
               eco: pass 2, 0 pins over their slew limit, 0 over their capacitance limit

The flow's own timing after the stage was setup +0.170 and +0.207 ns
and hold +0.075 and +0.067 ns (``leine_acq`` and ``leine_acq8``).


4. Whole runs with --record
===========================

``signoff run signoff/LEVEL.toml --record -j 5`` read the layouts of
``43680c1`` in the work tree, both levels side by side, from 12:49 to
13:32, with at most 37.6 GB in use on the machine::

   SIGNOFF PASS leine_acq8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS leine_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Main figures of runs 92 and 93

   ======================================  ==================  ==================
   Figure                                  ``leine_acq8``      ``leine_acq``
   ======================================  ==================  ==================
   Setup slack, slow corner (ns)           +0.208              +0.195
   Hold slack, fast corner (ns)            +0.067              +0.074
   Workload power, slow corner (mW)        187.521             139.293
   Static IR drop                          0.078%              0.084%
   Placed instances                        132,739             107,486
   Coverage, lines and branches            99.66%, 99.50%      99.57%, 99.33%
   Mutants caught, all and control         28 of 30, 19 of 20  28 of 30, 19 of 20
   ======================================  ==================  ==================

The mutants that survived on both levels are ``bridge_rst_n`` stuck at
1 (rtl/leine_acq.v, line 116), the capture condition of
``u_peak.mask_channel`` stuck at 0 and, among the control mutants,
``u_loader.complete_window`` inverted in the load of ``window_channel``.
The figures are committed in runs/signoff.csv (``bf45532``).


5. Project checks of the routed layouts
=======================================

The checks that ``make signoff`` runs beside the sign-off run were run
in the work tree on the layouts of runs 92 and 93, with the results
below. The clean clones of section 6 ran them again on byte-equal DEF
files.

.. table:: Project checks of the release layouts

   ==========================================  ==========================  ==========================
   Check                                       ``leine_acq8``              ``leine_acq``
   ==========================================  ==========================  ==========================
   Trunk report                                PASS, 567 of 567            PASS, 506 of 506
   Clock report, insertion / skew              PASS, 2.511 / 0.489 ns      PASS, 2.466 / 0.536 ns
   Spare report, bound, share                  PASS, 139.92 um, 1.91%      PASS, 139.73 um, 2.38%
   Reset domain check                          PASS, no finding            PASS, no finding
   Routed netlist against the RTL              EQUIVALENT (exit 0)         EQUIVALENT (exit 0)
   Scan shift, reset values                    PASS, PASS                  PASS, PASS
   Route check                                 PASS                        PASS
   Reset paths, worst slack                    PASS, +141 ps               PASS, +119 ps
   ==========================================  ==========================  ==========================

The reset path report of each level is runs/reset_race_LEVEL.txt. The
worst are hold checks at scan inputs (SCD) at the fast corner; the
register reset's paths to ``scan_abort`` and to ``CHMASK`` keep 4.6
ns of setup slack or more at the slow corner. The script failed on the same layout of
``leine_acq`` with the ``clk`` period cut to 3 ns::

   reset_race: FAIL a reset path misses its edge by 1434 ps


6. Release runs
===============

Two clean clones of ``bf45532`` beside the lock, with empty build
folders, ran the whole chain as one command, both levels side by side
from 13:33::

   make signoff LEVEL=leine_acq8 SIGNOFF_FLAGS=--release THREADS=7
   make signoff LEVEL=leine_acq SIGNOFF_FLAGS=--release THREADS=7

Each rebuilt its level from synthesis to the routed DEF, byte-equal to
the DEF of section 3 (``sha256sum -c runs/LEVEL_2.1_def.sha256``: OK on
both), ran the project's checks of the routed design, and ran the
``--release`` run::

   SIGNOFF PASS leine_acq8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed on both, and the record check matched
runs/signoff.csv. Setup, hold and power equal those of runs 92 and 93.
In the release runs the mutants and coverage count the design's own
bench alone: 27 and 28 of 30 mutants, 19 of 20 control mutants on both,
and 99.49%, 99.33% and 99.40%, 99.16% of lines and branches
(``leine_acq8``, ``leine_acq``).

The checks after the sign-off run then passed aged timing, the timing
record and power by corner and mode, and both commands stopped with exit
status 2 at the idle power check, whose breakdown found no unit for nine
(``leine_acq``) and eight (``leine_acq8``) tie cells that drive nets with
no load::

   POWER BREAKDOWN FAIL: 9 instances have no unit, such as tie_split_169, tie_split_170, ...

The tie cells are those of the split tie nets whose loads scan stitching
moved to the chains (section 8). The breakdown now counts such cells on
a line of their own and names them (``5e3e4e1``), and ``make power-idle
views views-check`` ran again in both clones at that commit, on the
same build folders:

   POWER IDLE PASS: 17.773 mW, table in build/leine_acq8/idle/power/instances.tsv      (leine_acq8)
   POWER IDLE PASS: 17.018 mW, table in build/leine_acq/idle/power/instances.tsv        (leine_acq)
   POWER BREAKDOWN PASS: 253556 instances, 17.018 mW, equal to the table's total       (leine_acq)
   1728 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic        (views check, both)

The views hold 1,728 rows against 1,720 in release 2.0, because the
timing models now carry the combinational arcs from ``rst_n`` to
``s_ready`` and ``d_valid``.

.. table:: Project checks of make signoff in the clean clones

   ==========================================  ==========================  ==========================
   Check                                       ``leine_acq8``              ``leine_acq``
   ==========================================  ==========================  ==========================
   Trunk, clock and spare reports              PASS, PASS, PASS            PASS, PASS, PASS
   Reset domain check                          PASS                        PASS
   Routed netlist against the RTL              EQUIVALENT (exit 0)         EQUIVALENT (exit 0)
   Scan shift, reset values                    PASS, PASS                  PASS, PASS
   Route check, reset paths                    PASS, PASS (+141 ps)        PASS, PASS (+119 ps)
   Aged timing, timing record                  PASS, PASS                  PASS, PASS
   Power by corner and mode, slow func         PASS, 187.02 mW             PASS, 138.91 mW
   Idle simulation and idle power              PASS, 17.773 mW             PASS, 17.018 mW
   Views and views check                       PASS, 0 of 1,728 missed     PASS, 0 of 1,728 missed
   ==========================================  ==========================  ==========================



7. Against release 2.0
======================

.. table:: Release 2.1 against release 2.0

   ======================================  ==================  ==================  ==================  ==================
   Figure                                  ``leine_acq8`` 2.0  ``leine_acq8`` 2.1  ``leine_acq`` 2.0   ``leine_acq`` 2.1
   ======================================  ==================  ==================  ==================  ==================
   Setup slack, slow corner (ns)           +0.209              +0.208              +0.166              +0.195
   Hold slack, fast corner (ns)            +0.027              +0.067              +0.074              +0.074
   Workload power, slow corner (mW)        188.237             187.521             139.944             139.293
   Idle power, slow corner (mW)            17.623              17.773              17.256              17.018
   Clock insertion / skew (ns)             2.524 / 0.431       2.511 / 0.489       2.456 / 0.503       2.466 / 0.536
   Placed instances                        131,056             132,739             106,548             107,486
   Static IR drop                          0.086%              0.078%              0.095%              0.084%
   ======================================  ==================  ==================  ==================  ==================

The reset through D adds a gate before the D of each of the about 1,400
registers with a reset, and the ECO's extra passes add buffers; placed
instances rose by 1.3% and 0.9%. The workload power fell by 0.4% and
0.5%, and the idle power rose by 0.9% on ``leine_acq8`` and fell by 1.4%
on ``leine_acq``, within the spread that a new placement gives. The hold
slack of ``leine_acq8`` is no longer set by the loader's inferred gate.



8. Not run
==========

- The abstract against revision 1's (``make lef-compare``), which needs
  ``make rev-a``. The pins and outline come from the same scripts and
  settings as in release 2.0, where the comparison passed.
- A timed simulation of the routed netlist that steps a reset's falling
  edge across a ``clk`` cycle. The structural check and the timed reset
  paths stand for it.
- The kit's extra DRC rules, the third attempt on the power targets and
  CI before landing.

The layouts keep nine (``leine_acq``) and eight (``leine_acq8``) tie
cells without a load, which draw leakage only. They come from the split
tie nets of the placement stage, whose loads scan stitching moves to the
chains afterwards; removing them changes the layout and is left to the
next one.

9. Proof and lockstep against revision 1
========================================

``make gate-proof`` and ``make lockstep`` compare revision B with revision
1's RTL from ``240d694``, whose resets assert at once. On the RTL of
``132f93e`` (the first mend) both failed on the reset change alone: the
proof found ``s_ready`` and ``d_valid`` at 1 in revision 1 and 0 in
revision B with ``rst_n`` at 0 (NOT-EQUIVALENT, exit 1), and the
lockstep bench stopped at ``clk`` cycle 1 on ``d_data``, unknown in
revision B while revision 1 was already cleared. With the reference given
the same ``clk`` resets by a patch, the lockstep passed on both levels
(3 x 10^6 cycles per level, 8 core and 17 register resets on
``leine_acq``) and found the planted gate fault at cycle 29,585, and the
proof's second job ended INCONCLUSIVE (exit 2) on both levels with its
wall budget spent on the sequencer's RATE_STEP products. On the RTL of release 2.1, with the reference patched further so that
every one of its ``clk`` registers also takes the reset through D, the
lockstep bench failed on both levels three cycles after a reset starts,
at registers behind a clock gate (``u_cfg.tstep_shadow`` behind
``u_cfg_gate_write``: 1 in revision 1, 6 in revision B), and for pulses
of 10.75, 85.25 and 1,466 ns. In revision B those registers take the
reset at the edge after the others, when their gate has opened; revision
1 has no gates there. Pulses shorter than the 80 ns minimum can leave them
out of reset (specification, section 6). The planted gate fault of
``make lockstep-fault`` was still found at cycle 29,585, before any reset
but the first. The proof's lane job ended NOT-EQUIVALENT at a bank's read
address in frame 8: the enable form's lane patch resets its registers
without waiting for the lane enable, which revision B's gated registers
now do, and the proof's hint script stops on the names of registers reset
through D. None of these changes is committed; the runs are recorded here
and the items are open.

The fault targets of both checks compare against the reference as
committed, which differs in its resets, so on the RTL of release 2.1
they see that difference whatever fault is planted, and show nothing
about the fault.
