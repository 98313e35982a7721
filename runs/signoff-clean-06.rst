Clean make signoff of release 3.0
=================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8 EQUIV_THREADS=4`` ran from a clean clone of
commit 96dbd80, with build/ linked to an empty folder under /var/cache and the locked limits beside the
clone, so the lock check compared them. It builds the partition, the frozen top, release 1.0's ECO chip,
the release 1.1 chip, the release 2.0 chip, and the 130 MHz grade's partition and chip from the RTL to
GDS, runs the sign-off command on each of the seven, and runs the own checks on the five chips. The
machine's 15 cores were shared with the grade chip's release and extra-rules runs, its own checks, a
rehearsal of continuous integration and a study of the synchronizers at the cold corner.

The run took 170 min 1 s of wall time, from 05:07 to 07:57, and exited 0::

    SIGNOFF PASS frame_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS goslarite_chip_rev2: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS frame_engine_130mhz: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip_130mhz: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed on the five chips (60 result lines, none failing). Those of the frozen chip,
the ECO chip, the release 1.1 chip and the release 2.0 chip gave the figures of the README's sections
of releases 1.0 to 2.0 (release 2.0: utilization 51.74 %, IR-drop split VSS 0.64 %, flat clock report
0.459 ns, setup margin +0.5392 ns). Those of the grade chip equal the figures of run grade-03 and the
README's release 3.0 section: utilization 51.73 %, current density 16.5 % (partition) and 38.7 % (top)
of the limit at worst, IR-drop split VDD 0.595 %, flat timing hold +0.0177 ns, flat clock report
0.480 ns, setup margin +0.2244 ns (partition) and +0.4918 ns (top), scan shift through 8,431 flops, no
unknown control output after reset, and a synchronizer MTBF of 2.4e14 years at 130 MHz and 125 C whose
resolution times agree with both sign-off runs' timing.

Layouts
-------

The routed DEFs of the partition, the frozen top, release 1.0's ECO chip, the release 1.1 chip and the
release 2.0 chip are the same byte for byte as those of the clean run of release 2.0
(``runs/signoff-clean-05.rst``), so the constraint files' period variable and the shared scripts that
the grade changed leave releases 1.0 to 2.0 as they were. The grade's partition and chip DEFs are the
same byte for byte as those of the working checkout's build, on which runs grade-02 and grade-03 were
made.

Later commits change documents, records, ``signoff/pending``, comments, an option of
``scripts/mtbf.py`` that measures at another temperature and the ``decks-extra`` target. None changes
what this run built: the partition's global placement, run again with the changed comments, gave the
same database and routed DEF.

Hand-off
--------

``make handoff`` on the run's databases built the views of all seven levels in 38 s with 4 threads,
and exited 0.
