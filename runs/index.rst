====
Runs
====

Every run that decided something is listed here, failed ones too, with the
stage it reached and its figures. Slack is at the slow corner in mode func
unless a column says otherwise, and hold at the fast corner. Figures before
routing use estimated parasitics. A dash means the stage did not produce the
figure. The record of each run is named in the last column.

.. table:: Run table

   ===  ==========  =====  =========  ========  =========  ========  =========  ====  ==========  ======================
   No.  Commit      LANES  Stage      WNS (ns)  TNS (ns)   Hold      Overflow   DRC   Area (mm2)  Record
                                                           WNS (ns)  (tracks)
   ===  ==========  =====  =========  ========  =========  ========  =========  ====  ==========  ======================
   1    d8f4732     8      placement  +0.091    0          -0.634    0          -     3.407       lane_sizing.rst
   2    d8f4732     7      placement  +0.090    0          -         0          -     3.256       lane_sizing.rst
   3    d8f4732     6      placement  +0.090    0          -         0          -     3.097       lane_sizing.rst
   4    dab6a24     6      routed     +0.275    0          +0.026    0          0     -           route_first.rst
   5    dab6a24     6      global     -0.594    -6.075     -0.139    0          -     -           route_first.rst
   6    8e6262f     6      routed     +0.201    0          +0.020    0          0     3.156       route_first.rst
   7    8e6262f     6      sign-off   +0.097    0          -0.0002   -          0     3.156       signoff_first.rst
   8    d1e3c70     6      ECO        +0.161    0          +0.089    0          0     3.148       signoff_first.rst
   9    d1e3c70     6      sign-off   +0.112    0          +0.042    -          0     3.153       signoff_first.rst
   10   e019349     6      ECO        +0.250    0          +0.095    0          0     -           signoff_first.rst
   11   e019349     6      sign-off   +0.181    0          +0.046    -          0     3.143       signoff_first.rst
   12   0528eae     6      placement  +0.091    0          -         0          -     3.095       closure.rst
   13   0528eae     6      routed     +0.192    0          +0.042    0          0     3.144       closure.rst
   14   0528eae     6      ECO        +0.192    0          +0.089    0          0     -           closure.rst
   15   0528eae     6      sign-off   +0.203    0          -0.003    -          0     3.149       closure.rst
   16   e43ce20     6      ECO        +0.190    0          +0.109    0          0     -           closure.rst
   17   905a3f1     6      sign-off   +0.200    0          +0.051    -          0     3.165       closure.rst
   18   5b39289     6      sign-off   +0.200    0          +0.051    -          0     3.165       release.rst
   19   5b39289     6      release    +0.200    0          +0.051    -          0     3.165       release.rst
   20   b80ddfd     6      ECO        +0.201    0          +0.106    -          0     -           extraction.rst
   21   b80ddfd     6      sign-off   +0.202    0          +0.122    -          -     -           extraction.rst
   22   364f742     6      ECO        +0.202    0          +0.064    -          0     -           extraction.rst
   23   364f742     6      sign-off   +0.203    0          +0.064    -          -     -           extraction.rst
   24   4c5434a     8      placement  +0.074    0          -         6          -     3.408       leine_acq8_closure.rst
   25   4c5434a     8      global     -0.668    -3.316     +0.084    0          -     -           leine_acq8_closure.rst
   26   trial       8      placement  +0.002    0          -         2          -     -           leine_acq8_closure.rst
   27   trial       8      placement  +0.088    0          -         1          -     -           leine_acq8_closure.rst
   28   trial       8      ECO        -         -          -         0          720   -           leine_acq8_closure.rst
   29   d1fee13     8      placement  +0.090    0          -         9          -     3.423       leine_acq8_closure.rst
   30   d1fee13     8      ECO        +0.272    0          +0.133    0          0     -           leine_acq8_closure.rst
   31   f7e4f3e     8      sign-off   +0.271    0          +0.090    -          0     3.488       leine_acq8_closure.rst
   32   02997db     8      ECO        +0.270    0          +0.070    0          0     -           leine_acq8_closure.rst
   33   6dbd56a     8      ECO        +0.218    0          +0.077    0          0     3.472       leine_acq8_closure.rst
   34   6dbd56a     8      sign-off   +0.218    0          +0.077    -          0     3.477       leine_acq8_closure.rst
   35   6dbd56a     8      extra DRC  -         -          -         -          0     -           leine_acq8_closure.rst
   36   f575802     6      sign-off   +0.203    0          +0.064    -          0     3.151       extraction.rst
   37   f575802     6      extra DRC  -         -          -         -          0     -           extraction.rst
   38   7977da4     8      ECO        +0.166    0          +0.072    0          0     -           spares_1.2.rst
   39   7977da4     8      sign-off   +0.145    0          +0.072    -          0     -           spares_1.2.rst
   40   7977da4     6      ECO        +0.092    0          +0.078    0          0     -           spares_1.2.rst
   41   69fcee1     8      ECO        +0.219    0          +0.072    0          0     -           spares_1.2.rst
   42   69fcee1     6      ECO        +0.158    0          +0.071    0          0     -           spares_1.2.rst
   43   69fcee1     8      sign-off   +0.220    0          +0.072    -          -     -           spares_1.2.rst
   44   69fcee1     6      sign-off   +0.164    0          +0.071    -          -     -           spares_1.2.rst
   45   b1dd5b2     8      sign-off   +0.220    0          +0.072    -          0     -           spares_1.2.rst
   46   b7f9abc     8      ECO        +0.219    0          +0.072    0          0     -           spares_1.2.rst
   47   b7f9abc     8      sign-off   +0.220    0          +0.072    -          -     -           spares_1.2.rst
   48   00faf30     8      sign-off   +0.220    0          +0.072    -          0     -           release_1.2.rst
   49   00faf30     6      sign-off   +0.164    0          +0.071    -          0     -           release_1.2.rst
   50   00faf30     8      release    +0.220    0          +0.072    -          0     -           release_1.2.rst
   51   00faf30     6      release    +0.164    0          +0.071    -          0     -           release_1.2.rst
   52   b7f9abc     8      ECO trial  +0.220    0          +0.072    -          0     -           eco_trial.rst
   53   -           8      rev1 ECO   -         -          -         -          -     -           rev1_1.3.rst
   54   -           8      rev1 ECO   -         -          -         -          -     -           rev1_1.3.rst
   55   -           8      rev1 ECO   -         -          -         -          4264  -           rev1_1.3.rst
   56   -           8      rev1 ECO   -         -          -         -          0     -           rev1_1.3.rst
   57   -           6, 8   rev1 ECO   +0.164    0          +0.070    -          0     -           rev1_1.3.rst
   58   -           6, 8   rev1 ECO   +0.164    0          +0.070    -          0     -           rev1_1.3.rst
   59   a3360fa     6, 8   rev1 ECO   +0.164    0          +0.070    -          0     -           rev1_1.3.rst
   60   a3360fa     8      sign-off   +0.220    0          +0.072    -          0     -           rev1_1.3.rst
   61   a3360fa     6      sign-off   +0.164    0          +0.070    -          0     -           rev1_1.3.rst
   62   240d694     8      release    +0.220    0          +0.072    -          0     -           release_1.3.rst
   63   240d694     6      release    +0.164    0          +0.070    -          0     -           release_1.3.rst
   64   240d694     8      release    +0.220    0          +0.072    -          0     -           release_1.3.rst
   65   240d694     6      release    +0.164    0          +0.071    -          0     -           release_1.3.rst
   66   2dd37f4     8      release    +0.220    0          +0.072    -          0     -           release_1.3.rst
   67   2dd37f4     6      release    +0.164    0          +0.071    -          0     -           release_1.3.rst
   68   2dd37f4     8      release    +0.220    0          +0.072    -          0     -           release_1.3.rst
   69   2dd37f4     6      release    +0.164    0          +0.070    -          0     -           release_1.3.rst
   70   f0e1cda     8      extra DRC  -         -          -         -          0     -           release_1.3.rst
   71   f0e1cda     6      extra DRC  -         -          -         -          0     -           release_1.3.rst
   72   4fa9684     8      extra DRC  -         -          -         -          0     -           release_1.3.rst
   73   4fa9684     6      extra DRC  -         -          -         -          0     -           release_1.3.rst
   74   411bf82     6      sign-off   +0.187    0          +0.081    -          0     3.191       revision_b.rst
   75   41919d8     8      sign-off   +0.212    0          +0.075    -          0     3.518       revision_b.rst
   76   41919d8     6      sign-off   +0.187    0          +0.081    -          0     3.191       revision_b.rst
   77   work tree   8      routed     +0.170    0          +0.070    -          0     -           gates_rev_b.rst
   78   work tree   6      routed     +0.147    0          +0.079    -          0     -           gates_rev_b.rst
   79   work tree   8      sign-off   +0.159    0          +0.005    -          0     3.535       gates_rev_b.rst
   80   work tree   6      routed     -0.778    -2.033     +0.069    -          0     -           gates_rev_b.rst
   81   c70c743     8      sign-off   +0.209    0          +0.027    -          0     3.534       gates_rev_b.rst
   82   c70c743     6      sign-off   +0.166    0          +0.074    -          0     3.198       gates_rev_b.rst
   83   ee9aaea     8      release    +0.209    0          +0.027    -          0     3.534       release_2.0.rst
   84   ee9aaea     6      release    +0.166    0          +0.074    -          0     3.198       release_2.0.rst
   85   81eb420     6      sign-off   +0.266    0          +0.072    -          -     -           release_2.1.rst
   86   work tree   6      ECO        +0.265    0          +0.072    0          0     -           release_2.1.rst
   87   work tree   8      ECO        +0.155    0          +0.070    0          0     -           release_2.1.rst
   88   work tree   8      routed     +0.041    0          +0.063    0          -     -           release_2.1.rst
   89   work tree   6      ECO        +0.184    0          +0.054    0          0     -           release_2.1.rst
   90   work tree   8      ECO        +0.199    0          +0.061    0          0     -           release_2.1.rst
   91   work tree   8      ECO        +0.207    0          -0.006    0          0     -           release_2.1.rst
   92   43680c1     8      sign-off   +0.208    0          +0.067    -          0     3.562       release_2.1.rst
   93   43680c1     6      sign-off   +0.195    0          +0.074    -          0     3.206       release_2.1.rst
   94   bf45532     8      release    +0.208    0          +0.067    -          0     3.562       release_2.1.rst
   95   bf45532     6      release    +0.195    0          +0.074    -          0     3.206       release_2.1.rst
   ===  ==========  =====  =========  ========  =========  ========  =========  ====  ==========  ======================

Area is the placed design area (standard cells and macros), from the layout
tool's report for flow rows and from sign-off's cell and macro areas for
sign-off rows. Hold at placement is measured with ideal clocks, ahead of the
early macro clock of the tree. Rows of the flow use the flow's own
extraction; sign-off rows use sign-off's. On the first outline sign-off
read 0.05 to 0.1 ns less setup slack than the flow, and on the fixed
outline (rows 12 on) about 0.01 ns more, while it read hold at the fast
corner up to 0.09 ns lower. The DRC column is the router's count, and for sign-off
rows KLayout's, which runs 21 and 23 did not run. From run 20 on, ECO rows
use sign-off's extraction of the routed DEF. runs/signoff.csv holds the
figures of the last recorded sign-off run, which the record check compares.

Runs 85 to 95 are the layouts of the reset mend of release 2.1, recorded
in release_2.1.rst. Run 85 ran sign-off's crossings, electrical and
timing checks on the first layout of ``81eb420`` and failed electrical
(1.361 ns of slew at a net that the ECO's route had detoured). Runs 86
and 87 are the layouts of that RTL with the ECO's second pass, on which
the timed clear arcs gave -0.818 and -0.665 ns from the reset
synchronizers, so every ``clk`` register was given its reset through D.
Run 88 stopped in the ECO stage on three clock pins over their slew
limit. Runs 89 and 90 failed the reset-value simulation and the trunk
report (``leine_acq``) and the clock skew limit (``leine_acq8``, 0.655
ns), and run 91 left hold at -0.006 ns after the ECO's second pass; each
led to a change of the flow described in release_2.1.rst. Runs 92 and 93
are the whole runs with --record, and runs 94 and 95 ``make signoff
SIGNOFF_FLAGS=--release`` in clean clones.

Rows 12 on are the layout of the fixed outline. Their records are
closure.rst (layout runs, trunk report, extra DRC rules), timing_record.rst
(worst paths by group, exceptions, clock spread), power_corners.rst (power
by corner and mode), mutants_second.rst (second mutant draw),
views_check.rst (hand-off views against the netlist), trunk_report.txt
(generated by make trunk-table) and release.rst (release 1.0 from a clean
clone). Runs 20 to 23, with the ECO on sign-off's extraction, are recorded
in extraction.rst.

Runs 24 on are the eight-lane derivative ``leine_acq8`` on its own
outline, recorded in leine_acq8_closure.rst. Runs 24 and 25 are the
unguided placement, routed with four threads, whose global route stopped
the stage before detailed routing. Runs 26 to 28 were trial placements,
not committed, which that record describes. Overflow for placement rows
is the count of gcell edges still short of tracks at the end of the
placement stage's trial global route. Run 36 is the whole sign-off run of the
six-lane level's 1.1 layout, whose ECO is that of runs 22 and 23, with
--record.

Runs 38 on are the layouts of release 1.2, with spare islands and the
revision tie pairs, recorded in spares_1.2.rst. Runs 43 and 44 ran the
timing, power, placement and routing checks with --record, and run 47
the electrical and slack checks, so their DRC column is empty. Run 45
failed the port buffer check, which the ECO of run 46 mended. The spare reports are spare_report.txt and
spare_report_leine_acq8.txt (generated by make spare-table), and the
proofs of the 1.2 netlists against the released ones are in
netlist_1.2.rst.

Runs 48 to 51 are release 1.2 from a clean clone (make signoff and the
release run of each level), and run 52 the sign-off checks of the
metal-only ECO trial on the derivative's base.

Runs 53 to 59 are the ECO stage of revision 1 (eco/chmask) on the 1.2
bases, with the stage's router violations in the DRC column; runs 53 to
58 were not kept, and the slack of runs 57 to 59 is that of
``signoff --only slack,electrical`` on the six-lane level (the
derivative read +0.220 and +0.072 ns). Runs 60 and 61 are the whole
sign-off runs of revision 1 with --record. All are described in
rev1_1.3.rst.

Runs 62 and 63 are the release runs of revision 1 and runs 64 and 65
those of the 1.2 bases, all from a clean clone of release 1.3.

Runs 66 to 69 are the sign-off runs inside ``make signoff`` of each level
from a clean clone of ``2dd37f4`` (base, then revision 1), and runs 70 to
73 the kit's extra DRC rules on the 1.2 bases and the revision-1 layouts,
in the work tree on the same DEFs, with the markers in the DRC column.

Runs 74 to 76 are whole sign-off runs of the first revision-B layouts,
with the mask in the RTL and the new spare islands but no new clock gate,
and runs 75 and 76 ran with --record. Run 74 failed only the record
check against the revision-1 figures. The rebuild of revision A from its
release commit, and the power of revision 1 by unit and kind, are in
revision_a.rst and power_rev1.rst.

Runs 77 to 82 are the layouts of revision B with its clock gates. Runs 77
and 78 hold the first six gates and runs 79 to 82 all 14, built in a work
tree whose flow and RTL were later landed as the commits up to
``c70c743``; the flow's own timing after its ECO stage is given for runs
77, 78 and 80. Run 79 failed the electrical check (0.405 ns at a gate's
clock pin) and the record check, and run 80 was stopped after a detour of
the ECO's routing (gates_rev_b.rst, section 3). Runs 81 and 82 are the
whole sign-off runs with --record of the release layouts, and runs 83 and
84 the --release runs of the release commit on the same DEF files.
