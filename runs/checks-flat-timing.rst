Flat timing across the hierarchy
================================

``make check-flat-timing`` (``scripts/flat_timing.tcl``, options in ``FLAT_TIMING_ARGS``) reads the
partition's and the top's netlists, links the top with ``u_frame_engine`` as the partition's netlist
(never its timing view), reads each level's SPEF for the corner (the partition's under the path
``u_frame_engine``), sources the top's constraints for the mode, propagates the clocks and reports the
worst setup and hold slack and their totals. Each mode (``func``, ``shift``) and corner (slow, typical,
fast) runs in a session of its own, as the sign-off run times them. It reads the sign-off runs'
``layout/final.v`` and ``parasitics/CORNER.spef`` of both levels by default and fails when any of them
is missing. ``--no-parasitics`` times without SPEF and with ideal clocks, and every figure of such a
run is marked "unextracted, ideal clocks".

Routed run
----------

The partition's sign-off run (SIGNOFF PASS) and a partial sign-off run of the top
(``build/signoff/goslarite_chip_try``, its layout and timing groups only) gave both final netlists and
SPEFs, which were copied to ``build/checks/signoff_copy`` and timed in 79 s::

    mode   corner                 setup ns    setup tns      hold ns     hold tns
    func   slow_1p08V_125C          0.0000       0.0000      -0.4588      -4.8588
    func   typ_1p20V_25C            0.0000       0.0000      -0.3222      -4.6781
    func   fast_1p32V_m40C          0.0000       0.0000      -0.2408      -5.2013
    shift  slow_1p08V_125C          0.0000       0.0000      -0.4588      -4.8588
    shift  typ_1p20V_25C            0.0000       0.0000      -0.3222      -4.6790
    shift  fast_1p32V_m40C          0.0000       0.0000      -0.2408      -5.2458
    FAIL flat timing: worst setup 0.0000 ns (func slow_1p08V_125C), worst hold -0.4588 ns (func slow_1p08V_125C)

The hold misses that only flat timing shows are on the result port, from the partition's result pin
registers to the dispatcher's capture registers at the top (``u_frame_engine/res_data[4]`` to
``u_search.u_dispatcher.result_data[4]``, and ``res_weight``, ``res_copies`` likewise). At the slow
corner the partition's register is clocked at 2.63 ns and the top's at 4.16 ns, so 1.5 ns of skew
across the boundary eats the path's 0.72 ns of delay. The top's tree is not balanced to the
partition's own insertion delay of 1.64 ns. The top's own run saw only -0.075 ns (one endpoint in
``u_search.new_tag``), since its timing view of the partition hides this. The reports (``paths_MODE_CORNER_hold.rpt``, the
five worst paths of each clock) show only result-port endpoints among the violations, in every mode
and corner, and the totals of -4.7 to -5.2 ns show that the misses are not limited to the few listed. A
zero setup slack comes from the scan lockup latches, which borrow time.

The first routed run gave -4.19 ns of setup inside the partition (``u_combiner.half_width.upper_valid``
to ``u_combiner.lane_data[20]``), which the partition's own run does not have. The partition's nets
carried twice their wire capacitance (``net6117``: 0.3115 pF flat, 0.1558 pF alone), because the
script read each SPEF again after the constraints and a second reading under ``-path`` adds to the
first. It now reads a block's SPEF once and only the top's again.

A later partial run of the top (05:37, after its hold repair on the global routes and the change to
the message link's launch clock) with the same partition closes most of it::

    mode   corner                 setup ns    setup tns      hold ns     hold tns
    func   slow_1p08V_125C          0.0000       0.0000       0.0449       0.0000
    func   typ_1p20V_25C            0.0000       0.0000       0.0004       0.0000
    func   fast_1p32V_m40C          0.0000       0.0000      -0.0285      -0.0285
    shift  slow_1p08V_125C          0.0000       0.0000       0.0448       0.0000
    shift  typ_1p20V_25C            0.0000       0.0000       0.0004       0.0000
    shift  fast_1p32V_m40C          0.0000       0.0000      -0.0285      -0.0285
    FAIL flat timing: worst setup 0.0000 ns (func slow_1p08V_125C), worst hold -0.0285 ns (func fast_1p32V_m40C)

One endpoint still misses, again on the result port (``u_frame_engine/res_data[89]`` to
``u_search.u_dispatcher.result_data[89]``), with the partition's register clocked at 1.11 ns and the
top's at 1.72 ns at the fast corner. The miss stands until the top's tree or hold repair allows for the
partition's own clock arrival at its result registers.

Before routing
--------------

The default run fails on missing inputs when there is no sign-off run::

    FAIL flat timing: no file build/signoff/goslarite_chip/layout/final.v

``make check-flat-timing-placed`` times the placed levels (the partition's ``place/frame_engine.v``, and
the top's netlist written from ``place/goslarite_chip.def`` by ``scripts/def_netlist.tcl``, since that
stage writes none) with ``--no-parasitics``, in 20 s::

    mode   corner                 setup ns    setup tns      hold ns     hold tns
    func   slow_1p08V_125C         -2.2753     -13.5620       0.3037       0.0000
    func   typ_1p20V_25C           -0.3331      -1.9393       0.1685       0.0000
    func   fast_1p32V_m40C          0.0000       0.0000       0.0965       0.0000
    shift  slow_1p08V_125C         -1.4752      -8.7616       0.3037       0.0000
    shift  typ_1p20V_25C            0.0000       0.0000       0.1684       0.0000
    shift  fast_1p32V_m40C          0.0000       0.0000       0.0965       0.0000
    FAIL flat timing (unextracted, ideal clocks): worst setup -2.2753 ns (func slow_1p08V_125C), worst hold 0.0965 ns (func fast_1p32V_m40C)

The setup misses are the message link outputs (``u_msg_tx.msg_data[*]`` to ``msg_data[*]``, against
``msg_clk``), the top level's own known miss with ideal clocks (run chip-01), not a path across the
boundary. A slack of exactly zero comes from the scan lockup latches, which borrow time. With ideal
clocks these figures say nothing about skew between the levels, which is what this check is for.

``make check-flat-timing-estimated`` tries the reading of both SPEFs on parasitics estimated from the
placed levels (``tests/cases/flat_timing/estimated_parasitics.tcl``), in a minute. Both files are read with no
warning, and every path of the partition is timed through its SPEF. Without a clock tree the
propagated clocks give slacks near -100 ns, which only show that the clocks' unbuffered nets are
loaded. ``report_parasitic_annotation`` (in each session's log) counts 147 drivers without parasitics
(the top's input ports and the unconnected spare gates) and 313 partly annotated, the nets that cross
the boundary, whose two halves lie in different files.

The script was seen to fail on two bad inputs: the default run, whose SPEFs are missing (message
above, also with the placed netlists given), and a partition instance name that links nothing
(``--partition-instance u_frame_enginex``)::

    FAIL flat timing: func at slow_1p08V_125C did not finish: child process exited abnormally (see build/checks/flat_timing/nospef/func_slow_1p08V_125C.log)
    Error: flat_timing.tcl, 61 u_frame_enginex is not linked to its netlist

The top's whole sign-off run is still to be timed flat; its figures will replace those of the partial run.
