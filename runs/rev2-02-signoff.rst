rev2-02 sign-off of release 2.0
================================

The release 2.0 chip as ``make rev2-final`` builds it (outline 2 of run rev2-01) in the working
checkout, with 8 threads for synthesis and layout: its routed DEF equals the one that commit 1c43c16
builds, and its GDS is that commit's, with the bond pad cell without TopVia2 under the openings. The
sign-off run with ``--record`` was made on the same DEF with the earlier bond pad cell (commit 6f94488
records its figures); the cell's change is in the GDS alone and leaves the DEF, LEF and netlist as
they were, and the release run below is on the final GDS.

Sign-off
--------

``signoff run signoff/goslarite_chip_rev2.toml -j 8 --record``: SIGNOFF PASS, 30 checks passed (frozen,
rebuilt, faults and record not applicable), 21 min with 8 jobs beside other runs. Its equivalence
check decides every register (``equiv`` 6 of 6, ``rtl`` 7 of 7), its drc and lvs pass with the partition
judged by its own run and the bond pad cell by its netlist, and ``levels`` finds the partition's own
sign-off of the same GDS.

The first three sign-off runs of release 2.0's layouts failed, and the layout changed for each
(findings R52 and R53 in the design review):

=============================  ===============================================================
Run                            Failed items and what changed
=============================  ===============================================================
join wiring on Metal2 to       ``routing``: 32 signal nets on TopMetal2; ``clocks``: a lockup latch
TopMetal2                      0.593 ns from the mean (0.5 allowed), one at 171.56 ps of slew (150);
                               ``crossings``: the frozen top's entry for the SPI shifter's last flop
                               matched nothing; ``lvs`` and ``levels``: the partition's own run did
                               not judge the rebuilt partition GDS. The bond pad became a cell of the
                               revision's own, the tree stage gained its latch steps, the
                               configuration lists its own scan crossing, and the partition was
                               signed off again.
bond pad cell, latches beside  ``clocks``: one latch at 176.35 ps of slew, 1.2 mm from its tap, left
their taps when off the mean   where it stood since its latency was within the bar; ``levels``: the
                               partition's run had been a partial one. Every latch over 200 um from
                               its tap now moves beside it.
=============================  ===============================================================

Release run
-----------

``signoff run signoff/goslarite_chip_rev2.toml --release -j 4`` on the final GDS (bond pad cell without
TopVia2 under the openings): SIGNOFF PASS, 31 checks passed (``record`` 17 of 17 against commit
6f94488's figures; frozen, rebuilt and faults not applicable), 23 min with 4 jobs beside a clean
``make signoff`` run. Its drc (main rules and density, 1,375 s) and lvs judge the final bond pad cell;
as at any release of over 10,000 cells the kit's extra rules were left out, and they ran on their own
(below).

Own checks
----------

``make rev2-checks`` on this sign-off run and the partition's (run again in the working checkout, SIGNOFF
PASS, 29 checks), 11 min with 4 threads, all pass:

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
utilization of the free L                   51.74 %, -0.26 points from 52 % (1 point allowed)
current density                             partition 10.2 %, top 30.7 % of the limit at worst
IR-drop split                               VSS 0.64 % against 2 + 1 %
flat timing, both levels                    setup met, worst hold +0.0431 ns (func, fast)
flat clock report                           partition alone 0.151 ns; both levels 0.459 ns from the
                                            mean (0.5 ns allowed, margin 0.041 ns)
setup margin, edge-triggered                top func +0.5392 ns (``frame_data[3]`` into its capture
                                            flop), shift +1.7468 ns; partition +0.6050 ns
scan shift at 20 MHz                        4 chains of 1,139 flops in the partition; 4 chains through
                                            8,421 flops of both levels, 64 bits intact
four-state reset check                      RTL, partition and chip: no unknown control output
==========================================  ==========================================================

Other checks
------------

* ``make rev2-pad-ring-room`` on the final GDS: limits met. Every opening is 25.735 um from the seal
  ring and 12.140 um from the nearest Activ; every bond pad cell abuts its I/O cell with its exit
  metal on six layers; the room to the core ring is 15.98, 7.92, 9.54 and 8.40 um (north, east,
  south, west).
* ``make rev2-check-floorplan``: 14 of 14 targets met on the placed design; ``make
  check-floorplan-rev2-cases``: every broken copy fails on its target.
* ``make rev2-bonding-check``: the integration notes hold the layout's bonding table.
* ``make decks-extra-goslarite_chip_rev2`` on the final GDS: the kit's decks with the extra rules,
  drc 3 of 3 items passed (2,783 s) and lvs 26 of 26 (833 s), no marker; the verdict reads PARTIAL
  since the run holds the decks alone (46 min 33 s with 2 jobs). Release 1.0's 56 Pad.dR markers are
  gone. Its first run, on the bond pad cell that held the kit's pad whole, found 8,064 Pad.kR markers,
  the 144 TopVia2 cuts under each of the 56 openings that the kit's own bond pad draws and that its
  black box had hidden in release 1.0's runs; commit 1c43c16 leaves them out of the revision's cell.
* ``make handoff-goslarite_chip_rev2``: all eleven views in 10 s with 4 threads.

Against release 1.1
-------------------

Release 1.1's figures are those of the clean run of ``runs/signoff-clean-04.rst`` and its own
checks; its routes are release 1.0's (run chip-06) but for the 81 nets of its change.

============================================  ==================  ==================
Figure                                        Release 1.1         Release 2.0
============================================  ==================  ==================
opening to seal ring (Pad.dR, 25 um)          10.735 um           25.735 um
opening to Activ (Pad.d1R, 11.2 um)           8.140 um            12.140 um
global route, edges over capacity             40 (chip-06)        13
  west band                                   20                  1
  channel                                     14                  6
  over the lower tag SRAM                     4                   2
  north band's mouth                          2                   4
worst setup slack, every mode and corner      0 (latches borrow)  0 (latches borrow)
edge-triggered setup margin, top func         +0.135 ns           +0.539 ns
worst hold, func fast                         +0.097 ns           +0.104 ns
worst hold, func slow and typical             +0.343, +0.186 ns   +0.352, +0.196 ns
worst output setup, func slow                 +0.822 ns           +0.878 ns
flat timing hold, both levels                 +0.043 ns           +0.043 ns
flat clock report, both levels                0.429 ns            0.459 ns
cells synthesized at the top                  14,867              14,890
cells placed at the top (routed)              20,210              20,396
cells of both levels                          30,869              30,882
cell area at the top                          402,898 um2         404,341 um2
wire length                                   1,657 mm            1,639 mm
static IR drop (sign-off, VSS)                0.616 %             0.592 %
IR-drop split (own check, VSS)                0.664 %             0.64 %
power, workload                               44.22 mW            44.33 mW
utilization of the free L                     51.65 %             51.74 %
spare gates                                   80 (27 in use)      160, all free
============================================  ==================  ==================
