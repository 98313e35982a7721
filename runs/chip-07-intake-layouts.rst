chip-07 the six chips laid out again with the ingress mend
==========================================================

The ingress mend of commit 32199c1 (run intake-01) lies in ``rtl/ingress.sv``, which the frozen chip and
every release share, so each chip was laid out again from it: the frozen top and the release 2.0, 3.0 and
4.0 chips by their own flows, release 1.0's ECO chip by its ECO on the new frozen top, and release 1.1 by
its metal-only change on the new ECO chip. The two partitions do not hold the ingress. Both were built again
on this machine and their routed DEFs equal those of run signoff-clean-07 byte for byte (SHA-256
``20b8991b...`` and ``9d9c129a...``), and ``make signoff-frame_engine`` and ``make grade-fe-all`` gave
SIGNOFF PASS on them again (29 checks each).

Every run used 8 threads for synthesis and layout, 4 for equivalence and 5 or 6 sign-off jobs, three
sign-off runs side by side, in the working checkout at commit 94f1f4c. Each chip's sign-off ran with
``--record``, which wrote its figures into ``runs/signoff.csv`` in place of the earlier layout's, so the
``record`` check reads N/A in these runs.

First layout of the frozen top
------------------------------

The first sign-off of the new frozen top failed four checks. Two of the failures had causes in the layout or
the configuration:

- ``clocks``: slew 238.69 ps at ``scan_lockup_0_in/GATE_N`` against 150 ps at the typical corner, in both
  modes. The tree stage's branch balance had tapped the latch's clock from a buffer
  (``clkbuf_tap_18201`` at 659, 1667 um) 1.2 mm from the latch (435, 491 um). The frozen top's tree
  stage now takes release 2.0's latch steps (commit 94f1f4c). A latch more than 200 um from its tap, or
  off the mean, moves beside the tap, and a latch that is then early gets small delay buffers. Seven
  latches moved. Beside its tap ``scan_lockup_0_in`` came 0.394 ns early, and eight delay buffers brought
  every latch within 0.1 ns of the mean (worst -0.054 ns).
- ``crossings``: the entry from the SPI shift register to the partition's scan inputs matched nothing.
  The chains' last top flops are now SPI ``hold_data`` flops, which the qualified SPI entry took. A
  rebuild of commit b69d1e2, from before the mend, on this machine fails the same way, so the stitching
  order moved with the machine and not with the mend: that rebuild's routed DEF differs from the one that
  run signoff-clean-07 built at the same commit, while the partitions' DEFs are equal. The entry now takes
  whichever flop the stitching puts last, as release 2.0's does, and stands first.

The other two failures came from running the top's sign-off before the partition's. ``levels`` failed
because no run of the partition's own had judged its GDS. ``drc`` then checked inside the partition and
counted 9,216 off-grid ``metal1_pin`` shapes inside the kit's 512 x 64 SRAM (``RM_IHPSG13_1P_BLDRV``).
After the partitions' own runs both passed. ``record`` failed on the figures of the earlier layout
(excepted endpoints 5,063 against 5,035).

Release 1.1's spare mapping then stopped: its change tapped ``u_search.new_tag[33]``, which release
1.0's change on the new layout already loads with a spare NOR2 and which the scan chain now also loads,
so the register would have driven 9 loads against the limit of 8. A gate of the change whose function a
net of the chip already computes, with a load to spare, now reads that net, and gates that only fed it are
left out (commit 94f1f4c). Release 1.0's change decodes type 24 from the new tag already. Three gates read
its nets (``new24_low_b``, ``new24_n``, ``even_old24_low_b``), and 21 spares are used where 27 were.

Sign-off
--------

=========================  ======  ========  ==========  ============  ===========  ==========  ============
Chip                       Checks  Verdict   Hold (ns)   Synthesized   Cell area    Power       Mutants
                                                         top cells     (um2)        (mW)        (top)
=========================  ======  ========  ==========  ============  ===========  ==========  ============
frozen top                 30      PASS      +0.1187     14,765        398,693      44.15       29/30, 19/20
release 1.0 (ECO chip)     31      PASS      +0.1188     14,860        400,264      44.11       29/30, 19/20
release 1.1                31      PASS      +0.1188     14,848        400,264      44.18       29/30, 19/20
release 2.0                30      PASS      +0.1199     14,896        403,216      44.01       29/30, 19/20
release 3.0 (7.69 ns)      30      PASS      +0.1051     14,904        404,241      46.75       28/30, 19/20
release 4.0 (7.69 ns)      30      PASS      +0.1124     14,894        401,639      47.26       29/30, 19/20
=========================  ======  ========  ==========  ============  ===========  ==========  ============

Each run passed ``lock``, ``design``, ``bench`` (263 cycles a burst, 315 of latency), ``equiv``, ``rtl``,
``crossings``, ``slack``, ``clocks``, ``drc``, ``lvs``, ``levels`` and the rest, with ``record`` N/A as
above. Release 1.0's ECO changes 145 cells (104 added, 25 removed, 16 resized, none moved) against its bound
of 603 (139 on the earlier layout). Release 1.1 adds, removes, resizes and moves no cell, its metal-only
layout reroutes 63 nets with no router marker, and the base layers equal release 1.0's (``gds_metal``:
no difference in 26 layers). Its new paths have setup +2.478 ns and hold +0.373 ns. Release 4.0's bench
runs the release's testbench (``rtl_simulation_s`` 27.7 s against 40 s).

``signoff run --release`` on each chip, two runs side by side with 5 jobs, into folders of their own, gave
SIGNOFF PASS on all six: 31 checks on the frozen top, 32 on releases 1.0 and 1.1, and 31 on releases 2.0,
3.0 and 4.0, ``record`` passing against the figures just recorded. No release run of the partitions was
made in this work; theirs are those of runs fe-08 and grade-02.

A few lines of the frozen top's run::

    PASS  crossings    15 of 15 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 406 s
    N/A   record       figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS goslarite_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
----------

=========================  ============  ===============  ============  ===========  ============  ==========
Chip                       Utilization   Worst rail drop  Current       Flat clock   Setup margin  Scan flops
                                         (both levels)    density       report       (top, func)   (top)
=========================  ============  ===============  ============  ===========  ============  ==========
frozen top                 51.40 %       VDD 0.430 %      61.2 %        0.409 ns     +0.5916 ns    8,408
release 1.0                51.50 %       VDD 0.431 %      61.3 %        0.420 ns     +0.5916 ns    8,422
release 1.1                51.50 %       VDD 0.433 %      61.6 %        0.417 ns     +0.5916 ns    8,422
release 2.0                51.67 %       VDD 0.487 %      29.9 %        0.477 ns     +0.5365 ns    8,422
release 3.0                51.90 %       VDD 0.582 %      32.7 %        0.488 ns     +0.5142 ns    8,432
release 4.0                51.75 %       VDD 0.548 %      29.5 %        0.392 ns     +0.0999 ns    8,462
=========================  ============  ===============  ============  ===========  ============  ==========

Flat timing meets setup on every chip, with a worst hold of +0.0431 ns (partition of 8.47 ns) and +0.0177
ns (the grade's partition), both inside the partitions and unchanged. The flat clock report's margins to
its 0.5 ns bar are 0.091 ns (frozen), 0.023 ns (release 2.0) and 0.012 ns (release 3.0, against 0.020 ns
on its earlier layout). Every reset check finds no unknown control output. The partitions' setup margins
are unchanged: +0.605 ns at 8.47 ns and +0.2244 ns at 7.69 ns. Release 4.0's top setup margin is
+0.0999 ns, on ``frame_start`` into its capture flop (+0.1263 ns on ``frame_data[2]`` before), within the
frame link's budget. ``make rev4-msg-stop`` finds up to 5 nibbles after ``msg_ready`` falls at the slow
corner (``D`` 7.480 ns, the FPGA's loop below 13.889 ns) and 4 at the fast, and its case with a promise of
4 fails as it must.

``make grade-checks`` ended with ``make check-mtbf``, which failed on release 4.0's new timing ("frame
link to core, write pointer: resolution 20.0323 ns for release 4.0, timing gives 20.0577 ns"). ``scripts/mtbf.py --write-timing`` wrote the table's
resolution times from the new sign-off timing (commit cd6d970): release 4.0 has 1.2e34 and 3.2e6 years at
125 C and -40 C at 130 MHz (4.2e38 and 6.8e6 at 118 MHz), with the same 3 % margin on the regeneration
constants at -40 C. ``make check-mtbf`` and ``make check-mtbf-cases`` then passed.

Global route
------------

============================  ==============  ===========
Chip                          Earlier layout  This layout
============================  ==============  ===========
frozen top (before repair)    40 (chip-06)    143
release 2.0 (final route)     13 (rev2-01)    14
release 3.0 (after repair)    11 (grade-03)   12
release 4.0 (after repair)    93 (rev4-02)    14
============================  ==============  ===========

Edges over the router's adjusted capacity, counted in each layout's congestion report. Detailed routing
ends with no marker on every chip. On the frozen top 93 of the 143 edges lie at the north band's mouth
beside the notch's west corner (x 1200 to 1300 um, y 1700 to 1900 um), on the SPI register file's nets. Two
layouts to global route from the same placement, in a scratch folder, show that the tree stage's latch
steps set the figure: with the earlier tree settings 46 edges (95 after repair), with the latches pulled
beside their taps but no delay buffers 129 (164). The slew miss that the latch steps mend was not mended
another way, and the frozen top's aim of no edge over capacity stays unmet.

``make handoff`` on these databases built the views of all eight levels in 62 s with 4 threads.

What was not run
----------------

- The kit's extra DRC rules on the new chips other than release 4.0's; their figures in the README are the
  earlier layouts'. On release 4.0's chip ``make decks-extra-goslarite_chip_rev4 SIGNOFF_JOBS=2`` found no
  marker (``drc`` 3 of 3, ``lvs`` 26 of 26, 2,373 s), with the partition a black box.
- A clean ``make signoff`` from a fresh clone. The runs above are of the working checkout, whose build
  folder was empty when the partitions were first built on this machine.
- The first stages' slews and clock-to-output in the MTBF table were not measured again.
