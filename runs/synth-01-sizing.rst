synth-01 sizing
===============

The first synthesis of both levels at the slow corner set the sizing parameter
``COMBINE_LANES``. The partition was synthesized at both widths with the flow's own
synthesis script and constraints. The top level was synthesized with the partition as a
black box (its count leaves out the 56 pads, the two tag SRAMs and the partition).

=====================================  ===========  ===========
standard cells                         184 lanes    92 lanes
=====================================  ===========  ===========
``frame_engine``                       20,282       17,451
``goslarite_chip`` (own cells)         14,752       14,752
total                                  35,034       32,203
distance from 31,000                   +4,034       +1,203
=====================================  ===========  ===========

Both widths meet the clock in the partition before placement (worst slack +1.249 ns at
either width). The total is above 31,000 at 184 lanes, so the width moves to 92, which
comes nearest. A job then takes four more cycles: the testbench's latency run reads
``FIGURE verdict_latency 315`` against 311 at 184 lanes, within the limit of 320, and the
workload still gives 263 cycles a burst.

The top level's own cells are 2,250 over the plan's 12,500. Most of the difference is in
``search``, whose 512 entry states in flops with their two read ports and one write port
take about 5,600 cells. The partition at 92 lanes is 550 cells under the plan's 18,000.

Not yet run: synthesis of the top level with the partition's timing view, so the top's
worst slack at synthesis (-2.30 ns, ideal clocks) does not yet count the boundary.
