rev4-03 release 4.0's testbench, its synchronizer-model runs and its sign-off
=============================================================================

Release 4.0's testbench patch (``eco/release-4.0/70_release4_tb.patch``) and the synchronizer models
(``80_sync_random_tb.patch``), described with every result in the release's change notes
(``eco/release-4.0/README.rst``, sections Release 4.0 testbench and Synchronizers resolving early or
late), were run at 7.69 ns on the copy that ``make rev4-rtl`` writes, and the release 4.0 chip was signed
off again with that testbench on the layout that ``make rev4-final`` builds.

What was run
------------

=================================================================  ====================================================
Command                                                            Result
=================================================================  ====================================================
``make rev4-sync-random SYNC_RANDOM_JOBS=4``                       36 of 36 runs pass (seeds 101, 102, 103 with a
                                                                   0.2 ns window, and every crossing late), build
                                                                   153 s, runs 19 s; with the first version of the
                                                                   testbench 32 of 36 passed, each of the four
                                                                   failures a check that predicted one outcome where
                                                                   the specification allows either
``make rev4-sync-random-case``                                     passes: with seed 101 the stop promise held to 4
                                                                   nibbles fails with ``message link sent 5 nibbles
                                                                   after msg_ready fell`` (12 times) and nothing
                                                                   else, and held to 5 passes
``make rev4-bench-cases``                                          passes: ``msg_stop``, ``reset_edges`` and
                                                                   ``spi_windows`` pass alone, and each of seven
                                                                   wrong windows or stage counts fails with its
                                                                   error (2 min 36 s)
``make check-status-mutant-rev4``                                  passes: the register file's unit bench on release
                                                                   4.0's copy has no ``STATUS`` failure, and on the
                                                                   copy with ``link_in_reset`` stuck at 0 fails two
                                                                   ``STATUS fields`` checks (21 s)
sign-off's lock, design and bench checks                           lock 2 of 2, design 14 of 14, bench 17 of 17;
(``--only lock,design,bench -j 4``)                                ``rtl_simulation_s`` 38.9 and 39.1 s in two runs
=================================================================  ====================================================

The bench's figures are unchanged: 263 cycles a burst and 315 cycles of latency at 7.69 ns.

Sign-off with the release's testbench
-------------------------------------

A clone of commit ed1886e, with build/ linked to an empty folder and the grade partition's build and
sign-off run copied from the clean ``make signoff`` run of commit 77d09fe (``runs/signoff-clean-07.rst``),
built the chip with ``make rev4-final`` (8 threads, 354 s). Its routed DEF is the same byte for byte as
that of the clean run, which was built without the testbench patches, so the patches change no layout.

``make rev4-signoff SIGNOFF_JOBS=6``: SIGNOFF PASS, 31 checks passed (frozen, rebuilt and faults not
applicable; ``record`` 17 of 17 against run rev4-02's figures), 1,852 s on a machine shared with the clean
run and a rehearsal of continuous integration. The bench passes 17 of 17 items, gate-level simulation 24
of 24, with the three runs that carry the new tests named ``test=registers,also=spi_windows``,
``test=backpressure,also=msg_stop`` and ``test=resets,also=reset_edges``; ``rtl_simulation_s`` is 38.5 s
for the twelve runs. Coverage: 100 % of lines, 99.2 % of branches. Mutants: 29 of 30 (all) and 19 of 20
(control), one more caught than with the locked testbench: ``reset_edges`` catches the core reset
synchronizer's first stage stuck at 1 (top 25). Top 30 (``u_spi_regs.link_in_reset`` stuck at 0, which no
port can see, ``make check-status-mutant-rev4``) and control 90 (``access_read`` never reset, argued in
``tb/README.rst``) survive. Figures::

    bench_cycles_per_burst=263 bench_verdict_latency=315 synth_cells=14910 cell_area_um2=405244
    wire_length_um=1.64806e+06 power_mw=47.178 ir_drop_pct=0.668 setup_slack_ns=0 hold_slack_ns=0.122784

``signoff run signoff/goslarite_chip_rev4.toml --release -j 6`` on the same GDS: SIGNOFF PASS, 31 checks
passed, 1,689 s; ``rtl_simulation_s`` 35.2 s.

``make decks-extra-goslarite_chip_rev4 SIGNOFF_JOBS=2`` (the kit's extra DRC rules on the release 4.0
chip, beside the two runs above): 863 KLayout rules and density with no marker, and LVS 26 of 26 items
(``drc`` 3 of 3), 3,519 s. The partition is a black box there, and its own extra-rules run is the grade
partition's (run grade-02).

``make handoff-goslarite_chip_rev4 PNR_THREADS=4`` on this layout: the release's views (GDS with seal ring
and fill, LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist with its scan chains,
SDC for the ``func`` and ``shift`` modes) in 12 s, exit 0.

Pad ring, bonding and floorplan
-------------------------------

On the same layout: ``make rev4-pad-ring-room``, every opening 25.735 um from the seal ring (at least
25) and 12.140 um from the Activ inside (at least 11.2), all 56 bond pads joined to their I/O cells' pad
pins on six layers, "limits met"; ``make rev4-bonding-check`` (in the clean run's clone, which holds
release 1.0's routed DEF that it compares), "doc/integration.rst holds the layout's bonding table";
``make rev4-check-floorplan``, 14 of 14 floorplan targets met.

Not checked
-----------

The new tests ride on three of the twelve runs, since the sign-off takes twelve at most, and the twelve
runs take 35.2 to 39.1 s together against the 40 s that the sign-off allows them, on a shared machine.
The synchronizer models resolve a change late only; their runs are at 7.69 ns with ``test_mode`` low
(change notes, section Synchronizers resolving early or late).
