=============================
Release 1.2 layouts of spares
=============================

Both levels were laid out again for release 1.2 with the new netlists
(runs/netlist_1.2.rst), the spare islands and the revision tie pairs
(specification, section 17). Every run took seven threads, and the two
levels ran side by side. This record gives the runs in order, with the
cause and fix of each failure, and holds the final layouts against
release 1.1.

1. Runs
=======

The runs are listed in the next table. Placement and global route were
read before detailed routing in each run that reached it. Rows 38 to 47
of runs/index.rst are the runs that decided something.

.. table:: Layout runs of release 1.2

   ====  ==========  =====  =============================================  ==========================================
   Run   Commit      LANES  Result                                         Cause and fix
   ====  ==========  =====  =============================================  ==========================================
   a     (work)      both   placement stopped, ODB-0373                    A tie net set dont_touch before its loads
                                                                           joined it. Nets are now marked once the
                                                                           island is wired.
   b     (work)      8      placement stopped, no room for an island       Free points were judged against macro boxes
                            near 23, 1833 um                               alone, so row pieces that cut_rows had
                                                                           dropped beside a bank counted as cell area.
                                                                           The area is now the rows less the channel
                                                                           blockages.
   38    7977da4     8      routed, ECO +0.166 / +0.072 ns
   39    7977da4     8      whole sign-off run, +0.145 / +0.072 ns         Every check passed but record, whose
                                                                           figures had moved.
   40    7977da4     6      routed, ECO +0.092 / +0.078 ns                 The spare report failed: revision pair 3
                                                                           stood 18.2 um apart after legalization.
   c     (work)      8      placement stopped, DPL-0033, 3 overlaps        Each pair was held at its own tie, and held
                                                                           pairs overlapped. The eight pairs now stand
                                                                           in one row at the centre of their ties.
   41    69fcee1     8      routed, ECO +0.219 / +0.072 ns                 Layout of runs 43 and 45.
   42    69fcee1     6      routed, ECO +0.158 / +0.071 ns                 Release layout of leine_acq.
   43    69fcee1     8      sign-off with --record, +0.220 / +0.072 ns     Timing, power, placement and routing.
   44    69fcee1     6      sign-off with --record, +0.164 / +0.071 ns     Timing, power, placement and routing.
   45    b1dd5b2     8      whole sign-off run of the release clone,       electrical failed: rst_n and reg_rst_n
                            29 passed, electrical failed                   meet the reset synchronizers with no
                                                                           buffer. Repair had split each port's net
                                                                           and left registers on the port itself.
                                                                           The ECO now gives such a port one buffer
                                                                           at its pin.
   46    b7f9abc     8      routed, ECO +0.219 / +0.072 ns, two port       Release layout of leine_acq8. The
                            buffers                                        six-lane layout of the same commit is
                                                                           that of run 42, byte for byte.
   47    b7f9abc     both   electrical and slack, 19 of 19 and 39 of 39    The port buffer check passed on both.
   ====  ==========  =====  =============================================  ==========================================

A trial of a 135 um island target on a 10 um raster added 40 islands to
the six-lane level, 2.8% of its instances in spares, and was dropped. The
target stays at 140 um on a 15 um raster, and the spare report's sampled
bound on the final layout is 148.65 um against the limit of 150 um.

Global route of both release layouts had no overflow. After repair,
leine_acq had 3 gcell edges over the adjusted capacity and leine_acq8 21,
against 31 and 37 in release 1.1, so the islands added no congestion that
global routing could see.

2. Against release 1.1
======================

The release layouts are held against those of release 1.1 in the next
table. Sign-off figures are from the runs with ``--record`` on the
layouts of runs 41 and 42 (runs 43 and 44), which the port buffers of
run 46 left unchanged in timing and power (timing, power, placement, routing), and the
clock figures from ``make clock-report`` on the same layouts.

.. table:: Release 1.2 against release 1.1

   =================================  =================  =================  =================  =================
   Figure                             leine_acq 1.1      leine_acq 1.2      leine_acq8 1.1     leine_acq8 1.2
   =================================  =================  =================  =================  =================
   Setup, slow, func                  +0.203 ns          +0.164 ns          +0.218 ns          +0.220 ns
   Hold, fast                         +0.064 ns          +0.071 ns          +0.077 ns          +0.072 ns
   Clock insertion, latest sink       2.526 ns           2.402 ns           2.381 ns           2.398 ns
   Clock skew over every sink         0.384 ns           0.494 ns           0.373 ns           0.413 ns
   Trunk nets, all at double width    373                346                385                383
   Power, func, slow                  143.0 mW           145.8 mW           191.3 mW           193.3 mW
   Synthesized cells (size check)     87,635             87,506             107,495            108,086
   Spares and their ties              -                  2,120              -                  2,520
   =================================  =================  =================  =================  =================

The changes have these causes:

- Setup of leine_acq fell by 39 ps. Its worst path is a carry chain of
  lane 2's product, which the new netlist builds otherwise and which runs
  about 700 um across the lane, not a path past an island. It meets the
  target with 164 ps to spare.
- Skew over every sink rose by 110 ps on leine_acq and 40 ps on
  leine_acq8, because each island's flip-flops are ungated sinks of
  ``clk`` at places where no other register stands, among them the core
  corners. The spread over the port registers stayed within the
  sign-off check, and skew stays under the specification's 0.6 ns.
- Power rose by 2.8 mW and 2.0 mW, the clock pins of the 212 and 252
  spare flip-flops and their leaves.
- The trunk net counts follow the tree that the builder made, and every
  trunk net is on Metal4 or Metal5 at double width.

IR drop, the whole sign-off run and the views of the release layouts are
recorded in runs/release_1.2.rst.
