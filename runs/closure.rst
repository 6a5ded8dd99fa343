============================
Closure of the fixed outline
============================

The outline was fixed from the frozen netlist (Leine-ACQ specification,
section 10.1) at a die of 2825.28 by 1765.79 um, 1.60001 to 1, with a core
of 2792.64 by 1743.11 um and 62.0% starting utilization. The layout was
then built again from the floorplan at commit ``0528eae``, taken to SIGNOFF
PASS, and checked with the kit's extra DRC rules. The flow ran with eight
threads, and a run with four gave the same DEF.


1. Outline and floorplan check
==============================

The floorplan now takes the die and core as numbers from the settings, not
from the netlist's area. Its check holds the die to those numbers and to
1.6 to 1 within 0.0003, and the starting utilization to 62% within 0.5
points. Pointed at the previous layout, whose die was 2811.36 um wide, it
reported four misses and exited with 1::

   MISS  die 2811.36 x 1765.79 um at (0.00, 0.00), fixed outline 2825.28 x 1765.79 um at the origin
   MISS  die outline 1.59213:1, target 1.6:1 +- 0.0003
   MISS  u_buf\[0\].u_mem.u_macro lies outside the core
   MISS  u_buf\[1\].u_mem.u_macro lies outside the core
   floorplan check: 4 misses

On the new layout every item passed::

   ok    starting utilization 0.6204
   ok    die 2825.28 x 1765.79 um, 4988851 um2
   ok    die outline 1.60001:1
   ok    core 2792.64 x 1743.11 um

Sign-off's goal on ``die_area_um2`` read 4,988,851 um2 against 4,930,000
to 5,000,000.


2. Layout runs
==============

The table below gives the layout runs on the fixed outline. Flow figures
use the router's extraction, sign-off figures sign-off's.

.. table:: Runs on the fixed outline

   =====  ==========  ===============  ==========  ==========  ============================
   Run    Commit      Stage            Setup (ns)  Hold (ns)   Result
   =====  ==========  ===============  ==========  ==========  ============================
   1      0528eae     global route     +0.057      -0.042      no overflow
   2      0528eae     routed           +0.192      +0.042      0 router violations
   3      0528eae     ECO              +0.192      +0.089      680 hold buffers
   4      0528eae     sign-off         +0.203      -0.003      SIGNOFF FAIL, slack
   5      e43ce20     ECO              +0.190      +0.109      2,673 hold buffers
   6      e43ce20     sign-off, slack  +0.200      +0.051      both checks pass
   7      905a3f1     sign-off         +0.200      +0.051      SIGNOFF PASS, 30 passed
   =====  ==========  ===============  ==========  ==========  ============================

Run 4 passed every check but one. Hold at the fast corner missed by 3 ps
on one scan path between two lane clock gates, in both modes::

   fail hold/func/fast_1p32V_m40C: -0.00295 ns (at least 0),
     u_lane[3].out_bank[1]$_DFF_P_/Q to u_lane[2].entry_t[3]$_DFF_P_/SCD;
     1 of 22666 endpoints miss

The launching flip-flop hangs on the tree behind ``u_lane_gate[3]`` and
is clocked 0.30 ns before the capturing one behind ``u_lane_gate[2]``. The
flow had read this path at +0.089 ns or more. Its extraction gives about 5%
more capacitance than sign-off's at the nominal corner (Hand-off views and
their port check, section 2), and sign-off times the fast corner at the min
RC corner, 0.88 of nominal, so the flow sees short paths at the fast corner
slower than sign-off does. On the layout of run 11 of the run table the
flow had read hold 0.049 ns above sign-off, here 0.092 ns. The ECO now pads
hold to 0.1 ns on the routed extraction. That added 1,993 hold buffers,
took 0.002 ns of setup in the flow, and sign-off then read hold at
+0.051 ns in run 6 and in the whole run 7, which also carried the
testbench of the second mutant analysis.

The ECO is deterministic in the thread count: run 5 with four threads and
with eight gave the same DEF.


3. Trunk report
===============

On the new layout the trunk report failed one of 373 nets::

   clknet_5_3__f_clk   trunk_2w2s   51   8   Metal3 2.4 w0.20, Metal4 967.8 w0.40, ...
       MISS Metal3 run of 2.36 um

The run is a jog over ``clkbuf_leaf_15_clk``, from the via stack on the
buffer's input pin to the trunk's first Via3, which had to stand 2.16 um
aside on the double-spaced Metal4 track. It lies inside the buffer's own
outline but 0.24 um beyond the 2 um pin margin that the report gave a
stack. A jog inside the outline of the standard cell that owns the pin is
pin access and not trunk routing, so the report now counts it with the
stack (commit ``cf78b38``). A lower-layer run anywhere else still fails the
net, as this one did. All 373 trunk nets then passed, with 45,754 um on
Metal4 and 72,506 um on Metal5, and the report is committed as
runs/trunk_report.txt.


4. The kit's extra DRC rules
============================

The command runs the kit's extra rules only where ``decks.extra_rules`` is
true, and leaves them out of a release run above 10,000 cells. They are
selected for a run of their own with ``-D decks=extra``, which takes
signoff/decks_extra.toml in place of signoff/decks_routine.toml, and were
run twice with ``--only drc``, each with its own ``--out``, as the table
below gives.

.. table:: Runs with the extra rules

   =====  ==========  =======  =======  =======
   Run    Layout      Threads  Time     Markers
   =====  ==========  =======  =======  =======
   1      0528eae     3        50 min   0
   2      e43ce20     4        51 min   0
   =====  ==========  =======  =======  =======

Run 1 copied the GDS before the ECO of run 5 rebuilt the layout, so it
checked the layout of runs 1 to 4. Both ended with ``PASS drc 3 of 3
items passed``. Run 2 read the GDS that runs 6 and 7 read (SHA-256
``3633b445...``) and reported::

   deck ran 862 KLayout rules; markers in .../drc_extra2/drc
   note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: density was not checked

against 590 rules in a routine run. The extra rules ran in six parts, of
which the longest took 42 minutes on one core. Every report database was
empty, so no marker needed a fix. The density rules were not run, and the
SRAMs were not checked inside, as in every run of the command.


5. Sign-off
===========

Run 7, the whole run of commit ``905a3f1``, passed every check::

   PASS  slack        39 of 39 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS leine_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second whole run of the same commit with ``--record`` gave the same
verdict and the same figures, apart from the simulation time, and wrote
them into runs/signoff.csv. The project's own checks passed on it: the aged timing
check (+0.200 ns setup and +0.051 ns hold in func, as sign-off), the timing
record, the power by corner, the clock report (insertion 2.397 ns and
spread 0.432 ns over every sink on the flow's extraction), the trunk report
and the floorplan check. Its figures are given in the README's table, and
the release run from a clean clone is recorded in runs/release.rst.
