fe-02 placed partition
======================

The flow ran from synthesis through detailed placement, scan stitching, the CI checks and the
equivalence proof, in 22 s on 4 threads for a level of 20,280 synthesized cells.

The first run of the CI checks failed on 26 faults, all of them supply pins of the lockup latches
and tie cells that the scan stitcher had added::

    supply: scan_lockup_2_edge/VDD is unconnected
    supply: scan_lockup_2_edge/VSS is unconnected

The stitcher and the placement stage now connect the supplies of new cells. The check that a
constraint matches something was seen to fail once on a copy of the constraints with a misspelt
port (``job_valid_typo``), and the floorplan check on a copy of the placed DEF with one strip
turned to R270 and one scan link cut (three of nine rows failed).

=====================================  ======================
figure                                 value
=====================================  ======================
synthesized cells (without buffers)    20,280 (19,662)
flops                                  4,829
placed cells (buffers)                 24,836 (2,109)
utilization of the free rows           58.5 %
worst slack, edge-triggered ends       +1.107 ns
worst slack, all ends                  0.000 ns
total negative slack                   0
worst hold slack                       +0.176 ns
scan chains                            1,207 / 1,207 / 1,207 / 1,208 flops
lockup latches                         8
equivalence with the RTL               proved, scan enable held low
=====================================  ======================

The eight lockup latches borrow time in ``flow`` mode and read as zero slack, so the worst slack
of the edge-triggered ends is given apart. The worst path is the SRAM read path
(``u_frame_store.strips[8].u_sram`` to ``read_data[0]``, 6.77 ns of clock to output), with no
logic between macro and flop. The worst path between flops is the half-cycle path from
``u_frame_store.port_data[38]`` to the falling-edge input flop of strip 0 (+1.61 ns), then the
combiner's sum banks (+1.66 ns) and the least-reliable search's ``batch_value`` (+1.68 ns).

Clocks are ideal; slack is at the slow corner with 5 % derates and 3 % setup uncertainty.
Nothing is routed, so overflow and DRC counts are not known.
