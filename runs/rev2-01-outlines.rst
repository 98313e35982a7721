rev2-01 three outlines of release 2.0 judged at global route
============================================================

Release 2.0's outline was chosen at global route among three outlines, all with the pad ring moved
19 um inward and the bond pad cell of the revision (the specification, section Release 2.0 base-layer
revision). ``make rev2-outlines`` builds each from release 1.1's RTL to global route in a folder of its
own (``build/goslarite_chip_rev2_outline1`` to ``3``) with 4 threads, in 5 min 12 s for all three; the
figures below are from that run on commit 4d5e2f3. Outline 2 is the release's: its folder's global route equals that of
``build/goslarite_chip_rev2``.

Outlines
--------

1. The pad ring moved, and release 1.0's core arrangement: the lower tag SRAM at (412.80, 1772.82),
   a 170.1 um channel, the rails' via stacks to the TopMetal1 straps the straps' full 4 um wide, and
   the west band's top part of the west leg's region.
2. Outline 1 with the channel at least 200 um tall and the lower SRAM's pin edge 0.3 to 1.5 um above
   a line of the router's 7.2 um grid (SRAM at (412.80, 1825.74), channel 223.0 um), the rails' via
   stacks two cuts wide, the west band's top free of the west leg's cells, and spares in four groups.
3. Outline 2 with the partition's west edge on a grid line and its north edge 0.54 um above one, a
   row lower: (568.80, 366.66).

All three add the same whole global route after the repairs, whose guides the detailed router takes.
The causes named below come from run chip-06's congestion map and outline 1's.

Edges over the router's adjusted capacity
-----------------------------------------

By region of the core: the west band (west of the partition, below its north edge), the channel
(above the partition, up to the lower tag SRAM), over the lower tag SRAM, the north band's mouth (where
the band between the partition and the notch meets the west leg, x from 1,245 um) and the rest of the
west leg.

==========================  =====  =========  =======  ===========  ==========  ========  ========
Route                       Edges  West band  Channel  Over lower   North band  West leg  Tracks
                                                       tag SRAM     mouth                 over
==========================  =====  =========  =======  ===========  ==========  ========  ========
chip-06, whole route        40     20         14       4            2           0
chip-06, after repairs      66
outline 1, first route      53     21         21       4            6           1         41
outline 1, after repairs    70     50         11       4            4           1         73
outline 1, whole route      52     24         17       4            5           2         55
outline 2, first route      9      0          3        2            4           0         12
outline 2, after repairs    15     0          11       0            4           0         15
outline 2, whole route      13     1          6        2            4           0         13
outline 3, first route      11     1          8        0            2           0         11
outline 3, after repairs    27     2          5        17           3           0         28
outline 3, whole route      88     0          8        78           2           0         40
==========================  =====  =========  =======  ===========  ==========  ========  ========

chip-06's split is by the same regions from its ``congestion.rpt``; its counts of tracks were not
summed. Each edge of outlines 2 and 3 is over by one track (outline 3's whole route lists edges
at capacity as well).

Causes and what each outline changed
------------------------------------

* The west band's top, beside the partition's write port: outline 1 left 21 to 50 edges there. The
  232-bit message word runs down the band to the output queue, the ingress writes the partition's
  79 west pins there, and the west leg's overflow (23,000 um2 of the search's entry table in
  outline 1) sat in the band's top. The columns under each pair of TopMetal1 straps had 5 vertical
  tracks of about 19, because the rails' via stacks to the straps were 4 um wide. Outline 2's two-cut
  stacks raise those columns to 14 and 15 tracks, and the band's top, freed of the west leg, holds
  none to one edge.
* The channel: the 168-bit result and the message word turn from the channel into the band at the
  partition's north-west corner, beside the partition's 234 north pins. The 53 um taller channel of
  outline 2 leaves 3 to 11 edges, all in the grid row or two above the partition's pins.
* The lower tag SRAM's pin edge stood 5.2 um into a row of the router's grid (3 tracks there).
  Outline 2 puts it 0.52 um above a line; the two or four edges left over the SRAM are nets between
  the match space and the channel that cross it on TopMetal1, where each grid column holds one track.
* The north band's mouth: the SPI register file's read and handshake buses to the SPI shifter, the
  east pads' nets and the partition's north pins under the notch pass the 49 um band. No change of
  outlines 2 kept it clear; outline 3's row lower leaves 2 edges, but its crossings over the lower
  SRAM grew to 78 edges in the whole route.

Trials left out
---------------

Tried on outline 2 at global route during the work and left out, each judged by its congestion map:
the SPI shifter at the north band's west end (the mouth rose to 23 edges), the SPI shifter in the
channel beside the register file (268 edges, mostly over and beside the lower SRAM), a cell-free
corridor at the mouth (8 edges there and 0.48 ns less setup at global route), and the capacity held
back on TopMetal1 released over the tag SRAMs (no column over the SRAM gained a track).

Verdict
-------

Outline 2 leaves the fewest edges (13, each over by one track, against 40 in chip-06), and it is the
release's outline. The specification's aim of no edge over capacity is not met after three outlines;
the figure and its causes stand in the README and in ``signoff/pending``. The whole route after the
repairs left 13 edges here where the incremental route left 15; on outline 3 and on an earlier
layout of outline 2 the one or the other was better, so the choice is not a gain in every layout.
