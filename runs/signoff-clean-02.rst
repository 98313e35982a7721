Clean make signoff, commit 25f9e3f
==================================

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SYNTH_THREADS=8`` ran once from a clean clone of commit
25f9e3f, with build/ linked to an empty folder under /var/cache, from 20:37 to 21:44: 67 minutes 5
seconds of wall time for both levels from synthesis to GDS, the sign-off command on each level and on
the ECO, and every own check. Release runs of the sign-off command shared the machine's 15 cores for
most of that time.

Verdicts::

    SIGNOFF PASS frame_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS goslarite_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS goslarite_chip_eco: 31 passed; not applicable: lock, rebuilt, faults

The clone has no lock folder beside it, so the lock check had nothing to compare; it passes in the
working checkout, where the release runs below ran. The routed DEFs that the clean run built equal,
byte for byte, those of runs fe-08 (partition), chip-06 (top) and eco-03 (ECO) in the working
checkout's build, on which the release runs ran.

Own checks (``make -k checks CHECK_STAGE=final``), all passed::

    PASS utilization: 51.56 % of the free L-shaped core, -0.44 points from 52 % (tolerance 1)
    PASS current density: 0 faults in 321829 items, worst 10.2 % of its limit (partition)
    PASS current density: 0 faults in 297443 items, worst 63.7 % of its limit (top)
    PASS IR-drop split: limits 2 + 1 %, worst rail VSS at 0.663 % against 3 %
    PASS flat timing: worst setup 0.0000 ns (func slow_1p08V_125C), worst hold 0.0431 ns (func fast_1p32V_m40C)
    PASS clock report: partition, 0.151 ns from the mean, margin 0.349 ns
    PASS clock report: both levels flat, core_clk u_search.even_capture[44]$_DFF_P_/CLK 0.380 ns from the mean, func slow_1p08V_125C, margin 0.120 ns
    PASS setup margin: worst edge-triggered setup 0.1346 ns (goslarite_chip func, slow_1p08V_125C), worst hold 0.0431 ns (frame_engine func, fast_1p32V_m40C)
    PASS scan shift: 4 of 4 chains shift 64 bits intact through 4556 flops (partition) and 8407 flops (both levels)
    PASS reset xcheck: 8 control outputs of goslarite_chip and 3 of frame_engine, 0 unknown values

The own checks judge the frozen chip; the ECO chip has no run of its own of the flat checks, the
clock report, the scan shift or the reset check.

Figures
-------

=====================================  ===============  ===============  ===============
figure (sign-off)                      frame_engine     goslarite_chip   ECO chip
=====================================  ===============  ===============  ===============
synthesized cells                      17,385           14,783           14,879
cell area                              475,665 um2      401,305 um2      402,900 um2
worst setup slack                      0 (a)            0 (a)            0 (a)
worst hold slack, fast corner          +0.043 ns        +0.098 ns        +0.097 ns
power, workload                        7.94 mW          44.20 mW         44.17 mW
wire length                            2,086 mm         1,616 mm         1,648 mm
changed cells                                                            139 of 603
=====================================  ===============  ===============  ===============

(a) The lockup latches borrow time; the setup margin check gives the edge-triggered figures.

Release runs
------------

``signoff run --release`` ran in the working checkout (lock compared) on the same layouts:

==================  ============================================================  ===========
configuration       verdict                                                       wall time
==================  ============================================================  ===========
frame_engine        SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt,     13 min 5 s
                    levels, goals, faults
goslarite_chip      SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt,     21 min 55 s
                    faults
goslarite_chip_eco  SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults      20 min 14 s
==================  ============================================================  ===========
