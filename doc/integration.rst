Goslarite-AISD chip integration
===============================

``goslarite_chip`` is the chip's top level: a ring of 56 pads around an L-shaped core that holds
the hardened partition ``frame_engine`` as a macro, the two tag SRAMs and the rest of the logic.
This note gives what the package, the board, the tester and the partition's owner see of it: the
die, the pads and their leads, the supplies, the corner reserved for the next revision, the
partition's place and pins, the clocks, resets and scan procedure at the pins, and the hand-off
files.
Figures of the floorplan and of the routed top come from run chip-05 (``runs/chip-05-refit.rst``),
which refitted the outline, and from its sign-off run (``signoff-goslarite_chip-05`` in
``runs/runs.csv``), which gave SIGNOFF PASS; the clock trees and the routed layout's figures come from
run chip-06 (``runs/chip-06-flat-balance.rst``), which kept that floorplan and rebuilt the tree stage
and all after it, and which also gave SIGNOFF PASS. The floorplan script ``flow/goslarite_chip/floorplan.py``
holds every size named here, and the floorplan stage writes the places that it gives into
``build/goslarite_chip/floorplan/geometry.tcl`` and the bonding plan into ``bonding.csv`` beside it.

.. image:: goslarite_chip_routed.png
   :width: 600
   :alt: routed top level of run chip-06

The picture shows the routed GDS of run chip-06 on the refitted outline, without fill and front-end
layers: the pads and bond pads with the seal ring around them, the tag SRAMs and the partition's
frame-store SRAMs in yellow, the routing of both levels, and the empty notch in the north-east corner.

.. image:: goslarite_chip_placed.png
   :width: 600
   :alt: placed top level of run chip-02

The second picture shows run chip-02 after detailed placement, on the outline before the refit of
run chip-05: pads and bond pads in orange, the tag SRAMs and the partition in grey, standard cells
in blue, the notch hatched in red, the TopMetal1 straps in orange and the TopMetal2 straps and core
ring in green.

Die
---

The core, not the pad count, sets the die. Fourteen pads of 80 um a side need 1.12 mm between the
corner cells, and the core's bounding box of about 2.18 x 1.95 mm needs more. Each side of the die
adds the same margin to the core:

=====================================================================  ==========
Margin, outside in                                                     Width (um)
=====================================================================  ==========
Seal ring with its 25 um edge box                                      45
Bond pad                                                               70
Pad cell                                                               180
Core ring (two 10 um rings 5 um apart, 4 um off the core), scan wires  55
Total                                                                  350
=====================================================================  ==========

==============================  ====================  ===================================
Quantity                        Size (um)             Derivation
==============================  ====================  ===================================
Core bounding box               2179.68 x 1950.48     4,541 sites of 0.48 um, 516 rows of 3.78 um
Core origin                     (350.40, 351.54)      the 350 um margin rounded up to the site and row grid
Die                             2880 x 2660           core and two margins, rounded up to 10 um
Notch, north-east corner        1270.08 x 650.16      2,646 sites, 172 rows, 19.42 % of the bounding box
L-shaped core                   3.426 mm2             bounding box less the notch
Pad pitch, north and south      163.6                 2,290 um between the corners for 14 pads
Pad pitch, east and west        147.9                 2,070 um between the corners for 14 pads
==============================  ====================  ===================================

The plan's estimate of about 2.8 x 2.6 mm left no room for the seal ring and the ring gap, so the
die is 0.08 mm wider and 0.06 mm taller. The gap between two pads is 83 to 84 um on the north and
south sides and 67 to 68 um on the east and west sides, and I/O fillers fill it, so no pad abuts
another. The I/O supply ring runs through the pads and fillers by abutment. Each pad's 70 um bond
pad lies outside it, 5 um in from its side edge. A signal port is drawn on TopMetal1 over its bond
pad, whose pin spans Metal2 to TopMetal2, since no signal may lie above TopMetal1; the supply ports
stay on TopMetal2.

Pads and leads
--------------

The part sits in a 56-lead ceramic flatpack, 14 leads a side. Lead 1 is the north end of the west
side and the leads count counter-clockwise seen from above, so each side's leads follow the pad
ring. Each side has eight signal pads and six supply pads (two VDD, two VSS, one IOVDD, one IOVSS).
Inputs are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` for 10 pF, and the supply pads
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The
pad's position is its lower-left corner along its side, from the die origin, in y for the west
and east sides and in x for the south and north sides.

====  =====  ======================  =================  ===========
Lead  Side   Pad instance            Port or supply     Pad at (um)
====  =====  ======================  =================  ===========
1     west   ``u_pad_vdd_w0``        VDD                2251
2     west   ``u_pad_vss_w0``        VSS                2103
3     west   ``u_pad_iovdd_w0``      IOVDD              1955
4     west   ``u_pad_iovss_w0``      IOVSS              1808
5     west   ``u_pad_vdd_w1``        VDD                1660
6     west   ``u_pad_frame_ready``   ``frame_ready``    1512
7     west   ``u_pad_frame_start``   ``frame_start``    1364
8     west   ``u_pad_frame_valid``   ``frame_valid``    1216
9     west   ``u_pad_frame_data_3``  ``frame_data[3]``  1068
10    west   ``u_pad_frame_data_2``  ``frame_data[2]``  920
11    west   ``u_pad_frame_clk``     ``frame_clk``      772
12    west   ``u_pad_frame_data_1``  ``frame_data[1]``  625
13    west   ``u_pad_frame_data_0``  ``frame_data[0]``  477
14    west   ``u_pad_vss_w1``        VSS                329
15    south  ``u_pad_msg_ready``     ``msg_ready``      337
16    south  ``u_pad_msg_start``     ``msg_start``      500
17    south  ``u_pad_msg_valid``     ``msg_valid``      664
18    south  ``u_pad_msg_data_3``    ``msg_data[3]``    828
19    south  ``u_pad_msg_data_2``    ``msg_data[2]``    991
20    south  ``u_pad_msg_clk``       ``msg_clk``        1155
21    south  ``u_pad_msg_data_1``    ``msg_data[1]``    1318
22    south  ``u_pad_msg_data_0``    ``msg_data[0]``    1482
23    south  ``u_pad_vss_s0``        VSS                1645
24    south  ``u_pad_vdd_s0``        VDD                1809
25    south  ``u_pad_iovdd_s0``      IOVDD              1972
26    south  ``u_pad_iovss_s0``      IOVSS              2136
27    south  ``u_pad_vss_s1``        VSS                2300
28    south  ``u_pad_vdd_s1``        VDD                2463
29    east   ``u_pad_vss_e0``        VSS                329
30    east   ``u_pad_test_mode``     ``test_mode``      477
31    east   ``u_pad_scan_en``       ``scan_en``        625
32    east   ``u_pad_rst_n``         ``rst_n``          772
33    east   ``u_pad_core_clk``      ``core_clk``       920
34    east   ``u_pad_spi_miso``      ``spi_miso``       1068
35    east   ``u_pad_spi_mosi``      ``spi_mosi``       1216
36    east   ``u_pad_spi_sclk``      ``spi_sclk``       1364
37    east   ``u_pad_spi_cs_n``      ``spi_cs_n``       1512
38    east   ``u_pad_vdd_e0``        VDD                1660
39    east   ``u_pad_iovdd_e0``      IOVDD              1808
40    east   ``u_pad_iovss_e0``      IOVSS              1955
41    east   ``u_pad_vss_e1``        VSS                2103
42    east   ``u_pad_vdd_e1``        VDD                2251
43    north  ``u_pad_vss_n1``        VSS                2463
44    north  ``u_pad_vdd_n1``        VDD                2300
45    north  ``u_pad_iovss_n0``      IOVSS              2136
46    north  ``u_pad_iovdd_n0``      IOVDD              1972
47    north  ``u_pad_vss_n0``        VSS                1809
48    north  ``u_pad_vdd_n0``        VDD                1645
49    north  ``u_pad_scan_out_3``    ``scan_out[3]``    1482
50    north  ``u_pad_scan_out_2``    ``scan_out[2]``    1318
51    north  ``u_pad_scan_out_1``    ``scan_out[1]``    1155
52    north  ``u_pad_scan_out_0``    ``scan_out[0]``    991
53    north  ``u_pad_scan_in_3``     ``scan_in[3]``     828
54    north  ``u_pad_scan_in_2``     ``scan_in[2]``     664
55    north  ``u_pad_scan_in_1``     ``scan_in[1]``     500
56    north  ``u_pad_scan_in_0``     ``scan_in[0]``     337
====  =====  ======================  =================  ===========

The positions are those of run chip-05 (``bonding.csv`` of its floorplan). Its refit kept every pad
on its side and in its lead order and moved the pads by up to 19 um from those of run chip-04, on a
die 20 um narrower and 10 um shorter. The ECO chip keeps the die, the pads, their leads and this
bonding plan unchanged, because its change lies in the match logic and its layout starts from the
frozen top's database. The release 1.1 chip keeps every layer of the ECO chip below Metal1's wiring
and above TopMetal1, so its pads, bond pads and seal ring are those of release 1.0 too. The kit's
extra rules find each bond pad's opening 10.7 um from the seal ring, where the kit recommends 25 um
for wedge bonding (run eco2-01), and the bonding process must allow for it. Section Pad ring room for
the next base-layer revision gives what the next base-layer revision changes.

The frame link pads stand in the lower half of the west side, beside the frame link receiver,
and the message link pads in the west half of the south side, beside the transmitter, with
``msg_clk`` among its data pads. The east signal pads lie below the notch. Six scan pads stand over
the west leg and two beside the notch, whose wires run west in the gap between the pad ring and
the core ring. Every pad beside the notch carries a supply, so no signal crosses it.

Output pads
-----------

All 13 outputs (``msg_clk``, ``msg_data``, ``msg_valid``, ``msg_start``, ``frame_ready``,
``spi_miso`` and ``scan_out``) use ``sg13g2_IOPadOut16mA``, whose drive current is 16 mA. The board
loads each with 10 pF. The table gives the kit's I/O Liberty at the slow corner
(``sg13g2_io_slow_1p08V_3p0V_125C.lib``), interpolated at 10 pF with a 0.1 ns edge at the core-side
input ``c2p``, for the three output pads of the kit:

========================  ==================  ====================  ===================
Pad                       Delay, rise/fall    Edge (10 to 90 %),    Liberty load limit
                          (ns)                rise/fall (ns)        (pF)
========================  ==================  ====================  ===================
``sg13g2_IOPadOut4mA``    8.63 / 8.60         14.2 / 13.3           0.66
``sg13g2_IOPadOut16mA``   4.27 / 4.05         3.75 / 3.55           2.10
``sg13g2_IOPadOut30mA``   4.11 / 3.91         2.44 / 2.54           2.63
========================  ==================  ====================  ===================

The 16 mA pad is the weakest whose edge into 10 pF fits in the 5 ns half period of the 100 MHz
message link. The 4 mA pad's edge is longer than the whole period, so neither ``msg_clk`` nor the
data would reach full swing. The 30 mA pad would gain 0.16 ns of delay and 1.0 to 1.3 ns of edge for
a larger peak current on IOVDD. The message link already closes with the 16 mA pad, with 1.52 ns of
output setup slack at the slow corner in the sign-off run of chip-05 (``msg_start``). ``msg_clk``
leaves through the same pad type as its data, so the pad delay cancels at the receiver to first
order.

The pad's Liberty limits its load to 2.1 pF at the slow corner, while its delay tables reach 15 pF.
The sign-off configuration lists the outputs' pad pins under ``[[timing.macro_pin]]``, so the 10 pF
load is held to the tables' range and not to that limit.

Core and partition
------------------

The notch holds no rows, cells or wires: a placement blockage and routing blockages on every
layer from Metal1 to TopMetal2 cover it, and the grid leaves it out.

========================  ====================================  ===============
Macro                     Lower-left corner (um), orientation   Size (um)
========================  ====================================  ===============
``u_frame_engine``        (568.32, 370.44), R0                  1941.6 x 1232.28
``u_search.u_tag_even``   (412.80, 1772.82), MX                 784.48 x 118.78
``u_search.u_tag_odd``    (412.80, 2181.06), R0                 784.48 x 118.78
========================  ====================================  ===============

The partition lies in the south leg, 20.2 um in from the east core edge and 18.9 um from the south
edge, on the site and row grid, so that its pins meet the routing tracks. Its place follows the
size in its abstract, which leaves a north band of 49.1 um below the notch. Its write port faces
the west band from the upper part of its west edge on Metal3; the job, configuration, result,
clock, reset, test and scan pins face the west leg from the west end of its north edge on Metal4.
The top joins its TopMetal1 supply pins from TopMetal2 straps that cross it. Every cell of the top
keeps 10 um from the partition and the SRAMs.

The tag SRAMs are centred in the west leg, which is 909.6 um wide, with gaps of 62.4 um on the west
and 62.7 um on the east, and with their pins facing each other across the match logic: the lower one
is mirrored so that its pins face up. The lower one stands 170.1 um above the partition, which leaves
a channel for the partition's north pins, the job and result registers and the result bus that runs
west along it to the west band.

The placer keeps the top's logic in groups by region:

=================  ====================================================  ===============================
Group              Box                                                   Cells
=================  ====================================================  ===============================
``match``          across the middle of the space between the tag SRAMs  ``u_search.u_match_*`` and the
                   at 45 % of its cells' area, 80 spare gates            logic that feeds only them
``west_leg``       the west leg around the SRAMs and the match group,    the rest of ``u_search``,
                   and the west band's top                               ``u_spi_regs``, ``u_clock_reset``
``frame_link``     the west band from its middle up, at 50 %             ``u_frame_rx``, ``u_ingress``
``message_link``   the west band's lower half and the south gap          ``u_out_queue``, ``u_msg_tx``
``spi_shifter``    the north band's east 320 um, beside the east pads    ``u_spi_regs.u_spi_shifter``
=================  ====================================================  ===============================

Soft placement blockages keep three routing corridors free of cells at global placement: the gaps
beside the lower tag SRAM, outside its halo, which carry the traffic between the match logic and the
channel, and a 100 um square on the partition's north-west corner, where that traffic enters the west
band.

Clocks and resets at the pins
-----------------------------

==============  =====  ===================  ============================================
Pin             Lead   Period               Use
==============  =====  ===================  ============================================
``core_clk``    33     8.47 ns, 50 ns in    core logic, tag SRAMs and the partition; every
                       scan shift           flop in scan shift
``frame_clk``   11     10 ns                frame link capture and message link launch,
                                            asynchronous to ``core_clk``
``msg_clk``     20     10 ns (output)       ``frame_clk`` forwarded through the link clock
                                            mux and an output pad of the data pads' type
``spi_sclk``    36     50 ns or longer      SPI shifter, asynchronous to ``core_clk``
==============  =====  ===================  ============================================

The board sees these windows at the pins, as the constraints give them:

========================================  ==========================================================
Pins                                      Window
========================================  ==========================================================
``frame_data``, ``frame_valid``,          valid from 2.0 ns before to 2.0 ns after each rising
``frame_start``                           ``frame_clk`` edge
``msg_data``, ``msg_valid``,              launched on the falling edge, valid at the receiver 2.0 ns
``msg_start``                             before to 1.0 ns after the rising ``msg_clk`` edge, into 10 pF
``spi_mosi``, ``spi_cs_n``                45 % of the SCLK period either side of the rising edge
``spi_miso``                              valid 45 % of the SCLK period before the next rising edge
``frame_ready``, ``msg_ready``            levels, synchronized at the far side and on the link clock
========================================  ==========================================================

Every clock is timed with a 50 % duty cycle. The falling edge of ``core_clk`` launches the tag
SRAMs' inputs and opens the lockup latches, and that of ``frame_clk`` launches the message link, so
a duty cycle away from 50 % takes time from these half-period paths. No duty-cycle tolerance was
analysed. The constraints allow a setup uncertainty of 3 % of each period (0.254 ns on ``core_clk``,
0.30 ns on ``frame_clk`` and ``msg_clk``, 1.5 ns on ``spi_sclk`` and on every clock in scan shift) and
a hold uncertainty of 50 ps, for the source's jitter and the chip's own uncertainty together.

``rst_n`` (lead 32) is active low and asserts asynchronously. Each clock domain releases it through
its own two-flop synchronizer, and the partition through its own, so no clock has to run while it is
low. The specification (``doc/plan.rst``, section Resets) gives each reset's minimum length:

==================  =============================  ===============================  =======================
Reset               Source                         Clears                           Minimum length
==================  =============================  ===============================  =======================
``rst_n``           pad, lead 32                   everything                       20 ns low
``link_reset``      ``CONTROL[0]`` over SPI        link receiver and transmitter,   16 core cycles (135 ns),
                                                   both FIFOs and their pointers    a fixed pulse
``core_reset``      ``CONTROL[1]`` over SPI        ingress, search, entry states,   16 core cycles (135 ns),
                                                   dispatcher, partition            a fixed pulse
``spi_cs_n`` high   pad, lead 37                   SPI shifter and bit counter      50 ns
==================  =============================  ===============================  =======================

``frame_ready`` is low while the link or core logic is in reset, and ``msg_valid`` while the link
logic is.

Supplies
--------

The 16 core supply pads (eight VDD, eight VSS) feed a core ring on TopMetal1 and TopMetal2 around
the core's bounding box. Inside it the grid has TopMetal1 straps in VDD and VSS pairs every 75.6 um,
TopMetal2 straps every 75.6 um, Metal5 straps every 37.8 um along the rows, which also cross the tag
SRAMs' Metal4 supply pins, and Metal1 rails. One TopMetal1 pair, 12 um wide, is centred on the
10.2 um gap between the partition's halo and the east core edge, whose rails have no other strap.
The eight I/O supply pads feed the pads' own ring.

The currents below are averages over the testbench's sustained workload at the typical corner, from
the power figure of the top's sign-off run (chip-05): 43.56 mW in all, which counts the partition
with the 7.94 mW of its own run (fe-08, on the layout of fe-07) and gives 13.36 mW to the pads. The
pads' share is taken as drawn from IOVDD at 3.3 V and the rest from VDD at 1.2 V, because the report
does not split a pad's power between its two supplies. Each current is then shared equally among the
pads of its supply:

=============  =====  ==============================  =============  ===========
Supply         Pads   Leads                           Current (mA)   A pad (mA)
=============  =====  ==============================  =============  ===========
VDD, 1.2 V     8      1, 5, 24, 28, 38, 42, 44, 48    25.2           3.1
VSS            8      2, 14, 23, 27, 29, 41, 43, 47   25.2           3.1
IOVDD, 3.3 V   4      3, 25, 39, 46                   4.0            1.0
IOVSS          4      4, 26, 40, 45                   4.0            1.0
=============  =====  ==============================  =============  ===========

Of the pads' 13.36 mW, ``msg_clk`` takes 12.37 mW, since it toggles 10 pF at 100 MHz throughout.
Peak currents, the slow and fast corners and the pads' current ratings were not analysed. The static
IR drop of the core grid in the same run is 0.38 % on VDD (4.53 mV) and 0.59 % on VSS (7.13 mV), fed
at the four points where the core ring meets the pad rails beside the west and east supply pads, with
the pads' own current left out.

Reserved corner
---------------

The north-east corner of the core stays empty for the next revision's ADC and clock conditioning. It
holds no rows, cells, grid straps or signal wires, and placement and routing blockages from Metal1 to
TopMetal2 cover it. The outline below is that of run chip-05, read from its floorplan's
``build/goslarite_chip/floorplan/geometry.tcl`` (``fp_notch`` and ``fp_core``). Coordinates are from
the die's origin at its lower-left corner.

===================  ==============================================
Quantity             Run chip-05 (um)
===================  ==============================================
Lower-left corner    (1260.000, 1651.860)
Upper-right corner   (2530.080, 2302.020)
Size                 1270.08 x 650.16, 19.42 % of the core's bounding box
Core bounding box    (350.400, 351.540) to (2530.080, 2302.020)
===================  ==============================================

The notch takes the core's north-east corner, so its north and east edges are the core's. The east
pads beside it carry supplies, and the two scan pads beside it on the north side are wired west in
the gap between the pad ring and the core ring, so no signal wire crosses it.

Pad ring room for the next base-layer revision
----------------------------------------------

The kit's rule deck recommends, as rule Pad.dR, at least 25 um from a bond pad's opening (Passiv
within dfpad) to the seal ring's Activ within EdgeSeal, for wedge bonding. The extra-rules run of
release 1.1 (run eco2-01) found each of the 56 openings 10.7 um from it. Release 1.1 changes no base
layer, so the openings stay where release 1.0 put them, and the next base-layer revision must move
them inward on the same 2880 x 2660 um die.

The figures below were measured on the final GDS and DEF of release 1.0's ECO chip (run eco-03) with
``make pad-ring-room``, which runs ``scripts/pad_ring_room.py``. The final layouts of the frozen top
(run chip-06) and of release 1.1 (run eco2-01) give the same figures. Each distance is taken between
the nearest edges, as the rule deck takes it. The script stops with an error where its input lacks a
layer or cell that it measures, and ``make pad-ring-room-no-seal`` shows this on a copy of the GDS
without its seal ring.

===========================================  =======  =======  =======  =======
Edge, um from the die edge of the side       North    East     South    West
===========================================  =======  =======  =======  =======
seal ring, outer edge (its Passiv ring)      25.000   25.000   25.000   25.000
seal ring, outer edge of EdgeSeal            32.200   32.200   32.200   32.200
seal ring, inner edge (Activ, metals)        36.400   36.400   36.400   36.400
bond pad, outer edge                         45.000   45.000   45.000   45.000
opening, outer edge                          47.135   47.135   47.135   47.135
opening, inner edge                          112.860  112.860  112.860  112.860
bond pad inner edge, I/O cell outer edge     115.000  115.000  115.000  115.000
I/O cell, inner edge                         295.000  295.000  295.000  295.000
core ring, outer edge                        329.980  321.920  323.540  322.400
core box edge                                357.980  349.920  351.540  350.400
===========================================  =======  =======  =======  =======

===========================================  =======  =======  =======  =======
Figure (um), release 1.0, run eco-03         North    East     South    West
===========================================  =======  =======  =======  =======
seal ring width                              11.400   11.400   11.400   11.400
seal ring to I/O cell                        78.600   78.600   78.600   78.600
bond pad to I/O cell (gap, abutting)         0.000    0.000    0.000    0.000
opening to seal ring (Pad.dR), least         10.735   10.735   10.735   10.735
opening to Activ of its I/O cell (Pad.d1R)   8.140    8.140    8.140    8.140
room, I/O cell to core ring, least           34.980   26.920   28.540   27.400
core ring outer edge to core box             28.000   28.000   28.000   28.000
signal nets routed along the room            2        2        4        34
most wires side by side in the room          1        2        3        28
===========================================  =======  =======  =======  =======

Every side is drawn alike from the die edge to the I/O cells, so the distance of 10.735 um holds at
every opening. Each bond pad lies wholly outside its I/O cell, abutting it, 5 um in from the cell's
side edge, and its opening is inset 2.135 um in the 70 x 70 um pad. The floorplan's 45 um for the
seal ring (section Die) thus holds the kit's 25 um edge box, the 11.4 um ring and 8.6 um up to the
bond pad. The room is the same along each side, because the pad ring's inner edge and the core ring
are both straight. It differs between the sides because the core box is rounded to the site and row
grid and the die to 10 um. The west side's room carries the most wiring, 34 nets on Metal2, Metal4
and TopMetal1, at most 28 of them side by side beside the frame link pads (y = 1510.7 um).
These figures are run eco-03's, with the core ring's rails 4 um apart. With the rails 5 um apart, as
they stand, the outer rail lies 1 um further out: on release 1.0's pad ring the room is 33.98, 25.92,
27.54 and 26.40 um (north, east, south, west) and the core ring's outer edge stands 29 um from the core
box, and on release 2.0's it is 14.98, 6.92, 8.54 and 7.40 um (run ring-01, ``make pad-ring-room`` and ``make
rev2-pad-ring-room``).

Every opening must move inward by at least 25 - 10.735 = 14.265 um. The revision moves the whole pad
ring (I/O cells, corner cells, I/O fillers and bond pads) 15 um inward on every side, which puts each
opening 25.735 um from the seal ring. Neither the seal ring nor the die can give the distance
instead. The seal ring is the kit's, drawn for the die's size within its 25 um edge box, and the die
stays 2880 x 2660 um, so the whole move is taken from the room between the pad ring and the core
ring.

==========================================  ========================  ========================
Quantity                                    Release 1.0               Revision
==========================================  ========================  ========================
die                                         2880 x 2660 um            unchanged
seal ring                                   kit's, 25.0 to 36.4 um    unchanged
                                            from the die edge
bond pad, outer edge                        45 um from the die edge   60 um
opening to seal ring                        10.735 um                 25.735 um
I/O cells                                   115 to 295 um             130 to 310 um
room, north, east, south, west              34.98, 26.92, 28.54,      19.98, 11.92, 13.54,
                                            27.40 um                  12.40 um
floorplan margin (seal ring, bond pad,      45, 70, 180, 55 um        60, 70, 180, 40 um
pad cell, gap to the core, 350 um in all)
pad pitch, north and south                  163.6 um                  161.4 um
pad pitch, east and west                    147.9 um                  145.7 um
pad positions along each side               as in section Pads and    up to 14 um toward the
                                            leads                     side's middle
core ring                                   two 10 um rings 5 um      unchanged
                                            apart, 4 um off the core
core box                                    2179.68 x 1950.48 um at   unchanged
                                            (350.40, 351.54)
notch                                       1270.08 x 650.16 um       unchanged
utilization of the free L (run eco-03)      51.65 %                   unchanged
==========================================  ========================  ========================

Every pad keeps its side and lead, and the same pads stand beside the notch, so the bonding plan
keeps its lead order, and each bond wire ends 15 um further in. The gap between two pads shrinks to
81.4 um on the north and south sides and 65.7 um on the east and west sides.

The core ring, the core box, the notch and the utilization need not change. The least room left,
11.92 um on the east side, is several times the kit's spacing between the ring and the I/O cells'
own rails on TopMetal1 (1.64 um, the rails end 2 um inside the cells) and TopMetal2 (2.0 um). On the
west side 12.4 um holds 25 tracks at the 0.48 um pitch on each of Metal2 and Metal4, so the 28 wires
that ran side by side there fit on two layers, and the router may also take them into the core.
Keeping the room instead by shrinking the core box 30 um in each direction would raise the
utilization to about 55.7 %, outside the specification's 52 % within one point.

The bond pads cannot move onto the kit's I/O cells instead. The cell is 80 x 180 um, and its pad pin
is a strip 3 um deep along its outer edge. Activ and other nets' Metal2 begin 6.0 um in, the IOVSS
rail 7.0 um in on Metal3 to TopMetal1 and 8.5 um in on TopMetal2, gate poly 8.38 um in and TopVia2
9.3 um in. The bond pad is drawn on Metal2 to TopMetal2 over its whole area, so an overlap past the
strip shorts the pad to IOVSS, and an opening over the cell would have devices and TopVia2 under
it, which rules Pad.jR and Pad.kR exclude. A bond pad wholly over its cell would need 70 um of the
cell's height free of other nets, while the cell's rails fill Metal3 to TopMetal1 from 7 to 178 um
and TopMetal2 from 8.5 to 132.5 um. An overlap of the 3 um strip alone would save 3 um of room but
bring each opening 3 um closer to the cell's Activ, so the bond pads keep abutting their cells.

Rule Pad.d1R recommends at least 11.2 um from an opening to Activ inside the chip, and each opening
stands 8.14 um from the Activ that its I/O cell draws 6.0 um inside its outer edge. The extra-rules
run did not report it, because it takes the kit's I/O cells as black boxes. Meeting Pad.d1R as well
would need the bond pads 3.06 um off their cells, joined to the pad pin by metal of the pad net, and
the I/O cells 18.06 um inward, which leaves 8.86, 10.48, 9.34 and 16.92 um of room on the east,
south, west and north sides. This arrangement was not worked out further. The revision's layout is
to be checked again with the kit's extra rules (``make decks-extra``).

Given ``--min-seal-um`` and ``--min-activ-um``, the script also holds the layout to limits, and
``make rev2-pad-ring-room`` runs it on the revision's final layout with 25 um (Pad.dR) and 11.2 um
(Pad.d1R). It then fails when an opening is closer than the first limit to the seal ring or closer
than the second to any Activ outside EdgeSeal, or when a bond pad is not joined to its I/O cell's pad
pin by metal on one of Metal2 to TopMetal2, and it names the worst opening. On release 1.0's layout
(run eco-03) it fails at all 56 openings, which are 10.735 um from the seal ring and 8.140 um from
their I/O cells' Activ, and ``make pad-ring-room-short`` expects this failure.
``make pad-ring-room-cases`` also runs it on copies of that layout with the bond pads 15 um inward.
With the I/O cells 19 um inward and the 4 um gap bridged, it passes at 25.735 and 12.140 um. It fails
on the same copy with two gaps left open, and on one whose I/O cells moved only 17 um (10.140 um to
Activ).

Release 2.0 pads and bonding
----------------------------

Release 2.0, the base-layer revision, keeps every pad on its side, in its order and on its lead, with
the same cells as in section Pads and leads, on the same 2880 x 2660 um die and seal ring. Its pad
ring stands 19 um further in: each bond pad's outer edge is 60 um from the die edge (45 um before), 4 um
of gap separate it from its I/O cell (it abutted before), and the I/O cells, corner cells and I/O fillers
reach from 134 to 314 um from the die edge (115 to 295 um before). The bond pad is a cell of the
revision's own, ``bondpad_70x74``: the kit's bond pad with 4 um of exit metal on Metal2 to TopMetal2 that
fills the gap and abuts the cell's pad pin (the specification, section Release 2.0 base-layer revision). Each opening then
stands 25.735 um from the seal ring (the kit's Pad.dR: 25 um) and 12.14 um from the nearest Activ
(Pad.d1R: 11.2 um), as ``make rev2-pad-ring-room`` measures on the release 2.0 chip's GDS. The pads
stand evenly between the corner cells, 160.9 um apart on the north and south sides (163.6 um before) and
145.1 um on the east and west sides (147.9 um before).

The table gives the middle of each bond pad, where its bond wire lands, from the die's origin, and how
far it moved from release 1.0's (run chip-06) along its side (in the direction of rising x or y) and
inward. It is generated by ``flow/goslarite_chip_rev2/bonding_table.py`` from the two routed DEFs and
the revision's ``bonding.csv`` (``make rev2-bonding``), and ``make rev2-bonding-check`` fails where this
table no longer matches the layout.

====  =====  ======================  =========  ====================  ===========  =========
Lead  Side   Pad instance            Kind       Bond pad middle (um)  Along (um)   In (um)
====  =====  ======================  =========  ====================  ===========  =========
1     west   ``u_pad_vdd_w0``        supply     (95.0, 2273.0)              -18.0       15.0
2     west   ``u_pad_vss_w0``        supply     (95.0, 2128.0)              -15.0       15.0
3     west   ``u_pad_iovdd_w0``      supply     (95.0, 1983.0)              -12.0       15.0
4     west   ``u_pad_iovss_w0``      supply     (95.0, 1838.0)              -10.0       15.0
5     west   ``u_pad_vdd_w1``        supply     (95.0, 1693.0)               -7.0       15.0
6     west   ``u_pad_frame_ready``   signal     (95.0, 1548.0)               -4.0       15.0
7     west   ``u_pad_frame_start``   signal     (95.0, 1403.0)               -1.0       15.0
8     west   ``u_pad_frame_valid``   signal     (95.0, 1257.0)               +1.0       15.0
9     west   ``u_pad_frame_data_3``  signal     (95.0, 1112.0)               +4.0       15.0
10    west   ``u_pad_frame_data_2``  signal     (95.0, 967.0)                +7.0       15.0
11    west   ``u_pad_frame_clk``     signal     (95.0, 822.0)               +10.0       15.0
12    west   ``u_pad_frame_data_1``  signal     (95.0, 677.0)               +12.0       15.0
13    west   ``u_pad_frame_data_0``  signal     (95.0, 532.0)               +15.0       15.0
14    west   ``u_pad_vss_w1``        supply     (95.0, 387.0)               +18.0       15.0
15    south  ``u_pad_msg_ready``     signal     (394.0, 95.0)               +17.0       15.0
16    south  ``u_pad_msg_start``     signal     (555.0, 95.0)               +15.0       15.0
17    south  ``u_pad_msg_valid``     signal     (716.0, 95.0)               +12.0       15.0
18    south  ``u_pad_msg_data_3``    signal     (877.0, 95.0)                +9.0       15.0
19    south  ``u_pad_msg_data_2``    signal     (1038.0, 95.0)               +7.0       15.0
20    south  ``u_pad_msg_clk``       signal     (1199.0, 95.0)               +4.0       15.0
21    south  ``u_pad_msg_data_1``    signal     (1360.0, 95.0)               +2.0       15.0
22    south  ``u_pad_msg_data_0``    signal     (1520.0, 95.0)               -2.0       15.0
23    south  ``u_pad_vss_s0``        supply     (1681.0, 95.0)               -4.0       15.0
24    south  ``u_pad_vdd_s0``        supply     (1842.0, 95.0)               -7.0       15.0
25    south  ``u_pad_iovdd_s0``      supply     (2003.0, 95.0)               -9.0       15.0
26    south  ``u_pad_iovss_s0``      supply     (2164.0, 95.0)              -12.0       15.0
27    south  ``u_pad_vss_s1``        supply     (2325.0, 95.0)              -15.0       15.0
28    south  ``u_pad_vdd_s1``        supply     (2486.0, 95.0)              -17.0       15.0
29    east   ``u_pad_vss_e0``        supply     (2785.0, 387.0)             +18.0       15.0
30    east   ``u_pad_test_mode``     signal     (2785.0, 532.0)             +15.0       15.0
31    east   ``u_pad_scan_en``       signal     (2785.0, 677.0)             +12.0       15.0
32    east   ``u_pad_rst_n``         signal     (2785.0, 822.0)             +10.0       15.0
33    east   ``u_pad_core_clk``      signal     (2785.0, 967.0)              +7.0       15.0
34    east   ``u_pad_spi_miso``      signal     (2785.0, 1112.0)             +4.0       15.0
35    east   ``u_pad_spi_mosi``      signal     (2785.0, 1257.0)             +1.0       15.0
36    east   ``u_pad_spi_sclk``      signal     (2785.0, 1403.0)             -1.0       15.0
37    east   ``u_pad_spi_cs_n``      signal     (2785.0, 1548.0)             -4.0       15.0
38    east   ``u_pad_vdd_e0``        supply     (2785.0, 1693.0)             -7.0       15.0
39    east   ``u_pad_iovdd_e0``      supply     (2785.0, 1838.0)            -10.0       15.0
40    east   ``u_pad_iovss_e0``      supply     (2785.0, 1983.0)            -12.0       15.0
41    east   ``u_pad_vss_e1``        supply     (2785.0, 2128.0)            -15.0       15.0
42    east   ``u_pad_vdd_e1``        supply     (2785.0, 2273.0)            -18.0       15.0
43    north  ``u_pad_vss_n1``        supply     (2486.0, 2565.0)            -17.0       15.0
44    north  ``u_pad_vdd_n1``        supply     (2325.0, 2565.0)            -15.0       15.0
45    north  ``u_pad_iovss_n0``      supply     (2164.0, 2565.0)            -12.0       15.0
46    north  ``u_pad_iovdd_n0``      supply     (2003.0, 2565.0)             -9.0       15.0
47    north  ``u_pad_vss_n0``        supply     (1842.0, 2565.0)             -7.0       15.0
48    north  ``u_pad_vdd_n0``        supply     (1681.0, 2565.0)             -4.0       15.0
49    north  ``u_pad_scan_out_3``    signal     (1520.0, 2565.0)             -2.0       15.0
50    north  ``u_pad_scan_out_2``    signal     (1360.0, 2565.0)             +2.0       15.0
51    north  ``u_pad_scan_out_1``    signal     (1199.0, 2565.0)             +4.0       15.0
52    north  ``u_pad_scan_out_0``    signal     (1038.0, 2565.0)             +7.0       15.0
53    north  ``u_pad_scan_in_3``     signal     (877.0, 2565.0)              +9.0       15.0
54    north  ``u_pad_scan_in_2``     signal     (716.0, 2565.0)             +12.0       15.0
55    north  ``u_pad_scan_in_1``     signal     (555.0, 2565.0)             +15.0       15.0
56    north  ``u_pad_scan_in_0``     signal     (394.0, 2565.0)             +17.0       15.0
====  =====  ======================  =========  ====================  ===========  =========

Every bond wire lands 15 um further in and up to 18 um nearer its side's middle, and no lead changes
its order. The package's lead frame and bond wire lengths were not analysed for release 1.0 either; the
bonding diagram must be drawn from this table.

Scan chains
-----------

Each of the four chains starts at its ``scan_in`` pad, passes a segment of the top's flops, enters
the partition's chain of the same number at ``u_frame_engine.scan_in[k]`` and leaves through
``scan_out[k]``, which the RTL holds low unless ``test_mode`` is high. The top's segments are cut so
that the whole chains differ by one flop at most. A lockup latch (``sg13g2_dllrq_1``, reset tied
high, open while ``core_clk`` is low) stands at each segment's start and where its flops pass from
falling to rising edge, and no segment ends on a synchronizer's first stage. The chain order is written
to ``build/goslarite_chip/stitch/chains.txt``, a line a flop: chain, edge and instance, the partition's
flops under ``u_frame_engine/``. The table gives the chains of run ring-01, equal to those of run chip-07.

=====  ===========  =================  =====  ==============
chain  top's flops  partition's flops  whole  lockup latches
=====  ===========  =================  =====  ==============
0      963          1,139              2,102  2
1      963          1,139              2,102  1
2      963          1,139              2,102  2
3      963          1,139              2,102  2
=====  ===========  =================  =====  ==============

The tester shifts the chains as follows:

1. Hold ``rst_n`` high and drive ``test_mode`` (lead 30) high. The reset synchronizers are then
   bypassed, the link and SPI domains run on ``core_clk``, the domain reset pulses are masked and
   ``scan_out`` follows the chains.
2. Drive ``scan_en`` (lead 31) high. The clock gates open and every flop takes its scan input.
3. Run ``core_clk`` at 20 MHz (50 ns, 50 % duty). Apply ``scan_in[k]`` no earlier than 5 ns and no
   later than 20 ns after each rising edge, and sample ``scan_out[k]`` 20 ns before the next rising
   edge, as the shift constraints (40 % of the period for input and output, 10 % held at the inputs)
   give.
4. A pattern bit applied before rising edge i leaves ``scan_out[k]`` before rising edge i + N + 1,
   where N is the chain's flop count in the table. The lockup latches add no clock, so a full load
   or unload takes 2,102 clocks.

The simulation (``make check-scan-shift``, ``runs/checks-scan-shift.rst``) shifted a 64-bit pattern
through each chain intact in this way on the routed netlists of the frozen chip's sign-off runs, in
runs chip-07 and ring-01 (8,408 flops with both levels, 4,556 in the partition), and on those of every release's
chip. Only the shift is timed:
sign-off times ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``, so a capture clock with
``test_mode`` high and ``scan_en`` low is not timed, and the SRAMs are outside the chains.

Clock trees
-----------

The trees start on the core side of the ``core_clk``, ``frame_clk`` and ``spi_sclk`` pads, pass the
test clock muxes, and reach their sinks through leaves of at most eight sinks (44 nets in run
chip-04). The tag SRAMs are clocked ahead of their capture flops, for the read path (0.15 to 0.18 ns
in run chip-04). The tree stage then balances the chip as the clock report sees it with both levels
flat (run chip-06): each clock gate, each inverter of falling-edge flops, each test clock mux (in
shift mode) and each scan lockup latch (on its falling edge) takes its clock through a buffer of its
own from the net of the core tree that brings its registers to the mean of the top's plain
registers, and the partition's clock pin is tapped from the root buffer's net with five delay
buffers, placed for the least spread of both levels from the partition's register latencies by
edge. The partition's registers therefore arrive ahead of the top's: the clock pad's falling edge
is 0.6 ns slower than its rising edge, and the partition's falling-edge SRAM input flops take it.
With both levels flat every ``core_clk`` register lies within 0.380 ns of the mean at the slow
corner (``make check-clock-report``). ``msg_clk`` is the link clock leaving through its output
pad, a sink of the link tree, and the six falling-edge launch flops of the message link hang straight
on their inverter, beside the link tree's leaves that clock the capture flops behind the west pads.

=========================================  ====================  ===================
figure, sign-off run of chip-06            slow corner           fast corner
=========================================  ====================  ===================
mean clock arrival, core_clk registers     4.38 ns               1.86 ns
mean clock arrival, frame_clk registers    1.94 ns               0.82 ns
mean clock arrival, spi_sclk registers     1.72 ns               0.73 ns
clock skew, all registers                  1.22 ns
clock slew at registers, typical corner    98 ps
=========================================  ====================  ===================

Layout
------

=========================================  =======================================
figure, run chip-06                        value
=========================================  =======================================
standard cells, area                       20,129 (class CORE), 401,305 um2
utilization of the free L, both levels     51.56 % (``make check-utilization``)
antenna diodes (``sg13g2_antennanp``)      318, at the partition's edge and from
                                           the antenna repair
global route                               40 gcell edges over the adjusted
                                           capacity, 18 of them in the channel
                                           and over the lower tag SRAM (x below
                                           1300 um, y 1590 to 1950 um) by one or
                                           two tracks each; 66 and 34 after the
                                           repair on the global routes
detailed route, markers                    0
fill density over the die, run chip-05      Activ 36.7 %, GatPoly 15.6 %, Metal1
(not taken again for chip-06)              to Metal5 36.4 to 55.8 %, TopMetal1
                                           47.7 %, TopMetal2 44.9 %
static IR drop, sign-off run               0.61 % on VSS, 0.41 % on VDD
=========================================  =======================================

The GDS (``make chip-final``) holds the routed DEF with the layouts of the kit's cells, pads, bond pads
and tag SRAMs and of the partition, the kit's seal ring, and Activ, GatPoly and metal fill, all in the
top cell. ``make chip-signoff`` runs the sign-off command on it, and ``make signoff`` builds and signs
off the partition first and then the top.

Hand-off files
--------------

``make handoff`` writes the views of the partition, the top, release 1.0's ECO chip, the release
1.1 chip and the release 2.0 chip into ``build/handoff/LEVEL/``, one target for each. The files are named after the design, so
the two chips' are ``goslarite_chip.*`` in ``build/handoff/goslarite_chip_eco/`` and
``build/handoff/goslarite_chip_eco2/``. The targets read each level's routed database and the files
that the flow writes beside it, and never rebuild them. A level without them fails with the make
target to run first (``make signoff-frame_engine``, ``make chip-final``, ``make eco-final``, ``make
eco2-final``, ``make rev2-final``), and the partition's views must be newer than its database (``make fe-views``).

===============================  =====================================================  ==============================
File                             Contents                                               Made from
===============================  =====================================================  ==============================
``DESIGN.gds``                   layout; the top's and the ECO chip's with the seal     a copy of the flow's GDS
                                 ring and fill, the partition's without
``DESIGN.lef``                   abstract: outline, pins, every layer in use blocked    top: ``flow/handoff/views.tcl``;
                                 over the die                                           partition: a copy of its view
``DESIGN_slow.lib``,             timing view of one corner, written in a session of     top: ``flow/handoff/views.tcl``;
``DESIGN_typical.lib``,          its own                                                partition: copies of its views
``DESIGN_fast.lib``
``DESIGN.v``                     routed netlist with the scan chains, without supply    a copy of the final stage's
                                 pins
``DESIGN_slow.spef``,            parasitics of the level's own nets at that corner      ``flow/handoff/extract.tcl``
``DESIGN_typical.spef``,
``DESIGN_fast.spef``
``DESIGN_func.sdc``,             constraints of each mode as the final stage writes     a copy of the final stage's
``DESIGN_shift.sdc``             them
===============================  =====================================================  ==============================

=====================================  =========================================================
Target                                 Level, routed database
=====================================  =========================================================
``make handoff-frame_engine``          partition, ``build/frame_engine/final/``
``make handoff-goslarite_chip``        top, ``build/goslarite_chip/final/``
``make handoff-goslarite_chip_eco``    ECO chip, ``build/goslarite_chip_eco/final/``, with the
                                       top's file names
``make handoff-goslarite_chip_eco2``   release 1.1 chip, ``build/goslarite_chip_eco2/final/``,
                                       with the top's file names
``make handoff-goslarite_chip_rev2``   release 2.0 chip, ``build/goslarite_chip_rev2/final/``,
                                       with the top's file names
``make handoff``                       all five
=====================================  =========================================================

``make handoff`` built all four on the databases of the clean ``make signoff`` runs of release 1.1
in 36 s with 4 threads (``runs/signoff-clean-04.rst``). A chip's target fails until its database is
routed, and ``make handoff`` with it.

The release 1.1 chip's files are release 1.0's ECO chip's with the change in its metal. Its abstract,
both constraint files are the same as the ECO chip's byte for byte, and its netlist holds the same
cells, kind for kind. The netlist differs in the new nets of the change and the connections of the 27
spare gates that it wires (184 lines), and the timing views and parasitics in the values that the
rerouted nets move. The views leave
out what the ECO chip's leave out (section What the views leave out).

The release 2.0 chip's files come from its own routed database, a new layout of release 1.1's function
on the revision's outline (section Release 2.0 pads and bonding). ``make handoff-goslarite_chip_rev2``
built them in 10 s with 4 threads on the layout of the sign-off run in ``runs/rev2-02-signoff.rst``.
Its abstract keeps the die, the pins and their names; its netlist is a new synthesis and layout, so
its cells and nets differ from release 1.1's throughout, and its scan chains are its own
(``build/goslarite_chip_rev2/stitch/chains.txt``). Its bond pads are ``bondpad_70x74``, the
revision's own cell, whose LEF and GDS the flow makes at build time into
``build/goslarite_chip_rev2/bondpad/``; its Liberty, model and empty netlist are in
``flow/goslarite_chip_rev2/views``. A user of the views needs that LEF beside the kit's to read the
chip's DEF or netlist, and the GDS holds the cell. The views leave out what the other chips' leave
out.

The SPEF files are extracted with the kit's calibrated rules (``IHP_rcx_patterns.rules``), which are
nominal only. The slow and fast files scale the capacitance by 1.12 and 0.88 in their capacitance unit,
as the sign-off runs do, and keep the nominal resistance. The kit's minimum, nominal and maximum rules
made with open tools were not used: on the partition the nominal set gives 927 pF of wire capacitance
against 343 pF from the calibrated rules.

130 MHz grade (release 3.0)
---------------------------

Release 3.0 is the chip of release 2.0 at a 7.69 ns core clock (130 MHz). At the package it is release
2.0: the same die, pads, leads, bond pad cells and bonding table (section Release 2.0 pads and
bonding; ``make grade-bonding-check`` finds the grade's bond pads where that table puts them), and the
top's abstract equals release 2.0's. What differs at its boundary:

- ``core_clk`` may run at 7.69 ns. The frame link (``frame_clk``, 10 ns), the message link and SPI keep
  their timing, and scan shifts at 50 ns as before.
- An SPI write lands one core cycle later than in release 2.0: more than 3 and at most 5 core cycles
  after its SCLK edge 39, 23.1 to 38.5 ns at 7.69 ns (release 2.0: 2 to 4 cycles, 16.9 to 33.9 ns at
  8.47 ns). The windows of the interface specification's contention outcomes that count from the
  landing move by one cycle: a configuration write whose edge 39 comes more than 5 core cycles before
  a search's shadow load is used by that search, and one less than 4 before it, or later, by the
  next; a ``CONTROL`` pulse ends at most 161.5 ns after its edge 39. The armed flag is set within
  five core cycles (38.5 ns) of the reset's release, within the 50 ns that ``spi_cs_n`` must stay
  high. The interface specification's 8.3 to 9.1 core cycles from a burst's last nibble to its tag
  write, with the search idle, were measured at 8.47 ns and not again for the grade, whose added
  stage and shorter cycle make them larger, by about one cycle by estimate.
- The core sees a frame-link byte and a freed output queue entry one core cycle later; ``frame_ready``
  and the message link's timing are unchanged.
- ``AGE_PERIOD`` counts units of 1,024 core cycles, so its reset value of 720,000 makes a period of
  5.670 s at 7.69 ns (6.245 s at 8.47 ns), and entries stop matching between 39.69 and 45.36 s of
  age. Writing 793,000 gives release 2.0's 43.71 to 49.96 s. Both keep the specification's bound of
  50 s with the default slot window.
- The scan chains are the grade's own (``build/goslarite_chip_130mhz/stitch/chains.txt``): 2,108
  flops each, of which 1,139 each in the partition, so a full load or unload takes
  2,108 clocks. The tester's procedure (section Scan chains) is unchanged.
- The partition keeps its outline, place, pin names and pin sides and regions; the pins' order along
  its sides is the grade's own (270 of its 315 pins stand elsewhere than in release 2.0's abstract),
  since the pin placer reads the grade's synthesis. Its capture flops stand under their SRAMs' data
  pins.

Hand-off files
~~~~~~~~~~~~~~

``make handoff-frame_engine_130mhz handoff-goslarite_chip_130mhz`` builds the grade's views of both
levels into ``build/handoff/frame_engine_130mhz/`` and ``build/handoff/goslarite_chip_130mhz/``, with
the files and names of the other levels (section Hand-off files): the GDS with seal ring and fill, the
abstract, a timing view and a SPEF per corner, the routed netlist with its scan chains and the
constraints of each mode. They built in 15 s with 4 threads on the layouts of runs grade-02 and
grade-03. The timing views and the ``func`` constraints are at 7.69 ns, the ``shift`` constraints at
50 ns; the chip's views read the grade partition's. The views leave out what the other levels' leave
out (below).

Release 4.0
-----------

Release 4.0 is release 3.0's chip with more synchronizer stages (interface specification, section
Release 4.0). At the package it is release 3.0, and so release 2.0: the same die, pads, leads, bond pad
cells and bonding table (``make rev4-bonding-check``), on the grade's partition as built. ``core_clk``
may run at 7.69 ns, and the frame link, SPI and scan keep their timing. A receiver built to release
3.0's interface must change the following.

- The message link's FPGA must accept up to 5 nibbles after it lowers ``msg_ready``, not 4. The count
  holds at the chip's pins over every phase of the fall. Nibbles on the board come on top: an FPGA that
  lowers ``msg_ready`` on a rising ``msg_clk`` edge receives at most 5 after that edge while
  ``msg_clk``'s trace, its own ``msg_clk``-to-``msg_ready`` delay and ``msg_ready``'s trace together
  stay below 13.86 ns at the chip's slow corner, and 6 up to 23.86 ns; release 3.0 gave at most 4 up
  to 23.91 ns. A receive buffer sized for 4 overflows.
- An SPI write lands more than 4 and at most 6 core cycles after its SCLK edge 39 (30.8 to 46.1 ns), one
  cycle later than in release 3.0. A configuration write is used by a search whose shadow load comes
  more than 6 core cycles after its edge 39 and by the next when less than 5; a ``CONTROL`` pulse ends
  at most 169.2 ns after its edge 39. Software that writes thresholds just before a burst and counts on
  the search using them needs one core cycle more of lead.
- The SPI is armed within 5 core cycles of ``rst_n`` rising, plus the recovery time and the pads'
  delay (38.5 ns and a fraction), inside the 50 ns that ``spi_cs_n`` must stay high before the first
  transfer; the 50 ns rule is unchanged.
- Each domain leaves reset one clock edge later: the core logic 15.4 to 23.1 ns after ``rst_n`` rises,
  the link logic 20 to 30 ns after it. ``frame_ready`` rises 4 ``frame_clk`` cycles after the link
  logic, or after ``core_reset`` the core logic, has left reset (3 in release 3.0), and falls up to 4
  cycles after a ``core_reset`` pulse begins. The reset minimum lengths are unchanged: ``rst_n`` low
  for 20 ns, ``spi_cs_n`` high for 50 ns.
- The core sees a frame-link byte one core cycle later, so a burst's tag write follows its last nibble
  by one more core cycle than in release 3.0; the latency (315 of 320 cycles) and the sustained rate
  (263 of 288 cycles a burst) are those of release 3.0.
- The scan chains are release 4.0's own (``build/goslarite_chip_rev4/stitch/chains.txt``): 2,115 to
  2,116 flops, of which 1,139 each in the partition, so a full load or unload takes 2,116 clocks. The
  tester's procedure (section Scan chains) is unchanged.
- ``AGE_PERIOD`` keeps the grade's reset value and meaning (section 130 MHz grade).

Hand-off files
~~~~~~~~~~~~~~

``make handoff-goslarite_chip_rev4`` builds release 4.0's views into
``build/handoff/goslarite_chip_rev4/`` with the files and names of the other levels, on the grade
partition's views (``make handoff-frame_engine_130mhz``); its timing views and ``func`` constraints are at
7.69 ns.

What the views leave out
------------------------

- The top's timing views hold functional mode only, from its ``func`` constraints without the board's
  driving cells, so an input's arcs start at an ideal edge at the pad. Scan shift is in the ``shift``
  constraints alone. The model writer leaves out path exceptions with ``-through`` or ``-to``, so the
  views can be tighter than the layout, and it gives the pads' IOVDD pin the core supply's voltage.
- The partition's timing views are those that the top is built and signed off with. They are written
  on the nominal extraction at all three corners, in the flow's mode (functional, with ``scan_en``
  free), without driving cells.
- The abstracts block every layer in use over the whole outline, so nothing may be routed across a
  level, and carry pins, antenna areas and obstructions only.
- Each SPEF covers its own level: the top's holds no net inside the partition, whose SPEF is read under
  the instance ``u_frame_engine``. The bond pads' own metal is not extracted, each port net carries about
  0.04 pF, and the 10 pF board load comes from the constraints.
- The netlists have no supply pins, and the bond pads are cells without function or timing
  (``flow/goslarite_chip/views``). The constraints name the slow corner's library in their driving cells.
- The partition's GDS has no fill of its own. The top's fill and seal ring are checked by the kit's
  main and density rules, not by its extra rules.
