=====================
First mutant analysis
=====================

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the testbench must catch 26 and 14 of them. It reads the RTL through
Yosys for these runs.

The first run failed before any mutant was drawn, because the workload run
did not pass on the RTL as Yosys reads it::

    BENCH FAIL record mismatch: seen 1f9800000be19ba9 expected 5f9800010be19ba9
    (case burst_tstep3, channel 1, sequence 1)

A flattened copy of that reading showed the loader's buffer-state updates
``buf_state_next[2*frame_channel +: 2]`` turned into a shift by the negated,
three-bit-wide value ``- {frame_channel, 1'b0}``, taken as signed. For
channels 2 and 3 the shift went the wrong way, so another buffer changed
state and the record carried the wrong channel and sequence number. The
simulators read the same RTL correctly. The loader, the candidate queue and
the sample select now use decoded selects, which every reader agrees on
(commit ``dab6a24``).

The table below gives the runs that followed.

.. table:: Mutant runs

   =========  =======================  ==========  ===========  ==========================
   Commit     Bench runs               All         Control      Verdict
   =========  =======================  ==========  ===========  ==========================
   dab6a24    workload only            10 of 30    not counted  fail
   a825c3a    twelve                   25 of 30    18 of 20     fail
   c4b09b4    twelve, two new checks   27 of 30    18 of 20     pass
   =========  =======================  ==========  ===========  ==========================

Two of the five survivors at ``a825c3a`` got tests. A register reset in the
32-cycle lane drain was never applied, so a mutant that left the drain out
of the abandon condition survived; ``+test=reset_reg`` now resets there. A
first stage of the core reset synchronizer stuck at 1 only moved the release
of ``s_ready`` by one edge, and the interface document now states that
``s_ready`` rises at the third ``clk`` edge after ``rst_n``, which
``+test=reset_core`` checks.

The survivors left at ``c4b09b4`` are listed below with the reason that no
test at the ports catches them. The reasons come from reading the RTL, and
none of them was proved. They are weaknesses of the testbench's reach, kept
on record.

.. table:: Survivors at c4b09b4

   ==========================================================  ==============================================
   Mutant                                                      Why no port-level test sees it
   ==========================================================  ==============================================
   ``u_bank[7].clip_seen`` never reset                         cleared at every candidate start before use
   ``bridge_rst_n`` stuck at 1                                 the register-side half idles the handshake
                                                               alone, and a repeated access is harmless
   ``u_lane[1].out_valid`` never reset                         it follows a reset stage within one clock, and
                                                               pass 0 overwrites any stray bank write
   ``complete_window`` inverted as the load of                 ``window_channel`` holds the frame's channel in
   ``window_channel``                                          either case
   ``candidate_abandoned`` never reset                         the simulation starts from zeros, where the
                                                               pulse is already 0
   ==========================================================  ==============================================

No test catches any of these five yet. The sequences tried for each on a
later testbench are listed in Second mutant analysis, section 3.
