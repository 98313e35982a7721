fe-04 92 lanes
==============

The partition was rebuilt through detailed placement after the combiner moved from 184 to 92
lanes (run synth-01). Nothing else changed in the flow or the constraints.

=====================================  ==========  ==========
figure                                 fe-03       fe-04
=====================================  ==========  ==========
combiner lanes                         184         92
synthesized cells                      20,282      17,451
placed cells (buffers)                 25,416      22,648 (2,622)
utilization of the free rows           59.1 %      53.8 %
worst slack, edge-triggered ends       +0.950 ns   +0.792 ns
total negative slack                   0           0
worst hold slack                       +0.176 ns   +0.203 ns
scan chains                            4 x 1,207   4 x 1,139
=====================================  ==========  ==========

The worst edge-triggered end is again an SRAM read into its capture flop
(``u_frame_store.strips[1].u_strip.read_data[47]``). The narrower combiner frees 5.3 points of
the rows, which leaves more room for the clock tree and repair. Clocks are ideal and nothing
is routed.
