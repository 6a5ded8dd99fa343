=======================
Netlists of release 1.2
=======================

Release 1.2 adds the REVISION field of the ID register, bits [15:8], which
reads 0 in this release. Each of its eight bits is an instance of
``revision_bit`` that synthesis keeps as a tie cell of its own, so that a
metal fix can change one bit. Synthesis also writes the netlist flat with
the hierarchical names kept. The synthesized netlists of both levels were
proved equal to the released ones, and ``make netlist-check`` now holds
their SHA-256 sums. The proofs were run once and are not part of CI.

The 1.2 netlists were not rebuilt for this record. Their sums were the same
before the first run and after the last.


1. Released netlists
====================

Release 1.1 (commit ``cdbd16e``) was checked out in a worktree outside the
checkout, with a build folder of its own, and built there by these
commands::

   make view
   make synth LEVEL=leine_acq THREADS=4
   make synth LEVEL=leine_acq8 THREADS=4

Its build folder is written ``<1.1 build>`` below. The two synthesis runs
went side by side and took 9.1 s and 14.8 s. The
long-life view came out equal, file for file, to the one that the 1.2
netlists were built from, and both builds carry the same generator line.
The six-lane netlist matched the sum of release 1.0::

   $ cd <1.1 build>/leine_acq/synth && sha256sum --strict -c <checkout>/runs/leine_acq_1.0_netlist.sha256
   leine_acq.v: OK

It therefore stands for the netlists of both releases. No sum of the
eight-lane 1.1 netlist was recorded at the release, so that netlist rests
on this rebuild alone (``c0df78b3...``).

The table below compares the netlists by synthesis's own summary. Area is
in um2. Each 1.2 netlist has 24 more tie-low cells, one for each revision
bit and one for each of the 16 bits of ``scan_out``. In 1.1 those bits
were 16 buffers of one shared tie-low cell.

.. table:: Synthesized netlists

   ==========  =======  =======  =========  =========  =========
   Level       Release  Cells    Registers  Area       Tie cells
   ==========  =======  =======  =========  =========  =========
   leine_acq   1.0/1.1  87,647   11,011     2,858,236  2
   leine_acq   1.2      87,518   11,011     2,855,178  26
   leine_acq8  1.1      107,507  12,993     3,125,521  2
   leine_acq8  1.2      108,098  12,993     3,133,143  26
   ==========  =======  =======  =========  =========  =========

The register names are the same in both releases of each level.


2. Proofs
=========

``make netlist-proof`` proves the level's netlist against the one named
by ``RELEASED_NETLIST``. It pairs the registers one to one by name,
compares them from the first cycle with ``clk`` and ``reg_clk`` as clocks,
and compares the SRAM macros as boxes at their pins. It reads the slow
Liberty files of the long-life view and runs on four threads, in
``build/<level>/equiv/released``. Only exit status 0 passes. The runs were::

   make netlist-proof LEVEL=leine_acq  RELEASED_NETLIST=<1.1 build>/leine_acq/synth/leine_acq.v
   make netlist-proof LEVEL=leine_acq8 RELEASED_NETLIST=<1.1 build>/leine_acq8/synth/leine_acq.v

Both ended with exit status 0 and the same verdict line::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming boxes, compared at their pins alone: 12; the control rule is a best-effort guard, no clock-crossing sign-off

The checker's reports give the figures below. The paired registers
include the clock gates (11 and 13). No register was left unpaired, no
instance was dropped on either side, and no load-only cell was let off.

.. table:: Proof figures

   ==========  ==============  ================  =======  ========  ========  ===========  ========
   Level       Compare points  Paired registers  Outputs  Box pins  Checker   make         Memory
                                                                    wall (s)  wall (s)     (MB)
   ==========  ==============  ================  =======  ========  ========  ===========  ========
   leine_acq   36,909          11,022            115      3,728     2.0       2.1          541
   leine_acq8  42,861          13,006            115      3,728     3.0       3.1          627
   ==========  ==============  ================  =======  ========  ========  ===========  ========


3. Netlist sums
===============

``make netlist-check`` compares the sum of the level's netlist, taken in
its synthesis folder, with runs/LEVEL_1.2_netlist.sha256. The two files
hold these lines::

   89c9017569028f823cbb9bf433a2a39823286edfd3339f0dd19c620b5f0759eb  leine_acq.v
   caf94254470b83bbd747b65335a4836aa9ec5819032bec09b848bda5befe5262  leine_acq.v

``make netlist-check LEVEL=leine_acq`` and ``LEVEL=leine_acq8`` each
printed ``leine_acq.v: OK`` and ended with exit status 0. The sum of
release 1.0 stays in runs/leine_acq_1.0_netlist.sha256 as its record, and
no target reads it now.


4. Seen to fail
===============

A copy of the six-lane 1.2 netlist was made in a scratch folder, with one
gate changed. Instance ``_077605_``, a NAND2 of ``u_reg_bridge.acc_addr[0]``
and ``acc_addr[1]``, became a NOR2 on the same pins. ``make netlist-check``
was pointed at the copy through ``SYNTH_DIR`` and ``NETLIST`` and failed::

   leine_acq.v: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   make: *** [Makefile:116: netlist-check] Error 1

``make netlist-proof`` was then given the copy as ``NETLIST``, the six-lane
1.0 netlist as ``RELEASED_NETLIST`` and a work folder in the scratch
folder. It failed after 4.6 s. The checker found 220 compare points that
differ, of which the 16 it listed were data inputs of
``u_reg_bridge.rdata_hold``. It named the changed instance as the suspect
and ended::

   Verdict: NOT-EQUIVALENT (exit 1)
   make: *** [Makefile:122: netlist-proof] Error 1


5. Not checked
==============

The proofs were run once, on the netlists above, and are not part of CI.
They cover the synthesized netlists only. No 1.2 layout was built or
compared here. Clock-domain crossings are not signed off by these proofs,
since the checker guards against pulses on a best-effort basis only. A
metal fix of the revision field was not tried.
