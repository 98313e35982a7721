eco-03 position-report ECO on the frozen top of run chip-06
===========================================================

``make eco-signoff`` ran both ECO patches (``eco/10_position_rule_rtl.patch`` and
``eco/20_position_rule_tb.patch``) on the frozen routed top of run chip-06 (commit d42e7bf, 20,129
standard cells) and the partition's views of run fe-08, with the ECO's own sign-off configuration
(``signoff/goslarite_chip_eco.toml``, bound 603 changed cells, 3 % of 20,129).

Runs
----

==============================================  ======================================================
run                                             verdict
==============================================  ======================================================
on the clean run's frozen top (commit e0b9f80,  SIGNOFF FAIL: 30 passed, record failed (no row for
in its clean clone at commit 5f3b12b)           the ECO in ``runs/signoff.csv`` yet); 125 changed
                                                cells, 24 minutes 52 seconds
first run on chip-06's top                      SIGNOFF FAIL: slack, record; setup -0.683 ns at
                                                ``u_spi_regs.cfg_position_rule`` (``path delay``
                                                group, the SPI holding register's crossing into the
                                                core clock)
second run on chip-06's top, after the change   SIGNOFF FAIL: 31 passed, record failed (no row yet);
below                                           18 minutes 57 seconds with 14 jobs
the same with ``--record``                      see below; writes the ECO's rows of
                                                ``runs/signoff.csv``
==============================================  ======================================================

Cause and change
----------------

On the new tree the netlist patch put the new configuration register's input cone on a reused
spare ``nand2_2`` and new gates far apart: ``eco_cell_35`` (``nor2_1``) drove 0.16 pF with a 2.05 ns
slew and the spare 0.20 pF, and sign-off read the path 0.683 ns short, where the flow's touched-end
check read 0.137 ns to spare (below its own 0.4 ns margin, which it counted but did not act on). The
layout stage now repairs the change's own paths after placing the new cells: every cell and net of
the frozen top is held (do-not-touch), so that repair may size only the new and reused spare cells
and buffer only the nets between them, to the 0.4 ns setup margin. It resized 17 cells, among them 14 reused spare gates sized down from
drive 2 to 1, which count as resized, and added no buffer; the flow then reads 1.090 ns at that end.

Figures of the second run
-------------------------

=====================================  ==================================
figure                                 value
=====================================  ==================================
cells added                            103 (15 spare gates reused)
cells removed                          22
cells resized (reused spares)          14
cells moved                            0
changed cells                          139 of 603
nets rerouted (flow)                   232
touched ends                           35, none below 0.4 ns of setup or
                                       0 of hold in the flow
worst setup, hold slack (sign-off)     met (0, latches borrow), +0.097 ns
power, workload                        44.17 mW
DRC markers after the route            0
=====================================  ==================================

The ECO bench (twelve runs, the position run among them), gate simulation on the synthesized and
final netlists, coverage, mutants, equivalence, the RTL match, DRC, LVS, the frozen check (ports,
pins, pin order and outline kept) and the goals passed.
