grade-04 synchronizer MTBF at the cold slow corner
==================================================

Review finding G1 found the first synchronizer stage's regeneration constants 2.5 to 2.9 times
larger at the slow corner at -40 C than at 125 C. This run measured them again, measured the kit's
other flops and latches as candidate first stages, worked the message link's ``msg_ready`` promise
and worked the stage counts that would meet the 1e6-year aim at -40 C. No design file changed.

What was run
------------

* ``python3 scripts/mtbf.py --measure-tau --supply 1.08 --temperature -40`` (``mos_ss``): master
  0.2757 ns, slave 0.3779 ns from the netlist alone, 0.3159 and 0.4512 ns with 1 fF a loop node.
* The same method on the other cells, with each cell's own loop nodes and, where the output has
  two stages or more, timed on a loop node rather than on Q (the two probes agree within 0.0002 ns on
  ``sg13g2_sdfrbpq_1`` at 125 C). That adapted script was not kept, so these cells' figures cannot be
  rebuilt from the repository.
* ``python3 scripts/mtbf.py --tau M S --crossings COPY`` on copies of the crossing table with added
  stages, each added stage taking the measured slack of the stage-to-stage path again.
* Static timing of the grade's routed netlist and SPEF at the slow corner for the paths after
  ``msg_ready``'s second stage and the message link's round trip.

Candidate cells, constants with 1 fF a loop node, ns
----------------------------------------------------

==================  ======  =====================  =====================
Cell                Scan    -40 C master / slave   125 C master / slave
==================  ======  =====================  =====================
sg13g2_sdfrbpq_1    yes     0.3159 / 0.4512        0.1256 / 0.1542
sg13g2_dfrbpq_1     no      0.3187 / 0.4600        0.1323 / 0.1527
sg13g2_sdfrbp_1     yes     0.3212 / 0.6451        0.1364 / 0.2044
sg13g2_dfrbp_1      no      0.322 / 0.6678         0.1369 / 0.2104
sg13g2_sdfbbp_1     yes     0.3428 / 0.4919        0.1282 / 0.1791
sg13g2_dlhq_1       no      0.3473 (one loop)      0.1216
sg13g2_dlhrq_1      no      0.3628 (one loop)      0.1304
==================  ======  =====================  =====================

Every flop of the kit has the same loops of 0.42 um stacked devices; none is faster than the cell in
use, so no change of cell mends the finding. At 25 C the cell in use gives 0.1965 / 0.2603 ns. The
``_2`` cells, ``sg13g2_dllrq_1`` and some 125 C slave fits did not finish within the time allowed.

Message link
------------

With two stages at most 3 nibbles follow the fall of ``msg_ready`` at the pins, and the interface's
promise of 4 leaves one link period for the round trip through the pads and the board, of which the
chip's share is 5.68 ns at the slow corner (``msg_clk``'s origin latency 5.589 ns, the pad to the
first stage 1.438 ns, less the first stage's clock latency 1.343 ns). A third stage keeps 4 only if
the board traces of ``msg_clk`` and ``msg_ready`` together stay under 4.3 ns; nothing on the stop path
can give a cycle back, since the launch flops are the falling-edge flops that the requirements fix.
At -40 C ``msg_ready`` needs 18.3 ns of resolution for 1e6 years at its bound of one change a link
cycle; three stages give 17.97 ns.

Stage counts at 130 MHz
-----------------------

=========================================================  ==========  ===========  =====================
Stages: ``frame_clk`` / ``msg_ready`` / ``core_clk`` /     125 C       -40 C        Interface
``rst_n`` reset synchronizers                              (years)     (years)
=========================================================  ==========  ===========  =====================
2 / 2 / 3 / 2, the grade as built                          2.4e14      6.7e-4       as specified
3 / 2 / 4 / 3                                              5.6e14      1.1e-3       SPI landing moves
3 / 3 / 4 / 3, the input FIFO's read pointer 4             6.0e33      4.4e5        4 nibbles with a
                                                                                    4.3 ns board limit
3 / 4 / 4 / 3, the read pointer 4                          6.0e33      6.8e6        5 nibbles
4 / 4 / 5 / 4, ``spi_cs_n`` 4                              6.6e46      3.8e8        5 nibbles
=========================================================  ==========  ===========  =====================

Every set that meets the aim at -40 C changes the interface: ``msg_ready``'s promise becomes 5
nibbles (or 4 with a board limit), SPI writes land later and the contention windows move; ``spi_cs_n``
cannot take a fifth stage, since the armed flag would then need 53.8 ns against the 50 ns that
``spi_cs_n`` stays high. With ``msg_ready``'s promise as written the chip stays at 1.1e-3 years or less
at -40 C, whatever else changes. The model leaves out two margins that a changed model could credit:
the later stages' master half cycles, and the slack after the last stage (2.7 to 8.7 ns a crossing,
2.68 ns after ``msg_ready``'s), which a constraint would have to hold.

Not checked: windows, clock to output and resolution times at -40 C (the kit has no slow Liberty at
-40 C, so the 125 C figures stand in and may be optimistic), local variation, ageing, the skewed
process corners and supply drop when cold, and the board's round trip. The decision on the interface
belongs to the payload's systems; the finding stays open (``signoff/pending``).
