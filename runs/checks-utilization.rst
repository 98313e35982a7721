Utilization of the L-shaped core
================================

``make check-utilization`` (``scripts/check_utilization.py``) adds the standard cells of both levels
and divides them by the L-shaped core less the SRAMs, their 10 um halos and the notch. The core is the
bounding box of the top's rows and the notch is its hard placement blockage. Pads, I/O fillers, bond
pads, fill and decap cells (LEF classes other than ``CORE``, and ``CORE SPACER``) are left out. The
target is 52 %, and a figure within 2 points passes, because the clock tree and repair add 15 to 20 %
of cell area after placement and that spread alone is about 2 points at 52 %.

It was run on the placed layouts of both levels (``build/goslarite_chip/place``, with the partition's
own abstract, and ``build/frame_engine/place`` at 92 lanes)::

    L-shaped core             3.468 mm2 (bounding box 4.332, notch 0.865)
    SRAMs and 10 um halos     1.725 mm2 (2 top, 9 partition)
    free for cells            1.743 mm2
    standard cells            0.823 mm2 (top 0.365, partition 0.458)
    left out at top: 3 BLOCK, 56 COVER, 19 PAD INPUT, 13 PAD OUTPUT, 24 PAD POWER, 296 PAD SPACER
    FAIL utilization: 47.2 % of the free L-shaped core, -4.8 points from 52 % (tolerance 2)

==============================  ==============  ===============
figure                          estimate        placed
==============================  ==============  ===============
L-shaped core                   3.47 mm2        3.468 mm2
free for standard cells         1.63 mm2        1.743 mm2
standard cells, both levels     0.85 mm2        0.823 mm2
utilization                     52 %            47.2 %
==============================  ==============  ===============

The placed figure has neither clock tree nor hold repair, which the plan's estimate counts at 15 %.
At that growth the routed figure would be about 54 %. The free area is 0.11 mm2 above the estimate,
because the fitted L is 0.08 mm2 larger than needed, as the specification notes, and the halos take
0.19 mm2 rather than 0.22 where they meet the core's edge or each other. The miss stands until the
final layouts of both levels are checked (``CHECK_STAGE=final``).

``make check-utilization-cases`` runs the hand-made layouts of ``tests/cases/check_utilization``
(written by ``generate.py`` there). The layout at exactly 52 % passes, and the script was seen to
fail on the two bad inputs::

    PASS utilization: 52.0 % of the free L-shaped core, +0.0 points from 52 % (tolerance 2)
    FAIL utilization: 60.6 % of the free L-shaped core, +8.6 points from 52 % (tolerance 2)
    FAIL utilization: can't be judged: tests/cases/check_utilization/top_no_notch.def: no placement blockage marks the notch
