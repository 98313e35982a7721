fe-07 reset bypass
==================

The reset synchronizer's test bypass became a mux cell (review finding R21), which changes the
partition's own ``reset_sync``. The partition was rebuilt from synthesis to GDS with
``make signoff-frame_engine`` and the whole sign-off run repeated on 6 jobs in 9 minutes::

    SIGNOFF PASS frame_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  record       16 of 16 items passed, 0 s

=====================================  ==============  ==============
figure                                 fe-06           fe-07
=====================================  ==============  ==============
synthesized cells                      17,442          17,385
placed cells                           24,212          23,932
cell area                              478,459 um2     475,665 um2
setup slack (lockup latches borrow)    0               0
hold slack, fast corner                +0.056 ns       +0.043 ns
static IR drop                         0.044 %         0.048 %
power, workload                        8.06 mW         7.94 mW
router violations                      0               0
=====================================  ==============  ==============

The record check compares the main figures with ``runs/signoff.csv`` of fe-06 and passed, so the
file was not written again. Hold at the fast corner stays the thinnest margin. The rebuild moved
the partition's layout under a top-level run that had been routed against the earlier abstract,
which the top's next sign-off run showed as shorts and opens at the partition's edge; the top was
built again on the new views.
