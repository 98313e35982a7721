fe-08 partition sign-off on its merged GDS
==========================================

The partition's GDS was merged again from its unchanged routed layout of run fe-07 (the checkout's new
file dates made the merge's script newer than the GDS). A top sign-off run then failed on ``levels``,
since no run of the partition had judged that GDS, and without that judgement the top's decks read
into the partition and reported 9,216 off-grid Metal1 pin shapes inside the 512x64 SRAMs' own layout
and an LVS error on the partition.

``signoff run signoff/frame_engine.toml -j 6 --record`` on that GDS gave SIGNOFF PASS, 28 checks,
with the figures of fe-07 (hold +0.043 ns at the fast corner, 475,665 um2 of cells, 7.94 mW)::

    SIGNOFF PASS frame_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's next run black-boxed the partition again and passed its decks.
