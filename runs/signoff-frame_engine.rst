Sign-off of frame_engine
========================

Excerpts of the report of ``signoff run signoff/frame_engine.toml -j 6 --record`` on the routed
partition of fe-06 (third run), on the func and shift modes at the slow, typical and fast
corners.

Verdict::

    SIGNOFF PASS frame_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: bench_cycles_per_burst=263 bench_verdict_latency=315 synth_cells=17442
    cell_area_um2=4.7846e+05 wire_length_um=2.0852e+06 power_mw=8.0557 period_ns=8.47
    setup_slack_ns=0 hold_slack_ns=0.055682

Timing::

    slack hold/func/fast_1p32V_m40C pass 0.055682 ns (at least 0),
        u_write_queue.entries[1].word[58]$_DFF_P_/Q to u_write_queue.entries[0].word[58]$_DFF_P_/SCD
    slack output_hold/func/fast_1p32V_m40C pass 0.13027 ns (at least 0), res_valid$_DFF_PP0_/Q to res_valid
    slack setup/func/slow_1p08V_125C pass 0 ns (at least 0),
        u_frame_store.strips[3].u_strip.sram_data[26]$_DFF_N_/Q to scan_lockup_0_edge/D
    slack output_setup/func/slow_1p08V_125C pass 2.179 ns (at least 0), u_combiner.lane_data[139]$_DFF_P_/Q to scan_out[0]

Clocks and limits::

    clocks tree/func pass 4573 clock pins
    clocks port_skew/func/slow_1p08V_125C/core_clk pass 0.12441 ns (at most 0.5),
        scan_lockup_2_in/GATE_N at 1.511, mean 1.635; 0 of 311 port registers over
    clocks slew/func/typ_1p20V_25C pass 54.819 ps (at most 150); 0 of 4564 pins over
    electrical capacitance/func/slow_1p08V_125C pass 0 pins over;
        worst u_combiner.carry_banks[7].bank[56]$_DFF_P_/Q 286 fF (at most 300)
    electrical port_buffers pass 0 ports meet logic with no buffer or pad between

Layout and decks::

    routing rules pass 0 violations
    routing opens pass 0 of 24789 signal nets open
    antenna nets pass 0 nets break an antenna rule
    ir drop/VSS pass 0.043917 % (at most 1), 0.527 mV at clkbuf_leaf_3_core_clk (1129.68, 427.529)
    drc deck pass ran 590 KLayout rules
    lvs top/frame_engine pass compared 61295 instances, 24791 nets and 315 ports

Notes of the report that limit these results::

    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked
    note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    note: compared only with scan_en = 0, test_mode = 0

The setup slack of 0 ns is that of the lockup latches, which borrow time. The clock latency at
the slow corner is 1.635 ns (mean of the registers), and the clock skew figure 0.314 ns.
