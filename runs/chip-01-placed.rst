chip-01 placed top
==================

The top level ran from synthesis, with the partition as a black box, through the pad ring, the
L-shaped floorplan, the scan swap, the power grid, global placement with spare gates and
detailed placement, in about 15 s a pass on 4 threads. The partition was the stand-in at its
planned outline (1950 x 1220 um, pins on the west edge and the west end of the north edge),
because the partition's own abstract had been withdrawn while it was rebuilt. Timing is at the
slow corner with the top's constraints in ``flow`` mode, 5 % derates and 3 % setup uncertainty,
with ideal clocks and placement parasitics.

The first placements went wrong in three ways, each mended in the flow:

- Without groups the placer started every cell at the middle of the core, which is the
  partition, and spread them into the nearest free rows: 319 cells ended over the partition,
  44 in the notch, and the SPI register file 1.5 mm east of the search, which cost -7.7 ns on
  the event counters. The groups of the floorplan's regions fixed that, but synthesis keeps
  module names only on registers, so a group first took just the flops (146 of the 1,850 match
  cells). Each group now takes the logic cones that feed nothing but its own cells, and every
  other cell joins the group of most of its neighbours.
- The legalizer keeps cells of no group out of every region, so buffers that the timing-driven
  placer had left in the partition's halo moved up to 1.9 mm. New buffers now join the nearest
  region within 100 um: the largest move fell to 0.35 mm, the worst core_clk slack rose from
  +0.35 to +1.39 ns.
- The reset synchronizers' outputs are built of gates that also pass ``rst_n`` on, so the
  assertion of ``rst_n`` reaches every flop's reset without a flop in between (-0.59 ns against a
  one-period bound). Its bound is now its 20 ns minimum low time.

The partition's first views came from a layout without a clock tree: the clock's path into the
block was 6.35 ns, its minimum period 61 ns, and ``scan_in`` asked for 16 ns of setup, which made
synthesis relax the whole core clock. The top keeps the stand-in's timing view until the
partition's views come from a built tree.

=====================================  ===================
figure                                 value
=====================================  ===================
synthesized cells                      14,804
flops, all swapped to scan flops       3,851
placed standard cells (spares)         17,732 (80 + 80 ties)
standard-cell area                     364,466 um2
rows of the L less SRAMs and halos     795,007 um2
utilization of those rows              45.8 %
worst slack, core_clk                  +1.388 ns
worst slack, frame_clk                 +0.037 ns
worst slack, msg_clk outputs           -2.386 ns
worst slack, spi_sclk                  +20.408 ns
worst slack, crossings                 -0.325 ns
worst slack, resets (recovery)         +2.118 ns
total negative slack                   -14.255 ns
worst hold slack                       +0.232 ns
=====================================  ===================

The msg_clk figure is an artifact of ideal clocks: the forwarded clock's latency through its
output pad (about 5.7 ns) is missing until the tree is built. A trial tree in a scratch session,
not saved, gave +0.648 ns there, with core_clk +1.316, frame_clk +2.304, spi_sclk +17.605 and the
resets +2.403 ns, and a worst hold slack of -0.25 ns before any hold repair.

The worst crossing is the SPI read: the held address in the shifter, in the north band beside the
east pads, decodes into ``u_spi_regs.read_data`` in the west leg 1.5 mm away, through cells that
no repair has sized yet (an ``inv_1`` drives 0.19 pF). The worst core_clk paths are the tag SRAMs'
falling-edge input flops (``u_search.even_din``, ``odd_din``), half a period from the ingress in
the west band, and the entry states (``u_search.even_state_d``). The frame link's capture flops
meet their 2 ns input window with 37 ps to spare under ideal clocks.

The early sign-off on ``build/goslarite_chip/place/goslarite_chip.def`` gave SIGNOFF PARTIAL:
lock, sdc, exceptions and constrained passed; the partition's paths were not judged, for want of
its Liberty at the place that the sign-off configuration names. The floorplan check passed 7 of
its 8 rows on the stand-in's LEF; the utilization row fails because the check counts pads, I/O
fillers and bond pads as cells (295 %). Nothing is routed, so routing overflow and DRC are not
known, and the scan chains of the top are not stitched.
