chip-02 placed top on the partition's abstract
==============================================

The same flow as chip-01, now with the partition's own outline and pins (1941.6 x 1232.28 um, the
write port on the west edge on Metal3, every other pin on the west end of the north edge on
Metal4) and the Metal5 straps centred between the rails. The partition's views folder was empty
while the partition was rebuilt, so its abstract was written once from its grid database
(``build/frame_engine/grid/frame_engine.odb`` of 04:02, by the same command that its views stage
uses) into the top's copy, ``build/goslarite_chip/partition/frame_engine.lef``. The timing view is
still the stand-in's. Timing is at the slow corner in ``flow`` mode with ideal clocks and placement
parasitics, 5 % derates and 3 % setup uncertainty.

The partition is 8 um narrower and 12 um taller than the stand-in, so it moved 8 um east and the
north band below the notch shrank from 57.6 to 45.4 um. Its pins now sit where its own
floorplan puts them, which shortened the SPI read crossing and the reset paths.

=====================================  ===================  ===================
figure                                 chip-01 (stand-in)   chip-02
=====================================  ===================  ===================
placed standard cells                  17,732               17,748
standard-cell area                     364,466 um2          364,714 um2
rows of the L less SRAMs and halos     795,007 um2          783,505 um2
utilization of those rows              45.8 %               46.5 %
largest move in legalization           351 um               938 um
worst slack, core_clk                  +1.388 ns            +1.664 ns
worst slack, frame_clk                 +0.037 ns            +0.044 ns
worst slack, msg_clk outputs           -2.386 ns            -2.383 ns
worst slack, crossings                 -0.325 ns            +2.103 ns
worst slack, resets (recovery)         +2.118 ns            +1.319 ns
total negative slack                   -14.255 ns           -13.784 ns
worst hold slack                       +0.232 ns            +0.323 ns
=====================================  ===================  ===================

Only the message link outputs fail, and only under ideal clocks, which leave out the 5.7 ns of the
forwarded clock through its output pad. A trial clock tree in a scratch session, not saved, gave
every group positive setup and hold slack:

==================  ==========  ==========
group               setup (ns)  hold (ns)
==================  ==========  ==========
core_clk            +1.492      +0.218
frame_clk           +1.813      +0.450
msg_clk             +0.766      +4.390
spi_sclk            +17.665     +0.507
resets              +2.014      +0.594
crossings           +2.086
==================  ==========  ==========

The worst core_clk paths under ideal clocks are the half-period paths from the ingress in the west
band to the tag SRAMs' falling-edge input flops (``u_search.odd_din[63]``, +1.664 ns) and the
entry-state read, ``u_search.compare_address`` through a 17-level multiplexer of the 512 entry
states to ``u_search.even_state_d`` (6.43 ns of 7.82). The frame link's capture flops
(``u_frame_rx.capture_data[0]``) keep 44 ps of the 2 ns input window under ideal clocks and
1.81 ns once the link clock's insertion delay counts. The largest move in legalization is a
buffer that the placer had put over the partition, more than 100 um from any region.

The early sign-off on ``build/goslarite_chip/place/goslarite_chip.def`` gave SIGNOFF PARTIAL with
lock, sdc, exceptions and constrained passing in both modes; the partition's paths were not
judged, for want of its Liberty where the sign-off configuration names it. The floorplan check
passed 7 of 8 rows; the utilization row fails because the check counts pads, I/O fillers and bond
pads as cells (299.8 %). Not run: the clock tree, timing repair, routing and the top's scan
stitching.
