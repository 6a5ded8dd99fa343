===========================
Closure of leine_acq8
===========================

The derivative ``leine_acq8`` is module ``leine_acq`` with
``LEINE_ACQ_LANES`` defined to 8, on an outline of its own (Leine-ACQ
specification, section 16). This record gives the runs that built and
closed it, from the lane define to sign-off. Flow runs used eight threads
unless a row says otherwise. Slack is at the slow corner in func, and
hold at the fast corner.


1. Lane define and the six-lane netlist
=======================================

The lane count is now the define ``LEINE_ACQ_LANES`` (default 6), which
the design description of each level gives the simulator and sign-off,
and which synthesis and the equivalence reference take in place of their
own ``LANES`` parameter. The six-lane netlist synthesized after the change
is equal, byte for byte, to that of the clean-clone build of release 1.0
(commit ``5b39289``)::

   64422895ed6dcef171600e954e7ac599  release 1.0 build/synth/leine_acq.v
   64422895ed6dcef171600e954e7ac599  build/leine_acq/synth/leine_acq.v

Its SHA-256 is kept in runs/leine_acq_1.0_netlist.sha256, and
``make netlist-check`` (a CI step) compares the rebuilt netlist with it.
On a copy of the netlist with one ``sg13g2_buf_1`` changed to
``sg13g2_buf_2`` it failed::

   leine_acq.v: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

The function checks of the derivative (``--only lock,design,bench``, own
``--out``) passed with ``bench_candidate_cycles=21039 bench_lanes=8``. At
125 MHz a 26.67 ms slot is 3,333,750 cycles, so 21,039 cycles a candidate
is 158 candidates a slot, against 145 at the limit of 23,000 cycles and
119 for the six-lane level's 28,079 cycles.


2. Outline
==========

The derivative's scan-inserted netlist entered the floorplan with
1,724,351 um2 of standard cells and 1,590,268 um2 of macros. At 62% these
need a core of 5,346,160 um2, and for a die of 1.6 to 1 with the margins
of section 10.1 the core height solves 1.6 h^2 + 3.648 h = A, which gives
h = 1826.8 um. The nearest height of whole rows plus one bank height is
425 x 3.78 + 219.77 = 1826.27 um, and with it a core width of 2925.60 um
(6,095 sites) makes the die 2958.24 x 1848.95 um, 1.59996 to 1, 5.470 mm2,
at 62.07% starting utilization. The numbers are set in flow/settings.tcl
and no longer follow the netlist. Sign-off's goal on ``die_area_um2``
read 5,469,638 um2 against 5,400,000 to 5,550,000.

The floorplan check holds each level to its own outline. On the
derivative's placement it passed. Pointed at the six-lane layout with
``LEVEL=leine_acq8`` it reported 16 misses and exited with 1, among them::

   MISS  die 2825.28 x 1765.79 um at (0.00, 0.00), fixed outline 2958.24 x 1848.95 um at the origin
   MISS  lane registers of bank 0 centred at x 1303 um, outside the bank's span
   MISS  bank 3 is not flush with the north core edge
   floorplan check: 16 misses


3. Placement and congestion
===========================

The core is 2925.60 um wide and the rows of four banks need 2881.96 um,
so the macro stage placed both rows. The table below gives the placement
runs of this outline. The first three columns of figures come from the
placement stage (ideal clocks, and the overflow at the end of its trial
global route), the others from the routing stage and the ECO of the
release 1.0 flow (router's extraction, hold margin 0.1 ns).

.. table:: Placement runs

   =====  ==================================  =======  ========  =============  ===========  ==========  ===========
   Run    Placement                           WNS      Trial GR  Edges over     Setup/hold   ECO cells   Router
                                              (ns)     overflow  adjusted cap.  routed (ns)  added       violations
   =====  ==================================  =======  ========  =============  ===========  ==========  ===========
   P1     unguided                            +0.074   6         387            not routed   -           -
   P2     lanes and all bank registers        +0.002   2         -              -            -           -
          seeded
   P3     lanes and bank selects seeded,      +0.088   1         677            +0.070 /     2,286       720 after
          lane boxes over the buffer rows                                       +0.070                   the ECO
   P4     lanes seeded clear of the buffer    +0.090   9         45             +0.271 /     2,173       0
          rows, bank selects at pin edges                                       +0.067
   =====  ==================================  =======  ========  =============  ===========  ==========  ===========

Unguided (P1), the placer spread the lanes across the die with no regard
to their banks: lane 3 and lane 5 stood at the east end, lane 1 at the
middle of the core, and the crossbar's selects in the centre band, 300 to
650 um from the bank edges. Routed with four threads from commit
``4c5434a``, its global route read setup -1.601 ns (TNS -21.5 ns), and two
rounds of repair on the global routes left -0.668 ns with 387 gcell edges
over the adjusted capacity, so the stage stopped before detailed routing
at its floor of -0.3 ns. The placer closes any region to the cells of
other groups, so a fence around a lane's registers would have kept out
its logic (GPL-0301, 1018% utilization outside the regions). The lanes
are therefore seeded: their registers are spread over the band beside
their bank and held only for the first global placement.

P2 also seeded each bank's own registers over its 120 um strip, which
moved the DOUT capture flip-flops away from the pins and took the bank
read to +0.002 ns. From P3 on only the crossbar selects are seeded at the
edge, and the bank's registers find the pins unaided (centred 17 to 24 um
from the edge).

P3 spread the registers of lanes 0, 1, 4 and 5 over boxes that overlapped
the sample buffer rows. The route stage's global route then ended with
677 gcell edges over the adjusted capacity, 571 of them vertical, all in
the band from y = 600 to 1000 um west of x = 1700 um, round the lower
buffer pair, and the congested nets were mostly inside lanes 4 and 5. The
detailed route itself was clean, but the ECO's 2,286 hold buffers and
4,416 rerouted nets left 720 violations (291 Metal5 shorts, 275 TopMetal1
spacing, mostly over ``u_buf[2]``), and the final extraction stopped on
116 shorts. In P4 the lane boxes stop 10 um short of the buffer rows that
they overlap. The edges over capacity fell to 45, setup after detailed
routing rose from +0.070 to +0.271 ns, and the ECO routed with no
violation. P4 is the placement of the release.

With P4 the registers of each lane are centred, in x, within 85 um of
their bank's centre, on banks 685 um wide (lanes at 435, 1124, 1915 and
2591 um against banks at 406, 1122, 1837 and 2553 um in the north row,
and 435, 1129, 1937 and 2622 um against 391, 1107, 1853 and 2568 um in
the south row), and the selects of each bank within 131 um of its pin
edge.


4. Clock tree
=============

The table below gives the clock tree of the derivative on the flow's
sign-off extraction (max RC at the slow corner, with the late and early
derates), from the clock report over every ``clk`` sink, macros included.

.. table:: Clock tree

   ===============  ===========  ==========  =========================================
   Tree skew goal   Insertion    Skew        Latest sinks
   ===============  ===========  ==========  =========================================
   0.25 ns          2.663 ns     0.591 ns    lanes 1 and 5, gated branches 0.2 ns late
   0.15 ns          2.381 ns     0.373 ns    lane 6
   ===============  ===========  ==========  =========================================

At 0.25 ns, the six-lane level's goal, the gates of lanes 1 and 5 were
reached 0.13 ns after the other lane gates (1.449 and 1.450 ns against
1.283 to 1.336 ns) and their branches took 0.06 ns longer, so all 1,950
registers of the two lanes arrived about 0.2 ns after the rest, and the
skew came within 9 ps of the 0.6 ns limit. The derivative's tree is
therefore built to 0.15 ns. Setup after the ECO fell from +0.270 to
+0.218 ns, and the ECO added 842 cells in place of 365. The six-lane level
keeps 0.25 ns, on which its report reads 0.384 ns.


5. ECO and trunk rule
=====================

The ECO repairs on sign-off's extraction of the routed DEF with a hold
margin of 0.02 ns (ECO extraction against sign-off, runs/extraction.rst).
On the derivative it added 842 cells, resized 116 and routed 1,786 nets
again, with no router violation, and read setup +0.218 ns and hold
+0.077 ns.

On the first route of P4 with the new ECO the trunk report failed one of
406 trunk nets::

   clknet_4_8__f__000861_   trunk_2w2s   37   7   Metal4 175.4 w0.40, Metal5 137.2 w0.20/0.40, ...
       MISS Metal5 run of 1.04 um at width 0.20
       MISS Metal5 run of 5.00 um at width 0.20

The router had tapered the net to the default width over a wrong-way jog
at (1859.5, 742.6) um, mid-net and away from every pin of the net. The
ECO now finds trunk nets with a narrow run on Metal4 or Metal5 away from
their pins, destroys their wires and routes them first. The net then
routed at full width, and the trunk report passed on all 406 nets. On the
release layout, with the tree of 0.15 ns, the ECO found no tapered trunk
net, and the report passed on all 385 trunk nets, with 52,130 um on
Metal4 and 67,537 um on Metal5. It is committed as
runs/trunk_report_leine_acq8.txt.


6. Sign-off
===========

The table below gives the whole sign-off runs of the derivative.

.. table:: Sign-off runs

   =====  ==========  ====================  ==========  =========  ==============================
   Run    Layout      Configuration         Setup (ns)  Hold (ns)  Verdict
   =====  ==========  ====================  ==========  =========  ==============================
   W1     f7e4f3e     whole run             +0.271      +0.090     FAIL, record only (no row)
   W2     6dbd56a     whole run, --record   +0.218      +0.077     PASS, 29 passed
   =====  ==========  ====================  ==========  =========  ==============================

W1 ran on the P4 layout with the release 1.0 ECO. Every check passed but
``record``, which had no row of leine_acq8 in runs/signoff.csv yet. It
took 30 minutes with eight threads.

W2 ran on the release layout (P4, the ECO on sign-off's extraction, the
tree of 0.15 ns) and wrote the rows of leine_acq8 into runs/signoff.csv.
It took 23 minutes with eight threads and ended::

   PASS  slack        39 of 39 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS leine_acq8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are given in the table below.

.. table:: Figures of run W2

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Setup, func, slow corner              +0.218 ns
   Hold, fast corner                     +0.077 ns
   Setup, shift, slow corner             +18.820 ns
   Cells counted by the size check       103,626 of 210,000 planned
   Synthesized cells                     107,495
   Placed cells                          126,323
   Clock latency (mean) and skew         2.117 ns and 0.197 ns
   Clock-pin slew at typical             96 ps
   Worst data slew                       0.677 ns (limit 0.8 ns)
   Static IR drop, worst rail            1.03 mV (0.095%)
   Power, func, slow corner              191.3 mW (SRAMs 59.8 mW)
   Coverage, lines and branches          99.64% and 99.48%
   Mutants, all and control              27 of 30, 18 of 20
   ====================================  ==============================

The project's own checks passed on the same layout: the floorplan and scan
check, the route check (setup +0.218 ns, hold +0.077 ns, no router
violation), the trunk report (385 of 385), the clock report (2.381 ns,
0.373 ns), the equivalence of the routed netlist with its scan chains
(EQUIVALENT, exit 0), the scan shift simulation (16 chains, 2,048 bits),
the reset-value simulation, the aged timing check (+0.218 and +0.077 ns
with the 1.113 derate in force), the timing record and the power by
corner (190.8 mW against sign-off's 191.3 mW), and the hand-off views with
their check (1,720 rows, 0 misses).

The timing record gives the worst setup path of each group. The lane
pipeline binds (+0.218 ns, a 28-cell sine product in lane 6), then the
bank read (+0.271 ns, the macro access alone), the peak detector
(+0.322 ns) and the sequencer (+0.373 ns). The crossbar, which carries
every lane to every bank select, has +1.387 ns, so a lane that serves a
distant bank after another is switched off still has time. Each bank's
clock pins lead its 32 capture flip-flops by 0.227 to 0.238 ns, and the
clock arrivals spread over 0.217 ns across the flip-flops and 0.373 ns
across every sink.


7. Mutants of the derivative
============================

Of W2's five survivors, four (1, 9, 91 and 107) are survivors of the
six-lane level too, with their reasons in runs/mutants_first.rst and
runs/mutants_second.rst. The fifth was a real test gap::

   survivor 29 (all): rtl/dechirp_lane.v:317: u_lane[7].rotated_i[0] inverted in
     'rotated_i * ref_q_low', in the logic of u_lane[7].yi_cq_low

With every lane on, lane 7 serves only bank 7, and an error in the lowest
product bit is lost in the rounding unless SCALE is 0. The locked
testbench's SCALE 0 case peaks in bank 2, and the testbench may not be
changed in this release. The case ``template_bank7`` (SCALE 0, the
full-range template, peak at t = 9, b = 15, r = 4 in bank 7) and a small
bench that runs one generated case, tests/leine_acq_case_tb.sv, were
added, and the derivative lists that bench as an extra bench. A mutant run
(``--only mutants``, own ``--out``) then caught survivor 29 and read 28 of
30 and 18 of 20. On a copy of the RTL with that bit inverted for lane 7,
the bench failed::

   BENCH FAIL case template_bank7 record a7d0000026518bca, expected a7d000002610b722

An extra bench does not count at a release, where the design's own bench
alone gives 27 of 30.


8. The kit's extra DRC rules
============================

The command leaves the kit's extra rules out of a release run above
10,000 cells, so they were run once on the release layout, with
``-D decks=extra --only drc`` and an ``--out`` of their own, on the GDS
whose SHA-256 begins ``3044219a``. The GDS of the release build
(runs/release_1.1.rst) differs from it only in the dates that the stream
format stores, and KLayout's strmcmp found the two layouts equal. The run
took 92 minutes with three threads, and ended::

   PASS  drc          3 of 3 items passed
   deck ran 862 KLayout rules
   note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: density was not checked

Every report database was empty, so no marker needed a fix. As in the
routine runs, the SRAMs were not checked inside and the density rules were
not run.
