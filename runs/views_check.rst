===================================
Hand-off views and their port check
===================================

The hand-off views of release 1.0 were built by ``make views`` and checked
by ``make views-check``, both run by ``make signoff`` in a clean clone of
the release commit ``5b39289``, on the layout whose flow is that of commit
``e43ce20`` (outline 2825.28 by 1765.79 um, ECO stage). The views were
first developed on the layout of commit ``e019349``, whose sign-off
extraction served as the reference for the parasitics, and then run on the
layout of commit ``0528eae``, which gave the same differences.


1. Views built
==============

The manifest of the run begins as below. Each line gives the size in
bytes, the SHA-256 sum and the file.

.. code-block:: text

   commit  5b3928932ac15d016b8a0c8af41c1662f92ecd57
   layout  build/flow/eco.odb
   tree    clean

      120604814  3e9bd69c...  leine_acq.gds
         103248  4e68ee89...  leine_acq.lef
       12485856  28996c31...  leine_acq.v
      106113419  2fe753fc...  leine_acq_max.spef
      106113416  40bdf2f2...  leine_acq_nom.spef
      106113419  65323d1d...  leine_acq_min.spef
         109747  b6042b5e...  leine_acq_func.sdc
         627045  d7718285...  leine_acq_func_slow_1p08V_125C.lib
         632704  d924a418...  leine_acq_func_typ_1p20V_25C.lib
         631606  9302fabc...  leine_acq_func_fast_1p32V_m40C.lib
         109783  141e6ea6...  leine_acq_shift.sdc
         628123  c1603a7a...  leine_acq_shift_slow_1p08V_125C.lib
         633614  7b403707...  leine_acq_shift_typ_1p20V_25C.lib
         632467  64e642d3...  leine_acq_shift_fast_1p32V_m40C.lib

The abstract has the die as its size, 217 signal pins on the die edges
(38 west, 113 south, 66 east) and the VDD and VSS straps on TopMetal2. Its
antenna areas were worked out from the cell LEF for every pin and agreed
with the abstract writer's on all 217. Forty-three inputs, most of them on
the register port, carry the diffusion area of an antenna diode
(2.0154 um2), and ``r_wdata[31]`` reaches no gate. The whole build took
under a minute.


2. Parasitics
=============

The first build extracted the SPEF with the router's own extraction and the
same rules file that sign-off reads. On the layout of ``e019349`` that SPEF
held a median 4.8% more capacitance per net than sign-off's, and timed with
the same netlist, constraints and timer it left less setup slack, as the
table below shows.

.. table:: Worst setup slack, func at the slow corner, layout e019349

   ================================  ==========
   Parasitics                        Slack (ns)
   ================================  ==========
   Router's extraction               +0.100
   Sign-off's SPEF                   +0.191
   Sign-off's own timing report      +0.181
   ================================  ==========

The views now take their parasitics from an OpenROAD session that reads the
DEF with the platform's LEF, as sign-off does, so the via resistance is the
technology LEF's (20 ohm on Via1 to Via4) and not the 2 ohm that the
database keeps from the flow's wire estimate. On ``e019349`` the three SPEF
files were then equal to sign-off's, byte for byte apart from the date. The
max and min files are the nominal extraction with the capacitance unit
scaled to 1.12 and 0.88, which is how sign-off makes its slow and fast
corners from the kit's nominal rules.


3. Port check
=============

``scripts/check_views.tcl`` times every port of the block at the slow and
fast corners in both modes, once through the timing model as a black box
in a wrapper and once through the routed netlist with its SPEF. Both sides
read the mode's written constraints. The port budgets count from the clock
arrival at a register inside the block, which the model has no pin for,
so that arrival is measured on the netlist and added into each port delay
on both sides. The early arrival serves input minimum and output maximum
delays, the late one the other two, as the timer takes them.

The table below summarizes the run. The difference is the model's slack
less the netlist's, so a positive difference is optimistic. The shift mode
gave the same differences as func at each corner.

.. table:: Model against netlist, func mode

   ============  =======  ====  ===================  ========================
   Check         Corner   Rows  Difference (ns)      Worst netlist slack (ns)
   ============  =======  ====  ===================  ========================
   input setup   slow     95    -0.022 to +0.004     +0.286 (``s_valid``)
   input hold    slow     95    -0.005 to +0.019     +0.440 (``r_wdata[18]``)
   output setup  slow     115   -0.046 to -0.005     +2.161 (``s_ready``)
   output hold   slow     115   0.000 to +0.005      +0.266 (``d_data[10]``)
   input setup   fast     95    -0.016 to +0.003     +2.309 (``s_valid``)
   input hold    fast     95    -0.004 to +0.014     +0.116 (``scan_in[0]``)
   output setup  fast     115   -0.035 to -0.004     +3.172 (``s_ready``)
   output hold   fast     115   0.000 to +0.003      +0.054 (``d_data[10]``)
   ============  =======  ====  ===================  ========================

No path runs from an input port straight to an output port on either side.
The check passed with 1,720 rows and no miss. Some rows of its table:

.. code-block:: text

   mode   corner port             check                model    netlist difference  verdict
   func   slow  s_valid          input setup          0.290      0.286      0.004  ok
   func   slow  r_wdata[28]      input hold           0.731      0.712      0.019  ok
   func   slow  scan_out[1]      output setup         3.307      3.353     -0.046  ok
   func   slow  rst_n            input setup          7.842      7.298      0.544  listed, bound without clock latency
   func   fast  d_data[10]       output hold          0.057      0.054      0.003  ok
   func   fast  r_wdata[28]      input hold           0.242      0.228      0.014  ok
   func   fast  scan_out[1]      output setup         4.722      4.757     -0.035  ok
   shift  slow  scan_in[6]       input setup         28.066     28.064      0.003  ok
   shift  fast  rst_n            input setup         39.333     38.493      0.840  listed, bound without clock latency
   1720 rows, 0 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

The tolerance is 25 ps optimistic, half the 50 ps hold uncertainty, so that
a model error takes no more than half the hold margin that the chip relies
on, and 50 ps pessimistic, since a pessimistic model costs the chip margin
but hides no miss. The largest optimism, 19 ps on ``r_wdata[28]``
hold, comes from the input pin's lumped capacitance. The register port
inputs run over the macros to the south edge (0.137 pF on ``r_wdata[28]``),
and the model gives that net to the port driver as one capacitance, which
delays the input more than the wire's resistance lets the netlist see. The
output setup pessimism grows with the wire inside the block, because the
late cell derate of 1.113 is applied to the whole model arc, while sign-off
derates the block's wires by 1.05. A first try on the layout of
``e019349`` without derates on the model read up to 0.15 ns optimistic at
the fast corner, which showed that the model arcs carry no derate of their
own.

Three kinds of row are listed and not judged:

- ``scan_en``, ``test_mode`` and ``r_wdata[31]`` are timed on neither side,
  the first two held by case analysis and the last read by nothing. The
  reset pins have no hold check on either side.
- ``rst_n`` and ``reg_rst_n`` are bounded by a ``set_max_delay`` that
  ignores clock latency. The model folds the clock latency into their arc,
  so it reads their slack 0.54 ns high at the slow corner in func and
  1.9 ns high in shift.
- The four register port crossings (request level, request hold, acknowledge
  level and read data hold) are bounded between registers inside the block,
  which the model leaves out. The check prints each with its netlist slack,
  at least +6.57 ns in func at the slow corner.


4. Seen to fail
===============

The check was pointed at copies of the models through ``VIEWS_CHECK_MODELS``.
In the first copy the setup arc of ``d_ready`` was removed from the func
model at the slow corner. In the second the ``clk`` to ``d_valid`` delay
tables of the func model at the fast corner were scaled by 0.9. A third
folder lacked one model, and in a fourth ``d_ready`` was removed from the
shift model at the slow corner. Each run ended with make's error and these
lines:

.. code-block:: text

   func   slow  d_ready          input setup           none      1.053          -  MISS, timed on one side
   1720 rows, 1 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

   func   fast  d_valid          output hold          0.061      0.184     -0.124  MISS
   func   fast  d_valid          output setup         4.016      3.882      0.134  MISS
   1720 rows, 2 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

   Error: check_views.tcl, 345 missing build/views_dev/bad_missing/leine_acq_shift_fast_1p32V_m40C.lib

   shift  slow  d_ready          port                     -          -          -  MISS, not in the model
   shift  slow  d_ready          input hold            none      0.472          -  MISS, timed on one side
   shift  slow  d_ready          input setup           none     33.053          -  MISS, timed on one side
   1721 rows, 3 misses, tolerance 0.025 ns optimistic and 0.050 ns pessimistic

The pin table script was given a copy of the abstract in which ``d_ready``
had lost its shape and ``s_valid`` had moved 5 um inside the west edge. It
exited with 1::

   FAIL d_ready: no shape
   FAIL s_valid: on edges none


5. What the views leave out
===========================

The models hold no path between registers inside the block, so the four
register port crossings and every internal path are signed off in the
block alone. Their arcs carry no derate, and the chip must derate the
model instance as a cell. They carry no clock reconvergence credit between
a launching register and the register that the budgets count from. Against
sign-off's own port timing, output slack through the model therefore reads
0.06 to 0.37 ns lower at the slow corner in func. The reset pins' arcs must
not be used to judge the reset bound.

The written constraints name the reference registers that the slow
session picked (``u_peak.queue_1[42]`` for ``clk``, ``u_reg_port.hold_wdata[5]``
for ``reg_clk``), so they serve the flat netlist and not the model. The
netlist has no filler cells and no supply connections. The abstract closes
every layer over the whole die, the TopMetal2 supply straps included.


6. Not checked
==============

The models at the typical corner were written but not compared. The GDS
was copied and not read back, and the abstract was not read by a router at
a chip level. No sign-off run was made on the views.
