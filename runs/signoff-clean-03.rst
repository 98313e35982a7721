Clean make signoff, commit 8ba2051
==================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8`` ran once from a clean clone of commit
8ba2051, with build/ linked to an empty folder under /var/cache, from 22:44 to 23:56 (71 minutes 45 seconds of wall time): both levels from
synthesis to GDS, the sign-off command on each level and on the ECO, the own checks on the frozen
chip and, new in this commit, on the ECO chip (``make eco-checks``). It follows the clean run of
commit 25f9e3f (``runs/signoff-clean-02.rst``), after which the own checks on the ECO chip found a
broken scan chain, mended in the netlist patch (``runs/eco-03-frozen-chip-06.rst``). A release run
of the ECO and a continuous-integration rehearsal shared the machine for part of the time.

Verdicts::

    SIGNOFF PASS frame_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF FAIL goslarite_chip_eco (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults

The ECO failed only on ``record``: its excepted endpoints read 5,039 against 5,037 in the
``runs/signoff.csv`` of commit 8ba2051, written by the ECO's layout before the reset mend moved two
endpoints. Commit bb4f651 renewed that figure with ``signoff run --only exceptions --record``, and the
ECO's release run below, on a layout equal to this run's, passed ``record``. The clone has no lock
folder beside it, so the lock check had nothing to compare.

The routed DEFs of this run equal, byte for byte, those of the working checkout's build on which
the release runs ran (partition of fe-08, top of chip-06, ECO chip of eco-03 after the reset mend).

Own checks: every check passed on the frozen chip (``make -k checks CHECK_STAGE=final``) and on the
ECO chip (``make eco-checks``), with the figures of ``runs/signoff-clean-02.rst`` for the frozen chip
and of ``runs/eco-03-frozen-chip-06.rst`` for the ECO chip (both levels flat: 0.380 and 0.429 ns from
the clock's mean; scan shift through 8,407 and 8,421 flops). ``make signoff`` exited 1 on the ECO's
record alone.

Release runs
------------

``signoff run --release`` ran in the working checkout (lock compared) on those layouts:

==================  ============================================================  ===========
configuration       verdict                                                       wall time
==================  ============================================================  ===========
frame_engine        SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt,     13 min 5 s
                    levels, goals, faults
goslarite_chip      SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt,     21 min 55 s
                    faults
goslarite_chip_eco  SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults      20 min 35 s
==================  ============================================================  ===========

The partition's and the top's release runs are those of ``runs/signoff-clean-02.rst``; their layouts
are unchanged since. The ECO's ran at commit bb4f651 on the mended layout.

Figures of the ECO chip (sign-off): 139 changed cells of 603 (103 added, 22 removed, 14 resized,
none moved), cell area 402,900 um2, worst hold +0.092 ns at the fast corner, 44.16 mW, wire length
1,649 mm.
