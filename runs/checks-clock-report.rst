Clock arrival spread and insertion delay
========================================

``make check-clock-report`` (``scripts/clock_report.tcl``, options in ``CLOCK_REPORT_ARGS``) loads a
level's netlist with its SPEF and constraints for each mode and corner, propagates the clocks, and takes
the arrival of each clock's active edge at every edge-triggered register and macro clock pin (midway
between early and late, less the edge's own time). For each clock it prints the pin count, the mean
arrival (the insertion delay), the earliest and latest pin and the largest distance from the mean. The
partition is run alone, and the top with the partition's netlist and SPEF below ``u_frame_engine``, so
that the partition's registers and the SRAMs' clock pins count, which the sign-off command's skew
figures leave out.

Every pin must lie within 3 % of the period or 500 ps of its clock's mean, whichever is more: the
bound that the sign-off command sets for registers on port paths of a level with macros, here applied
to all of them. That is 0.5 ns for ``core_clk`` and ``frame_clk`` and 1.5 ns for ``spi_sclk`` and
every clock in ``shift``. The specification leaves about 1.2 ns of the SRAM read path for skew and
wire, so an SRAM clocked 0.5 ns late still leaves margin there. The insertion delay is printed but not
bounded, since the specification gives no figure for it and the top's tree is balanced to whatever the
partition has.

The script needs SPEF files and fails without them. On the partition's sign-off run (its
``layout/final.v`` and three SPEFs, copied to ``build/checks/signoff_copy/frame_engine``), all modes
and corners took 72 s::

    mode   corner           clock        pins   mean ns    min ns    max ns    off ns    bar ns macros macro late
    func   slow_1p08V_125C  core_clk     4565     1.635     1.516     1.825     0.190     0.500      9    +0.051
    func   typ_1p20V_25C    core_clk     4565     1.029     0.949     1.143     0.114     0.500      9    +0.017
    func   fast_1p32V_m40C  core_clk     4565     0.689     0.613     0.796     0.107     0.500      9    +0.001
    shift  slow_1p08V_125C  core_clk     4565     1.635     1.516     1.825     0.190     1.500      9    +0.051
    shift  typ_1p20V_25C    core_clk     4565     1.029     0.949     1.143     0.114     1.500      9    +0.017
    shift  fast_1p32V_m40C  core_clk     4565     0.689     0.613     0.796     0.107     1.500      9    +0.001
    PASS clock report: 0 clocks over their bar; tightest: core_clk u_frame_store.strips[4].u_strip.read_data[55]$_DFF_P_/CLK 0.190 ns from the mean, func slow_1p08V_125C, margin 0.310 ns

The insertion delay is 1.64 ns at the slow corner, as the sign-off run's ``clock_latency_ns`` (1.633)
gives. The spread of all 4,565 pins is 0.31 ns, and the latest SRAM clock pin lies 51 ps after the
mean, so the SRAM read path loses little of its 1.2 ns to the tree. The top has no sign-off run yet.

On the placed levels with parasitics estimated from placement (those of ``make
check-flat-timing-estimated``), func mode at the slow corner, the top with the partition took 19 s::

    mode   corner           clock        pins   mean ns    min ns    max ns    off ns    bar ns macros
    func   slow_1p08V_125C  core_clk     8123    27.067     0.692   135.529   108.461     0.500     11
      over: u_search.odd_din[0]$_DFF_N_/CLK at 135.5287 ns, mean 27.067 ns
    func   slow_1p08V_125C  frame_clk     213     4.513     3.394     6.967     2.454     0.500      0
      over: u_msg_tx.msg_data[0]$_DFF_NP0_/CLK at 6.9669 ns, mean 4.513 ns
    func   slow_1p08V_125C  spi_sclk       82     4.047     3.974     4.086     0.073     1.500      0

These are the unbuffered clock nets before the tree, and show only that all 8,123 clock pins of both
levels, the eleven SRAM clock pins among them, are found and timed.

``make check-clock-report-cases`` runs the hand-made netlists of ``tests/cases/clock_report`` (written
by ``generate.py`` there): a buffer driving four flops passes, and the bad input, the same netlist with
the last flop's clock behind four delay cells, fails::

    PASS clock report: 0 clocks over their bar; tightest: clk u_flop_0/CLK 0.000 ns from the mean, func slow_1p08V_125C, margin 0.500 ns
    FAIL clock report: 1 clocks over their bar; tightest: clk u_flop_3/CLK 1.768 ns from the mean, func slow_1p08V_125C, margin -1.268 ns

The top with the partition below it was run on a partial sign-off run of the top
(``build/signoff/goslarite_chip_try``) and the partition's sign-off run, both copied to
``build/checks/signoff_copy``, in 83 s::

    mode   corner           clock        pins   mean ns    min ns    max ns    off ns    bar ns macros macro late
    func   slow_1p08V_125C  core_clk     8123     3.123     2.670     4.231     1.108     0.500     11    -0.118
      over: u_search.odd_din[35]$_DFF_N_/CLK at 4.2312 ns, mean 3.123 ns
    func   slow_1p08V_125C  frame_clk     213     1.782     1.374     2.602     0.821     0.500      0    +0.000
      over: u_msg_tx.msg_data[1]$_DFF_NP0_/CLK at 2.6023 ns, mean 1.782 ns
    func   slow_1p08V_125C  spi_sclk       82     1.660     1.656     1.662     0.003     1.500      0    +0.000
    func   typ_1p20V_25C    core_clk     8123     1.995     1.706     2.725     0.730     0.500     11    -0.087
    func   typ_1p20V_25C    frame_clk     213     1.134     0.871     1.661     0.527     0.500      0    +0.000
    func   fast_1p32V_m40C  core_clk     8123     1.346     1.131     1.833     0.487     0.500     11    -0.052
    shift  slow_1p08V_125C  core_clk     8418     3.161     2.670     4.991     1.830     1.500     11    -0.155
    shift  typ_1p20V_25C    core_clk     8418     2.019     1.706     3.199     1.180     1.500     11    -0.110
    FAIL clock report: 5 clocks over their bar; tightest: core_clk u_search.odd_din[35]$_DFF_N_/CLK 1.108 ns from the mean, func slow_1p08V_125C, margin -0.608 ns

At the slow corner in ``func`` the partition's 4,565 clock pins arrive at 2.88 ns on average (2.67 to
3.56) and the top's 3,556 registers at 3.43 ns (2.96 to 4.23), so the top's tree does not balance its
registers to the partition's, and the top's own spread is 1.27 ns. The latest pins are falling-edge
flops (``u_search.odd_din``, the tag SRAM inputs, and ``u_msg_tx.msg_data``). The tag SRAMs' clock
pins arrive 0.12 ns before the mean. This is the skew behind the result port's hold misses in the
flat timing record.

A later partial run of the top (05:37) moves little: at the slow corner the partition's pins arrive
at 2.88 ns on average and the top's registers at 3.32 ns (2.87 to 4.10), and the check still fails::

    func   slow_1p08V_125C  core_clk     8123     3.070     2.666     4.101     1.032     0.500     11    -0.183
      over: u_search.odd_address[1]$_DFF_NP0_/CLK at 4.1013 ns, mean 3.070 ns
    func   typ_1p20V_25C    core_clk     8123     1.954     1.699     2.623     0.669     0.500     11    -0.124
    func   fast_1p32V_m40C  core_clk     8123     1.315     1.124     1.746     0.431     0.500     11    -0.085
    FAIL clock report: 2 clocks over their bar; tightest: core_clk u_search.odd_address[1]$_DFF_NP0_/CLK 1.032 ns from the mean, func slow_1p08V_125C, margin -0.532 ns

``frame_clk`` is now within its bar (0.375 ns). The late pins are the falling-edge flops that feed
the tag SRAMs (``u_search.odd_address``, ``odd_din``). Both top-level figures are to be taken again on
the top's whole sign-off run.

The clean ``make signoff`` run of commit e0b9f80 read 0.627 ns at the partition's falling-edge SRAM
input flops (``runs/signoff-clean-01.rst``). Run chip-06 (commit d42e7bf, ``runs/chip-06-flat-balance.rst``)
balances the top's tree for both levels flat, and the check passes on its sign-off netlists and SPEFs
with the partition's of fe-08, in 2 minutes 47 seconds::

    func   slow_1p08V_125C  core_clk     8123     4.191     3.867     4.571     0.380     0.500     11    +0.204
    func   slow_1p08V_125C  frame_clk     213     1.940     1.565     2.243     0.375     0.500      0    +0.000
    func   typ_1p20V_25C    core_clk     8123     2.641     2.418     2.899     0.259     0.500     11    +0.150
    func   fast_1p32V_m40C  core_clk     8123     1.759     1.594     1.954     0.195     0.500     11    +0.122
    shift  slow_1p08V_125C  core_clk     8418     4.182     3.352     4.571     0.830     1.500     11    +0.213
    PASS clock report: 0 clocks over their bar; tightest: core_clk u_search.even_capture[44]$_DFF_P_/CLK 0.380 ns from the mean, func slow_1p08V_125C, margin 0.120 ns

The partition alone still reads 0.151 ns. The SRAMs' clock pins now lie 0.20 ns after the mean at
the slow corner, of the 1.2 ns that the specification leaves the SRAM read path for skew and wire;
sign-off's setup on those paths passes.
