fe-05 routed partition
======================

The partition ran from its detailed placement (fe-02 onwards) through the new stages to a GDS:
clock tree, timing repair, global route, antenna repair, detailed route, fill cells and the final
extraction. Every stage after the tree is timed in the ``func`` and ``shift`` modes at the slow
and the fast corner. The whole chain from placement to GDS took under two minutes on 6 threads.

Clock tree
----------

The tree has clusters of 8 sinks, since the library's fan-out limit of 8 also binds the leaves,
and its skew is bounded at 250 ps. At 150 ps the tree builder reported that the reserve for
legalizing and routing alone took the limit. 1,071 buffers drive 4,573 sinks in 8 to 11 levels.
The buffer distance of 160 um is not kept across the channels, where rows lie up to 637 um apart.
No register was left on a gate or port without a buffer of the tree.

The tree put each strip's SRAM clock between 19 ps before and 26 ps after its capture flops.
One buffer in front of each strip's capture clock gate now delays the capture flops, so that the
SRAM is clocked ahead of them, which the 6.48 ns clock-to-output of the read path needs:

===========================  ===============  ===============
SRAM lead over its captures  after the tree   routed, extracted
===========================  ===============  ===============
least                        +0.086 ns        +0.045 ns
most                         +0.129 ns        +0.197 ns
===========================  ===============  ===============

Global route
------------

With the adjustments of the closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the
global route ended with 340 gcell edges over their adjusted capacity by 724 tracks, 598 of them
on Metal2. The congestion map put them at the mouths of the strip channels, where the capture
flops' outputs and the combiner's carry banks meet the spine (x about 760 to 800 um and 1150 to
1166 um), and at the north pins (561 to 590 um, 1065 to 1094 um). The usage over the whole die was
29 %. The adjustments were then judged at global route alone:

=======================================  =======================  ==========================
Metal2 / Metal3 / Metal4 / Metal5 / TM1  edges over (tracks)      tightest area
=======================================  =======================  ==========================
0.65 / 0.5 / 0.15 / 0.15 / 0.15          340 (724)                104 %
0.5 / 0.4 / 0.15 / 0.15 / 0.15           38 (38)                  107 %
0.4 / 0.3 / 0.1 / 0.1 / 0.1              19 (19)                  109 %
0.3 / 0.3 / 0.3 / 0.3 / 0.3              167 (172)                101 %
0.3 / 0.2 / 0 / 0 / 0                    5 (5)                    126 %
=======================================  =======================  ==========================

The rest moves about rather than falls as the shares drop, and every edge over its adjusted
capacity still has free tracks, so no edge is over its real capacity. The flow keeps 0.4, 0.3 and
0.1. With the port buffers of fe-06 the same setting leaves 14 edges one track over.

Antennas and detailed route
---------------------------

A diode stands on each of the 129 input ports, because the abstract that the top routes against
carries no antenna area. Antenna repair on the global routes added no diode, and the detailed
router cured the 81 violations of the global routes by itself. The detailed route went from 811
violations to none in six passes, and ``check_antennas`` found nothing on the detailed wires.
Fill takes ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, because decap cells break M1.b.

Figures
-------

Slack is from the flow's own timing: estimated wires up to global route, then the kit's extraction
rules. The setup figure is that of the edge-triggered ends; the lockup latches borrow time and
read as zero. The global route row is that of the first global route, with the closing notes'
shares.

=================  ==========  ==========  ==========  ============  ==========
stage              setup (ns)  hold (ns)   cells       buffers       rows used
=================  ==========  ==========  ==========  ============  ==========
placement (fe-02)  +0.792      +0.203      22,648      2,622         53.8 %
clock tree         +0.801      -0.024      23,728      2,948         55.8 %
timing repair      +0.814      +0.097      23,972      3,106         56.0 %
global route       +0.807      +0.035      24,101      3,106         56.1 %
detailed route     +0.775      +0.026      24,102      3,106         56.1 %
=================  ==========  ==========  ==========  ============  ==========

The latency of the tree at the slow corner on extracted wires was 1.53 to 1.85 ns.
