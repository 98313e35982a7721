ring-01 the core ring's rails 5 um apart, and every chip laid out again
=======================================================================

Every chip's GDS broke the kit's recommended rule TM2.bR twice: 5.0 um of space beside a TopMetal2 line
wider than 5.0 um over a parallel run of more than 50.0 um. The markers stood at (1440.24, 335.54) and
(1440.24, 2318.02) in ``goslarite_chip``, the middle of the gaps between the core ring's two rails on its
south and north sides. The grid script (``flow/goslarite_chip/grid.tcl``) drew the two 10 um rails 4 um
apart, and on those two sides both run on TopMetal2 across the core's whole width, 2,207.68 um; on the
east and west sides they run on TopMetal1, which has no such rule. The frozen top and every release take
the same script, so every chip had the two markers. Review finding R40 had named this miss and planned a
run of the kit's main deck with its recommended rules on release 2.0's GDS. No record of such a run is
kept, the grid was not changed, and that deck gives no marker for this gap (below).

Sign-off's ``drc`` check does not report TM2.bR. The kit's own TopMetal2 table, run alone with its
recommended rules on (``run_drc.py --table=topmetal2``, its log showing "RECOMMENDED enabled: true" and
"Executing rule TM2.bR"), gives no marker on two 10 um rails 200 um long and 4 um apart either. The
rule is written as a separation check between TopMetal2 and its own wide part; run by hand in KLayout on
that case, the separation check reports nothing, with or without its projection limit, while a plain
space check of TopMetal2 with the same limits reports the gap. So the project states the rule itself.

Changes
-------

- Commit 6cd72a8: the ring's rails stand 5 um apart. The inner rail keeps its place 4 um off the core,
  and the outer one, VDD, moves 1 um outward.
- Commit b573ad5: ``make check-tm2-space`` (``scripts/tm2_space.py``) merges a layout's TopMetal2 drawing
  shapes through the whole hierarchy and reports every pair of facing edges closer than 5.0 um, with a
  projection on each other longer than 50.0 um, where one edge lies on a part wider than 5.0 um. It runs
  in ``make checks`` and so in each chip's own checks. ``make check-tm2-space-cases``, in
  ``make checks-cases`` and continuous integration, generates four small layouts. It requires one marker
  on two 10 um rails 4 um apart. It requires none on the same rails 5 um apart, none on rails 5 um wide
  (not wider than 5) and 3 um apart, and none on 10 um rails 4 um apart over a run of exactly 50 um.
- Commit 3f502ec: the sign-off's VDD feed points follow the outer rail (x = 328.4 and 2552.08 um), in the
  frozen top's configuration by hand and in the ECO's and releases 1.1 to 4.0's by their generators.
  Release 2.0's configuration check had failed on the new grid. No check compares the frozen top's feed
  points with its layout; the old points still lay on metal, 1 um inside the joins' new ends.

Before and after, at the grid stage
-----------------------------------

The frozen top was built to its grid stage twice on the partition's stand-in views, in a scratch folder:
once at commit 5ed5355 and once with the new grid script. The TopMetal2 of each grid DEF was written out
as GDS. The check gives on the old grid exactly the two reported markers::

    FAIL TM2.bR: space 4.00 um under 5.0 um beside a line wider than 5.0 um at (1440.24, 335.54), box (336.40, 333.54) to (2544.08, 337.54)
    FAIL TM2.bR: space 4.00 um under 5.0 um beside a line wider than 5.0 um at (1440.24, 2318.02), box (336.40, 2316.02) to (2544.08, 2320.02)
    FAIL 2 marker(s) of TM2.bR

and none on the new one. The kit's TopMetal2 table gives no marker on either.

Layouts
-------

The machine had been replaced, and the build folder of the working checkout started empty. Every level
was built from commit 5ed5355 with the three commits above, 8 threads for synthesis and layout and 4 for
equivalence, up to four flows side by side:

- The partitions were built by ``make signoff-frame_engine`` and ``make grade-fe-all``. Their routed
  DEFs equal those of runs signoff-clean-07 and chip-07 byte for byte (SHA-256 ``20b8991b...`` and
  ``9d9c129a...``), and their sign-off runs passed (29 checks each).
- The frozen top and the release 2.0, 3.0 and 4.0 chips were built by ``make chip-final``, ``make
  rev2-final``, ``make grade-final`` and ``make rev4-final``.
- Release 1.0's ECO chip was built by ``make eco-final`` on the new frozen top, and release 1.1 by ``make
  eco2-final`` on that chip.

Detailed routing ends with no marker on every chip. Release 1.0's ECO changes 145 cells (104 added,
25 removed, 16 resized, none moved) against its bound of 603. Release 1.1 uses 21 spares and reroutes 63
nets, with no marker and no base-layer difference, and ``make eco2-equivalence`` proves its routed
netlist equal to its synthesized one.

Gcell edges over the router's adjusted capacity, counted in each layout's congestion report:

============================  ===========  ===========
Chip                          run chip-07  this run
============================  ===========  ===========
frozen top (before repair)    143          132
release 2.0 (final route)     14           14
release 3.0 (after repair)    12           12
release 4.0 (after repair)    14           15
============================  ===========  ===========

On the frozen top 73 of the 132 edges lie at the north band's mouth (x 1200 to 1300 um, y 1700 to
1900 um).

TopMetal2 space
---------------

``make check-tm2-space`` on the GDS of each chip, in its own checks::

    goslarite_chip (frozen top)   258 merged TopMetal2 shapes, 196 wider than 5.0 um
    PASS no space under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um

and the same PASS line on releases 1.0, 1.1, 2.0, 3.0 and 4.0.

The room between the I/O cells and the core ring shrinks by 1.00 um on every side. ``make pad-ring-room``
on the frozen chip gives 33.98, 25.92, 27.54 and 26.40 um (north, east, south, west) and ``make
rev2-pad-ring-room`` on release 2.0 gives 14.98, 6.92, 8.54 and 7.40 um. Release 2.0's openings still stand
25.735 um from the seal ring and 12.140 um from Activ.

Sign-off
--------

Each chip's sign-off ran with ``--record``, one to three runs side by side with 5 to 7 jobs, after the
partitions' own runs:

=========================  ======  ========  ==========  ============  ===========  ==========  ============
Chip                       Checks  Verdict   Hold (ns)   Synthesized   Cell area    Power       Mutants
                                                         top cells     (um2)        (mW)        (top)
=========================  ======  ========  ==========  ============  ===========  ==========  ============
frozen top                 30      PASS      +0.1178     14,765        398,587      44.15       29/30, 19/20
release 1.0 (ECO chip)     31      PASS      +0.1188     14,860        400,159      44.11       29/30, 19/20
release 1.1                31      PASS      +0.1188     14,848        400,159      44.17       29/30, 19/20
release 2.0                30      PASS      +0.1199     14,896        403,216      44.01       29/30, 19/20
release 3.0 (7.69 ns)      30      PASS      +0.1051     14,904        404,241      46.75       28/30, 19/20
release 4.0 (7.69 ns)      30      PASS      +0.1147     14,894        401,904      47.27       29/30, 19/20
=========================  ======  ========  ==========  ============  ===========  ==========  ============

Release 2.0's figures equal those of run chip-07 to the digits kept in ``runs/signoff.csv``, and release
3.0's differ only in the wire length's sixth digit. The first sign-off of release 1.1 failed ``gatesim``,
``size`` and ``equiv``. It had been started by hand before its synthesized netlist, which ``make
eco2-signoff`` builds first, existed; run again once the netlist was written, it passed.

``signoff run --release``, each chip into a folder of its own with 4 or 5 jobs, gave SIGNOFF PASS on all
six: 31 checks on the frozen top, 32 on releases 1.0 and 1.1, and 31 on releases 2.0, 3.0 and 4.0, with
``record`` passing against the figures just recorded.

Own checks
----------

=========================  ============  ===============  ============  ===========  ============  ==========
Chip                       Utilization   Worst rail drop  Current       Flat clock   Setup margin  Scan flops
                                         (both levels)    density       report       (top, func)   (top)
=========================  ============  ===============  ============  ===========  ============  ==========
frozen top                 51.40 %       VDD 0.430 %      60.7 %        0.404 ns     +0.4776 ns    8,408
release 1.0                51.49 %       VDD 0.432 %      60.7 %        0.413 ns     +0.4468 ns    8,422
release 1.1                51.49 %       VDD 0.433 %      61.0 %        0.413 ns     +0.4466 ns    8,422
release 2.0                51.67 %       VDD 0.487 %      29.9 %        0.477 ns     +0.5366 ns    8,422
release 3.0                51.90 %       VDD 0.582 %      32.7 %        0.488 ns     +0.5144 ns    8,432
release 4.0                51.76 %       VDD 0.549 %      30.0 %        0.395 ns     +0.1034 ns    8,462
=========================  ============  ===============  ============  ===========  ============  ==========

Every own check passes on the six chips, ``make check-tm2-space`` among them. Flat timing meets setup
with a worst hold of +0.0431 ns (partition at 8.47 ns) and +0.0177 ns (the grade's partition), as before.
The frozen top's and release 1.0's worst edge-triggered setup moved to ``u_search.compare_address[1]``
into ``u_search.odd_state_d[0]`` (+0.4776 and +0.4468 ns, against +0.5916 ns on ``frame_data[2]`` in
run chip-07). Release 4.0's is ``frame_start`` into its capture flop, +0.1034 ns. ``make rev4-msg-stop``
finds up to 5 nibbles after ``msg_ready`` falls at the slow corner (``D`` 7.4802 ns) and 4 at the fast,
and its case with a promise of 4 fails as it must.

``make grade-checks`` failed in ``make check-mtbf`` alone: the table's resolution time of release 4.0's
input FIFO write pointer read 20.0577 ns, and the new sign-off timing gives 20.0605 ns.
``scripts/mtbf.py --write-timing`` wrote the table again. Only release 4.0's entries changed, each by
under 8 ps. ``make check-mtbf`` and ``make check-mtbf-cases`` then passed. Release 4.0 has 1.2e34 and
3.2e6 years at 125 C and -40 C at 130 MHz (4.4e38 and 6.8e6 at 118 MHz, against 4.2e38 and 6.8e6),
with the same 3 % margin on the regeneration constants at -40 C. Releases 2.0 and 3.0 keep their figures.

``make handoff`` on these databases built the views of all eight levels in 80 s with 4 threads.

The kit's extra DRC rules on release 4.0's new chip (``make decks-extra-goslarite_chip_rev4
SIGNOFF_JOBS=4``) found no marker: ``drc`` 3 of 3 and ``lvs`` 26 of 26 passed, in 1,853 s, with the
partition a black box.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 57c0929, with an empty home folder and build/ linked to an empty
folder, passed 30 of 30 steps in 34 min 23 s beside the kit's extra-rules run on release 4.0 (4 jobs),
``checks-cases`` with the TopMetal2 cases among them (228 s). Later commits change records and documents
only.

What was not run
----------------

- A clean ``make signoff`` from a fresh clone. The runs above are of the working checkout on a new
  machine, whose build folder started empty. They ran from committed files: the commits above were
  made before the stages that they change.
- The kit's extra DRC rules on the new chips other than release 4.0's; the README gives those of the earlier
  layouts.
- The first stages' slews and clock-to-output in the MTBF table were not measured again.
