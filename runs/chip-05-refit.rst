chip-05 refitted outline
========================

The top's outline was refitted from the routed cell area of both levels, and the channel under the
lower tag SRAM was opened, with the RTL unchanged (frozen at 873f5fd) and the partition's layout and
views those of its own sign-off run. The full top flow, from the floorplan to the sealed GDS, takes
2 minutes 20 seconds on 8 threads.

Cause of the congestion
-----------------------

In chip-04 global route left 2,105 gcell edges over the adjusted capacity in the 80 um channel between
the partition and the lower tag SRAM and in the 33 um gaps beside that SRAM. Of the nets named in
those edges, ``u_search.u_dispatcher.result_data`` came 2,111 times, ten times more than the next
group (``u_collection.candidate``, the job rows, the entry states): the 168-bit result bus leaves the
partition's north pins at x = 943 to 1373 um and runs west along the channel to the result registers
and the output queue in the west band, beside all traffic between the west band and the match logic.
About 340 nets cross a vertical cut through the channel, against about 380 horizontal tracks on Metal3
and Metal5 after the router's adjustments. The rest crossed over the lower SRAM on TopMetal1, the
only vertical layer there, where the gaps were too narrow.

Trials at global route
----------------------

Each trial ran the flow from the floorplan to global route (35 s on 4 threads). Edges are those over
the adjusted capacity at the end of global route, in the whole core. The region column counts the
edges in the channel, the west gap and over the lower SRAM, from the first route's report for the
first six trials and from the report after the repair on the global routes for the rest.

=====================================================================  ========  ======  ======
outline                                                                edges     region  util.
=====================================================================  ========  ======  ======
chip-04: channel 80 um, leg 870 um, SRAMs centred, insets 40 um        2,105     2,105   50.3 %
insets 20 um, channel 120 um, SRAMs against the notch (one 75 um gap)  958       737
channel 160 um, SRAMs against the notch                                654       557
channel 160 um, leg 910 um, SRAMs against the notch                    502       533
channel 160 um, leg 910 um, SRAMs centred (two 53 um gaps)             40        17      51.48 %
the same, notch 2 rows taller                                          130       29      51.83 %
the same, channel 180 um                                               218       95      51.72 %
channel 160 um, centred, corridors beside the lower SRAM               58        37
the same, and the west band's corner kept free of cells                30        21      51.46 %
the same, channel at most 40 % cells                                   3,431     1,626
the same as two rows up, channel 170 um (chosen)                       33        15      51.51 %
=====================================================================  ========  ======  ======

One wide gap on the west made the traffic towards the partition's job and result pins cross over
the SRAM; two gaps of about 50 um carry it on both sides. A taller notch narrowed the north band
(41.6 um) and overflowed it, and capping the channel's cell density pushed its cells into the match
space. The chosen outline keeps the two gaps and the west band's corner at the partition free of
cells.

Outline
-------

==================================  =========================  =========================
quantity                            chip-04                    chip-05
==================================  =========================  =========================
die                                 2900 x 2670 um             2880 x 2660 um
core bounding box                   2199.84 x 1969.38 um       2179.68 x 1950.48 um
notch                               1330.08 x 650.16 um        1270.08 x 650.16 um (19.4 %)
partition                           (568.32, 393.12)           (568.32, 370.44)
insets east and south               40 um                      20 um
west leg                            870 um                     910 um
channel under the lower tag SRAM    80 um                      170 um
tag SRAMs                           x = 393.12                 x = 412.80, centred
==================================  =========================  =========================

Clock tree
----------

The tree builder hangs the inverter that clocks the tag SRAMs' falling-edge input flops
(``_12234_``, 148 flops) on a leaf of the core tree, 23 buffer levels down, and gives its output a
tree of three levels of its own, so those flops arrived about 0.8 ns after the mean of the core
registers. The tree stage now moves each such inverter up the core tree onto the net with room for a
load whose arrival lies nearest the excess ahead. The branch now arrives 0.050 ns before the mean
(the six flops of the other inverted branch, 0.121 ns after).

Figures by stage
----------------

Slow corner; behind the tree both modes at both corners. Area is of the standard cells without fill.

==============  =======  ========  ============  ==========  ======  ========
stage           setup    hold      edge setup    cells       area    markers
==============  =======  ========  ============  ==========  ======  ========
clock tree      0 (a)    +0.100    +1.227        18,899      387,367
global route    0 (a)    +0.146    +0.020        20,175      400,770
detailed route                                   20,235      401,294  0
==============  =======  ========  ============  ==========  ======  ========

(a) The lockup latches borrow time. The flow's own extraction of the routed top reads the pad cells'
pin metal as wire (1.62 pF a port net), so its routed setup figure (-1.27 ns at
``u_frame_rx.capture_start``) is not the sign-off's. The repair on the extracted routes changed 109
nets in its first round and none in the second (313, 13 and 0 in chip-04).

Global route of the routed layout leaves 45 gcell edges over the adjusted capacity in the whole core
(from 2,105), 28 of them in the channel and over the lower SRAM, each by one or two tracks, at the
partition's north-west corner, beside its pins and at the lower SRAM's pin row. The target of none in
that region is not met; detailed routing there ends with no marker. Utilization of the free L is
51.56 % (``make check-utilization``, top 0.401 and partition 0.476 mm2 of cells in 1.701 mm2).

A first sign-off run of this layout failed on four items, each mended: the last TopMetal2 strap stood
4.68 um from the core ring (TM2.bR, 5 um), so the straps' offset moved from 20 to 17 um; the drop
analysis's feed points still lay at chip-04's pad rails; the scan stitch now ends one top segment on
an SPI shifter flop, whose path into the partition's scan input is a shift-mode crossing and is listed
so; and the partition's GDS, merged again from its unchanged layout, needed a run of its own (fe-08),
without which the top's decks read into it and found the SRAMs' own off-grid pin shapes.
