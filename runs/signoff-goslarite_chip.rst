Sign-off of the top
===================

The run ``signoff run signoff/goslarite_chip.toml -j 6 --record --out build/signoff/goslarite_chip``
on the layout of run chip-04 (``runs/chip-04-routed.rst``) and the partition's routed views and GDS,
whose own run had passed, gave SIGNOFF PASS in 24 minutes, 16 of them in the decks. It judged the GDS
with the seal ring and fill, at all three corners and in both modes, with extracted parasitics::

    PASS  crossings    14 of 14 items passed, 59 s
    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        45 of 45 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  clocks       16 of 16 items passed, 83 s
    PASS  sdc          22 of 22 items passed, 83 s
    PASS  gatesim      22 of 22 items passed, 351 s
    PASS  routing      6 of 6 items passed, 433 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 451 s
    PASS  lvs          25 of 25 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS goslarite_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

========================================  ======================  =====================
figure                                    run                     bound
========================================  ======================  =====================
worst setup slack, all modes and corners  0 ns (a)                0
worst hold slack                          +0.083 ns (fast)        0
hold at the slow corner                   +0.368 ns               0
clock latency, largest mean               4.31 ns (shift)
clock skew                                1.54 ns
port registers from their mean            1.02 ns (shift)         1.5 ns (3 % of 50 ns)
clock slew at registers, typical          64 ps                   150 ps
static IR drop                            1.02 % (12.2 mV)        2.0 %
power, workload                           43.9 mW
placed cells, cell area                   20,244, 400,866 um2
wire length, vias                         1,675 mm, 170,614
router and deck markers                   0
cells of both levels                      30,779
cycles per burst, verdict latency         263, 315                288, 320
========================================  ======================  =====================

(a) The scan lockup latches borrow time and read as zero slack; every edge-triggered end meets setup.

The notes that say what the run left out or estimated:

- The partition is timed by its Liberty views, not flat, and is a black box to the decks, which
  rest on its own run's DRC and LVS; 787 markers where a bond pad meets its I/O cell (``Pad.fR``)
  are noted and not counted. The kit's extra rules were not run, as for any design over 10,000 cells.
- The equivalence and RTL checks compare functional mode only (``scan_en``, ``test_mode`` and the
  partition's scan inputs held at 0); 12 of 12,256 compare points rest on 20,000 random cycles.
- The crossings of ``rst_n`` in shift mode and into the SPI shifter, of the armed flag and of the
  scan inputs are listed with a reason and not verified.
- The I/O supplies are not analysed for IR drop, since no logic cell hangs on them; VDD and VSS
  are fed at the four TopMetal2 straps where the core ring meets the pad rails beside the west and
  east supply pads.
- Activity comes from a run without cell delays, so glitch power is left out.

The full runs before this one show in chip-04: one failed on the partition's views, which had
changed under the layout (287 opens and 279 shorts at its edge, an empty net in the SPEF), and was
stopped; one failed on five pins over their capacitance limit after detours in the channel under the
lower tag SRAM, and on 844 Activ fill squares inside the seal ring's inner ring; one passed, with
flat timing then 0.051 ns short of hold at the fast corner on the result port.

The project's own checks on this run's final netlists and SPEFs:

=================================  ====================================================================
check                              result
=================================  ====================================================================
flat timing of both levels         PASS: setup met, worst hold +0.043 ns (fast corner), +0.220 ns at
(``make check-flat-timing``)       slow; before the partition's clock pin was delayed it missed hold by
                                   0.46 ns
clock report of every register     FAIL: the falling-edge tag SRAM input flops (``u_search.even_din``)
(``make check-clock-report``)      are 0.816 ns from the mean arrival of core_clk at the slow corner in
                                   func mode, over the 0.5 ns bar that the script holds all registers
                                   to; the row stands in ``signoff/pending``
=================================  ====================================================================
