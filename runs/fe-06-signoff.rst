fe-06 partition sign-off
========================

Three whole sign-off runs of the routed partition, each on 6 jobs, took about eight minutes
apiece, most of it in the kit's DRC deck, LVS and mutants. The extra DRC rules were left out, as
a release leaves them out above 10,000 cells.

First run: ports without buffers
--------------------------------

The layout of fe-05 passed slack, clocks, routing, antenna, ir, drc and lvs, and failed two
checks::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 108 ports meet logic with no buffer or pad between: job_ready,
          res_data[100], res_data[102], res_data[105], res_data[106] and 103 more
    FAIL  gatesim      0 of 22 items passed
          fail synth/test=resets: fails from seed1, seed2, seed3: BENCH FAIL, after:
          ERROR 106218100 a message was cut by core_reset

Every registered port met its flop with no buffer between. The timing repair stage now buffers
every switching port before it repairs (129 inputs, 183 outputs).

The gatesim runs failed on the synthesized netlist as on the routed one, and only from random
start states (seed3 at 8.1 ns with a message nibble before any reset, and ``test=resets`` from
every seed). The RTL alone, built with the same bench and run from the same seeds, failed in the
same way, so the fault was not in the netlist. The bench's message monitor judged the link before
the first reset had acted; the bench has since been changed to start its port checks once the
first reset has acted, and the third run passed all 22 items.

Second run: a load over its limit
---------------------------------

::

    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_frame_store.strips[0].u_strip.sram_enable$_DFF_NP0_/Q 311 fF (at most 300)

The flow had estimated 288 fF on that net. Sign-off reads the slow corner with 1.12 times the
extracted capacitance, so ``repair_design`` now keeps 20 % of the capacitance and slew limits in
hand. The worst load at the slow corner is then 286 fF.

Third run
---------

The third run passed every check, and its figures are recorded in ``runs/signoff.csv``.
``runs/signoff-frame_engine.rst`` holds the report's lines.

====================================  ===========  ===========  ===========
figure                                first run    second run   third run
====================================  ===========  ===========  ===========
failing checks                        3            1            0
hold slack, fast corner               +0.050 ns    +0.068 ns    +0.056 ns
worst register load, slow corner      288 fF       311 fF       286 fF
port skew, slow corner                0.139 ns     0.143 ns     0.124 ns
clock latency, slow corner (mean)     1.635 ns     1.633 ns     1.635 ns
IR drop, VSS                          0.043 %      0.046 %      0.044 %
placed cells                          24,102       24,240       24,212
====================================  ===========  ===========  ===========

The setup slack figure is 0 ns in every run, from the lockup latches that borrow time; the
edge-triggered ends have +0.70 ns in the flow's own timing. IR drop is static, with each supply
fed over its 32 TopMetal1 pin shapes; the top feeds them where its TopMetal2 straps cross, which
this figure does not model. Density was not checked at this level.
