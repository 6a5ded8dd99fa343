=============================
Leine-ACQ integration notes
=============================

Leine-ACQ is a hardened block, ``leine_acq``, placed between the channelizer
and the demodulators of the AIS/VDES receiver. It takes candidate windows
from the channelizer's coarse detector on the sample stream ``s_*`` and
sends detection records to the demodulators on ``d_*``. Software reaches it
through the register port ``r_*``. The protocols and registers are specified
in the Leine-ACQ interface document, and the floorplan and clocking in the
Leine-ACQ specification. These notes give what the chip needs around the
block.

The block comes as two levels. ``leine_acq`` builds six lanes, and the
derivative ``leine_acq8`` builds eight on a larger outline, which takes a
candidate in 21,039 cycles in place of 28,079. Both are module
``leine_acq``, with the same ports, pin edges, clocks, constraints and
registers, and the ID register gives the lane count. The receiver ASIC
carries one such block, of either level. Where the figures differ, both
are given.


1. Clocks
=========

The block takes two clocks, listed below with their sources.

.. table:: Clock sources

   ========  ============  ============  ================================================
   Pin       Function      Scan shift    Source
   ========  ============  ============  ================================================
   clk       125 MHz       25 MHz        The core clock of the channelizer and demodulators
   reg_clk   25 MHz        25 MHz        The register bus clock, asynchronous to clk
   ========  ============  ============  ================================================

``s_*`` and ``d_*`` are synchronous to ``clk``, so ``clk`` must come from the
same tree as the channelizer's and the demodulators' registers. ``reg_clk``
is treated as asynchronous to ``clk`` inside the block, whatever its source.
If the chip makes ``reg_clk`` by dividing a faster clock, the divided clock
itself must reach the ``reg_clk`` pin, because the ``r_*`` budgets count
from it.

The ``clk`` pin is on the south edge, in the gap between BANK5 and BANK6,
where the block's clock root sits. The ``reg_clk`` pin is also on the south
edge.

Inside the block the ``clk`` insertion delay is at most 3.0 ns and the skew
at most 0.6 ns over every sink, macros included, at the slow corner with OCV
and aging. The chip balances its clock tree to the channelizer and the
demodulators against the insertion delay, so that their registers see the
clock edge at the same time as the mean arrival inside the block. The
measured figures of each level's release layout are given in the
following table, from the whole sign-off run, from the clock report and
from the timing record of that run, all on sign-off's extraction.

.. table:: Clock insertion and skew, slow corner

   ===========================================  =================  =================  ===============
   Figure                                       ``leine_acq``      ``leine_acq8``     Source
   ===========================================  =================  =================  ===============
   Insertion delay, mean over the flip-flops    2.226 ns           2.117 ns           Sign-off run
   Insertion delay, latest sink                 2.526 ns           2.381 ns           Clock report
   Spread over the flip-flops                   0.230 ns           0.217 ns           Timing record
   Spread over every sink, macros included      0.384 ns           0.373 ns           Clock report
   Skew figure of sign-off (flip-flops)         0.212 ns           0.197 ns           Sign-off run
   Lead of the bank macros                      0.231 to 0.249 ns  0.227 to 0.238 ns  Timing record
   ===========================================  =================  =================  ===============

The banks are clocked on purpose about 0.25 ns ahead of their capture
flip-flops, which gives the SRAM read path time, so the spread over every
sink is larger than that over the flip-flops. The Liberty models include
the insertion delay in their arcs.


2. Resets
=========

``rst_n`` resets the core and ``reg_rst_n`` the register domain. Both are
active low and may fall and rise at any time against either clock. Inside
the block each passes through a two-stage synchronizer of each clock: in
``reg_clk`` it is asserted at once and released at ``reg_clk`` edges, and
in ``clk`` it is asserted as well as released at ``clk`` edges, so the
engine and the register file take a reset at one ``clk`` edge, the third
after the pin falls. ``s_ready`` and ``d_valid`` fall with ``rst_n`` at
once. The chip can drive the resets from any reset source under the
conditions in the following table.

.. table:: Reset conditions

   ==============================  ============================================
   Condition                       Value
   ==============================  ============================================
   Minimum low time, each reset    80 ns (two ``reg_clk`` cycles)
   Clocks while asserted           Both ``clk`` and ``reg_clk`` running
   Clocks while released           Both ``clk`` and ``reg_clk`` running
   Release order                   Free
   Glitches                        None allowed, any low pulse starts a reset
   ``test_mode`` in operation      0
   ==============================  ============================================

At power-up both resets are asserted. They may be released in either order.
After a register reset the block holds its reset configuration, with
CTRL.ENABLE at 0 and THRESHOLD above any metric, so no candidate runs and no
record is sent until software has configured it. Software writes the
template and the settings, sets CTRL.UPDATE, waits until UPDATE reads 0, and
then sets CTRL.ENABLE.

A core reset alone clears the engine, the queued windows and the waiting
records, and keeps the configuration. STATUS.CORE_RESET tells software that
it happened. A register reset alone returns the configuration to its reset
values and abandons the running candidate, which the ABANDONED counter
records. The sample stream and the detection link go on during a register
reset. The full rules are in section 10 of the interface document.

With ``test_mode`` at 1 the reset pins reach the flip-flops directly, so the
tester controls them. The release of each reset passes through two
flip-flops of each clock, so the logic leaves reset at the third edge of
its clock after the pin rises.


3. Port budgets
===============

The budgets count from the mean arrival of the clock at the block's
registers. With the chip's clock balanced to the block's insertion delay,
they count from the chip's own clock edge. The following table gives the
time that the chip may spend outside the block on each path.

.. table:: Time outside the block

   ====================  ========  ===========================================  ==========
   Ports                 Clock     Chip path                                    Budget
   ====================  ========  ===========================================  ==========
   ``s_valid, s_data``   clk       Channelizer register to the block pin        4.0 ns
   ``s_ready``           clk       Block pin to the channelizer register        4.0 ns
   ``d_ready``           clk       Demodulator register to the block pin        3.2 ns
   ``d_valid, d_data``   clk       Block pin to the demodulator register        3.2 ns
   ``r_*`` inputs        reg_clk   Register bus master to the block pin         18.0 ns
   ``r_ack, r_rdata``    reg_clk   Block pin to the register bus master         18.0 ns
   ====================  ========  ===========================================  ==========

The output budgets include the setup of the receiving register. The minimum
delay is 0 ns on every port, so the chip needs no hold delay at the
boundary. The block is timed with each input driven by ``sg13g2_buf_2`` and
each output loaded with 20 fF. A weaker driver or a larger load needs the
block to be timed again. Every output of the block comes straight from a
flip-flop, except ``s_ready`` and ``d_valid``, which pass one AND gate
with ``rst_n`` so that they fall with the reset pin.


4. Power
========

The supply pins VDD and VSS are horizontal straps on TopMetal2. The chip
connects its grid to them on TopMetal2. Inside, the block uses Metal1 to
TopMetal1 for signals and TopMetal2 for its supply straps, so the chip
routes no wire over the block.

The power of each level is given below by corner and mode. The func
figures use the switching activity of the testbench's workload run, 1.03
to 1.37 ms of sustained traffic, on the level's release layout. The shift
figures are estimates, because no scan shift was simulated for power.
They assume both clocks at 25 MHz, every flip-flop output toggling in half
of the shift cycles, and the SRAMs not selected. The SRAM enables come from
flip-flops, so random patterns can select them during shift, and that case
was not estimated. The table is that of revision B, the layouts of
release 2.1. Sign-off's own power check gives 139.29 mW for ``leine_acq``
and 187.52 mW for ``leine_acq8`` at the slow corner in func, 0.28% and
0.27% above the table, because it reads the SRAM views with combinational
output arcs.

.. table:: Power by corner and mode

   =====  ===============  ==============  ==============  ==============  ==============
   Mode   Corner           ``leine_acq``   ``leine_acq8``  ``leine_acq``   ``leine_acq8``
                           total (mW)      total (mW)      current (mA)    current (mA)
   =====  ===============  ==============  ==============  ==============  ==============
   func   slow_1p08V_125C  138.91          187.02          128.6           173.2
   func   typ_1p20V_25C    168.57          226.89          140.5           189.1
   func   fast_1p32V_m40C  209.00          281.75          158.3           213.5
   shift  slow_1p08V_125C  58.48           74.65           54.1            69.1
   shift  typ_1p20V_25C    69.62           88.33           58.0            73.6
   shift  fast_1p32V_m40C  86.22           109.03          65.3            82.6
   =====  ===============  ==============  ==============  ==============  ==============

The SRAMs take 34.4 mW of ``leine_acq``'s and 59.8 mW of ``leine_acq8``'s
power in func at the slow corner, and under 2 mW in shift. The split by
part at every corner is given by ``make power-corners``.

Static IR drop is shared between the levels of the chip, because their
drops add. The following table gives the block's share, measured from its
TopMetal2 pins at the slow corner in func, and what remains for the chip's
grid up to these pins within the 2.5% budget.

.. table:: Static IR drop, slow corner

   ==================================  ==================  ==================
   Figure                              ``leine_acq``       ``leine_acq8``
   ==================================  ==================  ==================
   Drop of the block, VDD and VSS      0.907 mV (0.0840%)  0.847 mV (0.0784%)
   Budget, 2.5% of 1.08 V              27.00 mV            27.00 mV
   Left to the chip's grid             26.09 mV (2.416%)   26.15 mV (2.422%)
   ==================================  ==================  ==================

Only the slow corner in func was analysed for IR drop. The fast corner in
func draws more current, as the power table shows.


5. Scan
=======

The block is full scan, with 16 chains. The scan ports are listed below.

.. table:: Scan ports

   ==============  ===  =====  ============================================================
   Port            Dir  Width  Use
   ==============  ===  =====  ============================================================
   scan_en         in   1      1 during shift. Also the test enable of every clock gate
   test_mode       in   1      1 during test. Passes the reset pins directly to the flip-flops
   scan_in         in   16     Chain inputs
   scan_out        out  16     Chain outputs
   ==============  ===  =====  ============================================================

The chains are given in the following table, with the register count of
each level's release layout.

.. table:: Scan chains

   =============  ==========  ==================  ==================  ==============================
   Chains         Clock       Length, leine_acq   Length, leine_acq8  Contents
   =============  ==========  ==================  ==================  ==============================
   0 to 13        clk         729 each            861 each            Core flip-flops by location
   14             clk         723                 857                 Core flip-flops by location
   15             reg_clk     82                  82                  Register-domain flip-flops
   =============  ==========  ==================  ==================  ==============================

No chain crosses between the clocks, so the two shift clocks need no phase
relation, and no chain ends on the first stage of a synchronizer. Both
clocks shift at 25 MHz, and each scan port leaves a quarter of the shift
period, 10 ns, to the chip outside the block. The tester holds the following
during shift:

- ``scan_en`` at 1 and ``test_mode`` at 1;
- ``rst_n`` and ``reg_rst_n`` at 1, so that no flip-flop is reset while the
  chains shift;
- every other input at a constant value.

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.
The chains were checked by a shift simulation of the routed netlist through
every chain. No ATPG was run, so no test coverage figure exists.


6. Hand-off views
=================

``make views LEVEL=name`` builds the hand-off views of a level from its
routed design into build/name/flow/views/, where manifest.txt gives the
level, the cell name, and each file with its size, its SHA-256 sum and the
commit that it comes from. The files are named after the level (for
example leine_acq8.lef and leine_acq8_func_slow_1p08V_125C.lib), and every
one of them holds the cell ``leine_acq``, so the chip instantiates that
name whichever level it takes. The views are listed in the following
table.

.. table:: Hand-off views

   ==================  ==========================================================
   View                Content
   ==================  ==========================================================
   GDS                 Full layout, macros and cells merged
   LEF                 Abstract of the fixed outline, with every pin, antenna
                       areas on the pins, obstructions and supply pins
   Liberty             Timing models for func and shift at slow_1p08V_125C,
                       typ_1p20V_25C and fast_1p32V_m40C, on the long-life view
   Netlist             Routed Verilog netlist with scan chains, without fillers
   SPEF                Parasitics at the max, nominal and min RC corners, as
                       sign-off extracts them
   SDC                 Constraints of func and shift, written out resolved
   ==================  ==========================================================

The SPEF files pair with the corners as max with slow, nominal with typical
and min with fast. Each Liberty model is written in a session with one
corner and one mode, from the constraints without the port driving cell,
because a model written with several corners loaded, or with that cell,
carries wrong arcs.

The models are checked against the routed netlist by ``make views-check``.
Every port is timed at the slow and fast corners in both modes, once
through the model and once through the netlist with its SPEF, under the
same budgets. The model may read at most 25 ps more slack than the netlist,
half the hold uncertainty, and at most 50 ps less. The check of the release
layout is recorded in runs/views_check.rst.

The chip must take the following into account when it uses the views:

- The model arcs carry no derate. The chip derates the model instance as a
  cell, late by 1.113 and early by 0.95.
- The models hold no path between registers inside the block. The four
  register port crossings and every internal path are signed off in the
  block alone.
- The ``rst_n`` and ``reg_rst_n`` arcs fold in the clock latency, so they
  must not be used to judge the reset bound. The reset pins are
  asynchronous and are timed to the pin only.
- The models carry no clock reconvergence credit, so output slack through
  a model reads up to 0.37 ns lower than in the block's own timing.
- The ``r_*`` inputs run over the macros to the south edge and present up
  to 0.137 pF to their driver.
- The written constraints name the reference registers chosen at the slow
  corner, so they serve flat timing of the netlist and not the model.


7. Outline and pins
===================

The outlines of the two levels are given below. Both are rectangles of
1.6 to 1 with the origin at the lower left corner, and the pins stand on
the same edges in the same order.

.. table:: Outlines

   ==========================  ========================  ========================
   Figure                      ``leine_acq``             ``leine_acq8``
   ==========================  ========================  ========================
   Die                         2825.28 x 1765.79 um      2958.24 x 1848.95 um
   Die area                    4.989 mm2                 5.470 mm2
   Lanes                       6                         8
   Bank arrangement            BANK3 and BANK7 east      rows of four
   ``clk`` pin                 gap of BANK5 and BANK6    gap of BANK5 and BANK6
   ==========================  ========================  ========================

7.1 Pins of leine_acq
---------------------

.. include:: pin_table.rst

7.2 Pins of leine_acq8
----------------------

.. include:: pin_table_leine_acq8.rst


8. Metal fixes
==============

Both levels carry spare cells and a metal-programmable revision from
release 1.2 on (specification, section 17). A fix after tape-out changes
metal and via masks only, and is made by the metal-only ECO stage on the
base of the level that the chip carries. ID bits [15:8] give the metal
revision, 0 in every full-mask release, so software can tell which fix it
reads.

The spares of each level are listed in its spare report. About 2% of the
placed instances are spares and their ties. Every row point lies within
150 um of an island, and larger islands stand beside ``cfg_regs``, the
record push and ``reg_port``, where a fix of the register file or the
record path is most likely.

A metal-only fix keeps some views and may change others, as the next table
gives. A chip that takes a fixed level takes the new views that the table
marks, and its own metal fill must be redone over the block.

.. table:: Views after a metal-only fix

   ==================  ============  =============================================
   View                After a fix   Reason
   ==================  ============  =============================================
   Outline, pins       unchanged     held by sign-off's frozen check
   LEF                 unchanged     outline, pins and obstructions stay
   GDS                 new           metal and vias change, base layers stay
   Netlist             new           spares take part in the function
   SPEF                new           rerouted nets and spare pins
   Liberty             new           arcs through rerouted nets may move
   SDC                 unchanged     unless the fix adds a timing exception
   ==================  ============  =============================================

The release 1.2 trial of the stage, which flips one revision bit and
rebuilds one configuration register bit on spares of ``leine_acq8``, is
recorded in runs/eco_trial.rst. It was never released.

8.1 Revision 1
--------------

Release 1.3 is revision 1 of both levels, a metal fix of the release 1.2
base that adds a channel record mask (specification, section 18). A
channel held by interference can flood the demodulators with false
detections, and software can now stop the records of any of the four
channels while the others go on. The register CHMASK at 0x09 holds one bit
per channel, and a candidate of a masked channel ends as one below
THRESHOLD, with no record and no wait for space in the record FIFO
(interface document, section 7.6). Every other register, the ports, clocks, resets and budgets
are those of release 1.2.

Software tells a revision-1 part by ID[15:8] = 1, so ID reads 0x4C41_0106
on ``leine_acq`` and 0x4C41_0108 on ``leine_acq8``. A part of revision 0
reads 0 at 0x09 and ignores writes there, so one driver can run on both,
but the mask acts only on revision 1.

Revision 1 changes the masks of Metal1 to Metal4 and Via1 to Via3, Metal1
for pin access only. Every other mask is that of the 1.2 base, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 among them, which carry
the power grid and the clock trunks. This is checked on the GDS files by
the layer-difference report of each level (runs/layer_diff.txt and
runs/layer_diff_leine_acq8.txt), which names every changed mask layer.

The outline, pins and LEF of each level are those of its base, and
sign-off holds the outline, pins and pin order to the base's routed DEF.
The comparison of the revision-1 LEF with the base's is recorded in
runs/rev1_1.3.rst, with the timing and power of both revision-1 layouts.

The views of revision 1 were built by ``make rev1-views LEVEL=name`` into
build/name/rev1/views, with their manifest and the check of their timing
models against the netlist. That target is in the release commit
``240d694``, from which ``make rev-a`` rebuilds revision 1 in
build/revision_a/name. The views of this tree's ``make views`` are those
of revision B (section 8.2). A chip that takes revision 1 takes the views
of that commit for the level that it carries and redoes its metal fill
over the block.


8.2 Revision B
--------------

Release 2.0 is revision B of both levels, a new base of all layers for the
second mask set of the receiver ASIC. It has the function, registers,
ports, outline, pins, clocks, modes, resets and budgets of revision 1, so
it is a drop-in for it. The channel record mask is now in the RTL, and
``CHMASK`` is cleared by the register reset through its D input, at the
edge of the abort of a running candidate (specification, section 19.2).
Fourteen clock gates in the RTL stop the clocks of the peak detector's
scan control and record queue, the crossbar, the banks' product stages,
the sequencer's counters and the register file while they hold still
(specification, section 19.3).

The ID register is that of revision 1, 0x4C41_0106 on ``leine_acq`` and
0x4C41_0108 on ``leine_acq8``, because REVISION names the register map,
which is unchanged. Software needs no change. The chip tells revision B
from revision 1 by its own ID code, which changes with the mask set. A
metal fix of revision B takes REVISION 2.

The chip takes the new views of the level that it carries. The LEF
outline and pins equal revision 1's (``make lef-compare`` on release
2.0), and the timing models, netlist, SPEF and GDS are new. Release 2.1
changes the views again, because every register in ``clk`` takes its
reset through D (section 2): its timing models add an arc from ``rst_n``
to ``s_ready`` and ``d_valid``, and the power figures below are those of
release 2.1. The power that the chip's
budget needs is given in the next table, at the slow corner in func. The
workload figure is sign-off's, on the testbench's workload run. The idle
figure comes from the idle simulation of the specification, section 19.4:
the block configured with every lane on, no window offered, ``d_ready``
high and the register port quiet.

.. table:: Power of revision B against revision 1, slow corner, func

   ==============  ==================  ==================  ==============  ==============
   Level           Workload, rev. 1    Workload, rev. B    Idle, rev. 1    Idle, rev. B
   ==============  ==================  ==================  ==============  ==============
   ``leine_acq``   145.80 mW           139.29 mW           31.46 mW        17.02 mW
   ``leine_acq8``  193.28 mW           187.52 mW           32.29 mW        17.77 mW
   ==============  ==================  ==================  ==============  ==============

The power by corner and mode of section 4 is that of revision B (``make
power-corners``). Revision B misses the power targets of its
specification. The record of both levels is runs/power_rev_b.rst.


9. Not run
==========

The following was not run on the release layout:

- ATPG, so no fault coverage is known. The scan check is a shift test.
- IR drop at the typical and fast corners and in shift, dynamic drop and
  current density.
- A shift simulation for power, so the shift power is an estimate.
- The typical models against the netlist, a read-back of the GDS, and the
  abstract in a chip-level router.
