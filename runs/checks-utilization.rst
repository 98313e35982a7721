Utilization of the L-shaped core
================================

``make check-utilization`` (``scripts/check_utilization.py``) adds the standard cells of both levels
and divides them by the L-shaped core less the SRAMs, their 10 um halos and the notch. The core is the
bounding box of the top's rows and the notch is its hard placement blockage. Pads, I/O fillers, bond
pads, fill and decap cells (LEF classes other than ``CORE``, and ``CORE SPACER``) are left out. The
target is 52 %, and a figure within 2 points passes, because the clock tree and repair add 15 to 20 %
of cell area after placement and that spread alone is about 2 points at 52 %.

It was run on the placed layouts of both levels (``CHECK_STAGE=place``) and on the first routed ones
(``CHECK_STAGE=final``, the flow's ``final`` stage of each level, not yet a sign-off run)::

    L-shaped core             3.468 mm2 (bounding box 4.332, notch 0.865)
    SRAMs and 10 um halos     1.725 mm2 (2 top, 9 partition)
    free for cells            1.743 mm2
    standard cells            0.871 mm2 (top 0.393, partition 0.478)
    left out at top: 3 BLOCK, 37400 CORE SPACER, 56 COVER, 19 PAD INPUT, 13 PAD OUTPUT, 24 PAD POWER, 296 PAD SPACER
    left out at partition: 9 BLOCK, 37047 CORE SPACER
    FAIL utilization: 49.99 % of the free L-shaped core, -2.01 points from 52 % (tolerance 2)

==============================  ==============  ===============  ===============
figure                          estimate        placed           routed
==============================  ==============  ===============  ===============
L-shaped core                   3.47 mm2        3.468 mm2        3.468 mm2
free for standard cells         1.63 mm2        1.743 mm2        1.743 mm2
standard cells, top             not given       0.369 mm2        0.393 mm2
standard cells, partition       not given       0.458 mm2        0.478 mm2
utilization                     52 %            47.43 %          49.99 %
==============================  ==============  ===============  ===============

Those routed layouts missed the target by 2.01 points, just outside the tolerance. The top's next
routed layout (05:40, with hold repair on the global routes) added 0.003 mm2 of cells and passes, by a
margin of 0.15 points::

    standard cells            0.874 mm2 (top 0.396, partition 0.478)
    PASS utilization: 50.15 % of the free L-shaped core, -1.85 points from 52 % (tolerance 2)
 The tree and repair
added 5 % of cell area, less than the 15 % that the estimate counts, so the fitted core is about 0.07
mm2 too large for 52 %. The free area is 0.11 mm2 above the estimate, because the fitted L is 0.08
mm2 larger than needed, as the specification notes, and the halos take 0.19 mm2 rather than 0.22
where they meet the core's edge or each other. The outline is fixed at RTL freeze, so the figure sits at the
tolerance's edge, and a smaller repair at either level would take it out again. Both levels are to be
checked again on their final sign-off runs' layouts.

``make check-utilization-cases`` runs the hand-made layouts of ``tests/cases/check_utilization``
(written by ``generate.py`` there). The layout at exactly 52 % passes, and the script was seen to
fail on the two bad inputs::

    PASS utilization: 52.00 % of the free L-shaped core, +0.00 points from 52 % (tolerance 2)
    FAIL utilization: 60.57 % of the free L-shaped core, +8.57 points from 52 % (tolerance 2)
    FAIL utilization: can't be judged: tests/cases/check_utilization/top_no_notch.def: no placement blockage marks the notch
