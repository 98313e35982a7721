chip-03 forwarded clock at placement
====================================

Under ideal clocks the message link outputs failed by 2.383 ns at placement (chip-02). The data
leave ``u_msg_tx`` through an ``sg13g2_IOPadOut16mA`` into the 10 pF board load, 4.55 ns at the slow
corner, while ``msg_clk``, generated on its output port from ``frame_clk``, reached its pin at
time zero, without its own pad or the link tree. The placement stage now also times the design on a
trial clock tree, which it builds after the placed database is saved and does not keep: every clock
propagated from its pad's core side, through the test clock muxes, the inverter of the falling-edge
flops and the clock gates, with a fanout of 8 at the leaves (``flow/goslarite_chip/clock_tree.tcl``,
which the tree stage uses too). The message link is then judged on both pads::

     0.927    6.173 v u_pad_frame_clk.u_cell/p2c (sg13g2_IOPadIn)
     0.258    6.722 v u_clock_reset.u_link_clock_mux.u_cell/X (sg13g2_mux2_1)
     0.164    7.604 ^ _18390_/Y (sg13g2_inv_1)
     0.004    8.038 ^ u_msg_tx.msg_data[0]$_DFF_NP0_/CLK (sg13g2_sdfrbpq_2)
     4.547   13.145 ^ u_pad_msg_data_0.u_cell/pad (sg13g2_IOPadOut16mA)
     5.625   15.625   clock network delay (propagated)
    -2.000   13.483   output external delay
             0.338   slack (MET)

The figures are at the slow corner in ``flow`` mode, 5 % derates, 3 % setup uncertainty,
placement parasitics and the partition's stand-in timing view.

=====================================  ==============  ====================
worst slack                            ideal clocks    trial tree
=====================================  ==============  ====================
core_clk                               +1.664 ns       +1.526 ns
frame_clk                              +0.044 ns       +1.493 ns
msg_clk outputs                        -2.383 ns       +0.338 ns
spi_sclk                               +20.461 ns      +17.282 ns
resets (recovery)                      +1.319 ns       +2.450 ns
crossings                              +2.103 ns       +2.080 ns
all setup, worst and total             -2.383, -13.784 +0.338, 0
all hold, worst                        +0.323 ns       -0.708 ns
=====================================  ==============  ====================

Placement itself is unchanged: 17,748 standard cells, 364,714 um2, 46.5 % of the rows of the L
less the SRAMs and halos. The hold misses on the trial tree are before any hold repair; the worst is
``core_clk``, where the untuned tree spreads 2.10 to 3.52 ns of latency. The trial tree takes about
2 s. The top's scan chains were not yet stitched.
