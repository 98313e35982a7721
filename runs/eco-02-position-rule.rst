eco-02 position-report rule on the refitted top
===============================================

The ECO's RTL change ``eco/10_position_rule_rtl.patch`` ran through the ECO flow on copies of the
refitted top's routed layout as its stages stood after run chip-05 (``build/goslarite_chip`` at the
time of the run, 20,184 standard cells, not itself the DEF that chip-05 signed off) and of the
partition's views of run fe-08::

    make eco-final ECO_FROZEN=build/eco_work/top2 ECO_PARTITION=build/eco_work/frame_engine2
    signoff run signoff/goslarite_chip_eco.toml -j 4 -D frozen=build/eco_work/top2 \
        -D partition=build/eco_work/frame_engine2 --out build/signoff/eco_try_real \
        --only frozen,equiv,rtl,routing,slack,goals,electrical,clocks,placement,antenna,structure,crossings,grid

The resynthesized netlist differs from the routed one at three registers: ``hamming_ok_c`` of each
lane, mended by an AND of the net before it with the inverted new ``blocked_b``, and
``u_spi_regs.read_data[0]``, whose read-back cone was copied and whose old gates were removed. The
change adds 14 registers: ``cfg_position_rule`` in the register file, its shadow ``position_rule``
in ``search``, ``blocked_b`` in each lane and the capture flops of tag bits 62 to 58 of both tag
SRAMs, which the frozen top leaves unconnected.

The first run failed three checks, each mended in the flow:

==========================================================  ==========================================
sign-off line                                               cause and change
==========================================================  ==========================================
slack: setup -0.292 ns, ``u_spi_regs.acknowledge`` to       the register file's new logic went
``u_spi_regs.cfg_position_rule``                            through spare gates in the match group,
                                                            chosen before the gates had places; spares
                                                            are now chosen once every gate has its place
electrical: fanout 9 on ``rebuffer4439`` and 2 more         new loads on nets at the limit of 8; such
                                                            nets are no longer reused
crossings: shift register to the partition's scan input     the top's configuration had gained the
                                                            entry; ``make eco-config`` now keeps the
                                                            ECO's copy in step
==========================================================  ==========================================

The second run passed all 12 checks, with the new shadow register's hold end at +0.023 ns at the
fast corner, where the flow read +0.132 ns. The layout stage now holds touched ends to 0.15 ns of
hold over every mode and corner, which put one delay cell on that end; the third run passed all 12
checks, with the worst hold (+0.062 ns) on the frozen top's own ``slot_window`` shadow path.

=====================================  ===============
figure (third run)                     value
=====================================  ===============
cells added (flow and sign-off)        103
spare gates used                       16
cells removed                          24 (16 spare ties)
cells resized, cells moved             0, 0
changed cells                          127 of 605 (a)
nets rerouted (flow, sign-off)         233, 402
worst setup, hold slack (sign-off)     met, +0.062 ns
=====================================  ===============

(a) 3 % of this top's 20,184 cells (``make eco-count``); the configuration's goal still holds chip-04's
bound of 607 until the ECO's frozen top is fixed.

The stages took 0.4 s (copy and patch), 2.5 s (synthesis), 76 s (netlist patch), 19 s (layout),
158 s (GDS) and 107 s (the checks above). Not run: the bench, gate simulation, coverage, mutants,
power, IR drop, DRC, LVS and the levels check, and the scan shift check on the ECO layout.
