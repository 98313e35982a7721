Clean make signoff, commit e0b9f80
==================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8`` ran once from a clean clone of commit
e0b9f80, with build/ linked to an empty folder under /var/cache, from 12:45 to 13:35: 49 minutes 41
seconds of wall time for both levels from synthesis to GDS, the sign-off command on each level and on
the ECO, and the own checks. Other runs shared the machine's 15 cores for part of that time.

Verdicts::

    SIGNOFF PASS frame_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL goslarite_chip (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF FAIL goslarite_chip_eco (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, crossings,
        power, ir, slack, electrical, goals, record; not applicable: lock, rebuilt, faults

The clone has no lock folder beside it, so the lock check had nothing to compare (it passes in the
working checkout). The top failed only on ``record``: its excepted endpoints read 5,035 against 5,033
in ``runs/signoff.csv``, written by the chip-05 run before the clock tree balanced the falling-edge
branches on their active edge. ``signoff run --only exceptions --record`` on the clean run's layout
renewed that figure, and every other check of the top passed, DRC and LVS on the GDS with seal ring
and fill among them.

The ECO stage ran with the state of its flow at e0b9f80: its RTL patch only, without the testbench
patch, so the frozen bench's cases ran against the rule and failed (bench, coverage, mutants,
gatesim, power and drop, which need a passing bench); a configuration not yet in step with the top's
(crossings); and a netlist patch that put new register-file logic through the match group's spare
gates (setup -0.292 ns into ``u_spi_regs.cfg_position_rule``, three repair buffers at fanout 9). Its
frozen check passed, with 125 changed cells against the bound of 605. The later commits of the ECO
flow mend the last two; ``runs/eco-*`` record the ECO's own runs.

Figures of the frozen chip
--------------------------

=====================================  ===================  ===================
figure                                 frame_engine         goslarite_chip
=====================================  ===================  ===================
synthesized cells                      17,385               14,783
placed cells, cell area                (fe-08) 475,665 um2  20,184, 400,450 um2
worst setup slack (sign-off)           0 (a)                0 (a)
worst hold slack, fast corner          +0.043 ns            +0.115 ns
power, workload                        7.94 mW              43.55 mW
wire length                            2,086 mm             1,601 mm
die                                    1941.6 x 1232.3 um   2880 x 2660 um
=====================================  ===================  ===================

(a) The lockup latches borrow time; the setup margin check gives the edge-triggered figures.

Own checks
----------

====================================  ==================================================================
check                                 result
====================================  ==================================================================
utilization                           PASS 51.51 % of the free L-shaped core (band 51 to 53 %)
current density, both levels          PASS, worst item at 59.2 % of its limit (top), 10.2 % (partition)
IR-drop split                         PASS, VSS 0.588 % top and 0.048 % partition, 0.636 % against 3 %
flat timing                           PASS, setup met, hold +0.043 ns (func, fast corner)
clock report, partition               PASS, 0.151 ns from the mean
clock report, both levels flat        FAIL, ``u_frame_engine/u_frame_store.strips[3].u_strip.sram_data[2]``
                                      0.627 ns from the core_clk mean at the slow corner, bar 0.5 ns
setup margin                          PASS, top func +0.221 ns, worst hold +0.043 ns (b)
scan shift                            PASS, 4 chains of 2,101 to 2,102 flops shift 64 bits intact at 20 MHz
four-state reset check                PASS, no control output unknown at either level
====================================  ==================================================================

(b) The run's own ``checks`` step stopped at the clock report's failure; the setup margin, scan shift
and reset checks were then run on the same clone's sign-off runs. ``make signoff`` now runs every
check past a failing one.
