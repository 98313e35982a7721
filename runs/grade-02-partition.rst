grade-02 the grade's partition at 7.69 ns
=========================================

``make grade-fe-all`` (8 threads for synthesis and layout) builds the partition in
``build/frame_engine_130mhz`` from synthesis through scan, placement, clock tree, routing, fill,
GDS and the three timing views, with ``CORE_PERIOD=7.69`` in every stage's constraints and each
strip's capture flops placed under their macro's data pins before global placement (552 flops in 9
strips; specification, section 130 MHz grade (release 3.0)). Layout from synthesis to GDS took under
two minutes.

Sign-off
--------

``signoff run signoff/frame_engine_130mhz.toml -j 6 --record``: SIGNOFF PASS, 28 checks passed
(frozen, rebuilt, levels, goals, faults and record not applicable), in about 8 minutes. The bench
passes at 7.69 ns through the top's bench (``+period_ns=7.69``), equivalence decides every register
(``equiv`` 6 of 6, ``rtl`` 6 of 6), and the decks pass (the kit's extra rules left out above 10,000
cells, as for every partition run; they run on their own). Figures::

    bench_cycles_per_burst=264 bench_verdict_latency=315 synth_cells=17666 cell_area_um2=4.7851e+05
    wire_length_um=2.0449e+06 power_mw=8.8019 period_ns=7.69 setup_slack_ns=0 hold_slack_ns=0.017674

``signoff run signoff/frame_engine_130mhz.toml --release -j 4`` on the same GDS: SIGNOFF PASS, 29
checks passed (``record`` 16 of 16 against the figures above), 10 minutes beside other runs.

``make decks-extra-frame_engine_130mhz`` (2 jobs): the kit's decks with the extra rules, drc 3 of 3
items passed (1,875 s) and lvs 10 of 10 (382 s), no marker; the verdict reads PARTIAL since the run
holds the decks alone.

Against release 2.0's partition
-------------------------------

Release 2.0's partition is that of runs fe-08 and signoff-clean-05 (signed off at 8.47 ns); its
slack at 7.69 ns is that of run grade-01. Worst slack by path class, partition alone, from
``scripts/path_classes.tcl`` on each sign-off run's netlist and SPEF, in ns (release 2.0 at 7.69 /
grade):

================================  ================  ===============  ===============  ===============
Class                             func setup slow   func setup fast  func hold slow   func hold fast
================================  ================  ===============  ===============  ===============
frame-store row bus               -0.1516 / 0.2244  2.5455 / 2.5124  0.2204 / 0.1705  0.0431 / 0.0234
least-reliable search             0.8991 / 1.5712   5.0440 / 3.1102  0.3681 / 0.3395  0.1113 / 0.0981
pattern-test XOR trees            1.9472 / 2.1259   5.3547 / 5.4365  0.4517 / 0.4876  0.1488 / 0.1650
combiner sums                     0.9194 / 1.1885   2.8099 / 2.7900  0.3058 / 0.2141  0.0859 / 0.0177
synchronizers and port registers  1.1445 / 1.0101   2.7014 / 2.6168  0.3984 / 0.2941  0.1280 / 0.0975
scan (lockup latches)             0 / 0             0 / 0            0.1590 / 0.2287  0.0764 / 0.0572
other                             1.0242 / 1.4826   2.6913 / 2.7873  0.2875 / 0.2501  0.0673 / 0.0660
================================  ================  ===============  ===============  ===============

In ``shift`` (50 ns) every class has over 20 ns of setup, and hold equals ``func``'s. The worst hold,
+0.0177 ns at the fast corner, is a scan link, ``u_write_queue.entries[3].word[36]`` into the scan
input of ``u_combiner.carry_banks[4].bank[26]``; release 2.0's was +0.0431 ns on another link. Both
meet; the grade's is thinner, and the flat timing of both levels in run grade-03 judges it again.

=======================================  ===================  ===================
Figure                                   Release 2.0          Grade
=======================================  ===================  ===================
period                                   8.47 ns              7.69 ns
edge-triggered setup, func slow          +0.6050 ns           +0.2244 ns (at 7.69)
worst hold (fast)                        +0.0431 ns           +0.0177 ns
clock latency, sign-off (slow, mean)     2.376 ns             2.061 ns
clock skew, sign-off                     0.319 ns             0.282 ns
tree stage latency, slow, min to max     2.238 to 2.460 ns    2.035 to 2.299 ns
capture gate lead on its macro           0.066 to 0.150 ns    0.051 to 0.146 ns
cells synthesized                        17,385               17,666
cells placed (routed)                    23,932               24,299
cell area                                475,665 um2          478,510 um2
wire length                              2,086 mm             2,045 mm
power, workload                          7.94 mW              8.80 mW
static IR drop (sign-off)                0.048 %              0.031 %
global route, edges over capacity        31                   24 (25 tracks)
bench, cycles a burst / latency          263 / 315            264 / 315
=======================================  ===================  ===================

The bench counts one cycle more a burst at 7.69 ns than at 8.47 ns, within the 288 allowed: the
frame link keeps its 10 ns clock, so bursts reach the faster core in a different phase. Synthesis
at 7.69 ns gave 281 more cells. The partition's global route leaves 24 edges over the router's
adjusted capacity (31 in release 2.0), and detailed routing ends with no marker.
