chip-06 clock tree balanced for both levels flat
================================================

Commit d42e7bf. The top's tree stage now balances the whole chip as the project's clock report sees
it with both levels flat, which the clean run of commit e0b9f80 failed at 0.627 ns against the
0.5 ns bar, after two earlier attempts (the inverted branch of the tag SRAM input flops in chip-05,
then the same branch balanced on its active edge). RTL, outline, partition and constraints are those
of the clean run; the flow from the tree stage to the sealed GDS took 3 minutes on 8 threads.

Cause
-----

The clean run's flat arrivals (``build/checks/clock_report/goslarite_chip``, func, slow corner) had
three parts:

* The top's registers were bimodal: 1,850 plain registers at 3.9 to 4.1 ns and 1,560 behind clock
  gates at 4.4 to 4.9 ns. The tree builder hangs each clock gate on a leaf and builds a separate tree
  below it, not balanced against the rest: the gate and that tree added 0.78 ns.
* The clock pad's falling edge is 0.6 ns slower than its rising edge (the input pad's Liberty: 0.68 to
  0.81 ns falling, 0.13 to 0.21 ns rising). Every register clocked on the falling edge arrives that
  much later on its active edge, unless its branch is tapped higher up. The partition's 651
  falling-edge flops (its SRAM input flops) sat 0.54 ns after its rising-edge ones, against 0.08 ns
  in its own run.
* The partition's clock pin was delayed to meet the top's boundary registers, which put its
  falling-edge flops at 5.02 to 5.09 ns against a flat mean of 4.46 ns.

Fix in the tree stage
---------------------

``flow/goslarite_chip/flat_balance.tcl``, called from ``cts.tcl`` after the tree builder:

* Each clock gate, each inverter of falling-edge flops, each test clock mux (judged in shift mode,
  where the core tree drives it) and each scan lockup latch (judged on its falling edge, as sign-off
  does for port registers) takes its clock through a buffer of its own (``clkbuf_tap_*``) from the
  net of the core tree's path that brings its registers' mean latency within 0.1 ns of the mean of
  the top's plain registers. The buffer sits at that net's driver, so that the long wire loads the
  buffer and not the tree. Taps slow the tree, so the balance runs in passes against the mean as it
  then stands (3.985, 4.346, 4.315 and 4.317 ns; 46 moves).
* The partition's latencies by clock edge, from the first cell behind its clock pin, are read off its
  routed netlist and SPEF at the slow corner (``partition_clock.tcl``, into
  ``build/goslarite_chip/partition/clock_offsets.tsv``: 3,914 registers on the rising edge at 2.197
  to 2.450 ns, 651 on the falling edge at 2.232 to 2.361 ns). The pin's delay chain is then tried
  from each net of its path and at each length, and the pair with the least estimated flat spread is
  kept: the root buffer's net and five delay buffers, 0.363 ns at worst from an estimated flat mean
  of 4.214 ns. The partition's registers now arrive ahead of the top's, so that its late
  falling-edge flops and the top's registers share one mean.

Results
-------

``make check-clock-report`` on this run's sign-off netlists and SPEFs (the partition's from its
sign-off run fe-08), both levels flat::

    mode   corner           clock        pins   mean ns    min ns    max ns    off ns    bar ns macros macro late
    func   slow_1p08V_125C  core_clk     8123     4.191     3.867     4.571     0.380     0.500     11    +0.204
    func   slow_1p08V_125C  frame_clk     213     1.940     1.565     2.243     0.375     0.500      0    +0.000
    func   typ_1p20V_25C    core_clk     8123     2.641     2.418     2.899     0.259     0.500     11    +0.150
    func   fast_1p32V_m40C  core_clk     8123     1.759     1.594     1.954     0.195     0.500     11    +0.122
    shift  slow_1p08V_125C  core_clk     8418     4.182     3.352     4.571     0.830     1.500     11    +0.213
    PASS clock report: 0 clocks over their bar; tightest: core_clk u_search.even_capture[44]$_DFF_P_/CLK 0.380 ns from the mean, func slow_1p08V_125C, margin 0.120 ns

The first layout of this attempt balanced only the clock gates. Its tap nets bore their buffers'
names, which broke the sign-off's netlist reading (gate-level simulation, parasitics); they are now
``clknet_tap_*``. It also missed sign-off's port skew on
the scan lockup latches (0.555 ns against 0.5, func) and on the message link's flops in shift mode
(1.508 ns against 1.5), because the gates no longer lifted the mean above the latches' falling edge;
the latches and the test clock muxes then joined the balance. A second layout, with the muxes judged
on the registers behind their trees' buffers only, left ``u_msg_tx.nibble[2]`` 1.510 ns early in
shift mode; the muxes are now judged on every register behind them, clock gates included.

``signoff run signoff/goslarite_chip.toml``: SIGNOFF PASS, 31 checks passed (frozen, rebuilt and
faults not applicable), 18 minutes 35 seconds with 10 jobs.

=====================================  ======================  ======================
figure                                 clean run (e0b9f80)     chip-06 (d42e7bf)
=====================================  ======================  ======================
flat clock report, func slow           0.627 ns (FAIL)         0.380 ns (PASS)
top standard cells (routed DEF)        20,184                  20,129
hold buffers inserted, all stages      1,240                   1,143
cell area (sign-off)                   400,447 um2             401,305 um2
power, workload                        43.55 mW                44.20 mW
wire length                            1,601 mm                1,616 mm
worst hold, top, fast corner           +0.115 ns               +0.098 ns
edge-triggered setup margin, top func  +0.221 ns               +0.135 ns
flat timing                            PASS, hold +0.043 ns    PASS, hold +0.043 ns
utilization of the free L              51.51 %                 51.56 %
global route, edges over capacity      32, 52 after repair     40, 66 after repair
=====================================  ======================  ======================

The repair on extracted routes, a step of the detailed-route stage, changed 45 nets (12 in the repair
of limits, 3 and 30 in the two timing repairs), whose wires the router then laid again with no
marker; in chip-05 it changed 109. The setup margin's worst path is now ``frame_data[2]`` into ``u_frame_rx.capture_data[2]``, an input
of the frame clock; the flat timing's worst hold is inside the partition, as before. Current density
(worst item 63.7 % of its limit at the top) and the IR-drop split (VSS 0.663 % against 3 %) pass.
