==========================
Revision B, first layouts
==========================

Revision B carries the channel record mask of revision 1 in its RTL, with
CHMASK cleared through D, and spare islands on the hexagonal grid of the
Leine-ACQ specification, section 17.1. Its clock gates are not in this
tree (specification, section 19.3), so these layouts have the lane gates
alone, as revision 1 has, and their power is that of revision 1 plus the
added spares. They were built to find what the mask in the RTL and the
new islands do to the layout and the checks before the gates come.


1. Builds
=========

Both levels were built by ``make place finish`` with eight threads from
the RTL of ``db1e14a`` and the flow of ``41919d8``. The six-lane level's
first layout, with the ECO of ``411bf82``, left one clock trunk tapered
beside a Metal5 grid via, and the trunk report failed on it::

    clknet_2_1_0__000855_   trunk_2w2s   38   7  Metal4 212.7 w0.40, Metal5 415.1 w0.20/0.40
        MISS Metal5 run of 0.68 um at width 0.20
    trunk_report: FAIL

Two more reroutes of the net in the ECO gave the same taper, since the
router is deterministic. The ECO of ``41919d8`` fences each narrow run of
such a net with an obstruction 0.3 um round it, routes the net again and
removes the fences::

    eco: 1 trunk nets tapered after the route: clknet_2_1_0__000855_
    eco: fence on Metal5 at 881.66 446.36 um for clknet_2_1_0__000855_
    eco: 0 trunk nets tapered after the fenced route:

The fenced route reported one short on Metal5 against a fence while the
fences stood. It does not remain in the layout, which sign-off's DRC and
routing checks read after the fences are gone (section 2). The
derivative's ECO found no tapered trunk, and the derivative was rebuilt
with the flow of ``41919d8`` to check that its DEF is unchanged.


2. Sign-off runs
================

Each level had the whole run with ``--record`` (runs 75 and 76 of
runs/index.rst). Run 74 was the whole run of the first six-lane layout,
without ``--record``, whose one failure was the record check against the
revision-1 figures (excepted endpoints 3,338 against 3,324). The figures
of the runs are given in the next table, against revision 1's (runs 60
and 61).

.. table:: Sign-off figures of revision 1 and revision B

   ===============================  ============  ============  ============  ============
   Figure                           leine_acq8    leine_acq8    leine_acq     leine_acq
                                    revision 1    revision B    revision 1    revision B
   ===============================  ============  ============  ============  ============
   Verdict                          PASS, 30      PASS, 29      PASS, 30      PASS, 29
   Setup slack, slow, func (ns)     +0.220        +0.212        +0.164        +0.187
   Hold slack (ns)                  +0.072        +0.075        +0.070        +0.081
   Workload power (mW)              193.28        193.63        145.80        145.33
   Synthesized cells                107,699       107,741       87,631        87,745
   Placed instances                 128,704       128,927       105,170       105,994
   Wire length (m)                  6.91          6.89          4.75          4.75
   Static IR drop (%)               0.074         0.096         0.100         0.089
   Coverage, lines / branches (%)   99.64/99.48   99.64/99.48   99.56/99.31   99.56/99.31
   Mutants, all / control (%)       90/90         90/90         86.7/90       86.7/90
   Cycles per candidate             21,039        21,039        28,079        28,079
   ===============================  ============  ============  ============  ============

The revision-1 runs had 30 checks because ``frozen`` applied to the metal
fix. Revision B adds 223 placed instances on ``leine_acq8`` and
824 on ``leine_acq``, most of them the spares of the added islands.


3. Project checks
=================

The project's own checks of the routed layouts gave the results in the
next table.

.. table:: Project checks of revision B

   ==========================  ====================================  ====================================
   Check                       leine_acq8                            leine_acq
   ==========================  ====================================  ====================================
   Clock report                insertion 2.382 ns, skew 0.397 ns     insertion 2.402 ns, skew 0.469 ns
   Trunk report                378 of 378 trunk nets, PASS           322 of 322 trunk nets, PASS
   Spare report                124 islands, bound 139.89 um, 1.97%   125 islands, bound 139.59 um, 2.41%
   Reset race, widest bound    -6,886 ps (slow, CHMASK[2])           -7,158 ps (slow, CHMASK[0])
   Routed netlist proof        EQUIVALENT (exit 0)                   EQUIVALENT (exit 0)
   Scan shift simulation       PASS, 16 chains                       PASS, 16 chains
   Reset-value simulation      PASS                                  PASS
   Idle bench, gate edges      PASS, 8 of 13 gates closed at idle    PASS, 6 of 11 gates closed at idle
   Idle power                  32.429 mW (revision 1: 32.287)        31.616 mW (revision 1: 31.457)
   ==========================  ====================================  ====================================

The bounds of the spare report lie 10.1 and 10.4 um inside the 150 um
limit, against the 5 um that revision B must keep in hand. The six-lane
share of spares and ties, 2.41% of the placed instances, is above the
plan's 1.5 to 2%, because the islands that meet the bound on the narrower
core are not fewer. The same report fails the release 1.3 six-lane base
with a bound of 148.65 um. The reset race fails, as it should, on revision
1's layout, whose CHMASK registers clear through their clear pins::

    Error: reset_race.tcl, 172 spare_cfg_flop_2 has its clear pin on sg13g2_buf_1, so CHMASK is not cleared through D alone

The idle power of revision B is that of revision 1 and slightly more,
because the added spare flip-flops are clocked. The power targets of
revision B are therefore open.


4. Clock gates, first attempt
=============================

A first set of gates was written on the mask RTL, and is kept on the
branch ``gating`` of the repository. The gates, each with an enable
register that holds the next cycle's condition, are given in the next
table, with the flip-flops behind each on ``leine_acq``.

.. table:: Gates of the first attempt

   =============================  ===========  =============================================================
   Gate                           Flip-flops   Open in the next cycle when
   =============================  ===========  =============================================================
   ``u_peak.u_peak_gate``         122          the sequencer is one cycle from the scan start, the scan
                                               starts, the state is not idle or a valid flag is set
   ``u_peak.u_queue_gate``        260          the next queue count is not zero, the state is finish or the
                                               scan is at its last address
   ``u_crossbar.u_xbar_gate``     352          any lane clock enable is set
   ``u_sequencer.u_seq_gate``     280          a candidate runs, a window is queued or a fetch is pending
   ``u_cfg.u_cfg_gate_write``     734          the bridge carries out an access in the next cycle
   ``u_cfg.u_cfg_gate_update``    92           UPDATE is pending in the next cycle
   =============================  ===========  =============================================================

The testbench passed on both levels with the cycles of revision 1, and
sign-off's function checks passed on an earlier version of the set. The
equivalence checker, with the netlist against revision 1's patched RTL
and each gate read as a load enable, gave no verdict, as the next table
shows for ``leine_acq``.

.. table:: Proof of the first attempt

   ===================  ==========================================================
   Mode                 Outcome
   ===================  ==========================================================
   strict, paired       refused after 298 s: the enable registers have no partner
   twoway, replace      INCONCLUSIVE, budget of 900 s used up
   reset                INCONCLUSIVE at 1,200 s, and at 840 s with 40 reset cycles,
                        "no relation between the registers was found"
   ===================  ==========================================================

The copy with the ``scan_start`` term dropped from the peak gate's enable
ended INCONCLUSIVE as well, and the testbench did not catch it (each
candidate ends one cycle late, 28,080 cycles). So the set stays out of
rtl/. The peak detector's bank word, squares, metrics and leaders and
the banks' sums were left ungated, because they load in every cycle from
the banks' capture flip-flops, which the lanes' reads change in nearly
every workload cycle, and a gate on them would break the rule that a gate
is open whenever revision 1 changes a register behind it. Without them
the gates of the set hold about 1,840 of the 11,018 flip-flops of
``leine_acq``, far from what the workload target needs.


5. Clean clone
==============

A rehearsal of CI on a clean clone of ``7a393eb`` passed every step of
``leine_acq`` from the model check to the reset race (function 807 s,
routing, trunks, clock tree, spares, equivalence 85 s, reset race
310 s), and its routed DEF was equal, byte for byte, to that of run 76.
It was stopped at the views of ``leine_acq``, so the rest of CI was not
rehearsed.


6. Not run
==========

The kit's extra DRC rules, the views and their check, the ECO trial on
revision B and the release runs were not run on these layouts, which are
not the layouts of release 2.0.
