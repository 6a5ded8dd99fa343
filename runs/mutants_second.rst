======================
Second mutant analysis
======================

Sign-off draws its mutants from the text of each expression, and a seed
gives another draw. A second draw with seed 2 was run on the testbench of
the first analysis, with the RTL unchanged since RTL freeze::

    signoff run signoff/leine_acq.toml --only mutants --seed 2 -j 4 --out build/signoff/mut_seed2
    PASS  mutants      2 of 2 items passed, 224 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

It passed, with four survivors. Two of them showed gaps in the testbench,
and the other two change nothing that a port can show.


1. Causes and fixes
===================

Every template of the test cases had entries of plus or minus 64, whose low
four bits are 0. The lanes split each reference entry into a signed upper
and an unsigned lower four-bit part, so the partial products of the lower
part never carried a bit, and ``u_lane[0].rotated_q[14]`` inverted in
``rotated_q * ref_i_low`` changed no sum. A record also shows only its
peak, so a fault in one lane shows only when that lane computes the peak
pair. The new case ``template_full_range`` has a template over the whole
8-bit range, with 127 and -128 in both parts, and its peak at pair 15. The
``settings`` run now sends it once for each built lane, with LANE_EN set to
a run of neighbouring lanes in which that lane has the rank that takes pair
15 (Leine-ACQ specification, section 2). Any LANE_EN gives the same record
(Leine-ACQ interface, section 7.1), so every candidate is held to one
expected record.

The clip flag of a record is the OR of the flags of the eight banks. Every
clipping case saturated sums in several banks, so ``u_bank[1].sum_clip``
stuck at 0 was hidden by the others. The new cases ``clip_bank0`` to
``clip_bank7`` each hold a tone on one bin with RATE_STEP 0, so that only
the sums of that bin add up, and these all lie in one bank. The case
generator checks that no product saturates and that sums saturate in that
bank alone. The ``clip`` run sends all eight.

The resets were also taken through the register transfer in smaller steps.
Before, ``reset_reg_port`` started each reset in each ``reg_clk`` cycle of a
transfer at a random phase. It now also starts each reset alone and both
together at the minimum length in each of the 32 ``clk`` cycles after the
``reg_clk`` edge that takes the request, for a read and a write, and then
raises a read and a write in the first ``reg_clk`` cycle after each reset
ends (Leine-ACQ interface, sections 10.3 and 10.4). Two more sequences were
added for the registers without a reset in the mutants of the first draw.
The ``clip`` run asserts a core reset late in a candidate of ``clip_bank7``,
while bank 7 holds its clip flag, and then expects an unclipped record. The
``reset_reg`` run asserts the core reset one ``clk`` edge after a register
reset that abandons a candidate, so that the two overlap while the abandon
is counted, and expects ABANDONED to read 0 (section 10.2).

The register monitor of every run now checks that ``r_rdata`` changes only
with ``r_ack`` outside a reset. The interface document did not state this,
and section 5.1 now does.

Sign-off allows at most twelve bench runs, and the testbench had twelve.
The new checks therefore went into the runs named above, and the list of
runs is unchanged.


2. Results
==========

Both draws were run again on the new testbench, one after the other. The
table below compares them with the runs before.

.. table:: Mutant runs before and after

   =======  ============================  ===========  ==================  ================  =======
   Draw     Run                           Testbench    All                 Control           Verdict
   =======  ============================  ===========  ==================  ================  =======
   default  First mutant analysis         c4b09b4      27 of 30 (90 %)     18 of 20 (90 %)   pass
   default  build/signoff/tb_mut_default  new          27 of 30 (90 %)     18 of 20 (90 %)   pass
   seed 2   build/signoff/mut_seed2       c4b09b4      28 of 30 (93.3 %)   18 of 20 (90 %)   pass
   seed 2   build/signoff/tb_mut_seed2    new          30 of 30 (100 %)    18 of 20 (90 %)   pass
   =======  ============================  ===========  ==================  ================  =======

The runs after gave these lines::

    signoff run signoff/leine_acq.toml --only mutants -j 4 --out build/signoff/tb_mut_default
    PASS  mutants      2 of 2 items passed, 274 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

    signoff run signoff/leine_acq.toml --only mutants --seed 2 -j 4 --out build/signoff/tb_mut_seed2
    PASS  mutants      2 of 2 items passed, 216 s
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

    signoff run signoff/leine_acq.toml --only bench,coverage -j 4 --out build/signoff/tb_bench
    PASS  bench        16 of 16 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 64 s
    figures: bench_candidate_cycles=28079 bench_lanes=6

    signoff run signoff/leine_acq.toml --only gatesim -j 4 --out build/signoff/tb_gatesim
    PASS  gatesim      24 of 24 items passed, 409 s

Each ended in SIGNOFF PARTIAL, because it ran only the checks named. In
``tb_bench`` the twelve runs took 8.8 s of RTL simulation, against 6.5 s
in the fifth whole sign-off run. Line coverage rose from 99.37 % to 99.55 %
(1,106 of 1,111) and branch coverage from 99.13 % to 99.30 % (569 of 573).
The recorded figures, 28,079 cycles a candidate on 6 lanes, did not change.


3. Survivors
============

The table below gives every survivor of the two draws on the testbench of
the first analysis, with the run that now catches it or the reason that no
port shows it. The reasons come from reading the RTL and none of them was
proved. Each survivor without a test was also run on the new testbench
from all ones in Verilator, and from two random start states in the
simulator for ``reset_core``, ``reset_reg``, ``reset_reg_port`` and
``random_start``. None of these runs caught it.

.. table:: Survivors and their disposition

   =======  ================================================  =====================================================
   Draw     Mutant                                            Run that catches it, or why no port shows it
   =======  ================================================  =====================================================
   seed 2   ``u_lane[0].rotated_q[14]`` inverted in           ``+test=settings``, case ``template_full_range``
            ``rotated_q * ref_i_low``
   seed 2   ``u_bank[1].sum_clip`` stuck at 0 in the clip     ``+test=clip``, case ``clip_bank1``
            flag
   seed 2   case match of ``if (ack_sync)`` stuck at 1 as     In the release state ``r_rdata`` reloads the read
            the load of ``u_reg_port.r_rdata``                holding register while ``ack_sync`` is still high.
                                                              The bridge cannot load that register again before
                                                              ``ack_sync`` falls, so the value never changes
   seed 2   ``u_sequencer.next_k`` never reset                Every start loads 0. Before that it only addresses
                                                              the template read, whose data is first taken at
                                                              the block load four cycles after the start
   default  ``u_bank[7].clip_seen`` never reset               A core reset in a candidate of ``clip_bank7``
                                                              leaves the flag set, and the next start clears it
                                                              before any scan reads it
   default  ``bridge_rst_n`` stuck at 1                       Both resets drop ``req_level`` at once through the
                                                              ``reg_clk`` half, which is released after the
                                                              ``clk`` half. The ``clk`` half is idle within four
                                                              ``clk`` cycles, well inside the minimum reset. An
                                                              access that it completes in a register reset meets
                                                              registers held in reset, and one in a core reset
                                                              leaves a state that section 10.4 also allows
   default  ``u_lane[1].out_valid`` never reset               The lane clock gates are enabled in a core reset,
                                                              so it loads the 0 of the stage before at the first
                                                              ``clk`` edge
   default  ``complete_window`` inverted as the load of       The register then loads in every other cycle, and
            ``window_channel``                                ``frame_channel`` cannot change in the cycle before
                                                              a completion
   default  ``candidate_abandoned`` never reset               It loads 0 at the first ``clk`` edge of a core
                                                              reset, while the counters are still held in reset.
                                                              The overlapping resets of ``reset_reg`` read
                                                              ABANDONED as 0 with it
   =======  ================================================  =====================================================


4. Not run
==========

The whole sign-off was not run, nor the flow. The gate-level runs of
``tb_gatesim`` used the synthesized and final netlists that were in the
build folder at the time. All twelve runs also passed in the four-state
simulator. The attribution of caught mutants to runs in ``mutants.csv``
names only the first run that fails, so the runs that catch each survivor
above were found by running each mutant on every run separately.
