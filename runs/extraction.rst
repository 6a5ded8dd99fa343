===============================
ECO extraction against sign-off
===============================

The ECO stage repairs the routed six-lane level and reports its final
slack. Up to release 1.0 it timed the layout on the router's own
extraction, which used one RC set at both corners. Sign-off extracts the
DEF with OpenROAD, times the slow corner at max RC (capacitance x1.12)
and the fast corner at min RC (x0.88). The ECO now reads the SPEF files
of flow/extract.tcl, which the hand-off views also use, and extracts its
own DEF again for its final report. The runs of this record were made
with four threads on the netlist of release 1.0, which matched
runs/leine_acq_1.0_netlist.sha256. A rerun of the release flow there
(commit ``4c5434a``) gave the figures of its ECO again: 2,673 hold buffers,
setup +0.190 ns and hold +0.109 ns.


1. Extraction
=============

On both layouts below, the SPEF files of the ECO's final extraction
(``eco_rc``) equalled sign-off's ``parasitics`` files byte for byte, apart
from the date line, so every net has the same resistance and capacitance
in the flow and in sign-off. The views' extraction, now the same script,
gave the same three files as the former views step on the release layout.


2. Slack
========

The table below gives the worst slack of the flow's final ECO report and
of sign-off (``--only slack``, then ``--only slack,electrical``) for each
corner. The flow times one set of constraints with scan_en and test_mode
free, so its figures serve both modes. Sign-off's hold figures of func
and shift were within 0.1 ps of each other, and its setup figures are
those of func, since shift runs the 40 ns scan clock. Hold at the typical
corner was +0.186 ns on the first new layout and +0.125 ns on the second.

.. table:: Worst slack in ns, flow against sign-off

   ========  ===========  ==========  ==========  ==========  ==========
   Commit    Source       Setup slow  Setup fast  Hold slow   Hold fast
   ========  ===========  ==========  ==========  ==========  ==========
   e43ce20   flow         +0.190      -           -           +0.109
   e43ce20   sign-off     +0.200      -           -           +0.051
   b80ddfd   flow         +0.201      +2.391      +0.286      +0.106
   b80ddfd   sign-off     +0.2018     +2.3941     +0.2858     +0.1215
   364f742   flow         +0.202      +2.435      +0.173      +0.064
   364f742   sign-off     +0.2026     +2.4374     +0.1735     +0.0644
   ========  ===========  ==========  ==========  ==========  ==========

The first two rows are runs 5 and 6 of runs/closure.rst, on the router's
extraction. On ``b80ddfd`` the flow's worst fast hold of +0.106 ns was at
the ``d_data`` outputs. Its worst register or macro input,
``u_buf[2].u_mem.u_macro/B_ADDR[4]``, read +0.1219 ns, against +0.1215 ns
in sign-off.

Endpoint by endpoint, the flow's slack was compared with that of
sign-off's func mode over the 22,781 hold and 22,784 setup endpoints that
both time. At the fast corner, the 17,000 or so register and macro inputs
under 0.3 ns of hold slack read between 20 ps below and 4.9 ps above
sign-off (median 0) on both layouts. The optimistic end is at scan inputs (SCD),
which the flow times with scan_en free. The flow reads the output hold of
the ``d_data`` ports up to 0.123 ns below sign-off, which is pessimistic
and was not pursued. Setup at the slow corner, on endpoints under 1 ns of
slack, agreed within 11 ps below and 34 ps above sign-off, and the high
end lies on input paths of ``u_loader`` with over 0.6 ns of slack.


3. Hold margin
==============

The ECO's hold margin of 0.1 ns covered the 58 ps by which the router's
extraction read hold above sign-off. With the residual at 5 ps, it is
lowered to 0.02 ns. The route stage keeps its 0.1 ns, because it repairs
on global-route estimates, which read fast hold at +0.054 ns at the end of
that stage, while sign-off's extraction of the routed DEF read -0.003 ns.

.. table:: Cells added by the ECO

   ==========  ==========  ======  ============  ==========  ===========
   Commit      Parasitics  Margin  Hold buffers  All added   Flow hold
   ==========  ==========  ======  ============  ==========  ===========
   e43ce20     router's    0.1     2,673         2,673       +0.109
   b80ddfd     sign-off's  0.1     2,742         2,745       +0.106
   364f742     sign-off's  0.02    917           920         +0.064
   ==========  ==========  ======  ============  ==========  ===========

Hold repair kept more than the margin in hand, and ended at +0.071 ns
on estimates with the margin at 0.02 ns. The three cells beyond the hold
buffers are slew repairs. Sign-off's slack and electrical checks passed
at every corner and mode on ``364f742``, with a worst data slew of
0.685 ns against 0.8 ns. A trial ECO with the margin at 0 added 529 hold
buffers, and the flow then read fast hold at +0.064 ns. It was not judged
by sign-off, and it would leave nothing against the 5 ps by which the flow
can read hold above sign-off.

Not run on these layouts at the time: the whole sign-off run, equivalence
of the routed netlist, DRC, LVS, the views' port check, and the eight-lane
level. Section 4 gives the whole run that followed.


4. Whole run of the 1.1 layout
==============================

The layout of ``364f742`` is the six-lane level's 1.1 layout: later
commits (tapered trunk nets routed again in the ECO, a tighter tree for
the derivative alone) left its DEF unchanged. A whole sign-off run with
``--record`` on it, at commit ``f575802`` (run 36), passed every check
and renewed the rows of leine_acq in runs/signoff.csv::

   SIGNOFF PASS leine_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It read setup +0.203 ns, hold +0.064 ns, 143.0 mW, IR drop 0.076%,
103,311 placed cells and mutants 27 of 30 and 18 of 20. The project's own
checks passed on it: the aged timing check (+0.203 and +0.064 ns), the
timing record, the power by corner (142.6 mW against 143.0 mW), the trunk
report (373 of 373), the clock report (2.526 ns of insertion and 0.384 ns
of skew on sign-off's extraction), the route and floorplan checks, and
the hand-off views with their check (1,720 rows, 0 misses).

The kit's extra DRC rules were run on this layout with ``-D decks=extra
--only drc`` and an ``--out`` of their own, on the GDS whose layout
KLayout's strmcmp found equal to that of the release build. The run took
63 minutes with three threads, ran 862 KLayout rules and left no marker::

   PASS  drc          3 of 3 items passed
   note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: density was not checked
