===================
Leine-ACQ interface
===================

Leine-ACQ (top level ``leine_acq``) takes candidate windows of 256 complex
samples from the channelizer, searches each window over 4,096 hypotheses of
timing offset, frequency bin and Doppler rate, and reports the strongest
hypothesis as a 64-bit detection record. It is configured through a register
port on its own clock. This document specifies what is seen at the ports and
in the registers, to the level needed to verify the block from it. Timing
budgets, floorplan and clocking are in the specification.

The block is built with the parameter ``LANES`` (4 to 8, default 6), the
number of dechirp-and-correlate lanes. ``LANES`` changes the throughput, the
ID register and the LANE_EN bits that count, never a result.


1. Ports
========

Every functional output is driven directly by a flip-flop, except
``s_ready`` and ``d_valid``, which pass one AND gate with ``rst_n`` (section
10.1). The ports are listed in the table below. The edge column gives the
side of the outline where the pin is placed.

.. table:: Ports of leine_acq

   ===========  ===  =====  ==========  =====  ==========================================================
   Port         Dir  Width  Clock       Edge   Description
   ===========  ===  =====  ==========  =====  ==========================================================
   clk          in   1                  south  Core clock, 125 MHz
   rst_n        in   1      async       south  Core reset, active low
   reg_clk      in   1                  south  Register port clock, 25 MHz, asynchronous to clk
   reg_rst_n    in   1      async       south  Register domain reset, active low
   s_valid      in   1      clk         west   Sample beat valid
   s_ready      out  1      clk         west   Holding register free
   s_data       in   36     clk         west   I [15:0], Q [31:16], channel [33:32], start [34], end [35]
   d_valid      out  1      clk         east   Record valid
   d_ready      in   1      clk         east   Record taken
   d_data       out  64     clk         east   Detection record (section 4.2)
   r_req        in   1      reg_clk     south  Register request
   r_write      in   1      reg_clk     south  1 for a write, 0 for a read
   r_addr       in   8      reg_clk     south  Word address
   r_wdata      in   32     reg_clk     south  Write data
   r_rdata      out  32     reg_clk     south  Read data, valid with r_ack
   r_ack        out  1      reg_clk     south  Acknowledge, one reg_clk cycle per transfer
   scan_en      in   1                  south  Scan shift enable, also the clock gates' test enable
   test_mode    in   1                  south  Reset bypass for test
   scan_in      in   16     (shift)     south  Scan chain inputs
   scan_out     out  16     (shift)     south  Scan chain outputs
   ===========  ===  =====  ==========  =====  ==========================================================

The scan chains exist only in the netlist after scan insertion. In the RTL,
``scan_in`` is not read and ``scan_out`` is held at 0. In functional
operation ``scan_en`` and ``test_mode`` must be held at 0.

The data outputs ``d_data`` and ``r_rdata`` carry meaning only with
``d_valid`` and ``r_ack``. The control outputs ``s_ready``, ``d_valid`` and
``r_ack`` are 0 while the logic behind them is in reset and are never unknown
after a reset.


2. Clocks
=========

The block has two clocks, which are asynchronous to each other. The table
below gives their rates in the two modes.

.. table:: Clocks

   ========  ============  ===========  ===========  ========================================
   Clock     Function      Period       Scan shift   Ports timed on it
   ========  ============  ===========  ===========  ========================================
   clk       125 MHz       8.0 ns       25 MHz       s_*, d_*
   reg_clk   25 MHz        40.0 ns      25 MHz       r_*
   ========  ============  ===========  ===========  ========================================

A register access is carried out in the ``clk`` domain, so ``clk`` must run
for a register transfer to complete. ``clk`` must run while either reset is
asserted, because the engine and the register file take both resets at
``clk`` edges, and both clocks must run while a reset is released, because
each reset leaves through synchronizers of both clocks (section 10).
Either clock may stop and restart at any time outside a reset, and the
block goes on where it stopped. ``reg_clk`` may run at any frequency up
to 25 MHz, in any phase and drift against ``clk``.


3. Sample stream
================

3.1 Handshake
-------------

A beat is taken in a ``clk`` cycle in which ``s_valid`` and ``s_ready`` are
both 1. The source holds ``s_valid`` and ``s_data`` stable until the beat is
taken.

``s_ready`` comes from a flip-flop, masked by ``rst_n``, and means that the
loader's one-beat holding register will be free in the next cycle. The loader empties the
holding register into a sample buffer in the cycle after a beat is taken, so
it takes one beat every cycle. ``s_ready`` is 0 in only two cases:

- while ``rst_n`` is low, and after ``rst_n`` rises until the third
  rising edge of ``clk``, at which ``s_ready`` becomes 1 (two edges for the
  reset synchronizer and one for ``s_ready``, with ``rst_n`` rising at least
  1 ns clear of a ``clk`` edge);
- while a start beat waits in the holding register for its channel's buffer
  (section 3.3).

The waiting start beat blocks the stream for every channel, because the
stream is in order.

3.2 Window framing
------------------

A window is 256 beats of one channel, numbered 0 to 255, with start = 1 on
beat 0 only and end = 1 on beat 255 only. The channel is taken from the start
beat. Beat i is written to address i of the channel's sample buffer, with
``s_data[31:0]`` as the word (I in [15:0], Q in [31:16], both signed).

The loader has three states: IDLE (no window open), LOAD (a window of
channel c is open and the next beat is its beat i, from 1 to 255) and DROP
(a window was discarded and the loader waits for the next start beat). The
next table gives the action for each beat taken. A dropped beat is taken and
not written. A discarded window is counted in the DISCARDS register, and its
buffer returns to FREE.

.. table:: Loader actions

   =============  ========================================  ============================================================
   State          Beat                                      Action
   =============  ========================================  ============================================================
   IDLE, DROP     start = 0                                 Beat dropped, not counted
   any            start = 1                                 An open window is discarded, and counted in DISCARDS, when the start beat is written. A window opens for the beat's channel and the beat is written as beat 0
   LOAD           start = 0, channel differs from c         Window discarded, beat dropped, loader to DROP
   LOAD           start = 0, i < 255, end = 1               Window discarded, beat dropped, loader to DROP
   LOAD           start = 0, i < 255, end = 0               Beat written as beat i
   LOAD           start = 0, i = 255, end = 0               Window discarded, beat dropped, loader to DROP
   LOAD           start = 0, i = 255, end = 1               Beat written as beat 255, window complete, loader to IDLE
   =============  ========================================  ============================================================

A start beat that also has end = 1 is a window with end before beat 255, so
the window it opens is discarded at once and the loader goes to DROP. A start
beat inside an open window of the same channel discards that window and
restarts the channel.

3.3 Buffers, queue and release
------------------------------

Each channel has one sample buffer, which is in one of three states.

.. table:: Sample buffer states

   ========  ==================================================================
   State     Meaning
   ========  ==================================================================
   FREE      Holds no window. A start beat for it opens a window at once
   LOADING   The open window is being written
   FULL      Holds a complete window, queued or being searched
   ========  ==================================================================

A completed window makes its buffer FULL and enters the candidate queue with
the next candidate sequence number. The sequence number is 18 bits wide, is 0
for the first window completed after a core reset, and counts up by one for
each completed window, wrapping at 2^18. Discarded windows take no number.

A start beat whose buffer is FULL waits in the holding register, and
``s_ready`` stays 0 until that buffer is released. The buffer is released
when the last offset block of pass 39 (k = 39, t = 15) starts, that block's
sample having been read, ceil(256 / E) cycles before the pass ends, or when
the candidate is abandoned (section 10). The waiting beat is then written as
beat 0, and ``s_ready`` rises one ``clk`` cycle after the release.

The queue holds (channel, sequence number) pairs in order of completion, and
candidates start in that order. Each queued candidate holds a FULL buffer, so
the queue needs at most four entries and cannot overflow. The queue can hold
four while a fifth candidate runs its grid scan, because that candidate has
already released its buffer. STATUS.QUEUED gives the number of queued
candidates, not counting the one running.

A queued candidate leaves the queue at the first ``clk`` edge at which all
of the following hold: CTRL.ENABLE is 1,
CTRL.UPDATE is not pending, no candidate is running, and the register domain
is out of reset.


4. Detection link
=================

4.1 Handshake
-------------

A record is taken in a ``clk`` cycle in which ``d_valid`` and ``d_ready`` are
both 1. ``d_valid`` and ``d_data`` are held until the record is taken.
``d_ready`` may be held low for any time.

A candidate gives at most one record. Records leave in candidate order, so
their sequence numbers increase (modulo 2^18), with gaps for candidates that
gave no record. The records wait in a FIFO of four entries.
STATUS.RECORDS_WAITING gives the number of records not yet taken, including the
one offered on ``d_data``. When the FIFO is full at the end of a candidate's
grid scan, the candidate waits there, so no record is lost. A candidate of
a channel masked by CHMASK does not wait (section 7.6).

4.2 Record layout
-----------------

The fields of ``d_data`` are listed below.

.. table:: Detection record

   ========  ======  ==================================================
   Bits      Width   Field
   ========  ======  ==================================================
   [63:62]   2       Channel of the window
   [61:58]   4       Timing offset t of the peak
   [57:54]   4       Frequency bin b of the peak
   [53:50]   4       Doppler rate r of the peak
   [49:32]   18      Candidate sequence number
   [31]      1       Clip flag
   [30:0]    31      Metric of the peak, unsigned
   ========  ======  ==================================================

The clip flag is set when any product or any accumulation of the candidate
was clipped, in any hypothesis (section 8). I and Q clip separately, so a
clipped peak can rank below an unclipped neighbour. The flag marks records
whose peak position may be wrong for that reason.


5. Register port
================

5.1 Protocol at the port
------------------------

A transfer is one read or one write of a 32-bit register. The master raises
``r_req`` with ``r_write``, ``r_addr`` and ``r_wdata`` and holds all four
stable until the transfer completes. The transfer completes in the
``reg_clk`` cycle in which ``r_req`` and ``r_ack`` are both 1. ``r_ack`` is 1
for one cycle per transfer. For a read, ``r_rdata`` holds the data in that
cycle. For a write, ``r_rdata`` carries no meaning. Outside a reset,
``r_rdata`` changes only in a cycle in which ``r_ack`` is 1.

In the cycle after ``r_ack`` the master may drop ``r_req``, or keep it high
with new ``r_write``, ``r_addr`` and ``r_wdata`` for the next transfer.
Transfers are carried out one at a time, in order, and each is carried out
before its ``r_ack``.

The latency from the rise of ``r_req`` to ``r_ack`` is about 7 ``reg_clk``
cycles and depends on the phase of the two clocks. A testbench must not
depend on it. ``r_ack`` follows within 64 ``reg_clk`` cycles of the later of
the rise of ``r_req`` and the release of the last reset, counting only
``reg_clk`` cycles in which ``clk`` runs.

5.2 Handshake inside
--------------------

The port is a four-phase level handshake between ``reg_port`` in the
``reg_clk`` domain and ``reg_bridge`` in the ``clk`` domain. Each level
crosses through a two-stage synchronizer. One transfer runs as follows:

1. ``reg_port`` captures ``r_write``, ``r_addr`` and ``r_wdata`` into holding
   registers and raises ``req_level``.
2. ``reg_bridge`` sees ``req_level`` after its synchronizer, carries out one
   access to the configuration registers, loads the read data into its read
   holding register and raises ``ack_level``.
3. ``reg_port`` sees ``ack_level`` after its synchronizer, copies the read
   holding register to ``r_rdata``, pulses ``r_ack`` and drops
   ``req_level``.
4. ``reg_bridge`` drops ``ack_level`` when it sees ``req_level`` fall.
5. ``reg_port`` accepts the next request only after it sees ``ack_level``
   fall.

Each holding register is loaded before the level that announces it rises,
and is held until that level falls. The other side samples it only after
the level has passed the synchronizer, so it is stable whenever it is
sampled. The address, write data and read data holding
registers have no reset. A reset can therefore never change them while the
other side samples them.

The control of each half is reset by both resets, the other domain's reset
arriving through a synchronizer of its own clock. Either reset therefore
returns both halves to idle, and no acknowledge from before a reset can
complete a request made after it.


6. Register map
===============

Addresses are 8-bit word addresses. Undefined addresses read 0 and ignore
writes. Read-only registers and fields ignore writes. Bits outside a field
ignore writes and read 0. A read of a read/write register returns the value
last written and accepted (the shadow value, section 7).

The reset column gives the value after the reset named in the last column.
"Register" is ``reg_rst_n`` and "core" is ``rst_n``.

.. table:: Register map

   ============  ==========  ======  ===================  ========  =========================================================
   Address       Name        Access  Reset value          Reset     Fields
   ============  ==========  ======  ===================  ========  =========================================================
   0x00          ID          RO      0x4C41_0000 + LANES  none      [31:16] 0x4C41, [15:8] REVISION, [3:0] LANES built
                                     (revision 0),
                                     0x4C41_0100 + LANES
                                     (revision 1 and B)
   0x01          CTRL        RW      0                    register  [0] ENABLE, [1] UPDATE
   0x02          STATUS      RO/W1C  see next table       see next  Status and sticky flags
   0x03          LANE_EN     RW      2^LANES - 1          register  [7:0] bit i enables built lane i
   0x04          TSTEP       RW      1                    register  [2:0] timing step in samples, 1 to 6
   0x05          SCALE       RW      8                    register  [3:0] product shift
   0x06          BIN_STEP    RW      0                    register  [23:0] bin step, 2^-24 turn a sample
   0x07          RATE_STEP   RW      0                    register  [23:0] rate step, 2^-24 turn a sample squared
   0x08          THRESHOLD   RW      0x7FFF_FFFF          register  [30:0] record threshold on the metric
   0x09          CHMASK      RW      0                    register  [3:0] record mask, bit c for channel c. Revision 1 and B
   0x10          CANDIDATES  RO      0                    core      [15:0] candidates ended after their grid scan (section 7.6), wraps
   0x11          RECORDS     RO      0                    core      [15:0] records taken on the detection link, wraps
   0x12          DISCARDS    RO      0                    core      [15:0] windows discarded by the loader, wraps
   0x13          CLIPPED     RO      0                    core      [15:0] candidates ended after their grid scan (section 7.6) with the clip flag set, wraps
   0x14          ABANDONED   RO      0                    core      [15:0] candidates abandoned by a register reset, wraps
   0x40 to 0x67  TEMPLATE    RW      0                    register  [7:0] reference I, [15:8] reference Q, signed
   ============  ==========  ======  ===================  ========  =========================================================

Each counter counts its event at most three ``clk`` cycles after it.

REVISION names the register map. It was 0 in releases 1.0 to 1.2 and is
raised by one with each metal-only fix, which changes no other field, so
software can tell the fixes apart. Revision B, the second full-mask base
(release 2.0), has the register map of revision 1 and reads 1, and its
first metal fix will read 2. The receiver ASIC tells its mask sets apart
by its own ID code. Its value is a constant
of the layout and no reset changes it. Bits [7:4] read 0. The ID values of
the two levels are given in the next table.

.. table:: ID values

   ==============  =====  ============  ============
   Level           LANES  Revision 0    Revision 1, B
   ==============  =====  ============  ============
   ``leine_acq``   6      0x4C41_0006   0x4C41_0106
   ``leine_acq8``  8      0x4C41_0008   0x4C41_0108
   ==============  =====  ============  ============

Revision 0 covers the layouts of releases 1.0 to 1.2, revision 1 is
release 1.3, which adds CHMASK (section 7.6), and revision B is release
2.0, which carries it in its base. On a revision 0 part address
0x09 is undefined, so it reads 0 and ignores writes.

TEMPLATE entry k, for k from 0
to 39, is at address 0x40 + k. The reset value of THRESHOLD is above the
largest metric (0x7FFE_0002, section 8.4), so no record is sent until
THRESHOLD is written.

The fields of CTRL, STATUS and CHMASK are given in the next table.

.. table:: CTRL, STATUS and CHMASK fields

   ========  =======  ================  =======  ==============  ==========================================================
   Register  Bits     Field             Access   Reset value     Meaning
   ========  =======  ================  =======  ==============  ==========================================================
   CTRL      [0]      ENABLE            RW       0 (register)    Queued candidates may start
   CTRL      [1]      UPDATE            RW       0 (register)    Write 1 to request a copy of the settings. Reads 1 while pending. Writing 0 has no effect
   STATUS    [0]      IDLE              RO       1               No candidate running
   STATUS    [1]      CORE_RESET        W1C      1 (register)    A core reset has occurred. Also set in every cycle of a core reset
   STATUS    [2]      REFUSED_TEMPLATE  W1C      0 (register)    A TEMPLATE write was refused
   STATUS    [3]      REFUSED_LANE_EN   W1C      0 (register)    A LANE_EN write was refused
   STATUS    [4]      REFUSED_TSTEP     W1C      0 (register)    A TSTEP write was refused
   STATUS    [5]      REFUSED_PENDING   W1C      0 (register)    A setting write was refused because UPDATE was pending
   STATUS    [10:8]   QUEUED            RO       0 (core)        Candidates queued, 0 to 4
   STATUS    [14:12]  RECORDS_WAITING   RO       0 (core)        Records not yet taken, 0 to 4
   CHMASK    [3:0]    MASK              RW       0 (register)    Bit c at 1 stops the records of channel c (section 7.6)
   ========  =======  ================  =======  ==============  ==========================================================

IDLE, QUEUED and RECORDS_WAITING show the state of the engine, and their
reset values follow from it.


7. Configuration rules
======================

7.1 Settings, shadow and active
-------------------------------

The settings are LANE_EN, TSTEP, SCALE, BIN_STEP, RATE_STEP and THRESHOLD.
A write goes to a shadow register, which is what a read returns. The engine
uses active copies, which change only through CTRL.UPDATE. A register reset
sets both the shadow and the active copies to the reset values.

Writing 1 to CTRL.UPDATE sets it pending. In the first ``clk`` cycle in
which no candidate is running (STATUS.IDLE = 1), the shadow settings are
copied to the active ones and UPDATE clears. A queued candidate does not
start while UPDATE is pending. A candidate therefore runs on one consistent
set of settings from its start to its end. When the engine is idle the copy
is made in the ``clk`` cycle after the write is carried out, so a CTRL read
issued after the write's ``r_ack`` returns UPDATE 0. Software confirms it by
reading CTRL until UPDATE reads 0.

Active lanes are the active LANE_EN bits of built lanes. They set only how
many cycles a candidate takes. Any LANE_EN gives the same record.

7.2 Refused writes
------------------

A refused write leaves the register unchanged and sets a sticky flag in
STATUS. It is still acknowledged. The checks are made in the order of the
table, and only the first that applies sets its flag.

.. table:: Refused writes

   =====================  ===========================================  ==================
   Write                  Refused when                                 Flag set
   =====================  ===========================================  ==================
   Any setting            UPDATE is pending                            REFUSED_PENDING
   LANE_EN                (data[7:0] AND built lanes) = 0              REFUSED_LANE_EN
   TSTEP                  data[2:0] is 0 or 7                          REFUSED_TSTEP
   TEMPLATE               CTRL.ENABLE = 1 or STATUS.IDLE = 0           REFUSED_TEMPLATE
   =====================  ===========================================  ==================

An accepted LANE_EN write stores data[7:0] as written, including bits of
lanes that are not built. The pending check covers only the six settings.
CTRL, STATUS and TEMPLATE writes are never refused for a pending UPDATE.

7.3 Template lock
-----------------

The running candidate reads the template live, one entry per pass. A TEMPLATE
write is therefore accepted only while CTRL.ENABLE is 0 and STATUS.IDLE is 1.
To load a template, software clears ENABLE, reads STATUS until IDLE is 1,
writes the entries and sets ENABLE again. Template reads are accepted at any
time.

7.4 IDLE and ENABLE
-------------------

A candidate is running from the cycle in which it leaves the queue until its
record is pushed into the record FIFO, or until its grid scan ends with no
record needed, or until it is abandoned. Its passes, the pipeline drain, the
grid scan and a wait for space in the FIFO all count as running. STATUS.IDLE
is 1 when no candidate is running, whatever is queued.

Clearing ENABLE lets the running candidate finish and send its record.
Queued candidates stay queued, and the loader keeps taking windows while
buffers are free. The queued candidates start in order when ENABLE is set
again.

7.5 Sticky flags
----------------

CORE_RESET and the four REFUSED flags are sticky, and writing 1 clears a flag
only if software has seen it. The rule is as follows:

- each flag has a hidden mark, cleared by a register reset;
- a read of STATUS that returns the flag as 1 sets its mark;
- each setting of the flag clears its mark, also when the flag was already 1;
- a write of 1 to the flag clears the flag only if its mark is set, and the
  mark then clears;
- when a setting and a clearing write meet in one cycle, the flag stays 1 and
  its mark is cleared.

Writing 0 to a flag has no effect. While the core is in reset, CORE_RESET is
set in every cycle, so its mark stays clear until STATUS is read after the
reset. A write replayed over a reset (section 10.4) can then never erase the
record of that reset.

7.6 Channel record mask
-----------------------

CHMASK (revision 1 and B) stops the records of chosen channels while the others
go on, for example of a channel held by interference whose false
detections would flood the demodulators. Bit c belongs to channel tag c of
the sample stream. CHMASK is not a setting and has no shadow. A write
takes effect without UPDATE and is never refused, also while UPDATE is
pending or a candidate runs, and a read returns the value in force. The
mask has an address of its own, so that CTRL writes never change it. Such
writes are frequent (UPDATE, ENABLE cleared and set around a template load,
ones written to undefined CTRL bits) and would clear or set a mask held in
CTRL.

A candidate whose channel bit is set at its end behaves in every respect
as one whose peak is below THRESHOLD. It sends no record and never waits
for space in the record FIFO. Its window is still loaded, queued and
searched in full, so a masked channel keeps its share of the engine's
cycles, and only its records are dropped. Records already in the FIFO or
offered on ``d_data`` are sent whatever the mask. The effect of a masked
candidate on STATUS and the counters is given in the next table.

.. table:: A masked candidate in STATUS and the counters

   ================  ==================================================================
   Item              Effect
   ================  ==================================================================
   IDLE              1 from the candidate's end after its grid scan and drain, also
                     with the FIFO full
   QUEUED            The next queued candidate may start after that end
   RECORDS_WAITING   Not raised
   RECORDS           Not counted, because no record is taken
   CANDIDATES        Counted, as without the mask
   CLIPPED           Counted when the candidate's clip flag is set, as without the mask
   ABANDONED         Counted when a register reset abandons it, as without the mask
   DISCARDS          Not affected
   Sticky flags      As without the mask
   ================  ==================================================================

A candidate ends in the first ``clk`` cycle after its grid scan and drain
in which either no record is wanted or its record can be pushed into the
FIFO. The channel bit that decides is the CHMASK bit of the ``clk`` cycle
before that end. A CHMASK write carried out in ``clk`` cycle W therefore
decides every end in cycle W + 2 or later, and an end in cycle W + 1 still
takes the old value. The write is carried out before its ``r_ack`` (section
5.1), and the acknowledge needs more than two ``clk`` cycles to cross to
``reg_clk``, so every end after ``r_ack`` takes the new value.

With ``d_ready`` held at 0 and four records waiting, a candidate of an
unmasked channel waits at the end of its scan, with IDLE at 0, and holds
back the queue (section 11). A candidate of a masked channel ends at once,
and the next may start. When the bit of a waiting candidate's channel is
set, the candidate ends without its record by the rule above, and IDLE
returns to 1.

A register reset abandons the running candidate (section 10.1) and
clears CHMASK. On revision 1 the clear acts at once. On revision B the
clear and the abandon are taken at one ``clk`` edge, the third after
``reg_rst_n`` falls, or the fourth if the reset's synchronizer resolves
late (section 10.1). Either way the cleared bit reaches the candidate's
end one ``clk`` cycle after the abandon at the earliest, so a masked
candidate that the reset meets gives no record. A core reset keeps CHMASK and loses
the running candidate, and the mask decides the ends of later candidates
as before. After both resets CHMASK is 0.

Software tells the revision from ID[15:8], which it reads once after a
reset. At 1 CHMASK is present. At 0 the part is of revision 0, address
0x09 reads 0 and ignores writes, and every candidate that reaches
THRESHOLD gives a record whatever is written there. A CHMASK write does no
harm on revision 0, so one driver can serve both revisions, provided that
it does not count on the mask when ID[15:8] is 0.


8. Search arithmetic
====================

8.1 Hypotheses
--------------

A candidate is searched over 16 timing offsets t, 16 frequency bins b and 16
Doppler rates r, with the 40 reference symbols k of the template. The pair
index is p = 16 r + b, and the hypothesis index is h = 256 t + p
= 256 t + 16 r + b. All settings below are the active ones, fixed for the
candidate.

8.2 Per hypothesis and symbol
-----------------------------

For each hypothesis, the steps below are carried out for k = 0 to 39, in
that order. Every quantity is an integer, ``>>>`` is an arithmetic right
shift (a floor division by a power of two), and ``>>`` is a logical right
shift.

.. code-block:: text

   n      = t * TSTEP + 4 * k                              sample index, 0 to 246
   F      = (BIN_STEP * n) mod 2^24
   G      = (RATE_STEP * floor(n * n / 2)) mod 2^24
   phase  = ((b - 8) * F + (r - 8) * G) mod 2^24           b - 8 and r - 8 in -8 to 7
   idx    = phase >> 14                                    10 bits
   cos    = floor(2047 * cos(2 * pi * idx / 1024) + 0.5)
   sin    = floor(2047 * sin(2 * pi * idx / 1024) + 0.5)
   I, Q   = sample n of the window (16-bit signed each)
   yI     = (I * cos + Q * sin) >>> 11
   yQ     = (Q * cos - I * sin) >>> 11
   cI, cQ = template entry k (8-bit signed each)
   zI     = yI * cI + yQ * cQ                              product with conj(c)
   zQ     = yQ * cI - yI * cQ
   v      = z                                              if SCALE = 0
   v      = (z + 2^(SCALE - 1)) >>> SCALE                  if SCALE > 0, for zI and zQ
   P      = clip(v)                                        each of I and Q
   A      = P                                              if k = 0
   A      = clip(A + P)                                    if k > 0, each of I and Q

``clip`` limits a value to the range -32,767 to +32,767. A value outside
that range, -32,768 included, is clipped and sets the candidate's clip flag,
whether it occurs in P or in A. Saturation makes the sum depend on its order,
so the order k = 0 to 39 is part of the definition.

The cosine and sine are 12-bit signed values from -2,047 to +2,047. The RTL
reads them from a quarter-wave table generated by a script, which must give
exactly the values of the formula above.

8.3 Peak and record
-------------------

After k = 39 every hypothesis has a sum A = AI + j AQ, and its metric is

.. code-block:: text

   m(h) = AI^2 + AQ^2                                      31 bits, unsigned

The peak is the hypothesis with the largest metric. When several have the
largest metric, the one with the lowest h is the peak. A record is sent when
m(peak) >= THRESHOLD, as a 31-bit unsigned comparison, and the candidate's
channel is not masked by CHMASK (section 7.6). Its fields are the
channel, t, b and r of the peak, the sequence number, the clip flag and
m(peak) (section 4.2).

8.4 Ranges
----------

The ranges below follow from the steps of section 8.2 and fix the widths.

.. table:: Ranges of the search arithmetic

   ==============  ==================================  ================
   Quantity        Range                               Width
   ==============  ==================================  ================
   n               0 to 15 x 6 + 4 x 39 = 246          8 bits unsigned
   F, G, phase     0 to 2^24 - 1                       24 bits
   idx             0 to 1,023                          10 bits
   cos, sin        -2,047 to +2,047                    12 bits signed
   yI, yQ          -65,504 to +65,504                  18 bits signed
   zI, zQ          -16,769,024 to +16,769,024          25 bits signed
   P, A            -32,767 to +32,767                  16 bits signed
   m               0 to 2 x 32,767^2 = 0x7FFE_0002     31 bits unsigned
   h               0 to 4,095                          12 bits unsigned
   ==============  ==================================  ================

The bound on y is 2 x 32,768 x 2,047 / 2^11, and the bound on z is
2 x 65,504 x 128.


9. Throughput
=============

A candidate is processed in 40 passes, one for each symbol k. Each pass
steps t from 0 to 15, and for each t the E active lanes take E pairs p a
cycle until all 256 are done. The grid scan then reads the 4,096 sums, eight
a cycle. The number of cycles for one candidate is

.. code-block:: text

   cycles(E) = 40 x 16 x ceil(256 / E) + 512 + overhead

where the overhead covers the start of the candidate, the pipeline drain
before the grid scan and the record push, and is 47 cycles, measured by the
workload run at E = 6 and E = 8 (28,079 and 21,039 cycles). Back-to-back
candidates are therefore 40 x 16 x ceil(256 / E) + 559 cycles apart. The
table below gives the figures for each number of active lanes.

.. table:: Cycles per candidate, with the measured overhead of 47 cycles

   ====  ===============  ===========  ==================  ====================
   E     ceil(256 / E)    40 passes    Cycles per          Cycles x E
                                       candidate
   ====  ===============  ===========  ==================  ====================
   1     256              163,840      164,399             164,399
   2     128              81,920       82,479              164,958
   3     86               55,040       55,599              166,797
   4     64               40,960       41,519              166,076
   5     52               33,280       33,839              169,195
   6     43               27,520       28,079              168,474
   7     37               23,680       24,239              169,673
   8     32               20,480       21,039              168,312
   ====  ===============  ===========  ==================  ====================

The target is at most 23,000 cycles a candidate with eight lanes, and for
any lane count cycles times lanes at most 184,000. The figures leave at
least 7.7% of margin at every E. The workload run of the testbench measures the
steady spacing of records from back-to-back candidates with all built lanes on and
``d_ready`` held at 1, and prints it with the lane count.


10. Resets
==========

10.1 Each reset alone
---------------------

Each reset passes through a two-stage synchronizer of each clock that it
reaches. In ``reg_clk`` it is asserted at once and released at ``reg_clk``
edges. In ``clk`` it is asserted as well as released at ``clk`` edges: a
reset that falls between two ``clk`` edges is taken by every register of
the engine and the register file at one edge, the third that follows (the
fourth if the synchronizer resolves late). ``s_ready`` and ``d_valid`` fall with ``rst_n`` at once. With
``test_mode`` = 1 the reset pins reach the flip-flops directly. The table
below gives what each reset does alone. No port accepts a transfer while
the logic behind it is in reset.

.. table:: Effect of each reset alone

   +--------------------------+----------------------------------------+----------------------------------------+
   | Item                     | rst_n alone                            | reg_rst_n alone                        |
   +==========================+========================================+========================================+
   | Sample stream            | s_ready = 0. The holding register, the | Not affected. Loading and queueing go  |
   |                          | open window, the buffers, the queue    | on                                     |
   |                          | and the sequence number are cleared,   |                                        |
   |                          | without count                          |                                        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | Running candidate        | Lost, with no record and no count      | Abandoned with no record. ABANDONED    |
   |                          |                                        | counts it and its buffer is released   |
   +--------------------------+----------------------------------------+----------------------------------------+
   | Queued candidates        | Lost                                   | Kept. They start after ENABLE is set   |
   |                          |                                        | again                                  |
   +--------------------------+----------------------------------------+----------------------------------------+
   | Record FIFO, d_*         | d_valid = 0. Waiting records are lost  | Not affected                           |
   +--------------------------+----------------------------------------+----------------------------------------+
   | Counters 0x10 to 0x14    | Cleared                                | Kept                                   |
   +--------------------------+----------------------------------------+----------------------------------------+
   | CTRL, settings, TEMPLATE | Kept, shadow and active                | Reset values, shadow and active        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | CHMASK                   | Kept                                   | 0                                      |
   +--------------------------+----------------------------------------+----------------------------------------+
   | UPDATE pending           | Kept. The copy is made when the core   | Cleared                                |
   |                          | leaves reset                           |                                        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | REFUSED flags and marks  | Kept                                   | Cleared                                |
   +--------------------------+----------------------------------------+----------------------------------------+
   | CORE_RESET               | Set in every cycle of the reset, mark  | Reset to 1, mark clear                 |
   |                          | clear                                  |                                        |
   +--------------------------+----------------------------------------+----------------------------------------+
   | Register port            | Both halves idle, r_ack = 0            | Both halves idle, r_ack = 0            |
   +--------------------------+----------------------------------------+----------------------------------------+


A candidate abandoned by a register reset drains the lanes for 32 ``clk``
cycles, so STATUS.IDLE returns to 1 at most 43 ``clk`` cycles after
``reg_rst_n`` falls.

A register reset leaves ENABLE at 0, the template at 0 and THRESHOLD above
the largest metric, so software must configure the block again before
records can follow.

10.2 Both resets
----------------

When the two resets overlap, every register and every state takes its reset
value, CORE_RESET reads 1 and ABANDONED reads 0. The order in which the two
are released is free.

10.3 Minimum length
-------------------

Each reset must be held low for at least two ``reg_clk`` cycles, 80 ns,
which is ten ``clk`` cycles. The testbench uses this length.

Assertion is asynchronous in ``reg_clk``, so any pulse that reaches the
``reg_port`` flip-flops clears them. In ``clk`` both resets are asserted
at ``clk`` edges, so ``clk`` must run while either reset is low. The
registers behind a clock gate take a reset one ``clk`` edge after the
others, so the synchronized reset must stay low over two edges, which
the minimum gives five times over. A pulse shorter than the minimum can
reset part of the registers and leave the rest, and is not allowed.
The minimum is a margin set by the slower clock. A pulse of two ``reg_clk``
periods spans at least two rising edges of ``reg_clk`` and ten of ``clk``.
A reset that meets a clock edge at assertion is therefore still held over
later, clean edges of every clock, and each synchronizer output has been low
for at least one whole cycle of its own clock before the release starts. The
length is also far above the propagation and transition of the reset nets at
the slow corner and the minimum pulse width of the cells.

10.4 Register requests that meet a reset
----------------------------------------

While either reset is asserted, and until its synchronizers have released
both halves of the handshake, ``r_ack`` stays 0. The master keeps ``r_req``
and its fields, and the request is captured anew and carried out once after
both domains have left reset. ``r_ack`` then follows, within the bound of
section 5.1. A request raised in the first ``reg_clk`` cycle after a reset
ends is carried out the same way.

The access of that request may also have taken effect before the reset, when
the reset came between the access and ``r_ack``. A held request can
therefore be carried out twice. This is harmless for every register:

- a write of CTRL.ENABLE, a setting, CHMASK or a TEMPLATE entry sets a
  value that depends only on the write, so the second execution leaves the
  same state;
- a second UPDATE request copies the same shadow values again;
- a setting write refused once for a pending UPDATE and accepted on the
  second execution leaves the written value, with REFUSED_PENDING set as a
  record of the first attempt;
- after a register reset the replay writes onto the reset values, with the
  same outcome as a write issued after the reset;
- a W1C write clears only flags that a read has returned as 1 since they
  were last set (section 7.5). A core reset between the two executions sets
  CORE_RESET again and clears its mark, so the replayed write cannot clear
  it, and software learns of that reset at its next read;
- a read returns the data of its last execution. A mark set by the first
  execution belongs to a flag that the last execution also returns as 1,
  unless the flag was set again in between, which clears the mark.


11. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. table:: Meeting requests

   +------------------------------------+--------------------------------------------------------------------+
   | Requests                           | Outcome                                                            |
   +====================================+====================================================================+
   | W1C write and a setting of the     | The flag stays 1 and its mark is cleared.                          |
   | same flag in one cycle             |                                                                    |
   +------------------------------------+--------------------------------------------------------------------+
   | UPDATE pending and a queued        | The copy is made first. The candidate starts at the earliest in    |
   | candidate ready to start           | the next cycle, on the new settings.                               |
   +------------------------------------+--------------------------------------------------------------------+
   | UPDATE write and a candidate start | The start wins. The candidate runs on the old settings and the     |
   | in one clk cycle                   | copy is made when it ends. Seen from the register port the order   |
   |                                    | is free, and either way the candidate runs on one whole set.       |
   +------------------------------------+--------------------------------------------------------------------+
   | Setting write while UPDATE is      | Refused, REFUSED_PENDING set. UPDATE is still pending in the cycle |
   | pending, the copy cycle included   | of the copy.                                                       |
   +------------------------------------+--------------------------------------------------------------------+
   | TEMPLATE write and a candidate     | They cannot meet. A start needs ENABLE = 1, and an accepted        |
   | start                              | TEMPLATE write needs ENABLE = 0 and IDLE = 1, both taken from one  |
   |                                    | register state.                                                    |
   +------------------------------------+--------------------------------------------------------------------+
   | ENABLE cleared during a candidate  | The candidate finishes and sends its record. Queued candidates     |
   |                                    | stay queued until ENABLE is set again.                             |
   +------------------------------------+--------------------------------------------------------------------+
   | Start beats of two channels        | The stream takes one beat a cycle, so they never meet in one       |
   |                                    | cycle. A start beat inside another channel's window discards that  |
   |                                    | window. A start beat waiting for a FULL buffer holds back every    |
   |                                    | beat behind it.                                                    |
   +------------------------------------+--------------------------------------------------------------------+
   | Buffer release and a waiting start | The beat is written after the release. s_ready rises one clk cycle |
   |                                    | after the release.                                                 |
   | beat                               |                                                                    |
   +------------------------------------+--------------------------------------------------------------------+
   | Window completion and a candidate  | Both take place. The queue keeps the order of completion.          |
   | start in one cycle                 |                                                                    |
   +------------------------------------+--------------------------------------------------------------------+
   | FIFO full at the end of a grid     | The candidate waits, still running (IDLE = 0), until a record is   |
   | scan                               | taken. No record is lost and the next candidate does not start.    |
   |                                    | Its buffer was released in pass 39, so loading goes on.            |
   |                                    | A candidate of a masked channel does not wait (section 7.6).       |
   +------------------------------------+--------------------------------------------------------------------+
   | CHMASK write and a candidate's end | The end takes the CHMASK bit of the clk cycle before it, so an end |
   |                                    | in the cycle after the write still takes the old value (section    |
   |                                    | 7.6).                                                              |
   +------------------------------------+--------------------------------------------------------------------+
   | Record taken and record pushed in  | Both take place.                                                   |
   | one cycle                          |                                                                    |
   +------------------------------------+--------------------------------------------------------------------+
   | Register reset and a candidate     | The order is free. Either the candidate started and is abandoned   |
   | start in one cycle                 | (ABANDONED counts it and its window is lost) or it stays queued.   |
   +------------------------------------+--------------------------------------------------------------------+
   | Register request and either reset  | Carried out once after both domains leave reset, and possibly also |
   |                                    | once before the reset (section 10.4).                              |
   +------------------------------------+--------------------------------------------------------------------+

