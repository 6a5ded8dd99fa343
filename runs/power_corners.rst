==========================
Power by corner and mode
==========================

The power of ``leine_acq`` was computed at the three corners of the
long-life view, in the functional and scan shift modes, on the routed
layout of the fixed outline that the flow of commit e43ce20 built. The
inputs are the outputs of the whole sign-off run of commit 905a3f1 (run 7
of runs/closure.rst), which ended with ``SIGNOFF PASS leine_acq: 30
passed``, and are read from the run's folder. The figures were made with
``make power-corners`` with ``SIGNOFF_OUT`` set to that folder. The command
runs scripts/power_corners.tcl, writes build/power_corners/power_corners.txt
and ended with ``POWER CORNERS PASS`` on run 7. The figures serve section 4
of the Leine-ACQ integration notes.


1. Method
=========

Each corner and mode is computed in a session of its own, which reads only
that corner's cell and SRAM Liberty (as the sign-off configuration lists
them), the run's final netlist (layout/final.v), the run's extraction at
that corner (parasitics/CORNER.spef) and the mode's constraints. The
extraction leaves 385 drivers without parasitics, which are the 384 open
``A_DOUT`` pins of the SRAM write ports and the unread input
``r_wdata[31]``.

In the func mode the script reads the activity that the run recorded from
the testbench run test=workload (activity/activity.tcl), which is also what
the run's power step applies. Each entry line is checked for its form and
for a rate of zero or more and a duty between 0 and 1. Any other line
fails the run, and so does a file that ends without its closing loop. On
run 7 the file held 364,467 entries, and each of them named a pin or port
of the netlist::

    activity func slow_1p08V_125C: 364250 of 364250 pins and 217 of 217 ports got an activity

The same activity is used at the typical and fast corners. The workload is
simulated without cell delays, so its activity does not depend on the
corner.


2. Power by corner and mode
===========================

The following table gives the power of the block on run 7 in mW, with the
twelve SRAMs apart, and the supply current. The shift rows are estimates
on the assumptions of section 5.

.. table:: Power of leine_acq on run 7

   =====  ===============  ======  =====  ========  =========  =======  ======  =======
   Mode   Corner           Cells   SRAMs  Internal  Switching  Leakage  Total   Current
                           (mW)    (mW)   (mW)      (mW)       (mW)     (mW)    (mA)
   =====  ===============  ======  =====  ========  =========  =======  ======  =======
   func   slow_1p08V_125C  108.61  34.44  107.50    35.44      0.105    143.04  132.4
   func   typ_1p20V_25C    131.95  42.05  130.82    43.15      0.023    173.99  145.0
   func   fast_1p32V_m40C  161.21  54.56  163.71    52.00      0.054    215.77  163.5
   shift  slow_1p08V_125C  58.01   0.74   38.06     20.58      0.107    58.75   54.4
   shift  typ_1p20V_25C    69.07   0.99   44.61     25.43      0.023    70.06   58.4
   shift  fast_1p32V_m40C  84.91   1.90   55.63     31.12      0.054    86.81   65.8
   =====  ===============  ======  =====  ========  =========  =======  ======  =======

The current is the total power over the corner's supply (1.08 V, 1.20 V and
1.32 V, the Liberty's nominal voltage). The fast corner draws 23% more
current than the slow one in the func mode. The SRAM power is almost all
internal power of the macros, and the fast corner reads the kit's SRAM view
at -55 C, since the kit has none at -40 C.


3. Comparison with the sign-off figure
======================================

At the slow corner in the func mode the script gives 0.384 mW (0.27%) less
than the run's own figure::

    compare func slow_1p08V_125C: total 143.043 mW against sign-off 143.428 mW, -0.384 mW (-0.27%)
    compare func slow_1p08V_125C: macros 34.435 mW against sign-off 34.467 mW

The gap was traced on run 4 of runs/closure.rst and on run 5 of
runs/signoff_first.rst, where it was 0.384 and 0.383 mW, and the trace was
not repeated on run 7. On those runs the whole gap came from the SRAM
views. The run's power step reads copies of the SRAM Liberty in which the clock-to-output
arcs of ``A_DOUT`` and ``B_DOUT`` are combinational, not ``rising_edge``.
With those copies and only the port drivers and loads as constraints, the
script gave 142.954 mW on run 4 and 143.049 mW on run 5, both equal to the
sign-off figure. With the views as they are, the SRAM outputs get no
switching power (0.032 mW on run 7) and the cells behind them 0.35 mW less
internal power. The script keeps the listed views, because the copies
exist only at the slow corner, and because with the mode's clocks read
they gave 144.931 mW on run 4, 1.977 mW over that run's figure. The typical
and fast figures carry the same omission. The script fails when the gap
exceeds 2%.


4. Supply current and IR drop
=============================

The static drop of the block comes from the ir check of run 7, at the slow
corner in the func mode with the workload's power. The check recorded::

    PASS  drop/VDD  0.072222 % (at most 2.5), 0.78 mV at hold20591 (1247.72, 1512.32)
    PASS  drop/VSS  0.076111 % (at most 2.5), 0.822 mV at rebuffer3501 (1526.37, 971.247)

The run's ``ir_drop_mv`` and ``ir_drop_pct`` figures (0.822 mV and
0.0761%) are those of VSS, the worst rail. The IR figures for the
integration notes are given in the following table.

.. table:: IR drop at the slow corner on run 7

   =================================  ==================
   Figure                             Value
   =================================  ==================
   Supply current, func, slow corner  132.4 mA
   Block drop, VDD                    0.78 mV (0.0722%)
   Block drop, VSS (worst rail)       0.822 mV (0.0761%)
   Rail budget, 2.5% of 1.08 V        27.00 mV
   Left to the chip                   26.18 mV (2.42%)
   =================================  ==================

The drop is counted from the block's TopMetal2 pins, so the chip's grid up
to those pins must stay within the remaining 26.18 mV on each rail.


5. Shift estimate
=================

No testbench run shifts the scan chains, so the shift figures are an
estimate. They rest on these assumptions:

- Both clocks run at 40 ns, with ``scan_en`` and ``test_mode`` at 1, as the
  shift constraints set them. Every clock gate is then open.
- Each of the 11,011 flip-flop outputs toggles 0.5 times per shift cycle
  with a duty of 0.5, as random patterns do. The logic behind them takes its
  activity by propagation in the timer, with no glitches.
- The 16 ``scan_in`` inputs toggle at the same rate. The tester holds the
  other 82 inputs still, with both resets inactive.
- The SRAMs are not selected. The enables of both ports (``MEN``, ``WEN``
  and ``REN``, the BIST ones included) and the ``DOUT`` pins are held at 0
  (912 pins), so the macros draw no clock power.

Note that the SRAM enables come from flip-flops in the RTL and are not held
off by ``scan_en``. Random patterns can therefore select the SRAMs during
shift, unless the patterns keep those flip-flops at 0.


6. Failure on a bad input
=========================

The script was run on a copy of run 5 of runs/signoff_first.rst whose
activity file had line 1000 cut short. It stopped at the first session and
``make power-corners`` exited with an error::

    POWER CORNERS FAIL: build/power_corners/bad_run/activity/activity.tcl:1000: not an activity entry: set "::so::activity(_077873_.B1)" {4.0816e+07 0.5
    POWER CORNERS FAIL: func at slow_1p08V_125C, see build/power_corners/bad/func_slow_1p08V_125C.log

A copy whose last three lines were removed failed in the same way, because
its closing loop was missing. Neither case was repeated on run 7.


7. Earlier runs
===============

The slow corner figures of run 7 and of two earlier runs are given in the
following table. Run 5 is the first passing sign-off run of
runs/signoff_first.rst, on the outline before it was fixed. Runs 4 and 7
are those of runs/closure.rst on the fixed outline.

.. table:: Slow corner figures of three sign-off runs

   ===========================  =========  ============  =========
   Figure                       Run 5      Run 4         Run 7
                                (e019349)  (0528eae)     (905a3f1)
   ===========================  =========  ============  =========
   Sign-off verdict             PASS       FAIL (slack)  PASS
   Sign-off power, func (mW)    143.049    142.954       143.428
   Script power, func (mW)      142.666    142.570       143.043
   Script power, shift (mW)     58.432     58.542        58.752
   Block drop, worst rail (mV)  1.029      0.819         0.822
   ===========================  =========  ============  =========

Between runs 4 and 7 the ECO hold margin was raised to 0.1 ns (commit
e43ce20). Both the sign-off figure and the script's func figure rose by
0.47 mW, and the drop on the worst rail by 0.003 mV.


8. Not run
==========

- No IR drop was computed at the typical or fast corner, or in the shift
  mode. The sign-off run computes it at the slow corner in the func mode
  only.
- Only average power was computed. Peak current, dynamic drop and current
  density were not examined.
- Glitch power is left out in both modes, because the workload runs without
  cell delays and the shift activity is propagated.
- The shift figures were not checked against a simulation of the chains,
  and shift with the SRAMs selected was not estimated.
- The gap to the sign-off figure and the failure on a bad input were shown
  on earlier runs and not again on run 7.
