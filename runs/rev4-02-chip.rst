rev4-02 the release 4.0 chip at 7.69 ns
=======================================

``make rev4-final`` (8 threads for synthesis and layout) builds the top in ``build/goslarite_chip_rev4``
from release 4.0's RTL copy (release 3.0's patches, then ``eco/release-4.0``), synthesized at 7.69 ns,
on release 2.0's outline, pad ring and bond pad cell and on the 130 MHz grade's partition as built and
signed off (run grade-02) and its views. The stages are the grade's, with two additions: each
synchronizer's stages are placed side by side after global placement
(``flow/goslarite_chip/sync_place.tcl``: 16 chains of four stages, 8 of three and 1 of two, found by
query from every flop named ``stage1`` in a synchronizer along the outputs that drive one data input
alone), and the tree stage keeps one delay buffer more in front of the partition's clock pin than its
estimate finds best. Synthesis to GDS took about 10 minutes.

The partition
-------------

Every crossing of the chip lies at the top (specification, section Release 4.0): the partition's only
synchronizer, ``u_reset_sync``, takes ``core_rst_n`` from the top's core reset synchronizer, whose last
stage changes on ``core_clk``, and ``reset_sync`` keeps a default of two stages in the release's RTL copy,
so the partition's RTL is unchanged. Sign-off's ``levels`` check finds the grade partition's own
sign-off run of the same GDS, and ``equiv`` decides every register of the top against the release's RTL.

Layouts before this one
-----------------------

======================================  ===================================================================
Layout                                  What it showed and what changed
======================================  ===================================================================
first layout, the tree stage's own      SIGNOFF FAIL on ``crossings`` alone: the release's reset entry with
chain length (6 delay buffers)          three stages named ``rst_n`` without the base entry's modes, so it
                                        matched nothing; the entry now gives ``modes = ["func"]``. Own
                                        checks: flat clock report 0.464 ns (margin 0.036 ns), flat hold
                                        +0.0177 ns, setup margin +0.2244 ns (partition). Global route 85
                                        edges over capacity. A study of the grade's clock tree (review
                                        finding G3, below) found the tree stage's estimate of the flat
                                        spread 0.07 to 0.08 ns low against sign-off on release 2.0, the
                                        grade and this layout, and one more delay buffer the best on the
                                        sign-off timing of each; the tree stage was run again with one more
                                        (7 delay buffers)
this layout                             SIGNOFF PASS, below
======================================  ===================================================================

Three attempts at the global route overflow were judged on the first layout at global route:

============================================================  ===========================================
Attempt                                                       Edges over capacity
============================================================  ===========================================
first layout as built (stages side by side)                   85
the same RTL, stages not placed side by side                  117
a whole route of the repaired netlist (as release 2.0)        181
the SPI register file held south of the lower tag SRAM by a   487 (the channel to the SPI pads crowds)
group of its own
============================================================  ===========================================

None gave fewer edges, and each was dropped. The layout signed off leaves 93 edges over capacity, each
over by one to three tracks: 54 in the 52 um gap between the lower tag SRAM's east end and the notch
(x 1,200 to 1,260 um, y 1,800 to 1,950 um), where the read nets of the SPI event counters, placed north
of the SRAM, and search nets such as the write pointer cross to the logic south of it, 17 over the SRAM's
middle and 10 at the channel's mouth by the notch. Release 3.0 leaves 11 on the same outline. The RTL
change of 30 flops and its cells moved the global placement, and the congestion follows the placement
of the SPI register file's logic on both sides of the SRAM. Detailed routing ends with no marker, and
sign-off's routing check passes. The aim of at most 11 edges is not met and stays listed in
``signoff/pending``.

Sign-off
--------

``signoff run signoff/goslarite_chip_rev4.toml -j 8 --record``: SIGNOFF PASS, 30 checks passed (frozen,
rebuilt, faults and record not applicable), 21 minutes. The bench passes at 7.69 ns (17 of 17 items),
``equiv`` and ``rtl`` decide every register (6 of 6, 7 of 7), ``crossings`` passes with the stages
declared (14 of 14) and ``levels`` finds the partition's own run. Figures::

    bench_cycles_per_burst=263 bench_verdict_latency=315 synth_cells=14910 cell_area_um2=4.0524e+05
    wire_length_um=1.6481e+06 power_mw=47.178 period_ns=7.69 setup_slack_ns=0 hold_slack_ns=0.12278

``signoff run signoff/goslarite_chip_rev4.toml --release -j 6`` on the same GDS: SIGNOFF PASS, 31 checks
passed (``record`` 17 of 17 against the figures above).

The bench of this run is the locked testbench with release 1.1's patches; release 4.0's testbench patch
came later (run rev4-03).

Resolution times
----------------

Each crossing's resolution time at the slow corner, 125 C: the sum of the setup slacks of its
stage-to-stage paths, worst bit, from the sign-off timing (``python3 scripts/mtbf.py --check-timing``),
in ns:

=========================================  ========================  ========================
Crossing                                   Release 3.0 (stages)      Release 4.0 (stages)
=========================================  ========================  ========================
input FIFO write pointer                   13.404 (3)                20.032 (4)
input FIFO read pointer                    8.945 (2)                 26.844 (4)
output queue write pointer                 8.967 (2)                 17.946 (3)
output queue read pointer                  13.398 (3)                20.141 (4)
``msg_ready``                              8.985 (2)                 26.912 (4)
core reset state for ``frame_ready``       8.769 (2)                 17.913 (3)
SPI request                                13.430 (3)                20.211 (4)
``spi_cs_n``                               13.475 (3)                20.266 (4)
SPI acknowledge                            47.783 (2)                47.796 (2)
release of ``link_reset``                  8.999 (2)                 17.985 (3)
release of ``rst_n``, ``core_clk``         6.665 (2)                 13.406 (3)
=========================================  ========================  ========================

A ``core_clk`` stage gives 6.66 to 6.76 ns of its 7.69 ns and a ``frame_clk`` stage 8.94 to 8.99 ns of
10 ns, as in release 3.0: the stages placed side by side leave the wire between them short, and the rest
of the period goes to the clock to output, the setup time, the 3 % uncertainty and the derates. The
MTBF that follows is in run rev4-01.

Against release 3.0
-------------------

Worst slack by path class, flat across both levels (``make rev4-path-classes``; release 3.0 from run
grade-03), in ns, release 3.0 / release 4.0:

================================  ================  ===============  ===============  ===============
Class                             func setup slow   func setup fast  func hold slow   func hold fast
================================  ================  ===============  ===============  ===============
frame-store row bus               0.2244 / 0.2244   2.5744 / 2.5858  0.1705 / 0.1705  0.0234 / 0.0234
least-reliable search             1.5712 / 1.5712   2.7994 / 2.8033  0.3395 / 0.3395  0.0981 / 0.0981
pattern-test XOR trees            2.1259 / 2.1259   5.4365 / 5.4365  0.4876 / 0.4876  0.1650 / 0.1650
combiner sums                     0.6024 / 0.6130   2.4792 / 2.4831  0.2141 / 0.2141  0.0177 / 0.0177
search and match                  0.4918 / 0.3202   2.5772 / 2.5106  0.3876 / 0.3709  0.1062 / 0.1260
synchronizers and port registers  0.5135 / 0.1263   1.2399 / 1.0754  0.3811 / 0.4175  0.1083 / 0.1600
scan (lockup latches)             0 / 0             0 / 0            1.1272 / 0.9630  0.4365 / 0.3246
other                             1.0374 / 1.0677   2.9102 / 4.8586  0.2501 / 0.2501  0.0660 / 0.0660
================================  ================  ===============  ===============  ===============

In ``shift`` (50 ns) the setup slack of every class is over 1.6 ns and hold equals ``func``'s. The
partition's classes are those of the same partition. The worst setup of the synchronizers and port
registers, +0.1263 ns at the slow corner, is the frame link's input ``frame_data[2]`` into
``u_frame_rx.capture_data[2]``: hold repair at the fast corner put two ``sg13g2_dlygate4sd3_1`` cells on
that input, 0.39 ns more than the grade's ``dlygate4sd3``, ``buf_4`` and ``dlygate4sd1``; the clock
arrives at the capture flop within 0.02 ns of the grade's. It meets the frame link's budget with that
margin.

=============================================  =====================  ======================
Figure                                         Release 3.0            Release 4.0
=============================================  =====================  ======================
edge-triggered setup margin, top func          +0.492 ns              +0.126 ns
edge-triggered setup margin, partition         +0.224 ns              +0.224 ns
worst hold, top, fast (sign-off)               +0.088 ns              +0.123 ns
worst hold, top, slow and typical (sign-off)   +0.381, +0.199 ns      +0.371, +0.217 ns
flat timing hold, both levels                  +0.018 ns              +0.018 ns
mean core_clk arrival, slow (sign-off)         4.046 ns               4.046 ns
clock skew, all registers (sign-off)           1.335 ns               1.295 ns
port skew, core_clk, slow (sign-off)           0.259 ns               0.095 ns
flat clock report, both levels                 0.480 ns (margin       0.389 ns (margin
                                               0.020)                 0.111)
delay buffers before the partition's clock     6                      7
cells synthesized at the top                   14,882                 14,910
registers at the top                           3,875                  3,905
cells placed at the top (routed)               20,439                 20,420
cell area at the top                           401,451 um2            405,244 um2
wire length at the top                         1,651 mm               1,648 mm
power, workload, top                           47.01 mW               47.18 mW
static IR drop (sign-off, worst rail)          0.570 %                0.668 % (VSS)
IR-drop split, top plus partition (own check)  0.595 % (VDD)          0.699 % (VSS)
current density, worst item                    38.7 % (top)           33.5 % (top)
global route, edges over capacity              11                     93
utilization of the free L                      51.73 %                51.96 %
scan flops through both levels                 8,431                  8,461
mutants, top (all, control)                    28 of 30, 19 of 20     28 of 30, 19 of 20
bench, cycles a burst / latency                263 / 315              263 / 315
=============================================  =====================  ======================

Clock spread (review finding G3)
--------------------------------

The grade partition's clock insertion is 0.315 ns lower than release 2.0's (mean over its 4,565 sinks at
the slow corner, 2.061 against 2.376 ns), in every kind of sink alike (SRAM clock pins 0.300 ns,
capture flops 0.316, falling-edge flops 0.344, other flops 0.309), so the cause lies above the leaves.
Release 2.0's tree was built of inverters and has at its third level a ``sg13g2_buf_2``
(``clkbuf_leaf_1_core_clk``) driving four subtrees up to 520 um away, 147 fF, 0.50 ns, whose slow edge
also slows the next level by 0.2 ns: 0.286 and 0.203 ns of the difference. The grade's tree, of buffers,
has no such cell. The wire from the pin to the root (0.051 ns more in the grade) and the first two
levels (0.141 ns more) take back part of it. Neither the shorter period nor the capture flops under the
SRAMs cause it: tree stages run again on both partitions' placements at both periods, with and without
the capture placement, gave latencies that swing by about 0.3 ns from one placement to the next, and
release 2.0's was the slowest of the eight; with the same fixed set of tree cells both placements gave
about the same insertion. The tree stage's settings were the same in both.

The top balances to the partition from the partition's own routed netlist: ``partition_clock.tcl``
writes the latency of each of its registers by edge (grade: rising 1.965 ns, falling 1.932 ns; release
2.0: 2.302 and 2.288 ns), and the tree stage tries each tap on the clock pin's path with 0 to 12 delay
buffers and keeps the least estimated flat spread. That estimate read 0.07 to 0.08 ns low against the
sign-off timing in all three builds, and one more buffer than the best by the estimate was the best on
the sign-off timing of each; release 4.0 keeps it (``PARTITION_CLOCK_EXTRA_DELAYS=1``). The flat clock
report's worst is now 0.389 ns from the mean at ``u_search.odd_capture[50]`` (a tag SRAM capture flop),
margin 0.111 ns, against release 3.0's 0.020 ns and release 2.0's 0.041 ns. The project's flat clock
report drops the partition-side parasitics of the clock net at the boundary, which reads the partition
about 0.047 ns early; with them the margin would be larger still, so the report errs on the safe side.

Own checks
----------

``make rev4-checks`` on this sign-off run and the grade partition's (run grade-02), all pass:

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
utilization of the free L                   51.96 %, -0.04 points from 52 % (1 point allowed)
current density                             partition 16.5 %, top 33.5 % of the limit at worst
IR-drop split                               worst rail VSS 0.699 % against 2 + 1 %
flat timing, both levels, 7.69 ns           setup met in every mode and corner, worst hold
                                            +0.0177 ns (func, fast; a scan link inside the partition)
flat clock report                           partition alone 0.151 ns; both levels 0.389 ns from the
                                            mean (0.5 ns allowed, margin 0.111 ns)
setup margin, edge-triggered                top func +0.1263 ns (``frame_data[2]``), partition
                                            +0.2244 ns (row path)
scan shift at 20 MHz                        4 chains of 1,139 flops in the partition; 4 chains of
                                            2,115 to 2,116 flops through 8,461 flops of both levels,
                                            64 bits intact
four-state reset check                      RTL, partition and chip: no unknown control output
synchronizer MTBF (``make check-mtbf``)     resolution times agree with the sign-off timing of
                                            releases 2.0, 3.0 and 4.0; release 4.0 meets the aim at
                                            125 C and -40 C (run rev4-01)
``msg_ready`` stop count                    at most 5 nibbles at the slow corner (``D`` 7.545 ns), 4
(``make rev4-msg-stop``)                    at the fast (``D`` 3.173 ns); a promise of 4 fails
==========================================  ==========================================================

Not checked here: the release's own testbench patch and the kit's extra DRC rules (both in run rev4-03).
