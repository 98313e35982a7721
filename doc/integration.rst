Goslarite-AISD chip integration
===============================

``goslarite_chip`` is the chip's top level: a ring of 56 pads around an L-shaped core that holds
the hardened partition ``frame_engine`` as a macro, the two tag SRAMs and the rest of the logic.
This note gives what the package, the board and the partition's owner see of it: the die, the
pads and their leads, the partition's place and pins, and the clocks and resets at the pins.
Figures of the floorplan come from run chip-02 (``runs/chip-02-partition-abstract.rst``) and are set
again whenever the partition's outline changes; those of the routed top come from run chip-04
(``runs/chip-04-routed.rst``) and its sign-off run (``runs/signoff-goslarite_chip.rst``). The floorplan
script ``flow/goslarite_chip/floorplan.py`` holds every size named here.

.. image:: goslarite_chip_routed.png
   :width: 600
   :alt: routed top level of run chip-04

The picture shows the GDS of run chip-04, which passed sign-off, without fill and front-end layers:
the pads and bond pads with the seal ring around them, the tag SRAMs and the partition's frame-store
SRAMs in yellow, the routing of both levels, and the empty notch in the north-east corner.

.. image:: goslarite_chip_placed.png
   :width: 600
   :alt: placed top level of run chip-02

The second picture shows run chip-02 after detailed placement: pads and bond pads in orange, the tag
SRAMs and the partition in grey, standard cells in blue, the notch hatched in red, the
TopMetal1 straps in orange and the TopMetal2 straps and core ring in green.

Die
---

The core, not the pad count, sets the die. Fourteen pads of 80 um a side need 1.12 mm between the
corner cells, and the core's bounding box of about 2.2 x 1.97 mm needs more. Each side of the die
adds the same margin to the core:

=====================================================================  ==========
Margin, outside in                                                     Width (um)
=====================================================================  ==========
Seal ring with its 25 um edge box                                      45
Bond pad                                                               70
Pad cell                                                               180
Core ring (two 10 um rings 4 um apart, 4 um off the core), scan wires  55
Total                                                                  350
=====================================================================  ==========

==============================  ====================  ===================================
Quantity                        Size (um)             Derivation
==============================  ====================  ===================================
Core bounding box               2199.84 x 1969.38     4,583 sites of 0.48 um, 521 rows of 3.78 um
Core origin                     (350.40, 351.54)      the 350 um margin rounded up to the site and row grid
Die                             2900 x 2670           core and two margins, rounded up to 10 um
Notch, north-east corner        1330.08 x 650.16      2,771 sites, 172 rows, 19.95 % of the bounding box
L-shaped core                   3.468 mm2             bounding box less the notch
Pad pitch, north and south      165                   2,310 um between the corners for 14 pads
Pad pitch, east and west        148.6                 2,080 um between the corners for 14 pads
==============================  ====================  ===================================

The plan's estimate of about 2.8 x 2.6 mm left no room for the seal ring and the ring gap, so the
die is 0.1 mm wider and 0.07 mm taller. The gap between two pads is 85 um on the north and south
sides and about 69 um on the east and west sides, and I/O fillers fill it, so no pad abuts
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
1     west   ``u_pad_vdd_w0``        VDD                2261
2     west   ``u_pad_vss_w0``        VSS                2112
3     west   ``u_pad_iovdd_w0``      IOVDD              1964
4     west   ``u_pad_iovss_w0``      IOVSS              1815
5     west   ``u_pad_vdd_w1``        VDD                1666
6     west   ``u_pad_frame_ready``   ``frame_ready``    1518
7     west   ``u_pad_frame_start``   ``frame_start``    1369
8     west   ``u_pad_frame_valid``   ``frame_valid``    1221
9     west   ``u_pad_frame_data_3``  ``frame_data[3]``  1072
10    west   ``u_pad_frame_data_2``  ``frame_data[2]``  924
11    west   ``u_pad_frame_clk``     ``frame_clk``      775
12    west   ``u_pad_frame_data_1``  ``frame_data[1]``  626
13    west   ``u_pad_frame_data_0``  ``frame_data[0]``  478
14    west   ``u_pad_vss_w1``        VSS                329
15    south  ``u_pad_msg_ready``     ``msg_ready``      338
16    south  ``u_pad_msg_start``     ``msg_start``      502
17    south  ``u_pad_msg_valid``     ``msg_valid``      668
18    south  ``u_pad_msg_data_3``    ``msg_data[3]``    832
19    south  ``u_pad_msg_data_2``    ``msg_data[2]``    998
20    south  ``u_pad_msg_clk``       ``msg_clk``        1162
21    south  ``u_pad_msg_data_1``    ``msg_data[1]``    1328
22    south  ``u_pad_msg_data_0``    ``msg_data[0]``    1492
23    south  ``u_pad_vss_s0``        VSS                1658
24    south  ``u_pad_vdd_s0``        VDD                1822
25    south  ``u_pad_iovdd_s0``      IOVDD              1988
26    south  ``u_pad_iovss_s0``      IOVSS              2152
27    south  ``u_pad_vss_s1``        VSS                2318
28    south  ``u_pad_vdd_s1``        VDD                2482
29    east   ``u_pad_vss_e0``        VSS                329
30    east   ``u_pad_test_mode``     ``test_mode``      478
31    east   ``u_pad_scan_en``       ``scan_en``        626
32    east   ``u_pad_rst_n``         ``rst_n``          775
33    east   ``u_pad_core_clk``      ``core_clk``       924
34    east   ``u_pad_spi_miso``      ``spi_miso``       1072
35    east   ``u_pad_spi_mosi``      ``spi_mosi``       1221
36    east   ``u_pad_spi_sclk``      ``spi_sclk``       1369
37    east   ``u_pad_spi_cs_n``      ``spi_cs_n``       1518
38    east   ``u_pad_vdd_e0``        VDD                1666
39    east   ``u_pad_iovdd_e0``      IOVDD              1815
40    east   ``u_pad_iovss_e0``      IOVSS              1964
41    east   ``u_pad_vss_e1``        VSS                2112
42    east   ``u_pad_vdd_e1``        VDD                2261
43    north  ``u_pad_vss_n1``        VSS                2482
44    north  ``u_pad_vdd_n1``        VDD                2318
45    north  ``u_pad_iovss_n0``      IOVSS              2152
46    north  ``u_pad_iovdd_n0``      IOVDD              1988
47    north  ``u_pad_vss_n0``        VSS                1822
48    north  ``u_pad_vdd_n0``        VDD                1658
49    north  ``u_pad_scan_out_3``    ``scan_out[3]``    1492
50    north  ``u_pad_scan_out_2``    ``scan_out[2]``    1328
51    north  ``u_pad_scan_out_1``    ``scan_out[1]``    1162
52    north  ``u_pad_scan_out_0``    ``scan_out[0]``    998
53    north  ``u_pad_scan_in_3``     ``scan_in[3]``     832
54    north  ``u_pad_scan_in_2``     ``scan_in[2]``     668
55    north  ``u_pad_scan_in_1``     ``scan_in[1]``     502
56    north  ``u_pad_scan_in_0``     ``scan_in[0]``     338
====  =====  ======================  =================  ===========

The frame link pads stand in the lower half of the west side, beside the frame link receiver,
and the message link pads in the west half of the south side, beside the transmitter, with
``msg_clk`` among its data pads. The east signal pads lie below the notch. Six scan pads stand over
the west leg and two beside the notch, whose wires run west in the gap between the pad ring and
the core ring. Every pad beside the notch carries a supply, so no signal crosses it.

Core and partition
------------------

The notch holds no rows, cells or wires: a placement blockage and routing blockages on every
layer from Metal1 to TopMetal2 cover it, and the grid leaves it out.

========================  ====================================  ===============
Macro                     Lower-left corner (um), orientation   Size (um)
========================  ====================================  ===============
``u_frame_engine``        (568.32, 393.12), R0                  1941.6 x 1232.28
``u_search.u_tag_even``   (393.12, 1708.56), MX                 784.48 x 118.78
``u_search.u_tag_odd``    (393.12, 2199.96), R0                 784.48 x 118.78
========================  ====================================  ===============

The partition lies in the south leg, 40.3 um in from the east core edge and 41.6 um from the south
edge, on the site and row grid, so that its pins meet the routing tracks. Its place follows the
size in its abstract, which leaves a north band of 45.4 um below the notch. Its write port faces
the west band from the upper part of its west edge on Metal3; the job, configuration, result,
clock, reset, test and scan pins face the west leg from the west end of its north edge on Metal4.
The top joins its TopMetal1 supply pins from TopMetal2 straps that cross it. Every cell of the top
keeps 10 um from the partition and the SRAMs.

The tag SRAMs are centred in the west leg with their pins facing each other across the match
logic: the lower one is mirrored so that its pins face up. The lower one stands 80 um above the
partition, which leaves a channel for the partition's north pins and their registers.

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

``rst_n`` (lead 32) is active low. It asserts asynchronously and must stay low for 20 ns; each
clock domain releases it through its own two-flop synchronizer, and the partition through its
own. ``test_mode`` (lead 30) is low in mission mode and high in scan shift, where it bypasses the
reset synchronizers and clocks the link and SPI domains from ``core_clk``. ``scan_en`` (lead 31)
is low in mission mode and high while the chains shift. ``scan_out`` is held low while
``test_mode`` is low.

Supplies
--------

The 16 core supply pads (eight VDD, eight VSS) feed a core ring on TopMetal1 and TopMetal2 around
the core's bounding box. Inside it the grid has TopMetal1 straps in VDD and VSS pairs every 75.6
um, TopMetal2 straps every 75.6 um, Metal5 straps every 37.8 um along the rows, which also cross
the tag SRAMs' Metal4 supply pins, and Metal1 rails. One TopMetal1 pair stands in the 30.3 um between
the partition's halo and the east core edge. The eight I/O supply pads feed the pads' own ring.

Scan chains
-----------

Each of the four chains starts at its ``scan_in`` pad, passes a segment of the top's flops, enters
the partition's chain of the same number at ``u_frame_engine.scan_in[k]`` and leaves through
``scan_out[k]``, which the RTL holds low unless ``test_mode`` is high. The top's segments are cut so
that the whole chains differ by one flop at most. A lockup latch (``sg13g2_dllrq_1``, reset tied
high, open while ``core_clk`` is low) stands at each segment's start and where its flops pass from
falling to rising edge, and no segment ends on a synchronizer's first stage. The chain order is written
to ``build/goslarite_chip/stitch/chains.txt``, a line a flop: chain, edge and instance, the partition's
flops under ``u_frame_engine/``.

=====  ===========  =================  =====  ==============
chain  top's flops  partition's flops  whole  lockup latches
=====  ===========  =================  =====  ==============
0      962          1,139              2,101  2
1      963          1,139              2,102  1
2      963          1,139              2,102  2
3      963          1,139              2,102  2
=====  ===========  =================  =====  ==============

Clock trees
-----------

The trees start on the core side of the ``core_clk``, ``frame_clk`` and ``spi_sclk`` pads, pass the
test clock muxes, and reach 44 nets with leaves of at most eight sinks. The tag SRAMs are clocked
0.15 to 0.18 ns ahead of their capture flops, for the read path. The partition's clock pin has six
buffers in front of it, so that its registers, behind the insertion delay that its slow view gives,
meet the top's registers at its ports. ``msg_clk`` is the link clock leaving through its output
pad, a sink of the link tree, and the six falling-edge launch flops of the message link hang straight
on their inverter, beside the link tree's leaves that clock the capture flops behind the west pads.

=========================================  ====================  ===================
figure, sign-off run                       slow corner           fast corner
=========================================  ====================  ===================
mean clock arrival, core_clk registers     4.25 ns               1.82 ns
mean clock arrival, frame_clk registers    1.76 ns               0.74 ns
mean clock arrival, spi_sclk registers     1.66 ns               0.72 ns
clock skew, all registers                  1.54 ns
clock slew at registers, typical corner    64 ps
=========================================  ====================  ===================

Layout
------

=========================================  =======================================
figure, run chip-04                        value
=========================================  =======================================
standard cells, area                       20,244, 400,866 um2
utilization of the L less SRAMs and halos  51.2 %
diodes at the partition's edge             313
global route                               no gcell edge short of tracks
detailed route, markers                    0
fill density over the die                  Activ 36.7 %, GatPoly 15.7 %, Metal1 to
                                           Metal5 36.5 to 55.9 %, TopMetal1 47.6 %,
                                           TopMetal2 44.9 %
static IR drop, sign-off run               1.02 % of VDD
=========================================  =======================================

The GDS (``make chip-final``) holds the routed DEF with the layouts of the kit's cells, pads, bond pads
and tag SRAMs and of the partition, the kit's seal ring, and Activ, GatPoly and metal fill, all in the
top cell. ``make chip-signoff`` runs the sign-off command on it, and ``make signoff`` builds and signs
off the partition first and then the top.

