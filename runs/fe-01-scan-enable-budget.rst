fe-01 scan enable budget
========================

The first global placement of ``frame_engine`` (21,197 cells after synthesis, 4,826 flops) missed
the clock by 2.085 ns, with a total of -1129.5 ns. Every failing path started at the ``scan_en``
port and ended at the scan enable of a falling-edge SRAM input flop::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_frame_store.strips[2].u_strip.sram_data[57]$_DFF_N_
    -2.085   slack (VIOLATED)

The constraints gave ``scan_en`` and ``test_mode`` the port budget of the registered ports, half
the period, so a falling-edge flop had nothing left for the fan-out tree of 4,826 scan enables.
Neither port is registered at the boundary, and both stand still in each timed mode (case
analysis in ``func`` and ``shift``; the flow leaves ``scan_en`` free so that shift paths get hold
repair). The constraints now give both ports an input delay of zero against the mean clock
arrival, so their trees get the whole cycle.

The same run showed a second flow-only path: with ``test_mode`` free, the reset bypass of the
partition's reset synchronizer carried ``core_rst_n`` straight to the reset pins of the
falling-edge flops. The flow mode now holds ``test_mode`` low as ``func`` does, and ``shift``
holds ``core_rst_n`` high, as the tester does while it shifts.

=================  ===========  ==========
figure             before       after
=================  ===========  ==========
WNS at placement   -2.085 ns    +0.977 ns
TNS at placement   -1129.5 ns   0
hold (ideal)       +0.195 ns    +0.194 ns
=================  ===========  ==========

Clocks are ideal at this stage; the tree, hold at the fast corner and routing are not run.
