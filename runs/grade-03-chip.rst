grade-03 the grade chip at 7.69 ns
==================================

``make grade-final`` (8 threads for synthesis and layout) builds the top in
``build/goslarite_chip_130mhz`` from the grade's RTL copy (release 1.1's patches, then
``eco/grade-130mhz``: a third synchronizer stage on the four crossings into ``core_clk``), synthesized
at 7.69 ns, on release 2.0's outline, pad ring and bond pad cell, on the grade's partition (run
grade-02) and its views. The stages are release 2.0's but for the global route stage, which keeps the
incremental route of the repaired netlist. Synthesis to GDS took 3 min 21 s.

Layouts before this one
-----------------------

Two earlier layouts of the grade top were made and judged, each replaced for a cause:

========================================  ==================================================================
Layout                                    What it showed and what changed
========================================  ==================================================================
release 1.1's RTL, whole global route     timing met (``--only slack,clocks,electrical,sdc``: pass); global
after the repairs, as release 2.0         route 78 edges over capacity, 71 of them pairs of nets in single
                                          TopMetal1 tracks between straps north of the partition, against 4
                                          from the first route and 10 from the incremental route of the
                                          repairs. The grade keeps the incremental route.
release 1.1's RTL, incremental route      SIGNOFF PASS, 30 checks (with ``--record``, a record since
                                          replaced); own checks all pass (flat hold +0.0177 ns, clock
                                          report 0.464 ns, IR split VSS 1.12 %). Its synchronizer MTBF
                                          at 7.69 ns (3.1e7 years at 1.08 V, 7.1e4 with one rail 3 % low)
                                          led to the third stages; the layout was built again from the
                                          patched RTL.
========================================  ==================================================================

The first sign-off run of the patched layout failed only ``crossings``: release 2.0's entry for the
flop that ends each top chain segment before the partition's scan input matched nothing, since the
grade's segments end on ``core_clk`` flops there. The grade's configuration leaves it out.

Sign-off
--------

``signoff run signoff/goslarite_chip_130mhz.toml -j 8 --record``: SIGNOFF PASS, 30 checks passed
(frozen, rebuilt, faults and record not applicable), 25 minutes beside other runs. The bench passes
at 7.69 ns (17 of 17 items), ``equiv`` and ``rtl`` decide every register (6 of 6, 7 of 7),
``crossings`` passes with the third stages declared (14 of 14), and ``levels`` finds the partition's
own run of the same GDS. Figures::

    bench_cycles_per_burst=263 bench_verdict_latency=315 synth_cells=14882 cell_area_um2=4.0145e+05
    wire_length_um=1.6513e+06 power_mw=47.012 period_ns=7.69 setup_slack_ns=0 hold_slack_ns=0.088332

Release run
-----------

``signoff run signoff/goslarite_chip_130mhz.toml --release -j 6`` on the same GDS: SIGNOFF PASS, 31
checks passed (``record`` 17 of 17 against the figures above; frozen, rebuilt and faults not
applicable), 22 minutes beside other runs; its drc (main rules and density) took 1,366 s.

``make decks-extra-goslarite_chip_130mhz`` (2 jobs): the kit's decks with the extra rules, drc 3 of 3
items passed (2,435 s) and lvs 26 of 26 (1,186 s), no marker, in 40 minutes; the verdict reads PARTIAL
since the run holds the decks alone.

Against release 2.0
-------------------

Release 2.0 is signed off at 8.47 ns (run rev2-02), the grade at 7.69 ns. Worst slack by path class,
flat across both levels (``make grade-path-classes``; release 2.0's layouts at 7.69 ns from run
grade-01), in ns, release 2.0 at 7.69 / grade:

================================  ================  ===============  ===============  ===============
Class                             func setup slow   func setup fast  func hold slow   func hold fast
================================  ================  ===============  ===============  ===============
frame-store row bus               -0.1516 / 0.2244  2.5321 / 2.5744  0.2204 / 0.1705  0.0431 / 0.0234
least-reliable search             0.8991 / 1.5712   5.0440 / 2.7994  0.3681 / 0.3395  0.1113 / 0.0981
pattern-test XOR trees            1.9472 / 2.1259   5.3547 / 5.4365  0.4517 / 0.4876  0.1488 / 0.1650
combiner sums                     0.7976 / 0.6024   2.4962 / 2.4792  0.3058 / 0.2141  0.0859 / 0.0177
search and match                  0.1437 / 0.4918   2.5948 / 2.5772  0.3518 / 0.3876  0.1044 / 0.1062
synchronizers and port registers  0.5392 / 0.5135   1.2375 / 1.2399  0.4712 / 0.3811  0.1560 / 0.1083
scan (lockup latches)             0 / 0             0 / 0            1.2694 / 1.1272  0.5628 / 0.4365
other                             0.6970 / 1.0374   3.1118 / 2.9102  0.2875 / 0.2501  0.0673 / 0.0660
================================  ================  ===============  ===============  ===============

In ``shift`` (50 ns) the setup slack of every class is over 1.6 ns and hold equals ``func``'s. A lockup
latch's setup reads 0 where it borrows. The combiner's worst setup at the slow corner is a scan input
behind a lockup latch, and the worst hold of both levels, +0.0177 ns at the fast corner, is a scan link
inside the partition (run grade-02).

=============================================  =====================  =====================
Figure                                         Release 2.0 (8.47 ns)  Grade (7.69 ns)
=============================================  =====================  =====================
edge-triggered setup margin, top func          +0.539 ns              +0.492 ns
edge-triggered setup margin, top shift         +1.747 ns              +1.687 ns
edge-triggered setup margin, partition         +0.605 ns              +0.224 ns
worst hold, top, fast (sign-off)               +0.104 ns              +0.088 ns
worst hold, top, slow and typical (sign-off)   +0.352, +0.196 ns      +0.381, +0.199 ns
flat timing hold, both levels                  +0.043 ns              +0.018 ns
mean core_clk arrival, slow (sign-off)         4.442 ns               4.046 ns
clock skew, all registers (sign-off)           1.453 ns               1.335 ns
flat clock report, both levels                 0.459 ns               0.480 ns (margin 0.020)
tree stage latency, top, slow, min to max      3.148 to 6.721 ns      3.323 to 6.331 ns
cells synthesized at the top                   14,890                 14,882
cells placed at the top (routed)               20,396                 20,439
registers at the top                           3,865                  3,875
cell area at the top                           404,341 um2            401,451 um2
wire length at the top                         1,639 mm               1,651 mm
power, workload, top                           44.33 mW               47.01 mW
static IR drop (sign-off, worst rail)          0.592 % (VSS)          0.570 %
IR-drop split, top plus partition (own check)  0.64 % (VSS)           0.595 % (VDD)
current density, worst item                    30.7 % (top)           38.7 % (top)
global route, edges over capacity              13                     11, each by one track
utilization of the free L                      51.74 %                51.73 %
mutants, top                                   29 of 30, 19 of 20     28 of 30, 19 of 20
bench, cycles a burst / latency                263 / 315              263 / 315
=============================================  =====================  =====================

The 11 edges over capacity: 8 in the channel above the partition's north pins, 2 on TopMetal1 along
the lower tag SRAM's south edge and 1 beside its north-west corner; detailed routing ends with no
marker. The
worst current density item is a Metal1 rail segment in the west leg at (771.8, 1811.1) um. The mutant
that the grade's draw leaves alive, the core reset synchronizer's first stage stuck at 1, is caught by
the unit bench ``tb/unit/clock_reset_tb.sv`` (``tb/README.rst``, section Mutants).

Own checks
----------

``make grade-checks`` on this sign-off run and the partition's (run grade-02), 13 minutes with 4
threads beside other runs, all pass:

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
utilization of the free L                   51.73 %, -0.27 points from 52 % (1 point allowed)
current density                             partition 16.5 %, top 38.7 % of the limit at worst
IR-drop split                               worst rail VDD 0.595 % against 2 + 1 %
flat timing, both levels, 7.69 ns           setup met in every mode and corner, worst hold
                                            +0.0177 ns (func, fast)
flat clock report                           partition alone 0.151 ns; both levels 0.480 ns from the
                                            mean (0.5 ns allowed, margin 0.020 ns), at
                                            ``u_spi_regs.read_data[19]``
setup margin, edge-triggered                top func +0.4918 ns (search, ``compare_address[0]`` into
                                            ``even_state_d[0]``), shift +1.6871 ns; partition func
                                            +0.2244 ns (row path)
scan shift at 20 MHz                        4 chains of 1,139 flops in the partition; 4 chains of
                                            2,107 to 2,108 flops through 8,431 flops of both levels,
                                            64 bits intact
four-state reset check                      RTL, partition and chip: no unknown control output
synchronizer MTBF (``make check-mtbf``)     resolution times agree with both sign-off runs' timing;
                                            chip 2.4e14 years at 130 MHz (1.4e10 years for release
                                            2.0 at 118 MHz), aim 1e6
==========================================  ==========================================================

Other checks
------------

* ``make grade-pad-ring-room`` on the final GDS: limits met, every opening 25.735 um from the seal ring
  and 12.140 um from the nearest Activ, as in release 2.0.
* ``make grade-bonding-check``: the integration notes' bonding table of release 2.0 holds the grade's
  bond pads.
* ``make grade-check-floorplan``: 14 of 14 floorplan targets met on the placed design.
* ``make handoff-frame_engine_130mhz handoff-goslarite_chip_130mhz``: all eleven views of each level.
