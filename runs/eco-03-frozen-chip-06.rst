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

Scan chains of the ECO chip
---------------------------

The own checks were then run on the ECO chip (``make eco-checks``, with the ECO's sign-off run in
place of the top's). The scan shift failed on chains 2 and 3 with the frozen top's chain file, which
lacks the 14 registers that the netlist patch stitches into the chains ahead of a sibling on the
same clock leaf; ``eco_chains.py`` now writes the ECO chip's chain file from the frozen one and the
patch's change list. With it chain 3 passed and chain 2 still failed: the new configuration register
``u_spi_regs.cfg_position_rule`` took its asynchronous reset from ``u_clock_reset.u_sys_reset_sync.stage2``,
the synchronizer's stage ahead of its test bypass, which the patch had proved equal to the bypass
mux's output with ``test_mode`` held low, as the equivalence check holds it. In shift mode that
stage carries scan data and reset the register in mid-chain. Neither sign-off (which compares with
``test_mode`` low and judges no shift) nor the flow saw it. The patch now keeps an added register's
asynchronous reset on the net that the same-named cell drives, or on a buffer behind it: the new
register takes the bypass mux's output, and all four chains of the ECO chip shift 64 bits intact
(2,101 to 2,110 flops).

On the mended layout the ECO's release run (``signoff run --release``, commit bb4f651) gave SIGNOFF
PASS with 32 checks (worst hold +0.092 ns, 139 changed cells), and ``make eco-checks`` on it passed
every own check: utilization 51.65 %, current density (worst 63.7 % of its limit), IR-drop split
(VSS 0.664 %), flat timing (hold +0.043 ns), the clock report with both levels flat (0.429 ns, at the
new capture flop ``u_search.odd_capture[58]``, against 0.5 ns), the setup margin (+0.135 ns), the
scan shift through all four chains (8,421 flops) and the four-state reset check.
