=================================
Idle and workload power of rev. 1
=================================

Revision 1 of ``leine_acq`` (6 lanes) and ``leine_acq8`` (8 lanes) was
measured before any power change of revision B (Leine-ACQ specification,
section 19.4). The layouts are those of release 1.3. ``make rev-a``
rebuilt them from the release commit to their DEF SHA-256
(runs/revision_a.rst), and the simulations read the DEFs of the release
clone of ``2dd37f4``, which are the same files byte for byte. The
workload table of each level comes from ``signoff --only power`` of
revision 1's configuration in the rebuilt tree (145.8 and 193.28 mW), and
on both levels it is byte-equal to the table of the whole sign-off run of
the release clone (runs/release_1.3.rst).
The workload figures are read from the per-instance report of those runs
(test workload, slow corner, func mode). The idle figures come from the
project's own simulation and power script on the same layouts.


1. Commands
===========

Each level was run with its layout folder and its sign-off run::

    make idle-sim         LEVEL=leine_acq POWER_DESIGN_DIR=DIR SIGNOFF_OUT=RUN
    make power-idle       LEVEL=leine_acq POWER_DESIGN_DIR=DIR SIGNOFF_OUT=RUN
    make power-breakdown  LEVEL=leine_acq SIGNOFF_OUT=RUN
    make idle-edges-fault LEVEL=leine_acq POWER_DESIGN_DIR=DIR

``DIR`` is the level's revision-1 folder (``leine_acq.def``) and ``RUN``
the sign-off run of that DEF. The power target compares the two DEFs byte
for byte first. ``IDLE_FAULT_GATE`` names the gate that the fault target
ties open (``u_lane_gate[0].u_cell`` by default), and ``POWER_TABLE`` names
another per-instance table for the breakdown.


2. Method
=========

2.1 Idle testbench
------------------

tests/idle_tb.sv drives the routed netlist, written from the DEF, with the
kit's cell and SRAM models, without delays and from X. It resets both
domains, programs the template and settings of case ``burst_tstep3``,
enables every built lane and sets ENABLE with UPDATE. Two windows are then
sent on channels 0 and 1 with ``d_ready`` high, and both records are
checked against the case. The idle window opens 1,000 ``clk`` cycles after
the second record is taken and lasts 20,000 cycles (160 us). During the
window no window is offered, ``d_ready`` stays high and the register port
has no request.

The block is held to be idle by these checks, and any miss fails the run:

- in every cycle of the window ``d_valid`` and ``r_ack`` are 0 and
  ``s_ready`` is 1;
- STATUS reads IDLE with no candidate queued and no record waiting, before
  and after the window;
- after the window CANDIDATES and RECORDS read 2, and DISCARDS, CLIPPED
  and ABANDONED read 0;
- exactly 20,000 rising edges of ``clk`` fall in the window.

2.2 Gated clock edges
---------------------

scripts/idle_sim.tcl lists every instance of a clock gate cell in the
netlist and fails on a netlist with none. Gates instantiated in the RTL
(``u_*_gate*``) must be closed at idle. Gates that synthesis inferred
(``clockgate$_N``) are reported only, and a gate of any other name fails
the run. The testbench counts the rising edges at each gate's GCLK pin in
the idle window and while the candidates run. A gate that must be closed
fails the run on any edge in the window, and also when it shows no edge
while the candidates run, since its edges would then not be seen at all.

2.3 Activity and power
----------------------

The testbench dumps every net of the netlist, and every pin that is on no
net, over the idle window only. scripts/vcd_activity.py turns the dump
into a rate in transitions per second and a fraction of time high for
each of them. A change through x or z between two known levels counts as
one transition, and time at x or z counts half high.

scripts/power_idle.tcl reads the slow view, the sign-off run's database
and slow extraction, and the port drivers and loads of the constraints.
It gives each pin its net's simulated activity, or its own for a pin on
no net, and fails on any pin or port without one. It then checks that the
timer holds the simulated activity on every pin. Two departures from the
usual set-up keep that true:

- No clock is defined, because the timer gives every pin of a clock
  network the clock's rate, also behind a closed gate.
- The SRAM views are read from copies in which the clock-to-output arcs
  of ``A_DOUT`` and ``B_DOUT`` are combinational, because the timer never
  carries an activity across such an arc. The sign-off run's own power
  step reads its SRAM views in the same form.

With the workload activity of the ``leine_acq`` sign-off run in place of
the idle one, this set-up gave 145.801 mW, equal to the run's own figure
to 0.001 mW.

2.4 Power by unit and kind
--------------------------

scripts/power_breakdown.py reads a per-instance table and the layout's
DEF and LEF views. Flip-flops, clock gates and macros are told by their
cell. The clock tree is walked from ``clk`` and ``reg_clk`` through
buffers, inverters and gates to the registers and macros that it clocks.
Its buffers and inverters are the tree buffers, and each goes to the unit
whose sinks it drives, or to the shared tree row when it drives sinks of
several units. A gate likewise goes to the unit that it clocks. A named
cell goes to its top-level instance, and a spare to the spares row. A
cell without such a name goes to the unit of the registers, macros or
ports that its outputs reach through other such cells, or to the shared
logic row when they are of several units. A cell whose outputs reach
nothing takes the unit of its driver. The script fails on a cell that
none of these rules places, on a table row that is not in the layout or
is missing, and when the rows do not sum to the table's total.


3. Results
==========

3.1 Totals
----------

The totals at the slow corner in the func mode are given in the following
table, with the idle target of the specification, section 19.4 (35% of the idle figure).

.. table:: Power of revision 1 in mW

   ==============  ========  ======  ===========
   Level           Workload  Idle    Idle target
   ==============  ========  ======  ===========
   ``leine_acq``   145.801   31.457  11.010
   ``leine_acq8``  193.283   32.287  11.300
   ==============  ========  ======  ===========

3.2 By kind
-----------

The next table gives the power by kind in mW. The tree buffers include the
buffers of the lanes ahead of their gates.

.. table:: Power by kind in mW

   ============  ===========  ========  ===========  ========
   Kind          6 lanes,     6 lanes,  8 lanes,     8 lanes,
                 workload     idle      workload     idle
   ============  ===========  ========  ===========  ========
   flip-flops    62.240       22.273    74.250       22.571
   clock gates   0.032        0.015     0.038        0.018
   tree buffers  19.683       9.101     21.700       9.619
   other cells   29.379       0.048     37.497       0.061
   macros        34.467       0.019     59.799       0.019
   total         145.801      31.457    193.283      32.287
   ============  ===========  ========  ===========  ========

3.3 By unit
-----------

The next table gives the power by unit in mW, with indexed units summed.

.. table:: Power by unit in mW

   ========================  ===========  ========  ===========  ========
   Unit                      6 lanes,     6 lanes,  8 lanes,     8 lanes,
                             workload     idle      workload     idle
   ========================  ===========  ========  ===========  ========
   ``u_lane[*]``             63.241       0.100     80.531       0.080
   ``u_bank[*]``             47.262       6.250     71.130       6.168
   ``u_peak``                14.207       8.241     16.627       8.096
   shared tree               5.533        5.533     6.724        6.724
   ``u_cfg``                 4.808        4.807     4.900        4.689
   ``u_crossbar``            4.629        1.590     7.016        1.512
   ``u_sequencer``           2.954        2.895     3.204        3.071
   spares                    1.262        1.180     1.304        1.130
   shared logic              0.811        0.002     0.914        0.003
   ``u_loader``              0.471        0.358     0.439        0.340
   ``u_reg_port``,           0.453        0.441     0.421        0.411
   ``u_reg_bridge``
   top-level glue            0.101        0.000     0.000        0.000
   ``u_buf[*]``              0.048        0.041     0.050        0.040
   reset synchronizers       0.022        0.022     0.025        0.022
   ========================  ===========  ========  ===========  ========

At idle the lanes draw almost nothing, because their gates are closed.
The peak detector, the banks' registers, ``cfg_regs``, the sequencer and
the crossbar keep clocking with data that holds still, and draw 23.8 mW of
the 31.5 mW on ``leine_acq``. The shared tree, the spares, the register port,
the lanes and the sample buffers draw 7.3 mW at idle on ``leine_acq``, and
none of them lies behind a gate that the specification names. That leaves 3.7 mW of
the 11.0 mW idle target for the units behind the new gates, the gates and
the tree buffers ahead of them.

3.4 Gated clock edges
---------------------

Every gate instantiated in the RTL was closed for the whole idle window on
both levels. The next table gives the rising edges at GCLK on
``leine_acq``. On ``leine_acq8`` the five inferred gates gave the same
figures, and the eight lane gates 41,032 edges while the candidates ran
and none at idle.

.. table:: Rising edges of the gated clocks of leine_acq

   ==========================  ======  ==========  ====
   Gate                        Rule    Candidates  Idle
   ==========================  ======  ==========  ====
   ``clockgate$_1`` to ``_5``  report  512         0
   ``u_lane_gate[0..5]``       closed  55,112      0
   ==========================  ======  ==========  ====

The inferred gates belong to the loader and clock its 256 beats of each
window.


4. Failures on bad inputs
=========================

The fault target tied the enable of ``u_lane_gate[0].u_cell`` to 1 in a
copy of the ``leine_acq`` netlist. The edge count failed on that gate
alone, so the target passed::

    u_lane_gate[0].u_cell            closed          56416        20000
    IDLE EDGES FAIL u_lane_gate[0].u_cell: 20000 rising edges in the idle window
    IDLE FAIL 1 gates that must be closed clocked in the idle window (635893.3 ns, clk cycle 79487)
    IDLE FAULT PASS: the edge count failed on u_lane_gate[0].u_cell tied open

The other checks were seen to fail as follows:

- power_idle.tcl, on an activity file without the line of
  ``clknet_leaf_9_clk``: ``POWER IDLE FAIL: 5 pins or ports have no
  simulated activity``. Before its two departures (section 2.3) it also
  failed on the real activity, on 7,086 clock pins and then on 1,152 pins
  behind the SRAM outputs.
- vcd_activity.py, on a dump cut off at 50 MB: ``the dump has no
  $dumpvars or no $dumpoff``, and on a window length of 150,000 ns: ``the
  window is 160000.000 ns long``.
- power_breakdown.py, on a table with an instance that is not in the
  layout, on a table with a row missing, and in its first version on a
  buffer that drove only an antenna diode, which had no unit.


5. Run time and memory
======================

The runs took the times in the next table on one CPU each, with the
largest process's memory.

.. table:: Run time and memory

   ===========================  =============  ==============  ======
   Step                         ``leine_acq``  ``leine_acq8``  Memory
   ===========================  =============  ==============  ======
   idle-sim                     25.1 min       25.3 min        1.0 GB
   simulation within idle-sim   23.7 min       23.3 min        1.0 GB
   idle-edges-fault             22.6 min       not run         1.0 GB
   power-idle with breakdown    2.3 min        2.6 min         1.7 GB
   power-breakdown              10 s           17 s            0.3 GB
   ===========================  =============  ==============  ======

The simulation covers about 79,500 ``clk`` cycles on ``leine_acq`` and
65,500 on ``leine_acq8``. Each dump of the window is about 175 MB.


6. Not run
==========

- The idle checks other than the edge count (ports, STATUS and counters)
  were not seen to fail on a netlist that is not idle.
- The fault target was run on ``leine_acq`` only.
- Glitches are left out, because the simulation has no delays.
- 1,395 nets of ``leine_acq`` and 1,443 of ``leine_acq8`` are x for the
  whole window: the record queue and sequencer queue entries never written
  since the reset, the outputs of the banks' write ports and the logic
  behind them, and the open pins of the spare antenna diodes. They hold
  still, and count as half high.
- The idle figures were computed at the slow corner only.
