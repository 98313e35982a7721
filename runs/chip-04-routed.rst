chip-04 routed top
==================

The top now runs from synthesis to a filled, sealed GDS: scan stitching after global placement, the
clock trees, repair in both modes at both corners, global route, antenna repair, detailed route, fill
cells, and the GDS with the seal ring and density fill. The partition's own views and GDS (from its
routed layout of 06:10, which passed its own sign-off run) replace the stand-in, and the reset
synchronizers' bypass is the mux cell that the RTL now instantiates. A full pass from synthesis
takes about 6 minutes on 6 threads, of which the GDS takes 2.

Scan
----

Each chain runs from its ``scan_in`` pad through a segment of the top's flops, ordered by a
serpentine over the die and turned so that it starts near its pad, into the partition's chain of the
same number, whose 1,139 flops come next; ``scan_out`` is the RTL's ``test_mode`` AND behind the
partition. Falling-edge flops lead each segment, a lockup latch (``sg13g2_dllrq_1``, reset tied high)
stands at its start and where the edge changes, and no segment ends on a synchronizer's first stage.
The order is in ``build/goslarite_chip/stitch/chains.txt``, the partition's flops under
``u_frame_engine/``. ``scan_en`` reached its 3,890 pins through 745 buffers at placement.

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

Trees start on the clock pads' core side (the tree builder gives none to a net that leads to a pad)
and reach 44 nets behind the test clock muxes, the falling-edge inverters and the clock gates, with a
fanout of 8 at the leaves and the skew of each tree bounded to 250 ps. Three steps follow the tree:

- the tag SRAMs' capture flops get one buffer per leaf net (48) where they were less than 0.15 ns
  behind the SRAM's clock pin, which leaves a lead of 0.153 and 0.184 ns for the read path;
- the inverter that clocks the message link's six launch flops drives them straight, sized to
  ``sg13g2_inv_4``; the tree of three levels below it had put them 0.82 ns from the mean of the link's
  port registers (sign-off bar 0.5 ns);
- the partition's clock pin gets six ``sg13g2_buf_4`` in front of it, until the partition's registers
  (the pin plus the 2.29 ns insertion delay of its slow view) meet the mean of the 227 top registers at
  its ports within 0.08 ns (they end 0.04 ns past it). Flat timing of the earlier layout had the
  partition's result registers at 2.63 ns and the top's capture registers at 4.16 ns, and missed hold on
  the result port by 0.46 ns; with the delay it missed by 0.051 ns at the fast corner alone, since
  the balance holds at the slow corner, and the 179 top registers that take the partition's outputs now
  keep 0.12 ns more hold in hand in every repair.

Route
-----

Global route holds back 0.65 of Metal2, 0.5 of Metal3 and 0.15 above. It ends with no gcell edge short
of tracks, but 2,105 edges over the adjusted capacity by 3,440 tracks, in the channel between the
partition and the lower tag SRAM and in the 33 um gaps beside that SRAM, through which all traffic
between the west band and the west leg passes; the tightest gcell holds 131 % of what detailed
routing can fill. Detailed routing then ends with no marker and no antenna violation in 1.5 minutes, but there the
routes of that channel detour up to three times the global routes' length (``u_search.wp[4]``:
0.10 pF estimated, 0.36 pF extracted). So the routed layout is extracted, load, slew (40 % in hand),
setup (0.4 ns in hand, for the 12 % more wire capacitance of sign-off's slow corner) and hold are
repaired with every other cell held in place, and the nets whose pins or cells changed are routed
again. A buffer that this repair adds may find room only far from its loads in that channel, so the
repair runs again on the new routes until it changes nothing: 313, 13 and 0 nets, each round with no
marker.
The notch has no wire. Before global routing 313 ``sg13g2_antennanp`` diodes stand beside the
partition's input pins and beside each top gate that its outputs drive; antenna repair adds 2.

Fixes from the partial sign-off runs
------------------------------------

Partial runs (``--only timing,layout``, then ``function,logic,timing,layout`` and ``decks``, into
``build/signoff/goslarite_chip_try`` and ``_decks``) failed on these, each mended in the flow:

============================================  ===========================  ==============================
miss                                          before                       fix
============================================  ===========================  ==============================
hold, fast corner                             -0.075 ns, u_ingress.header  hold repair on the global
                                              to u_search.new_tag          routes, 0.15 ns in hand
port skew, frame_clk                          0.821 ns (bar 0.5)           launch flops off their tree
routing top_layer                             32 ports on TopMetal2        signal ports on TopMetal1
                                                                           over the bond pad
capacitance, partition result pin             341.6 fF (limit 300)         load repair on the global
                                                                           routes, 20 % in hand
macros, equivalence                           bond pads unmodelled         bond pad Liberty and model,
                                                                           one input pin as in its LEF
equivalence of the partition's scan inputs    4 pins differ                compared in functional mode
drc, AFil.c1 and GFil.d                       7 and 509 at the seal ring   fill 3 um clear of the ring
capacitance, u_search.wp[7]                   332.9 fF (limit 300)         repair on the extracted
                                                                           routes, changed nets rerouted
setup, u_entry_table.staged_index to pending  -0.272 ns                    the same, 0.4 ns in hand
drc, AFil.c (a second run)                    844 in the seal ring's       fill clear of all its rings,
                                              inner ring                   which nest
capacitance of the repair's own buffers       2 pins, 307.8 fF             repair rounds until no change
flat hold, result port, fast corner           -0.051 ns                    0.12 ns more hold in hand at
                                                                           the partition's capture flops
============================================  ===========================  ==============================

The crossing check failed on the reset synchronizers: synthesis built each one's test bypass as
``a21o(stage2 & rst_n_in, mux(test_mode, stage2, rst_n_in))``, and the search, which holds
``test_mode`` at 0 gate by gate, still saw ``rst_n`` pass the consensus term, at 1,741 flops. Keeping
the synchronizer as a module of its own gave the same gate; the RTL now instantiates the bypass as a
mux cell.

Figures by stage
----------------

Slow corner, both modes and both corners behind the tree; before the tree the placement is timed in
``flow`` mode on a trial tree. Area and cells are the standard cells of the rows, without fill cells;
utilization is over the rows of the L less the SRAMs and their halos (783,505 um2).

==============  =======  =======  ========  ===========  ===========  ======  ========
stage           setup    TNS      hold      cells        area (um2)   util.   markers
==============  =======  =======  ========  ===========  ===========  ======  ========
placement       0 (a)    0        -1.332    18,583       385,440      49.2 %
clock tree      0 (a)    0        +0.100    18,842       387,169      49.4 %
global route    0 (a)    0        +0.145    20,055       399,359      51.0 %
detailed route                              20,244       400,866      51.2 %  0
==============  =======  =======  ========  ===========  ===========  ======  ========

(a) The scan lockup latches borrow time and read as zero slack; the worst edge-triggered end has
+0.82 ns behind the tree. Hold at placement is before any hold repair. The flow's own extraction of the
routed top reads the pad cells' pin metal as wire and slows the clock pads' edges, so its routed
setup figure (-0.90 ns) is not the sign-off's; the sign-off run's figures are in
``runs/signoff-goslarite_chip.rst``.

The fill brings each layer's density over the die (the GDS stage's own count) to Activ 36.7 %,
GatPoly 15.7 %, Metal1 to Metal5 46.3, 36.5, 53.1, 55.9 and 55.2 %, TopMetal1 47.6 % and TopMetal2
44.9 %. Metal2 and GatPoly are nearest their bounds (35 and 15 %).
