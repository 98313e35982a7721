Scan shift simulation
=====================

``make check-scan-shift-partition`` (``scripts/scan_shift_sim.py``) reads a level's netlist and the chain
order that its stitch stage wrote (``stitch/chains.txt``), writes a testbench that holds ``test_mode``,
``scan_en`` and the resets high and every other input low, clocks ``core_clk`` at 50 ns (20 MHz), and
shifts a 64-bit random pattern into every ``scan_in[k]`` from a random two-state start. The run is
judged on the ``scan_out[k]`` samples taken before each rising edge: each pattern must arrive intact
after exactly as many clocks as its chain has flops. The lockup latches add no clock of their own, so
a chain of N flops, whether it starts with falling-edge flops or not, delivers bit i before rising edge
i + N + 1. The search for any other delay that matches is printed to show how a chain fails.

The cells are the kit's Liberty functions (``tools/checks.mk``, ``cell_models``), with the SRAMs as
ports only and a model of the clock gate ``sg13g2_slgcp_1`` (``scripts/cell_models``), which the
Liberty gives as a state table. Every flop and latch output changes 0.1 ns after its edge, as in
silicon: with zero delays a latch that opens on the falling edge would pass its new value to the
falling-edge flop behind it in the same step and hide a lost clock.

On the placed partition (``build/frame_engine/place/frame_engine.v``, 92 lanes, 4,556 scan flops and
8 lockup latches) the build and the run took 86 s on 4 threads::

    pass chain 0: 1139 flops (293 falling-edge), the pattern arrives after 1139 cycles
    pass chain 1: 1139 flops (118 falling-edge), the pattern arrives after 1139 cycles
    pass chain 2: 1139 flops (229 falling-edge), the pattern arrives after 1139 cycles
    pass chain 3: 1139 flops (11 falling-edge), the pattern arrives after 1139 cycles
    PASS scan shift: 4 of 4 chains shift 64 bits intact through 4556 flops (frame_engine.v)

``make check-scan-shift-cut`` writes a copy of that netlist with one link cut
(``tests/cases/scan_shift_sim/break_chain.py`` ties the scan input of flop 569 of chain 1,
``u_combiner.sum_banks[3].bank[65]``, to 0) and expects the check to fail, which it did::

    FAIL chain 1: 1139 flops (118 falling-edge), the pattern never arrives intact
    FAIL scan shift: 3 of 4 chains shift 64 bits intact through 4556 flops (frame_engine.v)

``make check-scan-shift-top`` runs the top's placed netlist (written from its DEF) with the placed
partition's netlist below ``u_frame_engine``, in the order of the top's chain file, which names the
partition's flops ``u_frame_engine/NAME``. The chains pass the pads, the top's segments, the
partition's segments and the scan-out gating; build and run took 170 s::

    pass chain 0: 2101 flops (299 falling-edge), the pattern arrives after 2101 cycles
    pass chain 1: 2102 flops (118 falling-edge), the pattern arrives after 2102 cycles
    pass chain 2: 2102 flops (302 falling-edge), the pattern arrives after 2102 cycles
    pass chain 3: 2102 flops (86 falling-edge), the pattern arrives after 2102 cycles
    PASS scan shift: 4 of 4 chains shift 64 bits intact through 8407 flops (goslarite_chip.v)

The partition's routed netlist from its flow (``build/frame_engine/final/frame_engine.v``, with 1,071
clock tree buffers) passes as well, each chain's pattern arriving after 1,139 cycles
(``SCAN_PARTITION_NETLIST=build/frame_engine/final/frame_engine.v``).

The routed netlists of the partition's sign-off run and of a partial sign-off run of the top (both
``layout/final.v``, copied to ``build/checks/signoff_copy``, with ``SCAN_TOP_NETLIST`` and
``SCAN_PARTITION_NETLIST`` set to them) pass too, with both clock trees, in 196 s::

    pass chain 0: 2101 flops (299 falling-edge), the pattern arrives after 2101 cycles
    pass chain 1: 2102 flops (118 falling-edge), the pattern arrives after 2102 cycles
    pass chain 2: 2102 flops (305 falling-edge), the pattern arrives after 2102 cycles
    pass chain 3: 2102 flops (83 falling-edge), the pattern arrives after 2102 cycles
    PASS scan shift: 4 of 4 chains shift 64 bits intact through 8407 flops (final.v)

The routed top names its bond pads, which have no Liberty and so no model; the first try stopped on
them (``FAIL scan shift: the simulation did not build or run``), and ``scripts/cell_models`` now gives
the bond pad its pin alone. Not run yet: the top's whole sign-off run.
