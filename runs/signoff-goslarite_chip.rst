Sign-off of the top
===================

The run ``signoff run signoff/goslarite_chip.toml -j 6 --record --out build/signoff/goslarite_chip``
on the layout of run chip-04 (``runs/chip-04-routed.rst``) and the partition's routed views and GDS,
whose own run had passed, gave SIGNOFF PASS in 25 minutes, 20 of them in the decks. It judged the GDS
with the seal ring and fill, at all three corners and in both modes, with extracted parasitics::

    PASS  crossings    14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  electrical   19 of 19 items passed, 69 s
    PASS  slack        45 of 45 items passed, 70 s
    PASS  clocks       16 of 16 items passed, 97 s
    PASS  sdc          22 of 22 items passed, 97 s
    PASS  ir           2 of 2 items passed, 431 s
    PASS  gatesim      22 of 22 items passed, 475 s
    PASS  routing      6 of 6 items passed, 512 s
    PASS  rtl          7 of 7 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  lvs          25 of 25 items passed, 788 s
    PASS  drc          3 of 3 items passed, 1184 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS goslarite_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

========================================  ================  =====================
figure                                    run               bound
========================================  ================  =====================
worst setup slack, all modes and corners  0 ns (a)          0
worst hold slack                          +0.078 ns (fast)  0
hold at the slow corner                   +0.364 ns         0
clock latency, largest mean               4.31 ns (shift)
clock skew                                1.54 ns
port registers from their mean            1.01 ns (shift)   1.5 ns (3 % of 50 ns)
clock slew at registers, typical          63 ps             150 ps
static IR drop                            1.02 % (12.2 mV)  2.0 %
power, workload                           43.9 mW
placed cells, cell area                   20,090, 398,553 um2
wire length, vias                         1,673 mm, 168,946
router and deck markers                   0
cells of both levels                      30,779
cycles per burst, verdict latency         263, 315          288, 320
========================================  ================  =====================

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

The full runs before this one failed, and their fixes are in chip-04: one on the partition's views,
which had changed under the layout (287 opens and 279 shorts at its edge, an empty net in the SPEF),
and was stopped; one on five pins over their capacitance limit after detours in the channel under
the lower tag SRAM, and on 844 Activ fill squares inside the seal ring's inner ring.

Flat timing of both levels (``make check-flat-timing``, the project's own check), on this run's
final netlists and SPEFs, meets setup everywhere and misses hold by 0.051 ns at the fast corner on
one result-port path, from the partition's ``res_data[9]`` register (clocked at 1.70 ns) to
``u_search.u_dispatcher.result_data[9]`` (2.13 ns, behind a clock gate); the worst flat hold at the
slow corner is +0.218 ns. Before the partition's clock pin was delayed, flat hold missed by 0.46 ns at the slow
corner. The top's tree is balanced to the partition's slow view alone; the miss stands in
``signoff/pending``.
