===================================
Timing record of the routed layout
===================================

This record gives the timing of the routed ``leine_acq`` layout on the
fixed outline of 2825.28 x 1765.79 um, built by the flow of commit
e43ce20, group by group as sign-off sees it. Every figure comes from the
whole sign-off run of commit 905a3f1 (run 7 of runs/closure.rst), which
ended with ``SIGNOFF PASS leine_acq: 30 passed``, unless a paragraph names
another run. The figures were printed by ``make timing-record`` with
``SIGNOFF_OUT`` set to the run's folder, from which the outputs are read.

The command reads the run's routed netlist and SPEF files, the long-life
Liberty of ``build/view`` and the constraints of both modes. It fails when
a view or constraint file differs from the one that the run read, when a
group matches no endpoint, and when its worst slacks or exception counts
differ from those that the run recorded. On run 7 the 11 view and
constraint files matched the run's inputs. Each timing session loads one
corner and reads the parasitics before the constraints, as sign-off does.
The sessions gave sign-off's worst slacks of all four mode and corner pairs
to the picosecond, and the command ended with ``TIMING RECORD PASS``.

Registers are named below without the cell suffix that synthesis appends
(``$_DFF_P_`` and the like). The printed record gives the full names, and
the full worst path of each group is written beside it.


1. Setup in func
================

A group is the set of endpoints, or of startpoints for the macro reads and
the input ports, whose instance paths match a pattern of the RTL
hierarchy. The worst setup path of each group at slow_1p08V_125C in func is
given in the following table. Cells counts the cell arcs of the data path,
and the largest stage is the one launch, cell arc or net on it that takes
the most delay. The five bounds are timed against their 8.0 ns maximum
delay.

.. table:: Worst setup path of each group, func, slow_1p08V_125C

   ==================  ==========  ==========================  ====================================  =====  =======================================
   Group               Slack (ns)  Start                       End                                   Cells  Largest stage (ns)
   ==================  ==========  ==========================  ====================================  =====  =======================================
   lane pipeline       +0.200      u_lane[4].product_scale[3]  u_lane[4].mixed_q[25]                 27     launch (sg13g2_sdfrbpq_1), 0.825
   bank read           +0.279      u_bank[6].u_mem.u_macro     u_bank[6].dout_q[27]                  0      macro access, 7.357
   s_* inputs          +0.285      s_valid                     u_loader.hold_data[4]                 16     fanout22008 (sg13g2_buf_1), 0.288
   loader              +0.285      s_valid                     u_loader.hold_data[4]                 16     fanout22008 (sg13g2_buf_1), 0.288
   accumulate          +0.288      u_bank[0].dout_q[0]         u_bank[0].clip_seen                   30     launch (sg13g2_sdfrbpq_1), 0.811
   buffer read         +0.376      u_buf[2].u_mem.u_macro      u_sequencer.sample_next[11]           4      macro access, 5.775
   sequencer           +0.376      u_buf[2].u_mem.u_macro      u_sequencer.sample_next[11]           4      macro access, 5.775
   peak detector       +0.557      u_peak.i_low_square[2]      u_peak.metric[30]                     30     launch (sg13g2_sdfrbpq_1), 0.413
   d_* inputs          +1.054      d_ready                     u_peak.d_data[21]                     12     rebuffer7634 (sg13g2_buf_1), 0.460
   configuration       +1.360      u_reg_bridge.acc_valid      u_cfg.template_bits[570]              17     launch (sg13g2_sdfrbpq_1), 0.552
   bank address        +1.626      u_peak.scan_ren             u_bank[0].u_mem.u_macro/B_ADDR[6]     19     launch (sg13g2_sdfrbpq_1), 0.617
   register handshake  +1.725      u_reg_bridge.acc_addr[3]    u_reg_bridge.rdata_hold[10]           16     launch (sg13g2_sdfrbpq_1), 0.609
   s_* outputs         +2.531      u_loader.s_ready            s_ready                               3      launch (sg13g2_sdfrbpq_1), 0.416
   crossbar            +2.652      u_lane[2].out_valid         u_crossbar.bank_i[45]                 11     launch (sg13g2_sdfrbpq_1), 0.573
   scan outputs        +2.958      u_crossbar.bank_valid[2]    scan_out[8]                           4      launch (sg13g2_sdfrbpq_1), 0.568
   d_* outputs         +3.178      u_peak.d_data[38]           d_data[38]                            2      rebuffer2273 (sg13g2_buf_1), 0.502
   scan inputs         +3.573      scan_in[13]                 u_bank[6].sum_q[3]/SCD                3      input87 (sg13g2_buf_1), 0.414
   reset release       +3.717      u_cfg_rst_sync.stage2_q     u_cfg.template_bits[588]/RESET_B      11     load_slew17979 (sg13g2_buf_1), 0.456
   lane clock gates    +5.006      u_sequencer.lane_clk_en[1]  u_lane_gate[1].u_cell/GATE            3      launch (sg13g2_sdfrbpq_1), 0.389
   write-back          +5.212      u_bank[0].sum_valid         u_bank[0].u_mem.u_macro/A_MEN         4      hold22464 (sg13g2_dlygate4sd3_1), 0.770
   buffer write        +5.302      u_loader.buf_wdata[12]      u_buf[2].u_mem.u_macro/A_DIN[12]      7      hold20553 (sg13g2_dlygate4sd3_1), 0.704
   r_* inputs          +18.695     r_req                       u_reg_port.hold_wdata[27]             9      rebuffer5455 (sg13g2_inv_1), 0.371
   r_* outputs         +20.664     u_reg_port.r_rdata[27]      r_rdata[27]                           1      launch (sg13g2_sdfrbpq_2), 0.664
   request hold bound  +6.566      u_reg_port.hold_wdata[22]   u_reg_bridge.acc_wdata[22]            2      launch (sg13g2_sdfrbpq_1), 0.455
   read hold bound     +6.788      u_reg_bridge.rdata_hold[3]  u_reg_port.r_rdata[3]                 2      launch (sg13g2_sdfrbpq_1), 0.572
   acknowledge bound   +7.185      u_reg_bridge.ack_level      u_reg_port.u_ack_sync.stage1_q        0      launch (sg13g2_sdfrbpq_1), 0.447
   request bound       +7.232      u_reg_port.req_level        u_reg_bridge.u_req_sync.stage1_q      0      launch (sg13g2_sdfrbpq_1), 0.416
   reset input bound   +7.299      rst_n                       u_core_rst_reg_sync.stage2_q/RESET_B  2      load_slew16286 (sg13g2_buf_4), 0.220
   ==================  ==========  ==========================  ====================================  =====  =======================================

The worst path of the block is inside lane 4, from the scale register
``u_lane[4].product_scale[3]`` to the mixer output ``u_lane[4].mixed_q[25]``,
with +0.200 ns. Its launch flip-flop is an ``sg13g2_sdfrbpq_1`` that drives
99 fF on six loads at 0.63 ns slew, and the remaining 26 cells are an adder
carry chain without a dominant stage. The accumulate path starts the same
way, with ``u_bank[0].dout_q[0]`` driving 97 fF in 0.811 ns. The bank read
is the macro access alone, with no cell between DOUT and its capture
flip-flop.

The sample input ``s_valid`` reaches the loader's holding register through
four hold buffers (``hold21181``, ``hold22733``, ``hold23309`` and
``hold24299``, 0.42 ns together), which the ECO inserted for hold at the
fast corner. It then passes ``input81`` (``sg13g2_buf_4``), the load
condition and a buffer tree that fans it out over the holding register.
It is the worst path of both the ``s_*`` inputs and the loader.


2. Shift and hold
=================

The worst slack of each group in shift at the slow corner, and on hold at
fast_1p32V_m40C in both modes, is given in the following table with the
endpoint of the worst hold path.

.. table:: Worst slack of each group in shift and on hold (ns)

   ==================  ===========  =========  ==========  =======================================
   Group               Setup shift  Hold func  Hold shift  Hold endpoint
   ==================  ===========  =========  ==========  =======================================
   lane pipeline       +28.010      +0.051     +0.051      u_lane[2].mixed_tag[7]/SCD
   sequencer           +32.376      +0.088     +0.088      u_sequencer.sample_next[15]/SCD
   accumulate          +27.573      +0.092     +0.092      u_bank[2].add_i[3]/SCD
   crossbar            +34.652      +0.100     +0.100      u_crossbar.bank_addr[24]/SCD
   buffer write        +37.302      +0.102     +0.102      u_buf[1].u_mem.u_macro/A_MEN
   bank address        +33.626      +0.104     +0.104      u_bank[6].u_mem.u_macro/B_ADDR[0]
   write-back          +37.212      +0.106     +0.106      u_bank[4].u_mem.u_macro/A_ADDR[0]
   loader              +32.285      +0.113     +0.113      u_loader.buf_wen[2]/SCD
   peak detector       +32.557      +0.114     +0.114      u_peak.clip_word[3]/SCD
   scan inputs         +27.573      +0.120     +0.120      u_lane[2].i_sin_low[11]/SCD
   configuration       +33.360      +0.124     +0.124      u_cfg.template_bits[456]/SCD
   register handshake  +18.695      +0.129     +0.129      u_reg_port.hold_wdata[3]/D
   r_* inputs          +18.695      +0.129     +0.129      u_reg_port.hold_wdata[3]/D
   r_* outputs         +20.664      +0.177     +0.177      r_rdata[28]
   d_* inputs          +33.054      +0.188     +0.188      u_peak.records_waiting[0]/D
   s_* inputs          +32.285      +0.210     +0.210      clockgate$_2/GATE
   d_* outputs         +35.178      +0.219     +0.219      d_data[10]
   s_* outputs         +34.531      +0.279     +0.279      s_ready
   scan outputs        +26.959      +0.279     +0.279      scan_out[13]
   reset release       -            +0.301     -           u_sequencer.next_k[4]/RESET_B (removal)
   lane clock gates    +37.006      +0.604     +0.604      u_lane_gate[0].u_cell/GATE
   buffer read         +32.376      +1.808     +1.808      u_sequencer.sample_next[29]/D
   bank read           +32.279      +2.181     +2.181      u_bank[7].dout_q[7]/D
   five bounds         +35.800      cut        cut         hold cut by set_false_path -hold
   ==================  ===========  =========  ==========  =======================================

In shift both clocks run at 40 ns. The timer still checks the D pins of the
scan flip-flops there, because their setup and hold checks carry no
condition on the scan enable, so a functional group gains 32 ns in shift.
For the same reason the SCD pins are checked for hold in func, and eight
groups have their worst hold path on a chain link. The scan paths proper,
from ``scan_in`` through the SCD pins to ``scan_out``, have at least
+26.959 ns in shift. In shift the reset pins reach the flip-flops directly
under the bound of the reset inputs, so reset release has no endpoint of
its own there.

Hold is the same in both modes to the picosecond in every group. Its worst
path is the chain link from ``u_lane[3].table_tag[6]`` to the SCD pin of
``u_lane[2].mixed_tag[7]``, the path that sign-off names, with +0.051237 ns
in func and +0.051257 ns in shift.


3. Timing exceptions
====================

An exception covers an endpoint when a timed path between its ``-from``
and ``-to`` objects ends there, in each mode that reads it. A case analysis
holds a value and covers no endpoint. The fourteen exceptions of the
constraints are given in the following table with the reason written
above each of them.

.. table:: Timing exceptions and the endpoints they cover

   ================  ==============================================  ====  =====  ==========================================================================
   Constraint        Command                                         func  shift  Reason
   ================  ==============================================  ====  =====  ==========================================================================
   func.sdc:17       set_case_analysis 0 scan_en                     0     -      Scan shift is off in functional operation, so every flip-flop takes its D
                                                                                  input.
   func.sdc:19       set_case_analysis 0 test_mode                   0     -      The reset bypass is off, so the resets reach the logic only through their
                                                                                  synchronizers.
   shift.sdc:18      set_case_analysis 1 scan_en                     -     0      Shift holds scan_en high, so every flip-flop takes its scan input and only
                                                                                  the chains are timed. It also opens every clock gate.
   shift.sdc:20      set_case_analysis 1 test_mode                   -     0      The reset bypass is on, so the reset pins reach the flip-flops directly.
   crossings.sdc:16  set_max_delay from reset_inputs                 13    1,501  Both resets are asserted asynchronously and released through two-stage
                                                                                  synchronizers, so their paths are bounded to one core period instead of
                                                                                  timed.
   crossings.sdc:18  set_false_path -hold from reset_inputs          13    1,501  Assertion may come at any time, so no hold relation exists.
   crossings.sdc:31  set_max_delay request_level to request_sync     1     1      The request level enters clk through a two-stage synchronizer. One core
                                                                                  period keeps its skew against the holding registers small.
   crossings.sdc:33  set_false_path -hold request_level to           1     1      The clocks are asynchronous, so no hold relation exists.
                     request_sync
   crossings.sdc:37  set_max_delay request_hold to request_capture   40    40     The holding registers are stable from before the request rises until the
                                                                                  acknowledge falls. The bound makes them settle before the synchronized
                                                                                  request.
   crossings.sdc:39  set_false_path -hold request_hold to            40    40     The clocks are asynchronous, so no hold relation exists.
                     request_capture
   crossings.sdc:52  set_max_delay acknowledge_level to              1     1      The acknowledge level enters reg_clk through a two-stage synchronizer. One
                     acknowledge_sync                                             core period keeps its skew against the read data hold small.
   crossings.sdc:54  set_false_path -hold acknowledge_level to       1     1      The clocks are asynchronous, so no hold relation exists.
                     acknowledge_sync
   crossings.sdc:58  set_max_delay read_hold to read_capture         32    32     The read data hold is loaded before the acknowledge rises and is stable
                                                                                  until the request falls. The bound makes it settle before the synchronized
                                                                                  acknowledge.
   crossings.sdc:60  set_false_path -hold read_hold to read_capture  32    32     The clocks are asynchronous, so no hold relation exists.
   Total                                                             174   3,150  3,324 endpoints in both modes
   ================  ==============================================  ====  =====  ==========================================================================

The total of 3,324 is the ``excepted_endpoints`` figure of run 7, and its
14 exceptions are the run's ``exceptions`` figure. In func the reset bound
covers 13 endpoints. Eight are the reset pins of the four reset
synchronizers. The other five are pins at which the raw reset stops, the
A1 inputs of the four bypass multiplexers that ``test_mode`` holds off and
the antenna diode on ``reg_rst_n``. In shift it covers 1,501, because
``test_mode`` takes the reset pins straight to the flip-flops with a
reset. No hold path is left between the objects of any of the five false
paths.


4. Clock skew
=============

The clock arrival at the ``clk`` and ``reg_clk`` sinks in func at the slow
corner is given in the following table. The late arrival is the one that
the clock report measures. The mid-way arrival lies between the early and
the late arrival, and is the one from which the port budgets count.

.. table:: Clock arrival at the sinks, func, slow_1p08V_125C (ns)

   ===============  ======  ======  ========  ===========  ==============  =============================
   Sinks            Count   Latest  Earliest  Late spread  Mid-way spread  Earliest sink
   ===============  ======  ======  ========  ===========  ==============  =============================
   clk, every sink  10,953  2.526   2.143     0.383        0.355           u_bank[2].u_mem.u_macro/A_CLK
   clk, flip-flops  10,929  2.526   2.296     0.230        0.212           u_crossbar.bank_q[18]/CLK
   clk, macro pins  24      2.378   2.143     0.235        0.216           u_bank[2].u_mem.u_macro/A_CLK
   reg_clk          82      0.679   0.670     0.009        0.008           u_reg_port.hold_wdata[27]/CLK
   ===============  ======  ======  ========  ===========  ==============  =============================

Over the flip-flops alone the spread is 0.230 ns late and 0.212 ns mid-way.
The mid-way spread and the mean mid-way arrival of 2.226 ns are the
``clock_skew_ns`` and ``clock_latency_ns`` figures of run 7, so sign-off's
skew figure leaves the macros out. The 0.153 ns between the late spread
over all sinks (0.383 ns) and over the flip-flops (0.230 ns) is the early
clock of the SRAM macros, whose earliest pin is clocked at 2.143 ns,
before any flip-flop. It is not an imbalance of the tree.

The clock report reads the finished database of the flow with the flow's
own extraction. Run on the database of the e43ce20 flow, which is the
layout that run 7 checked, it printed::

   clk      sinks  10953 (macro pins 24)
            insertion  2.397 ns  u_loader.hold_data\[29\]$_DFFE_PP_/CLK
            earliest   1.965 ns  u_bank\[2\].u_mem.u_macro/A_CLK
            skew       0.432 ns
   clk insertion   2.397 ns  limit  3.000 ns  ok
   clk skew        0.432 ns  limit  0.600 ns  ok

The flow's extraction thus gives 0.432 ns over every sink, where the run's
SPEF gives 0.383 ns, and both name the same earliest sink. The clock report
gave 2.169 ns and 0.495 ns on the layout of commit e019349
(runs/route_first.rst), and those figures do not apply to this layout.

The early clock of each bank is given in the following table, as the late
arrival at its macro clock pins and the mean late arrival at its 32 DOUT
capture flip-flops.

.. table:: Early clock of the bank macros (ns)

   ====  =====  =====  =======  =====
   Bank  A_CLK  B_CLK  Capture  Early
   ====  =====  =====  =======  =====
   0     2.205  2.207  2.455    0.249
   1     2.201  2.201  2.441    0.240
   2     2.143  2.143  2.374    0.232
   3     2.187  2.189  2.430    0.241
   4     2.201  2.201  2.447    0.245
   5     2.171  2.173  2.414    0.241
   6     2.211  2.214  2.451    0.237
   7     2.188  2.190  2.436    0.247
   ====  =====  =====  =======  =====

The macros are clocked 0.232 to 0.249 ns ahead of their capture
flip-flops, against the single buffer level of about 0.3 ns that the clock
plan intends.


5. Aged timing check against sign-off
=====================================

The aged timing check times the routed layout with the long-life derates
at the slow and fast corners, outside sign-off. On the e019349 layout, run
5 of runs/signoff_first.rst, it read +0.211 ns of setup slack where
sign-off read +0.181 ns. That layout was timed in four sessions that differ
only in the corners loaded and in the order of parasitics and constraints.
Their results are given in the following table. The reference register is
the one whose clock arrival the ``s_*`` and ``d_*`` budgets count from.

.. table:: Session order against sign-off on run 5, func, slow_1p08V_125C (ns)

   =============================  ==========  ===========  ======  ==========  ===========  =========  ============================  =======
   Session                        Corners     First read   Worst   s_* inputs  d_* outputs  Bank read  Reference register            Arrival
   =============================  ==========  ===========  ======  ==========  ===========  =========  ============================  =======
   Sign-off's order               slow        parasitics   +0.181  +0.181      +3.213       +0.279     u_lane[4].i_cos_high[2]       2.059
   Former aged check order        slow, fast  constraints  +0.211  +0.211      +3.183       +0.279     u_lane[2].angle_sample_i[10]  2.029
   Constraints first, one corner  slow        constraints  +0.211  +0.211      +3.183       +0.279     u_lane[2].angle_sample_i[10]  2.029
   Parasitics first, two corners  slow, fast  parasitics   +0.182  +0.182      +3.213       +0.279     u_lane[2].table_sample_i[12]  2.059
   =============================  ==========  ===========  ======  ==========  ===========  =========  ============================  =======

The port budgets count from the register whose clock arrives nearest the
mean, and sign-off's port budget procedure, which the constraints source,
picks that register when the constraints are read. The aged timing check
then read the constraints before the parasitics. The mean ``clk`` arrival
was 1.042 ns at that point, without wire loads, and the register nearest it
was ``u_lane[2].angle_sample_i[10]``. On the extracted layout that register
is clocked at 2.029 ns, 0.030 ns before sign-off's reference register
``u_lane[4].i_cos_high[2]``, which was chosen against the extracted mean of
1.900 ns. Every ``s_*`` input delay therefore started 0.030 ns earlier, so
``s_valid`` to ``u_loader.s_ready``, then the worst path of the block,
gained 0.030 ns and the ``d_*`` outputs lost 0.030 ns. All
register-to-register slacks were the same in every session. The derates
(1.113 late and 0.95 early on cells, 1.05 late and 0.95 early on nets), the
uncertainties of 0.24 and 0.05 ns and reconvergence pessimism removal were
read back from each session and were the same in all four, as they are
on run 7.

Since commit 7d0cb86 the aged timing check reads the SPEF of both corners
ahead of the constraints. On run 7, ``make aged-timing`` printed::

   slack mode   corner            setup WNS  setup TNS   hold WNS   hold TNS
   slack func   slow_1p08V_125C       0.200      0.000      0.286      0.000
   slack func   fast_1p32V_m40C       2.305      0.000      0.051      0.000
   AGED TIMING PASS

Setup +0.200 ns at the slow corner and hold +0.051 ns at the fast corner
match sign-off's +0.2005 and +0.0512 ns. The same four sessions on run 7
are given in the following table.

.. table:: Session order against sign-off on run 7, func, slow_1p08V_125C (ns)

   =============================  ==========  ===========  ======  ==========  ===========  =========  ============================  =======
   Session                        Corners     First read   Worst   s_* inputs  d_* outputs  Bank read  Reference register            Arrival
   =============================  ==========  ===========  ======  ==========  ===========  =========  ============================  =======
   Sign-off's order               slow        parasitics   +0.200  +0.285      +3.178       +0.279     u_lane[3].partial_tag[11]     2.412
   Former aged check order        slow, fast  constraints  +0.200  +0.320      +3.144       +0.279     u_lane[2].angle_sample_q[14]  2.377
   Constraints first, one corner  slow        constraints  +0.200  +0.320      +3.144       +0.279     u_lane[2].angle_sample_q[14]  2.377
   Parasitics first, two corners  slow, fast  parasitics   +0.200  +0.286      +3.177       +0.279     u_lane[1].term_ref_q[0]       2.411
   =============================  ==========  ===========  ======  ==========  ===========  =========  ============================  =======

With the constraints read first, the mean ``clk`` arrival is 1.169 ns and
the reference register is ``u_lane[2].angle_sample_q[14]``, clocked
0.035 ns before sign-off's. The ``s_*`` inputs then read 0.035 ns more
slack and the ``d_*`` outputs 0.035 ns less. The worst slack does not move
on this layout, because its worst path lies inside a lane. The order that
the check now uses (parasitics first, two corners) differs from sign-off by
1 ps at the ports, as the last row shows.


6. Toward a faster clock
========================

A shorter period takes its cut from every path one for one, so this layout
would meet about 7.80 ns. It is limited first by the lane path, then by the
bank read, the sample input and the accumulate path at 7.71 to 7.72 ns.

The lane and accumulate paths would be tried first, because each starts at
a size-1 scan flip-flop that drives about 0.1 pF and takes over 0.8 ns. A
stronger flip-flop or a buffer on those two nets would shorten that stage,
and the lane's carry chain would then get one more register stage. The
sample input spends 4.0 ns outside the block and 0.42 ns in hold buffers.
Registering ``s_valid`` and ``s_data`` at the port would leave a single
flip-flop behind the 4.0 ns budget, at the cost of one cycle of latency.

The bank read is the macro access of 7.357 ns alone. Bringing the early
macro clock from 0.24 to the planned 0.3 ns would add about 0.06 ns, and
the clock cannot go much below 7.7 ns with this SRAM. Hold at the fast
corner has only 0.051 ns on the chain link between lanes 3 and 2, so a
change that reorders the chains or moves the lane registers needs its hold
padding kept.


7. Checks of the record
=======================

On run 7 the record ran seven sessions of one thread each, three at a
time, in about three and a half minutes. The checks on bad input were made
on a copy of the report of run 5 of runs/signoff_first.rst and were not
repeated on run 7. With ``excepted_endpoints`` set to 3,325 the record
ended with ``TIMING RECORD FAIL``, and a run folder without a report made
it fail at once. The typical corner was not recorded. The clock report
figures of section 4 come from the flow's database and extraction, not
from the run's SPEF.
