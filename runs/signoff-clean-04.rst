Clean make signoff of release 1.1
=================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8 EQUIV_THREADS=4`` runs from a clean clone
of each commit below and of ed48f47, with build/ linked to an empty folder under /var/cache and the locked
limits beside the clone, so the lock check compared them. It builds the partition, the frozen top,
release 1.0's ECO chip and the release 1.1 chip from the RTL to GDS, runs the sign-off command on each
of the four, and runs the own checks on the frozen chip, the ECO chip and the release 1.1 chip. The
machine's 15 cores were shared with the other runs below.

The run of the release commit ed48f47 took 116 min 32 s of wall time, from 18:54 to its end, and
exited 0::

    SIGNOFF PASS frame_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco2: 32 passed; not applicable: rebuilt, faults

Every own check passed on the three chips, with the figures of the README (release 1.1 chip: flat
clock report 0.429 ns from the mean, scan shift through 8,421 flops, flat timing hold +0.043 ns,
setup margin +0.135 ns, utilization 51.65 %, IR drop 0.664 %, no unknown control output after reset).

Two earlier clean runs of this release ran the same way, each from an empty build folder:


.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - Commit
     - What it lacked of ed48f47
     - Wall time
     - Verdicts
   * - 5e59fa4
     - release 1.0's operator choices in release 1.1's synthesis, the
       testbench changes
     - 111 min 27 s
     - PASS 29, PASS 31, PASS 32; release 1.1 OPEN (31 passed, equiv open);
       own checks all pass
   * - 3b5f396
     - the testbench changes and ``parts_lanes``
     - 119 min 17 s
     - PASS 29, PASS 31, PASS 32, PASS 32; own checks all pass

The run of 5e59fa4 shared the machine with the synthesis trials of run eco2-02 and two testbench
jobs; those of 3b5f396 and ed48f47 overlapped each other for about half an hour, and ran beside a
release run of release 1.1 in the working checkout (below) and testbench timing.

Layouts
-------

The routed DEFs of the partition, the frozen top, the ECO chip and the release 1.1 chip are the same
byte for byte in the three runs and in the working checkout's build, and so are the partition's
timing views. Release 1.1's synthesized netlist is the same in the runs of 3b5f396 and ed48f47 and in
the working checkout; the run of 5e59fa4 synthesized it without release 1.0's choices. The release 1.1
GDS files of the runs of 5e59fa4 and 3b5f396 differ in the order of their records, at the same size:
every cell's shapes on every layer, 1,916 groups, have the same count and the same sum of box
coordinates, which a script of klayout.db outside the project compared.

Figures of the release 1.1 chip (sign-off, ed48f47): worst hold +0.097 ns at the fast corner in both
modes, setup met in both, 0 cells added, removed, resized or moved, 94 nets routed again against
release 1.0's database as the check counts them, 14,867 cells synthesized, 402,898 um2 of cells,
1,657 mm of wire, 0 router violations, lines 100 %, branches 99.2 %, mutants 29 of 30 and
19 of 20, the twelve bench runs 31.1 s in the check's own build, 44.22 mW on the new testbench's workload.

Release run
-----------

``signoff run signoff/goslarite_chip_eco2.toml --release -j 6`` ran in the working checkout at
commit ed48f47, on layouts whose DEFs equal those of the clean run: SIGNOFF PASS, 32 checks passed, rebuilt
and faults not applicable, with the lock compared. The bench check gave ``rtl_simulation_s`` 32.2 s for
the twelve runs, with both clean runs of 3b5f396 and ed48f47 running beside it.

::

    SIGNOFF PASS goslarite_chip_eco2: 32 passed; not applicable: rebuilt, faults

Hand-off
--------

``make handoff PNR_THREADS=4`` ran in the clone of 3b5f396 on its clean run's databases and built the
views of all four levels in 36 s, and again in the clone of ed48f47 on the release commit's clean run,
in 33 s.
