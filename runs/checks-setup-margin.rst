Setup margin behind the lockup latches
======================================

The sign-off runs report a setup slack of exactly 0 ns at both levels, because the scan lockup latches
borrow time and the timer gives a borrowing latch's D pin zero slack. That figure hides the margin of
the edge-triggered ends. ``make check-setup-margin`` (``scripts/setup_margin.tcl``, options in
``SETUP_MARGIN_ARGS``) times each level in each mode, in a session of its own for each corner, on the
sign-off run's ``layout/final.v`` and ``parasitics/CORNER.spef``, with the libraries of the sign-off
configuration (the top also reads the bond pad's view and the partition's timing view of the corner) and
the committed constraints of the mode, which set the 5 % derate and the uncertainty. It gives the worst
setup slack at the slow corner over ends at flip-flops, SRAM pins and output ports, skipping the
latches' D pins (a path through a latch starts at the latch), and the worst hold slack at the fast corner
over every end. Each figure names its path. The table is written as ``setup_margin.txt`` and
``setup_margin.json``, and the script fails when a file is missing, a session stops, a figure is absent
or a slack is negative. ``make checks`` runs it.

Sign-off runs fe-07 and chip-04
-------------------------------

The partition's run fe-07 and the top's run chip-04 (``build/signoff/frame_engine`` and
``build/signoff/goslarite_chip``) took 69 s for both levels, modes and corners::

    level           mode     setup ns latches ns    hold ns
    frame_engine    func       0.6050     0.0000     0.0431
    frame_engine    shift     20.7626     0.0000     0.0431
    goslarite_chip  func       0.3332     0.0000     0.0828
    goslarite_chip  shift      1.8351     0.0000     0.0828
    PASS setup margin: worst edge-triggered setup 0.3332 ns (goslarite_chip func, slow_1p08V_125C), worst hold 0.0431 ns (frame_engine func, fast_1p32V_m40C)

.. list-table:: Worst paths, runs fe-07 and chip-04
   :header-rows: 1
   :widths: 14 7 9 35 35

   * - Level
     - Mode
     - Slack
     - Startpoint
     - Endpoint
   * - ``frame_engine``
     - func
     - setup +0.605 ns
     - ``u_frame_store.strips[6].u_strip.u_sram.u_macro/A_DOUT[10]``
     - ``u_frame_store.strips[6].u_strip.read_data[10]$_DFF_P_/D``
   * - ``frame_engine``
     - shift
     - setup +20.763 ns
     - ``u_frame_store.port_data[32]$_DFF_P_/Q``
     - ``u_frame_store.strips[6].u_strip.sram_data[32]$_DFF_N_/D``
   * - ``frame_engine``
     - both
     - hold +0.043 ns
     - ``scan_lockup_2_in/Q``
     - ``u_frame_store.strips[4].u_strip.sram_data[25]$_DFF_N_/SCD``
   * - ``goslarite_chip``
     - func
     - setup +0.333 ns
     - ``u_search.u_entry_table.staged_index[4]$_DFF_PN0_/Q``
     - ``u_search.u_entry_table.pending[25]$_DFFE_PN0P_/D``
   * - ``goslarite_chip``
     - shift
     - setup +1.835 ns
     - ``u_msg_tx.msg_start$_DFF_NN0_/Q``
     - output ``msg_start``
   * - ``goslarite_chip``
     - both
     - hold +0.083 ns
     - ``u_search.u_dispatcher.result_data[19]$_DFF_P_/Q``
     - ``u_search.new_tag[56]$_DFF_P_/SCD``

The column "latches" is the worst setup slack over every end, latches included, and repeats the
sign-off figure of 0 ns. The hold figures equal the sign-off runs' ``hold_slack_ns`` (0.043059 and
0.082832 ns), which shows that the sessions read the same netlists, parasitics and constraints. The
partition's tightest edge-triggered end is the SRAM read path into the capture flop beside the DOUT pin,
0.605 ns inside the 8.47 ns period, and the top's is the entry table's pending state. In ``shift`` the
50 ns period leaves the partition 20.8 ns, and the top's tightest end is the message link output against
its 40 % output budget. Both hold figures are scan paths into the SCD pins, which hold in both modes.

The top is timed as sign-off times it, with the partition by its timing views, so paths inside the
partition count only at its own level and paths across the boundary only by the views (``make
check-flat-timing`` times them flat). Setup at the fast corner and hold at the slow corner were not
taken, since neither binds here and the sign-off runs judge them.

The same script on the top's hand-off parasitics (``build/handoff/goslarite_chip``, extracted again from
the routed database with the kit's rules, ``flow/handoff/``) and the sign-off run's partition views gave
setup +0.343 ns on the same path and hold +0.128 ns (``u_ingress.wr_data[18]$_DFFE_PP_/Q`` to
``u_frame_engine/wr_data[18]``), in func mode. That run is not part of the check.

Bad inputs
----------

``make check-setup-margin-cases`` runs the hand-made netlist of ``tests/cases/setup_margin`` (written by
``generate.py`` there): a falling-edge flop feeds a lockup latch, which feeds a rising-edge flop through
two delay cells and then the output ``q``. It takes under a second and runs in ``make checks-cases``.
At 8.47 ns it passes with the latch borrowing and the flop meeting setup from the latch::

    tiny            func       1.7222     0.0000     1.0421  setup scan_lockup_0/Q -> u_capture/D
    PASS setup margin: worst edge-triggered setup 1.7222 ns (tiny func, slow_1p08V_125C), worst hold 1.0421 ns (tiny func, fast_1p32V_m40C)

With the period cut to 3 ns it fails on the flop, and without the fast corner's SPEF it fails before
timing::

    FAIL setup margin: worst edge-triggered setup -0.8487 ns (tiny func, slow_1p08V_125C), worst hold 1.0421 ns (tiny func, fast_1p32V_m40C)
    FAIL setup margin: tiny: no file tests/cases/setup_margin/no_fast/fast_1p32V_m40C.spef
