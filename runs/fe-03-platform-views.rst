fe-03 platform views
====================

The sign-off command's early run could not read the placed DEF of fe-02::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow read the kit's technology LEF from the PDK, which names its top via rule
``viaTop1Array``, while sign-off reads the copy in the flow's platform folder, which names it
``viagen56`` and differs in TopMetal1 pitch and spacing. The flow now takes every view
(technology and cell LEF, Liberty, SRAM LEF and Liberty) from the platform folder.

With that change the early run reads the placed DEF and passes the lock, exceptions and
constrained checks in both modes. Its sdc check fails until the sign-off configuration gives the
port budgets (``[[timing.port]]``), which it did not yet hold.

=====================================  ==========  ==========
figure                                 fe-02       fe-03
=====================================  ==========  ==========
placed cells (buffers)                 24,836      25,416 (2,732)
utilization of the free rows           58.5 %      59.1 %
worst slack, edge-triggered ends       +1.107 ns   +0.950 ns
total negative slack                   0           0
worst hold slack                       +0.176 ns   +0.176 ns
CI flow, 4 threads                     22 s        25 s
=====================================  ==========  ==========

A trial global route of this placement, outside the flow, with layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, ended with 76 gcell edges over their adjusted capacity by
107 tracks, all of which still had free tracks, so the channels and the spine route at this size.
The tree, hold repair and detailed routing were not run.
