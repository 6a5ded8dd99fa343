=======================
Leine-ACQ specification
=======================

Leine-ACQ is the burst acquisition engine of the AIS/VDES receiver of a LEO
satellite. It sits between the channelizer and the demodulators, takes the
candidate windows found by the channelizer's coarse detector, searches each
one over timing offset, frequency bin and Doppler rate, and passes the
strongest hypothesis to the demodulators as a detection record. The receiver
ASIC has one such block.

The block is one flat level, ``leine_acq``, in IHP SG13G2. It runs at
125 MHz and holds 102,304 placed instances with six lanes and 12 SRAM
macros. The die is qualified for a 15-year orbit life, so the block is timed
on a long-life view of the kit (section 8). The ports, registers, protocols
and the bit-exact arithmetic are specified in the Leine-ACQ interface
document. This document covers the architecture, the floorplan and the
clocking.

The eight-lane derivative ``leine_acq8`` is the same module with
``LANES`` = 8, laid out on an outline of its own. Section 16 gives what
differs. Everything else in this document holds for both levels.

Figures that rest on an estimate, or on the kit's SRAM timing model before
extraction, are marked "estimate". They were derived before the first
synthesis. Measured figures are in section 14 and in the records in runs/,
and the results of the routed layout are in runs/signoff_first.rst.


1. Function
===========

The channelizer serves four channels at 9,600 baud and 4 samples per symbol.
Its coarse detector sends each candidate window of 256 complex samples (64
symbols) on a 36-bit valid/ready stream, with 16-bit I and Q, a channel tag
and window start and end flags.

The data flow is as follows:

1. The loader writes each window into its channel's sample buffer and queues
   it as a candidate.
2. The sequencer steps each candidate through a grid of 16 timing offsets,
   16 frequency bins and 16 Doppler rates, 4,096 hypotheses in all.
3. The dechirp-and-correlate lanes generate a quadratic phase for their
   hypothesis, rotate the buffered sample by it, multiply the result by the
   conjugate of the GMSK reference symbol, and scale it.
4. The lane-to-bank crossbar brings each product to the accumulator bank that
   holds its hypothesis, where it is added with saturation.
5. After the last symbol the peak detector scans the grid, finds the
   hypothesis of largest magnitude and, if it reaches the threshold, sends a
   64-bit record on the detection link.

The reference is the training sequence, start flag and first header byte, 40
symbols taken at one sample each, loaded by register as a 40-entry template.
Software configures the block over a request/acknowledge register port with
an 8-bit address and 32-bit data, on its own clock.


2. Processing order
===================

A candidate is processed in 40 passes, one for each reference symbol k. Each
pass steps the timing offset t from 0 to 15. For each t, the E enabled lanes
visit all 256 bin and rate pairs p = 16 r + b, taking pairs p = c E + j in
cycle c, where j is the lane's rank among the enabled lanes. Pairs at
p >= 256 are idle, so a t block takes ceil(256 / E) cycles.

The sample index is n = t TSTEP + 4 k, which depends on neither b nor r. One
buffer read therefore serves every lane for a whole t block. With TSTEP at
most 6, n is at most 15 x 6 + 4 x 39 = 246 and stays inside the window. The
sequencer forms F = BIN_STEP n and G = RATE_STEP n^2 / 2 once per t block,
and each lane forms its own phase from them.

Hypothesis (t, p) lives in bank p mod 8 at address 32 t + p div 8. The
address is at most 32 x 15 + 31 = 511, which fits the 512-word banks. The
mapping is free of contention for any number of enabled lanes, for the
following reasons:

- in one cycle the lanes hold E consecutive values of p, and E is at most 8,
  so their residues mod 8 differ and every bank receives at most one product;
- every bank pipeline has a fixed latency, so a bank also writes at most one
  sum a cycle, and its read port B and write port A are never asked twice in
  one cycle;
- a hypothesis is visited once per pass and again in the next pass, 16
  ceil(256 / E) >= 512 cycles later, far beyond the 4-cycle read-modify-write,
  so no read meets a pending write of the same address.

With all eight lanes on, lane j always serves bank j, which is why the
floorplan places each lane next to its bank. With fewer lanes the crossbar
changes its selection every cycle, so the crossbar switches at run time even
in an eight-lane build.

Pass 0 writes the product without reading the bank, so no clearing pass is
needed. After pass 39 has drained, the peak detector reads all eight banks on
port B, one address a cycle for 512 cycles. The word at address a of bank j
is hypothesis h = 8 a + j, so the scan visits the hypotheses in increasing
order, and a strict greater-than comparison keeps the lowest h on a tie.


3. Units
========

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
sit behind wrappers. The units are listed in the following table.

.. table:: Units

   =================  ========================  ==================================================================
   Module             Instance                  Function
   =================  ========================  ==================================================================
   ``leine_acq``      top                       Port list, unit connections, reset synchronizers
   ``reg_port``       ``u_reg_port``            reg_clk side of the register handshake
   ``reg_bridge``     ``u_reg_bridge``          clk side of the handshake, synchronizers, read data hold
   ``cfg_regs``       ``u_cfg``                 Control, status, counters, template, shadow and active settings
   ``loader``         ``u_loader``              Holding register, window framing checks, buffer writes
   ``sample_buffer``  ``u_buf[0..3]``           One 256x32 macro per channel
   ``sequencer``      ``u_sequencer``           Candidate queue, pass, offset and pair counters, broadcast, selects
   ``dechirp_lane``   ``u_lane[0..LANES-1]``    Phase, sine and cosine, rotation, reference multiply, scaling
   ``clock_gate``     ``u_lane_gate[i]``        Clock gate of lane i
   ``lane_crossbar``  ``u_crossbar``            LANES to 8 banks, one registered select per bank
   ``accum_bank``     ``u_bank[0..7]``          One 512x32 macro with its read-modify-write pipeline
   ``peak_detector``  ``u_peak``                Grid scan, metric, maximum, threshold, record FIFO, detection link
   =================  ========================  ==================================================================

The wrappers are ``sram_256x32`` and ``sram_512x32`` (macros
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x32_c2_bm_bist``
as ``u_mem.u_macro``), ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_2ff``
and ``reset_sync``. The floorplan finds the macros by their paths
``u_buf[i].u_mem.u_macro`` and ``u_bank[i].u_mem.u_macro``.

3.1 Lane pipeline
-----------------

The sequencer drives every lane input from flip-flops, aligned to one cycle.
The lane registers its inputs, then forms the phase (b - 8) F + (r - 8) G
in 24-bit turns, looks up a 12-bit sine and cosine in a quarter-wave table
indexed by the top 10 bits, rotates the 16-bit sample, multiplies by the
conjugate of the 8-bit reference symbol, shifts right by SCALE with rounding
and saturates to 16 + 16 bits. Every multiplier is pipelined to the 8.0 ns
clock. The lane output is registered, and registered again at the bank
select in the crossbar, so the wire between a lane and a distant bank has a
full cycle. The lane latency is a constant of the RTL, at most 20 cycles.

Each lane has its own clock gate, enabled by the active LANE_EN bit and held
on while the lane pipeline may still hold data.

3.2 Bank pipeline
-----------------

Each bank reads its port B, captures DOUT in 32 flip-flops placed at the
macro pins, adds the product with saturation at plus and minus 32,767, and
writes port A. Read to write-back takes 4 cycles, inside the 6 that the
architecture allows. The stored word is Q in [31:16] and I in [15:0]. Port B
serves both the read-modify-write and the grid scan, which starts only after
the drain, so the two never meet.

3.3 Peak detector
-----------------

The peak detector registers the eight bank words on arrival, because the
banks are far away, computes eight metrics I^2 + Q^2 a cycle in a pipeline,
and keeps the running maximum with its hypothesis. The metric is at most
2 x 32,767^2 and fits in 31 bits. A record that reaches THRESHOLD enters a
four-entry FIFO that drives the detection link from flip-flops. When the
FIFO is full, the candidate waits at the end of its scan.


4. Bank read path
=================

The bank read is the tightest path of the block. It runs from the macro
clock through B_DOUT to the capture flip-flop, inside one 8.0 ns cycle.
Nothing may stand between DOUT and the capture flip-flop. The flip-flops are
placed within about 50 um of their pins, and a scan flip-flop with low setup
is used for them.

The macro gives B_DOUT 6.61 to 6.68 ns after its clock at the slow corner,
for clock slews near 0.2 ns and loads near 10 fF (estimate, from the kit's
SRAM model). With the long-life derate of 1.113 that is 7.36 to 7.43 ns. The
budget at zero skew is given in the following table.

.. table:: Bank read budget at the slow corner (estimate)

   ==============================================  ==================
   Item                                            ns
   ==============================================  ==================
   Clock period                                    8.000
   Setup uncertainty                               -0.240
   Capture flip-flop setup                         -0.301
   B_DOUT with the 1.113 derate                    -7.357 to -7.435
   Slack at zero skew                              +0.024 to +0.102
   ==============================================  ==================

A margin under 0.1 ns is not enough, so the clock plan takes the two macro
clock pins one buffer level, about 0.3 ns, ahead of the capture flip-flops
on one local branch (section 11). If the macro's own unshared clock path is
u ns and the capture flip-flops' is u + 0.3 ns, the late derate on the
launch side and the early derate of 0.95 on the capture side give a gain of

.. code-block:: text

   0.95 (u + 0.3) - 1.113 u = 0.285 - 0.163 u

which is 0.236 to 0.285 ns for u from 0 to 0.3 ns. The slack then becomes
about +0.26 to +0.39 ns (estimate). Each 0.1 ns of clock path that the macro
does not share with its capture flip-flops costs 0.016 ns. A separate macro
tree, as a tree builder makes by default, leaves about 2 ns unshared and
would give about -0.25 ns on all 256 DOUT endpoints.


5. Cycle budget
===============

The budget for one candidate with eight lanes is given below. The overhead
is measured by the workload run.

.. table:: Cycle budget at eight lanes

   ==================================================  ===============
   Step                                                Cycles
   ==================================================  ===============
   40 passes x 16 offsets x 32 cycles                  20,480
   Grid scan, 8 banks in parallel, 512 addresses       512
   Start, fixed 32-cycle drain, record push            47
   Total                                               21,039
   Target                                              23,000
   ==================================================  ===============

The fixed drain of 32 cycles covers a lane latency of up to 20 cycles, the
crossbar register and the 4-cycle read-modify-write. The target scales
with the lane count: cycles times lanes at most 184,000. The cycles for
every number of enabled lanes are given in section 9 of the interface
document.


6. Clocks and resets
====================

The block has two clocks. ``clk`` runs at 125 MHz (8.0 ns) and drives all
of the engine. ``reg_clk`` runs at 25 MHz (40 ns), asynchronous to ``clk``,
and drives only ``reg_port`` and its synchronizers.

Each reset pin passes through a two-stage ``reset_sync`` of each clock
that it reaches, which gives four synchronized resets. In ``clk`` the
synchronizer's two stages are plain flip-flops (``ASYNC_ASSERT`` = 0), so
``core_rst_n`` and ``cfg_rst_n`` fall as well as rise just after a ``clk``
edge, and every register in ``clk`` takes them through its D input. The
engine, the register file and ``reg_bridge`` take each other's state, and
``cfg_rst_n`` and ``core_rst_n`` themselves, as data. A reset that changed
inside a ``clk`` cycle, or a clear pin at the end of a buffer tree, could
be taken by one of those flip-flops and missed by another at the same
edge. In ``reg_clk``, which
may run slowly, the reset clears both stages at once (``ASYNC_ASSERT`` =
1) and is released on ``reg_clk`` edges; ``reg_port`` is the only unit
there, and its holding registers, which carry no reset, reload the fields
that the master keeps stable. In ``test_mode`` the ``reset_sync`` passes
the raw pin, so the reset pins reach the flip-flops directly during test.
The synchronized resets are listed below.

.. table:: Synchronized resets

   ==================  ==========  ==========  =========  ====================================================
   Reset               From        Clock       Asserted   Resets
   ==================  ==========  ==========  =========  ====================================================
   ``core_rst_n``      rst_n       clk         clk edge   Engine, counters, reg_bridge control
   ``cfg_rst_n``       reg_rst_n   clk         clk edge   Configuration, reg_bridge control, abandons a candidate
   ``reg_rst_sync_n``  reg_rst_n   reg_clk     at once    reg_port control
   ``core_rst_reg_n``  rst_n       reg_clk     at once    reg_port control
   ==================  ==========  ==========  =========  ====================================================

A reset pin that falls between ``clk`` edges E0 and E1 is taken by the
first stage at E1, or at E2 if that stage resolves late, and the
synchronized reset falls just after the next edge. Every register in
``clk`` takes it at the edge after, E3, on a path from the
synchronizer's last stage that is timed against one ``clk`` period like
any other (``make reset-race``). A register behind a clock gate takes it
at the first edge that its gate passes; every gate enable is 1 in reset,
so that is E4 at the latest. A reset pin pulse that keeps the
synchronized reset low over one edge only can therefore leave the gated
registers out of reset, which the minimum length of the Leine-ACQ
interface document, section 10.3, excludes.
``rst_n`` also masks ``s_ready`` and ``d_valid`` at the ports, so that
neither port offers a transfer from the moment ``rst_n`` falls; the pin
reaches no D input. A sample beat that the loader takes, or a record that
the peak detector pops, before the core reset reaches them is lost with
the open window and the record FIFO, which that reset clears. With UPDATE
pending, the copy waits for ``core_rst_n`` to rise, so it is made at the
first ``clk`` edge after the core leaves reset.

``make reset-domains`` lists every flip-flop, clock gate and macro of the
synthesized netlist whose data inputs an asynchronously asserted reset
reaches, directly or through a flip-flop that it clears, with
``test_mode`` and ``scan_en`` at 0. For the two ``clk`` resets it also
lists every storage element with a reset of its own whose data inputs a
flip-flop that the ``clk`` reset clears through a clear pin reaches. It
fails on any that is neither the first stage of a synchronizer nor named
with its reason in tests/reset_domains.allow, which holds only
``reg_port``'s holding registers. Synthesis keeps the boundary of
``reset_sync``, so that no gate merges a reset pin's test bypass with the
logic that takes the reset through D. ``make reset-domains-fault`` builds the RTL with the register
reset asserted asynchronously in ``clk`` again and must see the check
fail.

The minimum length of each reset, what each does alone and together, and the
outcome of a register request that meets a reset are given in the interface
document, section 10.

The signals that cross between the clocks are listed in the next table. Each
crossing is bounded in the constraints with ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (8.0 ns) and
``set_false_path -hold``. A holding register is used on the other side at
the earliest two cycles of the receiving clock after its load, which is at
least 16 ns, so the bound leaves half of that time.

.. table:: Clock crossings

   ======================  ==================  ===========================================
   Signal                  Direction           Scheme
   ======================  ==================  ===========================================
   ``req_level``           reg_clk to clk      ``sync_2ff``
   ``ack_level``           clk to reg_clk      ``sync_2ff``
   Address and write data  reg_clk to clk      Holding register, stable while req is high
   Read data               clk to reg_clk      Holding register, stable while ack is high
   ``rst_n``               pin to clk          ``reset_sync``, asserted and released at clk edges
   ``rst_n``               pin to reg_clk      ``reset_sync``, asserted at once
   ``reg_rst_n``           pin to clk          ``reset_sync``, asserted and released at clk edges
   ``reg_rst_n``           pin to reg_clk      ``reset_sync``, asserted at once
   ======================  ==================  ===========================================


7. Modes
========

The constraints define two modes, with the clock names ``clk`` and
``reg_clk`` in both, as given below.

.. table:: Modes

   ======  ================  ================  ===========================  ==========================
   Mode    clk               reg_clk           Case analysis                Paths timed
   ======  ================  ================  ===========================  ==========================
   func    8.0 ns            40.0 ns           scan_en = 0, test_mode = 0   Functional paths and ports
   shift   40.0 ns           40.0 ns           scan_en = 1, test_mode = 1   Scan shift paths only
   ======  ================  ================  ===========================  ==========================

Setup uncertainty is 0.24 ns and hold uncertainty 0.05 ns on both clocks in
both modes.


8. Long-life view
=================

The block closes on an end-of-life view of the kit instead of the stock one.
A script in view/ builds the view from the installed kit at build time and
only tightens it:

- each corner's Liberty, for the cells and both SRAMs, has every
  ``max_transition`` limited to 0.8 ns, and to 0.4 ns on clock pins, where
  the kit's own limit is not already lower;
- the kit ships the fast SRAM view at -55 C and the cells at -40 C, so the
  script names each view explicitly, and the fast corner pairs
  ``fast_1p32V_m40C`` cells with ``fast_1p32V_m55C`` SRAMs.

The constraints carry the rest of the view. They set the derates below at
every corner and in both modes, and a maximum transition of 0.8 ns on data
and 0.4 ns on clock paths.

.. table:: Timing derates

   =================  ======  ======  ===========================================
   Delay              Late    Early   Origin
   =================  ======  ======  ===========================================
   Cells              1.113   0.95    5% OCV times 6% aging (1.05 x 1.06 = 1.113)
   Nets               1.05    0.95    5% OCV
   =================  ======  ======  ===========================================

The aging derate is in the committed constraints so that sign-off times with
it. The flow defines a non-default routing rule of double width and double
spacing on Metal4 and Metal5 (0.40 um width and 0.42 um spacing, against the
minimum of 0.20 um and 0.21 um) for the clock trunks of section 11.


9. Port budgets
===============

The port budgets are counted from the mean clock arrival at the registers.
They are given in the following table, with the time left inside the block
after the uncertainty of 0.24 ns.

.. table:: Port budgets

   =========  ========  ===========  ============  ==================
   Ports      Clock     Input delay  Output delay  Left in the block
   =========  ========  ===========  ============  ==================
   ``s_*``    clk       4.0 ns       4.0 ns        3.76 ns
   ``d_*``    clk       3.2 ns       3.2 ns        4.56 ns
   ``r_*``    reg_clk   18.0 ns      18.0 ns       21.76 ns
   =========  ========  ===========  ============  ==================

Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_2`` and outputs
loaded with 20 fF. Every output comes from a flip-flop, and ``s_ready``
and ``d_valid`` then pass one AND gate with ``rst_n`` (section 6). A
``s_ready`` computed from ``s_valid`` would have 8.0 - 4.0 - 4.0 - 0.24 =
-0.24 ns, which is why the loader has a one-beat holding register and a
registered ``s_ready``.


10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle of width to height 1.6 to 1, sized for 62%
starting utilization. The utilization counts the standard cells of the
scan-inserted netlist that enters placement, plus the macros, over the core
area. The macros are listed below, with their sizes from the kit's LEF.

.. table:: Macros

   ===========  ===================================  ====================  ===============
   Macros       Cell                                 Size                  Area
   ===========  ===================================  ====================  ===============
   BUF0 to 3    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97 um    4 x 0.0963 mm2
   BANK0 to 7   ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77 um    8 x 0.1507 mm2
   Total                                                                   1.590 mm2
   ===========  ===================================  ====================  ===============

The outline was derived once from the frozen netlist (section 14.1), with
1.428 mm2 of standard cells entering placement and the 1.590 mm2 of macros.
At 62% they need a core of 4.868 mm2. The core height is a whole number of
3.78 um rows plus one bank height, so that a bank flush with the north edge
stands on a row boundary, and the core width is a whole number of 0.48 um
sites. The margins are three rows at the north and south edges and 34 sites
at the east and west edges, which makes the die 1.6 to 1. The width moves
in steps of one site, so the ratio can be held to 1.6 within 0.0003. The
figures are given in the table below.

.. table:: Fixed outline

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   Core                                2792.64 x 1743.11 um (403 rows)
   Core area                           4.868 mm2
   Margins, north and south            11.34 um
   Margins, east and west              16.32 um
   Die                                 2825.28 x 1765.79 um
   Die area                            4.989 mm2
   Die width to height                 1.60001
   Starting utilization                62.0%
   ==================================  ==============================

The derivative's outline is derived by the same rule in section 16.1.
These numbers are set in the flow's settings and are not recomputed from a
netlist, so the abstract that the chip places stays where it is when an ECO
adds cells. The floorplan check holds the starting utilization of the
design entering placement to 62% within 0.5 points, and the die to these
numbers and to 1.6 to 1 within 0.0003.

10.2 Macro placement
--------------------

The macros are placed along the data flow from west to east, as given in
the table below.

.. table:: Macro placement

   +----------------------------+------------------------------------------------+----------------------------+
   | Macros                     | Place                                          | Orientation                |
   +============================+================================================+============================+
   | BANK0 to 3 (u_bank[0..3])  | Row flush with the north core edge, 30 um      | R0, pins face south        |
   |                            | apart                                          |                            |
   +----------------------------+------------------------------------------------+----------------------------+
   | BANK4 to 7 (u_bank[4..7])  | Row flush with the south core edge, 30 um      | MX, pins face north        |
   |                            | apart, 60 um between BANK5 and BANK6           |                            |
   +----------------------------+------------------------------------------------+----------------------------+
   | BUF0 to 3 (u_buf[0..3])    | West end of the centre band, two facing pairs  | Lower of a pair MX, upper  |
   |                            | with the loader between them                   | R0                         |
   +----------------------------+------------------------------------------------+----------------------------+


Only R0 and MX are used. The macro pins are on Metal2, which runs vertically,
so they must stay on a horizontal edge.

Lanes 0 to 3 lie in the north half of the centre band and lanes 4 to 7 in
the south half, each beside the bank that it serves when all lanes are on.
The bank select, the capture flip-flops and the adder of each bank sit along
its pin edge. The sequencer and the template lie east of the buffers, and the
peak detector at the east end.

The south row is 4 x 685.49 + 30 + 60 + 30 = 2,862 um long. With a 10 um
macro halo at each end it needs a core at least 2,882 um wide, which needs
at least 0.62 x 2,882^2 / 1.6 - 1.590 = 1.628 mm2 of cells. A synthesized
area of 1.58 to 1.65 mm2 gives a width of 2,860 to 2,892 um, and one lane
fewer gives about 2,775 to 2,807 um (estimates). If the core of the first
synthesis is narrower than 2,882 um, BANK3 and BANK7 leave the rows and
stand as a facing pair at the east end of the centre band, beside the peak
detector.

10.3 Pins
---------

The pins are placed by edge as the table below gives.

.. table:: Pin edges

   =====  ================================================  =====  ==========================================
   Edge   Ports                                             Pins   Layers
   =====  ================================================  =====  ==========================================
   West   ``s_*``, at mid-height between the buffer pairs   38     Metal3
   East   ``d_*``, at mid-height                            66     Metal3
   South  Clocks, resets, ``r_*``, scan                     113    Metal4 in gaps, TopMetal1 over the macros
   =====  ================================================  =====  ==========================================

The ``clk`` pin sits in the 60 um gap between BANK5 and BANK6, at the clock
root. Signals use Metal1 to TopMetal1. TopMetal2 carries power only.


11. Clock plan
==============

The ``clk`` root sits in the gap between BANK5 and BANK6. A trunk runs north
on Metal4 to the centre of the band, then along Metal5 to the lane rows, the
bank rows and the buffers. Every net in both clock trees that drives a clock
buffer or a clock gate is a trunk net, from the clock pin through the last
buffer level ahead of the leaf nets. Every trunk net is routed on Metal4 and
Metal5 with the double width and spacing rule of section 8, and the trunk
report lists each of them with its layers and width. The ``reg_clk`` tree
follows the same rule from its own pin.

The leaf nets drive only flip-flops and macro clock pins. The tree builder
makes them with at most eight loads a driver, and each clock gate drives one
leaf buffer or at most four flip-flops. Sign-off holds clock-pin slew to
150 ps at the typical corner, which is tighter than the 0.4 ns of the view.
A gate driving eight scan flip-flops over 80 to 100 um gives 0.155 to
0.165 ns at typical (estimate), so the tree is built to 0.2 ns at the slow
corner.

A clock gate with more than four flip-flops behind it drives one buffer,
placed on the gate, that roots its subtree, and the tree builder keeps
every gate whole (no clones). The gates are few sinks spread over the die,
so the nets that reach their CLK pins are the longest of the tree. The
buffer ahead of a gate takes sg13g2_buf_16 where the estimated slew at the
gate's CLK pin exceeds 0.25 ns, because the routed slew there came out
about 1.4 times the estimate (0.404 ns against 0.286 ns at the crossbar
gate of ``leine_acq8``, over the 0.4 ns limit of the view).

The two clock pins of each bank and its 32 DOUT capture flip-flops hang on
one local branch, never on a separate macro tree. The macro pins are taken
one buffer level, about 0.3 ns, ahead of the capture flip-flops. That gives
the bank read the margin derived in section 4, and it eases hold at the
macro inputs. Without it, the macro inputs would need about 0.6 to 0.7 ns of
hold delay at the slow corner on about 650 pins (estimate). The branch
driver of a bank drives leaf buffers, so its net is a trunk net.

The targets are an insertion delay of at most 3.0 ns and a skew of at most
0.6 ns over every ``clk`` sink, macros included, at the slow corner with OCV
and aging. The early macro clock uses 0.3 ns of that skew. The insertion
delay is estimated at about 2 ns.


12. Power grid
==============

The grid has Metal1 rails along the cell rows, Metal5 straps, TopMetal1
straps and TopMetal2 straps. The block supply pins are on TopMetal2. The
rails reach TopMetal1 through via stacks, and TopMetal1 reaches TopMetal2.
Each macro has its supply pins on Metal4, so Metal5 straps cross every macro
and connect down to them and up to TopMetal1.

Static IR drop is at most 2.5% per rail at the slow corner. This is the
block's share of the chip's budget, counted from its TopMetal2 pins. At
about 200 mW (estimate) the drop is expected well inside it.


13. Test
========

Every flip-flop is a scan flip-flop. There are 16 chains, stitched by
location after the first global placement. The ``reg_clk`` flip-flops form
their own chain, chain 15, so no chain crosses between the clocks. Chains 0
to 14 hold the ``clk`` flip-flops and are balanced in length. No chain ends
on the first stage of a synchronizer, because the wire to ``scan_out`` would
load that stage and cut the time that it has to settle.

The clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``, so every gated clock runs
during shift. Each lane has its own gate, and synthesis infers more. Scan
shift runs both clocks at 25 MHz, with the resets bypassed as section 6
describes.


14. Sizing parameter LANES
==========================

``LANES`` sets the number of lanes built, from 4 to 8, and is planned at 8.
It is set after the first synthesis to the value whose placed instance
count comes nearest 105,000. Four lanes remove about 40% of the cells. The
estimates behind the choice are given in the following table. They assume
that each lane holds a tenth of the instances and 0.19 mm2 of cells.

.. table:: LANES estimates (not measured)

   =====  ==================  ===========  ===========  ===========================  ====================
   LANES  Placed instances    Cell area    Core width   Bank rows                    Cycles x lanes
   =====  ==================  ===========  ===========  ===========================  ====================
   8      105,000             1.90 mm2     3,001 um     Two rows of four             168,416
   7      94,500              1.71 mm2     2,918 um     Two rows of four             169,764
   6      84,000              1.52 mm2     2,833 um     BANK3 and BANK7 moved east   168,552
   5      73,500              1.33 mm2     2,745 um     BANK3 and BANK7 moved east   169,260
   4      63,000              1.14 mm2     2,654 um     BANK3 and BANK7 moved east   166,128
   =====  ==================  ===========  ===========  ===========================  ====================

The measured figures of the first synthesis and placement are given below,
with the run record in runs/ that gives them. The estimates above were
low by about a fifth in instances, so six lanes come nearest the target.

.. table:: LANES measured

   ==================================  ==============  ====================
   Figure                              Value           Run
   ==================================  ==============  ====================
   LANES chosen                        6               lane_sizing.rst
   Synthesized cells                   87,448          lane_sizing.rst
   Scan-inserted cell area             1.426 mm2       lane_sizing.rst
   Placed instances                    99,194          lane_sizing.rst
   Core width and height               2790 x 1743 um  lane_sizing.rst
   Bank arrangement                    BANK3, BANK7    lane_sizing.rst
                                       moved east
   Cycles per candidate (workload)     28,079          testbench workload
   ==================================  ==============  ====================


14.1 RTL freeze
---------------

The RTL was frozen at commit ``a825c3a``, after the first whole sign-off
run of the routed design. Its measured figures are given below. A later
change of the RTL needs a reason from a report, a review or a failing test.

.. table:: Frozen RTL

   ==================================  ======================
   Figure                              Value
   ==================================  ======================
   Standard-cell area entering         1.428 mm2 (scan flip-flops)
   placement
   Macro area                          1.590 mm2
   Starting utilization                62.0%
   Core                                2792.64 x 1743.11 um
   Die                                 2825.28 x 1765.79 um
   ==================================  ======================

One change was made after the freeze. The lane count is set by the define
``LEINE_ACQ_LANES``, with a default of 6, in place of a fixed parameter
value in the top level. The reason is the derivative of section 16. Its
sign-off benches instantiate ``leine_acq`` and cannot override a
parameter, so they would build six lanes, and sign-off's RTL check would
compare an eight-lane netlist with six-lane RTL (design review, round 3,
case D1). Synthesis and the equivalence checks take the same define. The
six-lane netlist synthesized after the change is equal, byte for byte, to
that of release 1.0 (runs/leine_acq8_closure.rst, section 1).

A second change was made for release 1.2. ID bits [15:8] read the metal
revision REVISION, 0 in this release, so the ID value is unchanged. The
receiver ASIC is fixed after tape-out by metal and via masks only, and
software must be able to tell which fix it reads. Each bit comes from an
instance of ``revision_bit``, a constant with no kit cell in it, and
synthesis keeps each instance in place, so that no constant passes into
the read mux and each bit keeps a tie-low cell of its own. The layout
places a tie-high beside each of them, unconnected, so that a metal fix
moves the bit's net from one to the other (section 17). The 1.2 netlists
differ from the released ones in their cells, and each was proved equal
to its released netlist with REVISION at 0 (runs/netlist_1.2.rst).

Release 1.3 changes no file in rtl/. Its channel record mask is a patch
applied to a copy of the RTL and made in metal and vias on the 1.2 base
of each level, as revision 1 (section 18).

Revision B (release 2.0, section 19) is a new base of all layers. Its RTL
carries the channel record mask of revision 1, with CHMASK cleared
through D, and the clock gates of section 19.3. From release 2.1 every
register in ``clk`` takes its reset through D (section 6).


15. Sign-off
============

The level is ``leine_acq``, configured in signoff/leine_acq.toml, which
includes the locked signoff/leine_acq.limits.toml. The corners are listed
below, each pointed at the long-life Liberty of section 8.

.. table:: Sign-off corners

   ===================  ========  ======  =============================================
   Corner               Role      RC      SRAM view
   ===================  ========  ======  =============================================
   slow_1p08V_125C      slow      max     slow_1p08V_125C
   typ_1p20V_25C        typical   nom     typ_1p20V_25C
   fast_1p32V_m40C      fast      min     fast_1p32V_m55C
   ===================  ========  ======  =============================================

``make signoff`` rebuilds the level from a clean checkout to GDS, runs
``signoff run signoff/leine_acq.toml`` and then the project's own scripts.
The block is signed off when that run gives SIGNOFF PASS and the scripts
pass. The scripts cover what the command does not measure:

- clock insertion delay and skew over every ``clk`` sink at the slow corner
  with OCV and aging, against 3.0 ns and 0.6 ns;
- utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers of the placed design against this document;
- the trunk report, which lists every trunk net of both trees with its
  layers and width, and fails unless each is on Metal4 or Metal5 at double
  width;
- a scan shift simulation through every chain;
- a short four-state simulation in which no control output is unknown after
  reset;
- scripts/aged_timing, which times the extracted netlist at the slow and
  fast corners with the 1.113 late cell derate, reports the derate in force
  and fails on negative slack;
- the timing record, which lists the worst paths by group, the endpoints of
  each exception and the clock spread, and fails where its slacks or counts
  differ from the sign-off run's;
- the power at every corner and mode, which fails where its slow-corner
  figure differs from sign-off's by more than 2%;
- the hand-off views, and the check of their timing models against the
  routed netlist at the slow and fast corners.

The block is one flat level, so no timing across levels is needed. The
workload run of the testbench prints ``FIGURE candidate_cycles N`` and
``FIGURE lanes N``. Sign-off holds their product to at most 184,000 and the
lane count to 4 to 8. A target that is not yet met stands in signoff/pending
with its figure until it is.

CI runs on every landing. It runs ``signoff run --only lock,design,bench``,
the flow at full size through detailed routing, an equivalence check of the
last netlist of that flow against the RTL, ``signoff run --early`` on the
placed database, and the floorplan and scan check above.


16. Derivative leine_acq8
=========================

The derivative builds the eight lanes that the statement of work plans.
A candidate then takes about 21,040 cycles, which is 158 candidates in a
26.67 ms slot at 125 MHz, where six lanes reach about 119. The module is
``leine_acq`` with ``LEINE_ACQ_LANES`` defined to 8 in its design
description, designs/leine_acq8.json. Its ports, clocks, modes, macros,
long-life view, constraints and budgets are those of ``leine_acq``, and
the receiver ASIC carries one block, either level. The level name
``leine_acq8`` is carried by the build folder, the sign-off file
signoff/leine_acq8.toml, and the names of the hand-off views.

16.1 Outline
------------

The outline follows the rule of section 10.1, applied once to the
derivative's own scan-inserted netlist. That netlist enters placement with
1.724 mm2 of standard cells, and with the 1.590 mm2 of macros it needs a
core of 5.346 mm2 at 62%. With 425 rows of 3.78 um plus one bank height
and the same margins, the figures below follow.

.. table:: Outlines of both levels

   ==================================  ==========================  ==========================
   Figure                              ``leine_acq``               ``leine_acq8``
   ==================================  ==========================  ==========================
   Standard cells entering placement   1.428 mm2                   1.724 mm2
   Core                                2792.64 x 1743.11 um        2925.60 x 1826.27 um
   Rows                                403                         425
   Core area                           4.868 mm2                   5.343 mm2
   Die                                 2825.28 x 1765.79 um        2958.24 x 1848.95 um
   Die area                            4.989 mm2                   5.470 mm2
   Die width to height                 1.60001                     1.59996
   Starting utilization                62.0%                       62.0%
   Bank arrangement                    BANK3 and BANK7 moved east  rows of four
   ==================================  ==========================  ==========================

The core is 2,925.60 um wide, more than the 2,882 um that rows of four
banks need (section 10.2), so the banks stand in the rows of section 10.2
and the fallback is not used. The floorplan check holds each level to its
own numbers.

16.2 Lane placement
-------------------

With eight lanes and all of them on, lane i serves bank i in every cycle.
Lanes 0 to 3 therefore lie under the north row and lanes 4 to 7 over the
south row, each beside its own bank, and each bank's crossbar select
registers lie along its pin edge. Placement seeds this arrangement. Before
the first global placement, the registers of lane i are spread evenly over
the band between bank i's pin-edge strip and the middle of the core, clear
of the sample buffer rows, and the selects of bank i over a 120 um strip
along its pin edge. They are held there for that placement only, so the
lane's logic gathers round them, and are then free for the timing-driven
placement. The bank's own registers find the pin edge unaided. A lane that
is switched off moves its pairs to other lanes, which then reach distant
banks, and the registered crossbar gives such a wire a full cycle.

The floorplan check holds each lane's registers, on average, within its
bank's span and on its bank's side of the core, and each bank's selects
within 160 um of its pin edge.

16.3 Measured figures
---------------------

The measured figures of the derivative's release layout are given below,
from its whole sign-off run, which runs/leine_acq8_closure.rst records.

.. table:: leine_acq8 measured

   ==================================  ==========================
   Figure                              Value
   ==================================  ==========================
   Cycles per candidate (workload)     21,039
   Candidates in a 26.67 ms slot       158
   Synthesized cells                   107,495
   Placed cells                        126,323
   Setup, slow corner, func            +0.218 ns
   Hold, fast corner                   +0.077 ns
   Clock insertion, latest sink        2.381 ns
   Clock skew over every sink          0.373 ns
   Power, func, slow corner            191.3 mW
   ==================================  ==========================


17. Metal-fix readiness
=======================

The receiver ASIC that carries the block is fixed after tape-out by
changing metal and via masks only. From release 1.2 on, both levels carry
spare cells and a metal-programmable revision in their base layers, and a
fix is made by the metal-only ECO stage on the base's routed database.
Function, ports, outlines, clocks, budgets and limits are those of release
1.1.

17.1 Spare islands
------------------

Spare cells stand in islands on a hexagonal grid over the core, with
rows 193.7 um apart and points 232.7 um apart along a row on
``leine_acq``, and 202.9 um and 225.0 um on ``leine_acq8`` (a pitch of
240 um fitted to the core).
Every other row is shifted by half a point and ends on the core edges, and
the first and last rows lie on the core edges, so that the grid alone
leaves no point farther than about 132 um from an island. A grid point
that falls on a macro or its halo moves to the nearest point of the rows
within half a pitch, and is dropped where there is none. Islands are then
added at the row point farthest from any island until none is farther
than 135 um, with the core edges in the search. The 15 um left below the
limit of 150 um hold the 5 um that revision B keeps in hand and cover
legalization and the 15 um raster of the search. Releases 1.2 and 1.3
had a square grid of 200 um pitch, a target of 140 um and a search that
missed the strip along the core edges, which left the six-lane level
1.6 um inside the limit (design review, round 6, case G5). Three more islands stand
at the centre of the registers of ``cfg_regs``, of the peak detector's
record push (``d_data``, the record queue and ``records_waiting``) and of
``reg_port``. The islands are made after the first global placement, held
through the timing-driven placement and then legalized with the design.

The mix of an island is given in the next table. All cells are cells that
synthesis already uses, but for the antenna diode.

.. table:: Island mix

   ===========================  =====  =====  ===============================
   Cell                         Grid   Named  Connection
   ===========================  =====  =====  ===============================
   sg13g2_sdfrbpq_1             2      4      clock tree and scan chain
   nand2, nor2, and2, or2       1      2      inputs on island ties
   xor2, xnor2, a21oi, o21ai    1      2      inputs on island ties
   mux2_1, inv_1, inv_4         1      2      inputs on island ties
   buf_1, buf_4                 1      2      inputs on island ties
   sg13g2_antennanp             1      2      unconnected
   tie cells                    4      8      at most 8 loads each
   ===========================  =====  =====  ===============================

Spare gates have every input on a tie cell of their island and their
output unloaded. Gates, ties and tie nets are ``dont_touch``, so that
repair never removes or resizes them. Spare flip-flops are left free,
since the tree builder stops on a ``dont_touch`` sink. Their D pin is on a
tie-low and RESET_B on a tie-high of the island. CLK is on ``clk``, or on
``reg_clk`` in the ``reg_port`` island, so a spare flip-flop is a sink of
its clock's tree and a link of the scan chains, those of ``reg_clk`` in
chain 15. A used spare flip-flop is then already balanced and tested.
Repair may resize a spare flip-flop to sg13g2_sdfrbpq_2.

The spare report (runs/spare_report.txt and
runs/spare_report_leine_acq8.txt, written by ``make spare-table``) counts
the spares by cell, measures the largest distance from a row point to an
island, counts the spares within 100 um of each named unit, and gives each
spare flip-flop's ties, clock root and chain. ``make spare-report`` fails
where any of these is off, and CI runs it on both levels.

17.2 Revision field
-------------------

ID bits [15:8] read REVISION (section 14.1). Synthesis gives each bit a
tie-low cell of its own, which drives the ID read mux. The layout places a
tie-high, ``u_cfg.g_revision[N].u_bit.opposite``, beside each, with its
output unconnected. The eight pairs stand side by side in one row at the
centre of their ties, and are held there and kept from repair. A fix that
raises REVISION moves each changed bit's net from its tie-low to its
tie-high in metal and vias.

17.3 Base database and ECO stage
--------------------------------

From release 1.2 on, rtl/, tb/ and flow/ keep the state of the base. The
base database is rebuilt by make in any checkout, and ``make def-check``
compares each level's routed DEF with the release record by SHA-256
(runs/leine_acq_1.2_def.sha256 and runs/leine_acq8_1.2_def.sha256). A
functional change, RTL and testbench alike, is a patch folder in eco/
that make applies to a copy (eco/README.rst).

The metal-only ECO stage (flow/eco_metal.tcl) runs on the base's final
database. It maps the patch onto named spares, destroys the wires of the
touched nets, routes them again by incremental global and detailed
routing, cures antennas by routing alone, and writes DEF, GDS and netlist
into a build folder of its own. It stops on any instance added, removed,
moved or resized. The base carries no metal fill, which is left to the
chip, so the stage has no fill to renew. Each patched level has its own
sign-off configuration with the level's limits and a frozen table that
starts from the base's routed DEF and keeps the base layers, pins, pin
order and outline.

17.4 Measured figures
---------------------

The figures of the 1.2 base layouts are given below, from the spare
reports and the flow of release 1.2 (runs/release_1.2.rst).

.. table:: Spare cells measured

   ==================================  ==============  ==============
   Figure                              leine_acq       leine_acq8
   ==================================  ==============  ==============
   Islands, grid and named             100 + 3         120 + 3
   Spare cells                         1,696           2,016
   Tie cells of the islands            424             504
   Share of placed instances           2.02%           1.96%
   Spare flip-flops                    212             252
   Largest distance to an island       146.4 um        136.9 um
   Spares within 100 um of cfg_regs    28 + 196        37 + 232
   ==================================  ==============  ==============

The last row gives flip-flops and gates.


18. Channel record mask (revision 1)
====================================

Release 1.3 is revision 1 of both levels. A channel held by interference
floods the demodulators with false detections, so software must be able
to stop the records of any of the four channels without stopping the
others, on parts already built. The change is therefore made in the metal
and via masks alone, by the metal-only ECO stage on the release 1.2 base
of each level. The register and what software sees are specified in the
Leine-ACQ interface document, section 7.6. The change was the patch folder
eco/chmask, which make applied to a copy (Metal-only ECO patches, section
1). Since revision B (section 19) rtl/ and tb/ carry the mask, and
revision 1 and its 1.2 base are built from the release commit
``240d694`` (section 19.5), whose targets are those of section 18.5.

18.1 Logic
----------

The patch adds the register CHMASK to ``cfg_regs`` at 0x09, an address
that was undefined. It holds one bit per channel tag in bits [3:0], is
reset to 0 by the register reset, is never refused and takes effect
without UPDATE. Bits [31:4] read 0. CTRL and every other register keep
their 1.2 definition. A mask in CTRL was ruled out, because every CTRL
write would clear it, among them 0x3 for UPDATE and 0x0 and 0x1 around a
template load, and a write of ones to the undefined CTRL bits, which is
legal, would mask every channel.

The peak detector gains two registers. ``mask_channel`` is a copy of
``cand_channel`` that takes its next value and, like ``cand_channel``,
has no reset. ``cand_masked`` samples ``CHMASK[mask_channel]`` in every
cycle and is cleared by the core reset. A record is wanted when the peak
reaches the candidate's threshold and ``cand_masked`` is 0. A masked
candidate therefore ends as one whose peak is below threshold, with no
record and no wait for space in the record FIFO. CANDIDATES, CLIPPED and
the sticky flags count it as without the mask, and records already queued
or on the link are sent. REVISION is 1, so ID reads 0x4C41_0106 on
``leine_acq`` and 0x4C41_0108 on ``leine_acq8``.

18.2 Deciding cycle
-------------------

The mask that decides a candidate's end is the CHMASK value of the cycle
before that end, because it passes through ``cand_masked``. A write that
``cfg_regs`` carries out in ``clk`` cycle W is seen by an end from cycle
W + 2 on. The register reset clears CHMASK at once but reaches the record
push only through ``cand_masked``, one clock later, so no path runs from
the register reset to the push within one cycle. The base holds the
threshold from the scan start for the same reason. In the RTL the abort
of the register reset reaches the peak detector at that same clock edge,
so a masked candidate that the reset meets gives no record.

The register reset is asserted asynchronously, so ``cfg_rst_n`` falls
through the clear arc of the second stage of ``u_cfg_rst_sync`` at any
point of a cycle. It reaches the push by two paths. The mask path runs
through the clear arcs of the CHMASK flip-flops, the mask nets and the
channel select to D of ``cand_masked``. The abort path runs through the
sequencer's abandon condition to D of ``scan_abort``. A record of a masked
channel can escape only if ``cand_masked`` takes the cleared bit at an
edge that ``scan_abort`` misses, and then at most one, because no
candidate starts while ``cfg_rst_n`` is low. A reset instant that gives
this order exists only if the window

    W = (d_abort - c_abort) - (d_mask - c_mask) + t_setup(scan_abort) + t_hold(cand_masked)

is positive, where d is the delay from the synchronizer's RESET_B to each
D pin and c the clock arrival at each register. The bound takes the abort
path and the clock of ``cand_masked`` late and the mask path and the clock
of ``scan_abort`` early, with no credit for common paths. The next table
gives W for the worst channel of each routed revision-1 layout, from
``make reset-race`` (scripts/reset_race.tcl, runs/reset_race_1.3.rst).

.. table:: Register reset window of revision 1

   ==========  ======  ==============  ==============  =========  =========
   Level       Corner  Abort path      Mask path       W, late    W, bound
                       (ns)            (ns)            (ps)       (ps)
   ==========  ======  ==============  ==============  =========  =========
   leine_acq   slow    2.038 to 2.521  3.473 to 4.700  -1438      -417
   leine_acq   fast    0.789 to 0.993  1.319 to 1.800  -511       -97
   leine_acq8  slow    1.474 to 1.961  3.092 to 5.172  -1596      -665
   leine_acq8  fast    0.594 to 0.808  1.194 to 2.027  -585       -190
   ==========  ======  ==============  ==============  =========  =========

W is negative on both levels at both corners, so the abort is taken at
the edge that takes the mask clear or one edge before it, and no record of
a masked channel follows a register reset. The margin comes from the mask
path, which holds a second clear arc and the long mask nets. A change that
shortens the mask nets or lengthens ``cfg_rst_n`` to the sequencer must be
timed again.

18.3 Place in the layouts
-------------------------

The patch folder holds one map for each level, and both share their
queries and spare selection. A map finds every base cell and net by query
and stops where the base differs from what it expects. The change is
placed as follows:

- the four mask flip-flops, the decode of 0x09 for write and read, and
  the next-state multiplexers on spares of the ``cfg`` island and the
  islands near it;
- the read gates beside the bridge's read registers
  ``u_reg_bridge.rdata_hold[3:0]``, whose next state is ORed with the mask
  bit at address 0x09 during a valid access, where the base holds it at 0;
- the 4-to-1 select by the channel, the ``mask_channel`` copy, the
  ``cand_masked`` register and the gate on "record wanted" on spares of
  the ``record`` island and the islands near it;
- spare buffers on the four mask nets between the two groups, at points
  at most 250 um apart on the line from each mask flip-flop to the
  ``record`` island.

The decode reuses base nets found by their logic function over the
bridge's address, valid and write registers. These are the low address
nibble equal to 9, which the base decodes for template word 9, the high
nibble equal to 0, and the inverted write access. Each mask flip-flop and
the write and read decodes drive their loads through a spare buf_4
beside them. The
gate on "record wanted" ANDs both OR terms of the comparison's last AND-OR
cell with the inverted mask bit. That cell is ``remap27219``
(sg13g2_a21oi_1) on ``leine_acq8`` and ``_130614_`` (sg13g2_a21o_2) on
``leine_acq``, so the comparison's own output net, which reaches Metal5
on ``leine_acq``, is not rerouted. The ``mask_channel`` flip-flops keep
RESET_B on their island's tie-high. Revision bit 0 moves from its tie-low
to its tie-high (section 17.2).

The spares that the ECO stage took on ``leine_acq8`` are given in the
next table, from the map's lines in the stage's log of ``make rev1``.
Places are cell centres. Islands carry the names of their spares. ``cfg``,
``record`` and ``reg`` are the named islands beside ``cfg_regs``, the
record push and ``reg_port``, and the others are grid islands.

.. table:: Spares used by revision 1 of leine_acq8

   ============================  =====================  ==================  ========  =================
   Role                          Spare cell             Master              Island    Place (um)
   ============================  =====================  ==================  ========  =================
   chmask address                spare_cfg_and2_1       sg13g2_and2_1       cfg       1690.80, 531.09
   chmask access                 spare_cfg_and2_0       sg13g2_and2_1       cfg       1683.12, 527.31
   chmask access drive           spare_cfg_buf4_1       sg13g2_buf_4        cfg       1697.76, 534.87
   chmask address inverted       spare_cfg_inv1_0       sg13g2_inv_1        cfg       1710.48, 527.31
   chmask write                  spare_cfg_nor2_1       sg13g2_nor2_1       cfg       1688.64, 531.09
   chmask write drive            spare_cfg_buf4_0       sg13g2_buf_4        cfg       1680.48, 531.09
   chmask[0] register            spare_cfg_flop_1       sg13g2_sdfrbpq_1    cfg       1704.24, 523.53
   chmask[0] drive               spare_g023_buf4_0      sg13g2_buf_4        g023      1658.88, 470.61
   chmask[0] next                spare_cfg_mux2_0       sg13g2_mux2_1       cfg       1707.36, 527.31
   chmask[1] register            spare_cfg_flop_0       sg13g2_sdfrbpq_1    cfg       1693.20, 519.75
   chmask[1] drive               spare_g038_buf4_0      sg13g2_buf_4        g038      1659.84, 659.61
   chmask[1] next                spare_cfg_mux2_1       sg13g2_mux2_1       cfg       1681.44, 534.87
   chmask[2] register            spare_cfg_flop_2       sg13g2_sdfrbpq_1    cfg       1687.44, 523.53
   chmask[2] drive               spare_g024_buf4_0      sg13g2_buf_4        g024      1847.52, 474.39
   chmask[2] next                spare_g023_mux2_0      sg13g2_mux2_1       g023      1684.80, 466.83
   chmask[3] register            spare_g023_flop_0      sg13g2_sdfrbpq_1    g023      1665.84, 463.05
   chmask[3] drive               spare_g008_buf4_0      sg13g2_buf_4        g008      1658.88, 289.17
   chmask[3] next                spare_g022_mux2_0      sg13g2_mux2_1       g022      1489.92, 466.83
   chmask[0] read                spare_reg_aoi21_0      sg13g2_a21oi_1      reg       1787.28, 285.39
   chmask[0] read data           spare_reg_inv1_1       sg13g2_inv_1        reg       1773.84, 292.95
   chmask[1] read                spare_g008_aoi21_0     sg13g2_a21oi_1      g008      1676.40, 285.39
   chmask[1] read data           spare_g008_inv1_0      sg13g2_inv_1        g008      1690.32, 285.39
   chmask[2] read                spare_g024_aoi21_0     sg13g2_a21oi_1      g024      1872.24, 466.83
   chmask[2] read data           spare_g024_inv1_0      sg13g2_inv_1        g024      1884.72, 466.83
   chmask[3] read                spare_reg_aoi21_1      sg13g2_a21oi_1      reg       1796.40, 289.17
   chmask[3] read data           spare_reg_inv1_0       sg13g2_inv_1        reg       1798.32, 285.39
   chmask[0] repeater 1          spare_g039_buf4_0      sg13g2_buf_4        g039      1852.80, 655.83
   chmask[0] repeater 2          spare_g040_buf4_0      sg13g2_buf_4        g040      2048.16, 655.83
   chmask[0] repeater 3          spare_g055_buf4_0      sg13g2_buf_4        g055      2048.16, 837.27
   chmask[0] repeater 4          spare_g056_buf4_0      sg13g2_buf_4        g056      2243.52, 841.05
   chmask[0] repeater 5          spare_g057_buf4_0      sg13g2_buf_4        g057      2438.40, 837.27
   chmask[1] repeater 1          spare_g054_buf4_0      sg13g2_buf_4        g054      1853.28, 841.05
   chmask[1] repeater 2          spare_g070_buf4_0      sg13g2_buf_4        g070      2045.28, 1018.71
   chmask[1] repeater 3          spare_g041_buf4_0      sg13g2_buf_4        g041      2242.56, 655.83
   chmask[1] repeater 4          spare_record_buf4_0    sg13g2_buf_4        record    2461.92, 905.31
   chmask[2] repeater 1          spare_g025_buf4_0      sg13g2_buf_4        g025      2048.64, 470.61
   chmask[2] repeater 2          spare_g026_buf4_0      sg13g2_buf_4        g026      2243.52, 470.61
   chmask[2] repeater 3          spare_g042_buf4_0      sg13g2_buf_4        g042      2438.40, 655.83
   chmask[2] repeater 4          spare_record_buf4_1    sg13g2_buf_4        record    2478.72, 909.09
   chmask[3] repeater 1          spare_reg_buf4_1       sg13g2_buf_4        reg       1784.64, 296.73
   chmask[3] repeater 2          spare_g009_buf4_0      sg13g2_buf_4        g009      1853.28, 289.17
   chmask[3] repeater 3          spare_g010_buf4_0      sg13g2_buf_4        g010      2048.16, 289.17
   chmask[3] repeater 4          spare_g071_buf4_0      sg13g2_buf_4        g071      2243.52, 1018.71
   chmask[3] repeater 5          spare_g072_buf4_0      sg13g2_buf_4        g072      2437.92, 1018.71
   mask_channel[0] register      spare_record_flop_3    sg13g2_sdfrbpq_1    record    2487.60, 897.75
   mask_channel[1] register      spare_record_flop_0    sg13g2_sdfrbpq_1    record    2475.60, 893.97
   mask select 0 1               spare_record_mux2_0    sg13g2_mux2_1       record    2489.28, 901.53
   mask select 2 3               spare_record_mux2_1    sg13g2_mux2_1       record    2464.32, 909.09
   mask select                   spare_g057_mux2_0      sg13g2_mux2_1       g057      2465.28, 833.49
   cand_masked register          spare_record_flop_2    sg13g2_sdfrbpq_1    record    2470.32, 897.75
   cand_masked inverted          spare_record_inv1_0    sg13g2_inv_1        record    2492.40, 901.53
   record wanted A1              spare_g057_and2_0      sg13g2_and2_1       g057      2440.08, 833.49
   record wanted B1              spare_g056_and2_0      sg13g2_and2_1       g056      2245.20, 833.49
   ============================  =====================  ==================  ========  =================

The spares that the ECO stage took on ``leine_acq`` are given in the next
table, from the same source.

.. table:: Spares used by revision 1 of leine_acq

   ============================  =====================  ==================  ========  =================
   Role                          Spare cell             Master              Island    Place (um)
   ============================  =====================  ==================  ========  =================
   chmask address                spare_cfg_and2_1       sg13g2_and2_1       cfg       2359.92, 429.03
   chmask access                 spare_cfg_and2_0       sg13g2_and2_1       cfg       2346.96, 425.25
   chmask access drive           spare_cfg_buf4_1       sg13g2_buf_4        cfg       2364.00, 432.81
   chmask address inverted       spare_cfg_inv1_0       sg13g2_inv_1        cfg       2376.72, 425.25
   chmask write                  spare_cfg_nor2_1       sg13g2_nor2_1       cfg       2356.80, 429.03
   chmask write drive            spare_cfg_buf4_0       sg13g2_buf_4        cfg       2348.16, 429.03
   chmask[0] register            spare_cfg_flop_2       sg13g2_sdfrbpq_1    cfg       2350.32, 417.69
   chmask[0] drive               spare_g029_buf4_0      sg13g2_buf_4        g029      2294.40, 500.85
   chmask[0] next                spare_cfg_mux2_1       sg13g2_mux2_1       cfg       2348.64, 432.81
   chmask[1] register            spare_g015_flop_1      sg13g2_sdfrbpq_1    g015      2320.56, 296.73
   chmask[1] drive               spare_g015_buf4_0      sg13g2_buf_4        g015      2293.44, 308.07
   chmask[1] next                spare_g015_mux2_0      sg13g2_mux2_1       g015      2322.24, 300.51
   chmask[2] register            spare_g015_flop_0      sg13g2_sdfrbpq_1    g015      2303.76, 296.73
   chmask[2] drive               spare_g016_buf4_0      sg13g2_buf_4        g016      2494.08, 304.29
   chmask[2] next                spare_g014_mux2_0      sg13g2_mux2_1       g014      2122.56, 300.51
   chmask[3] register            spare_g030_flop_0      sg13g2_sdfrbpq_1    g030      2503.44, 493.29
   chmask[3] drive               spare_g030_buf4_0      sg13g2_buf_4        g030      2496.48, 500.85
   chmask[3] next                spare_g030_mux2_0      sg13g2_mux2_1       g030      2521.44, 497.07
   chmask[0] read                spare_g015_aoi21_0     sg13g2_a21oi_1      g015      2312.88, 300.51
   chmask[0] read data           spare_g015_inv1_0      sg13g2_inv_1        g015      2325.84, 300.51
   chmask[1] read                spare_g014_aoi21_0     sg13g2_a21oi_1      g014      2113.20, 300.51
   chmask[1] read data           spare_g014_inv1_0      sg13g2_inv_1        g014      2126.16, 300.51
   chmask[2] read                spare_cfg_aoi21_0      sg13g2_a21oi_1      cfg       2365.20, 425.25
   chmask[2] read data           spare_cfg_inv1_1       sg13g2_inv_1        cfg       2352.24, 432.81
   chmask[3] read                spare_cfg_aoi21_1      sg13g2_a21oi_1      cfg       2375.76, 429.03
   chmask[3] read data           spare_g029_inv1_0      sg13g2_inv_1        g029      2325.84, 497.07
   chmask[0] repeater 1          spare_g055_buf4_0      sg13g2_buf_4        g055      2493.60, 886.41
   chmask[0] repeater 2          spare_record_buf4_0    sg13g2_buf_4        record    2584.80, 886.41
   chmask[1] repeater 1          spare_g028_buf4_0      sg13g2_buf_4        g028      2096.16, 500.85
   chmask[1] repeater 2          spare_g031_buf4_0      sg13g2_buf_4        g031      2692.32, 500.85
   chmask[1] repeater 3          spare_record_buf4_1    sg13g2_buf_4        record    2601.12, 893.97
   chmask[2] repeater 1          spare_g017_buf4_0      sg13g2_buf_4        g017      2693.28, 304.29
   chmask[2] repeater 2          spare_g056_buf4_0      sg13g2_buf_4        g056      2697.12, 886.41
   chmask[3] repeater 1          spare_g054_buf4_0      sg13g2_buf_4        g054      2292.00, 890.19
   mask_channel[0] register      spare_record_flop_3    sg13g2_sdfrbpq_1    record    2608.56, 878.85
   mask_channel[1] register      spare_record_flop_0    sg13g2_sdfrbpq_1    record    2595.60, 875.07
   mask select 0 1               spare_record_mux2_0    sg13g2_mux2_1       record    2612.64, 882.63
   mask select 2 3               spare_record_mux2_1    sg13g2_mux2_1       record    2582.40, 890.19
   mask select                   spare_g055_mux2_0      sg13g2_mux2_1       g055      2522.88, 882.63
   cand_masked register          spare_record_flop_1    sg13g2_sdfrbpq_1    record    2614.32, 875.07
   cand_masked inverted          spare_record_inv1_0    sg13g2_inv_1        record    2616.24, 882.63
   record wanted A1              spare_g054_and2_0      sg13g2_and2_1       g054      2297.04, 882.63
   record wanted B1              spare_g053_and2_0      sg13g2_and2_1       g053      2094.96, 882.63
   ============================  =====================  ==================  ========  =================

The next table sums the use of both levels, with the stage's counts from
the same logs.

.. table:: ECO stage of revision 1

   ==================================  ==============  ==============
   Figure                              leine_acq       leine_acq8
   ==================================  ==============  ==============
   Spares used                         43              53
   In cfg, record, reg islands         11, 8, 0        11, 8, 5
   In grid islands                     24              29
   Repeaters on the mask nets          8               18
   Revision bits raised                1               1
   Touched nets                        98              119
   Rerouted nets (untouched)           104 (6)         122 (3)
   Router and antenna violations       0               0
   Cells added, removed or moved       0               0
   ==================================  ==============  ==============

The mask nets run about 1.2 mm on ``leine_acq8`` and 0.5 to 0.9 mm on
``leine_acq``. A spare is taken nearest to its point, which is not always
near, because repeaters must be buf_4 cells and the bank rows hold no
island. A repeater lies up to 358.7 um from its point on ``leine_acq8``
and up to 455.3 um on ``leine_acq``, and the two gates on "record wanted" lie 82.3 and 150.4 um
(``leine_acq8``) and 55.3 and 169.5 um (``leine_acq``) from the comparison
cell, which lengthens the nets of its two OR terms. Their timing is judged
by the sign-off run of each revision.

18.4 Mask layers
----------------

Revision 1 changes the masks of Metal1, Via1, Metal2, Via2, Metal3, Via3
and Metal4, with Metal1 for pin access only. Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 carry the power grid and the clock trunks
and keep the masks of the base, as do all base layers. The limit is held
and checked at the points given in the next table.

.. table:: Checks of the mask layers

   ==============================  ====================================================
   Check                           Rule
   ==============================  ====================================================
   Map                             Taps only nets and spares whose base wiring lies at
                                   or below Metal4
   ECO stage, before routing       Stops on a touched net with base wiring above Metal4
   ECO stage, routing              Gives Metal2 to Metal4 to each touched net alone
   ECO stage, after routing        Stops on any rerouted net above Metal4
   Sign-off, frozen                Base layers, pins, pin order and outline as the
                                   base's routed DEF, and the frozen layers of the
                                   revision's configuration
   Layer-difference report         Names every changed mask layer and fails on one
                                   outside Metal1 to Metal4 and Via1 to Via3
   ==============================  ====================================================

The routing range is set on each touched net rather than for the session.
As the session's range it made the detailed router route every net with
wire above Metal4 again. The frozen layers are listed under ``[frozen]
layers`` of signoff/leine_acq_rev1.toml and signoff/leine_acq8_rev1.toml.
The layer-difference report (scripts/layer_diff.py, ``make layer-diff``)
compares the revision's GDS with the base's cell by cell. Its copies for
the record are runs/layer_diff.txt and runs/layer_diff_leine_acq8.txt.

18.5 Build and checks
---------------------

Revision 1 is built and checked by the targets below. Each takes
``LEVEL``. Their outputs go to build/LEVEL/rev1, and those of the
sign-off run to build/signoff/LEVEL_rev1.

.. table:: Targets of revision 1

   ==========================  ===========================================================
   Target                      Action
   ==========================  ===========================================================
   ``make rev1``               Copy and patch, synthesis, ECO stage on the base's final
                               database, and the proof of the ECO netlist with its scan
                               chains against the patched RTL
   ``make rev1-checks``        Trunk and clock reports on the revision's database, scan
                               shift and reset-value simulations on its DEF, the spare
                               report in its revision-1 mode and the layer-difference report
   ``make rev1-signoff``       The whole sign-off run of signoff/LEVEL_rev1.toml
   ``make layer-diff``         The layer-difference report alone
   ``make rev1-views``         Hand-off views and their check, in build/LEVEL/rev1/views
   ``make signoff``            The base from a clean build, then ``rev1``,
                               ``rev1-checks``, ``rev1-signoff`` and ``rev1-views``
   ==========================  ===========================================================

The spare report in its revision-1 mode (``make rev1-spare-report``)
checks each used spare against the stage's list of used spares and holds
the unused ones to the rules of section 17.1. The timing, power and
sign-off results of both revision-1 layouts and the comparison of their
LEF with the base's are recorded in runs/rev1_1.3.rst. No timing or power figure of revision 1 is given here.


19. Revision B
==============

Revision B of both levels is a new base of all layers for the second mask
set of the receiver ASIC. It carries the channel record mask of revision 1
in its RTL and draws less power, above all while it waits for candidates.
Function, register map, ports, outline, pins, clocks, modes, budgets and
limits are those of revision 1, so revision B is a drop-in for it. rtl/,
tb/ and model/ describe revision B. The patch folder eco/chmask is no
longer built, and releases 1.2 and 1.3 are rebuilt from their release
commit (section 19.5).

19.1 Function
-------------

Revision B gives exactly what revision 1 gives at the ports and in the
registers (section 18.1, and the Leine-ACQ interface document, section
7.6). ``CHMASK`` is at 0x09 in ``cfg_regs``, ``mask_channel`` and
``cand_masked`` are in the peak detector, and the revision ties give
REVISION 1, so ID reads 0x4C41_0106 on ``leine_acq`` and 0x4C41_0108 on
``leine_acq8``. REVISION names the register map, not the mask set. The
first metal fix of revision B takes 2, and the receiver ASIC tells the two
mask sets apart by its own ID code. The testbench is revision 1's, with
its seven mask cases, and the model takes CHMASK as an argument.

19.2 Deciding cycle
-------------------

The register reset clears ``CHMASK`` through its D input, at the first
``clk`` edge at which ``cfg_rst_n`` is low. The sequencer takes the abort
of a running candidate (``scan_abort``) from the same ``cfg_rst_n`` at the
same edge, and ``cand_masked`` takes the cleared bit one edge later, so
the abort leads the cleared mask by one clock. ``cfg_rst_n`` falls just
after a ``clk`` edge (section 6), so both paths start at the last stage of
``u_cfg_rst_sync`` and are single-cycle paths that the timing analysis
checks for setup and hold. A masked candidate that the register reset
meets therefore gives no record. In revision 1 the clear went through the
clear pins of the mask registers, and the order rested on the delays of
the mask nets of the metal fix (section 18.2).

``make reset-race`` times, on the routed layout at the slow and fast
corners, the worst setup and hold path from the last stage of each
``clk`` synchronizer (``cfg_rst_n`` and ``core_rst_n``), and the paths
from ``cfg_rst_n`` to D of ``scan_abort`` and of each ``CHMASK`` bit. It
fails if any slack is zero or less, or if either last stage has a clear
pin. The register reset must span at least two ``clk`` edges
to reach the register file, which the minimum length of the Leine-ACQ
interface document, section 10.3, gives five times over.

19.3 Clock gates
----------------

Revision B adds the 14 gates in the next table to the lane gates of
revision 1. Each is an ``sg13g2_slgcp_1`` behind ``clock_gate``, with its
test enable on ``scan_en``, so every gate is open in scan shift. A gate
must be open in every cycle in which revision 1 would change any register
behind it, the edge that clears a pulse, the candidate start and the push
and pop of a record included. Its enable is a register, reset to open,
that holds the next cycle's value of that condition. Pulse and event
registers stay on ``clk``. The flip-flop counts are those of the
synthesized netlist of ``leine_acq``, with ``leine_acq8`` in parentheses
where it differs.

.. table:: Clock gates of revision B

   ===============================  ===========  ====================================  ===========================================
   Gate                             Flip-flops   Registers behind the gate             Enable, registered from
   ===============================  ===========  ====================================  ===========================================
   ``u_peak.u_peak_gate``           122          scan state, scan address, read and    ``scan_start_next``, ``scan_start``, a
                                                 valid chain, candidate's channel,     state other than idle, or any stage of the
                                                 threshold and sequence, running peak  read and valid chain up to ``pair_valid``
   ``u_peak.u_queue_gate``          260          record queue, ``d_valid``,            a record queued next cycle, the finish
                                                 ``d_data``, ``records_waiting``       state, or the last scan address
   ``u_crossbar.u_xbar_gate``       352          bank registers of the crossbar        any lane clock enable
   ``u_bank[*].u_rmw_gate``         8 x 93       product and address stages of the     the crossbar enable of the last three
                                                 read-modify-write                     cycles (``bank_clk_en``)
   ``u_sequencer.u_seq_gate``       280 (308)    lane ranks, sequence number, next     a queued window, ``window_done``, or a
                                                 block counters, sample read, block    state of prepare, run, drain or abort
                                                 broadcast, pair counters
   ``u_cfg.u_cfg_gate_write``       734          shadow settings and template          ``acc_start`` of the register bridge
   ``u_cfg.u_cfg_gate_update``      92 (94)      active settings                       the next value of ``update_pending``
   ===============================  ===========  ====================================  ===========================================

``bank_clk_en`` stays set for three cycles after the crossbar enable,
because the product stage copies the crossbar one edge later, the
add stage two and the write address three. The banks' valid chain, their
capture flip-flops, their sums and the macros stay on ``clk``. The sums
follow the capture flip-flops, and the capture flip-flops follow the
macro's DOUT, which the equivalence checker compares only at the macro's
pins. Neither they nor the macro clock pins can be gated under the rule above,
and each macro keeps its clock pins and its 32 capture flip-flops
on one ungated branch (section 11). For the same reason the peak
detector's bank word, squares, metrics and leaders (1,324 flip-flops),
which load in every cycle from the capture flip-flops, stay on ``clk``.
The sequencer's phase terms follow BIN_STEP and RATE_STEP, which the
register reset clears at any moment, and stay on ``clk`` with the
sequencer's control and the lane clock enables. ``CHMASK``, the sticky
bits, the counters and the engine's template read stay on ``clk`` in
``cfg_regs``.

The gates are checked three ways. The equivalence checker compares the
synthesized netlist with revision 1's patched RTL, register by register,
with each gate read as the load enable of its flip-flops (``make
gate-proof``). A simulation runs revision 1's RTL and revision B's RTL
side by side on the same random inputs and fails on the first cycle in
which an output or a register behind a gate differs (``make lockstep``).
The idle simulation of section 19.4 fails on any gate that clocks while
the block is idle.

19.4 Power
----------

The workload figure is sign-off's ``power_mw`` on the workload test. The
idle figure comes from the project's own power script at the slow corner
in func mode, with the activity of an idle bench: the block configured,
every built lane on, no window offered, ``d_ready`` high and the register
port quiet, over 20,000 cycles from 1,000 cycles after the last record.
Both are measured on revision 1 of each level, and then on revision B in
the same way, by unit and by kind of cell. The targets are given in the
next table.

.. table:: Power targets of revision B

   ==============  =========================  ============================
   Level           Workload                   Idle
   ==============  =========================  ============================
   ``leine_acq``   <= 135.6 mW, 93% of 145.8  <= 35% of revision 1's idle
   ``leine_acq8``  <= 183.6 mW, 95% of 193.3  <= 35% of revision 1's idle
   ==============  =========================  ============================

19.5 Revision A
---------------

Releases 1.2 and 1.3 are revision A and its metal fix. They are built from
their release commit ``240d694``, because rtl/ and tb/ now describe
revision B. ``make rev-a LEVEL=...`` exports that commit into
build/revision_a/LEVEL, builds there the level's 1.2 base and its
revision 1 with eight threads, as the release's ``make signoff`` did, and checks each
routed DEF against the SHA-256 of its release record
(runs/LEVEL_1.2_def.sha256 and runs/LEVEL_1.3_rev1_def.sha256). Their
sign-off is not run again. It stands as recorded in runs/release_1.2.rst
and runs/release_1.3.rst, and the 1.2 base no longer passes the testbench
of this tree, which expects CHMASK.

