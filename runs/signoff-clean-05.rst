Clean make signoff of release 2.0
=================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8 EQUIV_THREADS=4`` ran from a clean clone of
commit 1c43c16, with build/ linked to an empty folder under /var/cache and the locked limits beside the
clone, so the lock check compared them. It builds the partition, the frozen top, release 1.0's ECO chip,
the release 1.1 chip and the release 2.0 chip from the RTL to GDS, runs the sign-off command on each of
the five, and runs the own checks on the four chips. The machine's 15 cores were shared with the
release run and the extra-rules run of release 2.0 and a rehearsal of continuous integration in the
working checkout.

The run took 138 min 33 s of wall time, from 00:28 to 02:46, and exited 0::

    SIGNOFF PASS frame_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_rev2: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed on the four chips. Those of the frozen chip, the ECO chip and the release 1.1
chip gave the figures of the README's sections of releases 1.0 and 1.1 (frozen chip: flat clock
report 0.380 ns, setup margin +0.1346 ns; release 1.1 chip: flat clock report 0.429 ns). Those of the
release 2.0 chip equal the figures of run rev2-02 and the README's release 2.0 section: utilization
51.74 %, current density 10.2 % (partition) and 30.7 % (top) of the limit at worst, IR-drop split VSS
0.64 %, flat timing hold +0.0431 ns, flat clock report 0.459 ns, setup margin +0.5392 ns, scan shift
through 8,421 flops, no unknown control output after reset.

Two earlier clean runs of commits 6f94488 and 97aa932 were stopped by hand after 11 and 5 minutes,
since the own checks of those commits could not read release 2.0's bond pad cell and the cell still
held the kit's TopVia2 under its openings; neither reached a verdict.

Layouts
-------

The routed DEFs of the partition, the frozen top, release 1.0's ECO chip and the release 1.1 chip are
the same byte for byte as those of the clean run of release 1.1 (``runs/signoff-clean-04.rst``), so the
shared scripts that release 2.0 changed leave releases 1.0 and 1.1 as they were. The release 2.0 chip's
routed DEF is the same byte for byte as that of the working checkout's build, on which runs rev2-01 and
rev2-02 were made.

Hand-off
--------

``make handoff`` on the run's databases built the views of all five levels in 47 s with 4 threads,
and exited 0.
