rev4-01 synchronizer MTBF of release 4.0 at the slow corner, hot and cold
=========================================================================

Release 4.0 adds synchronizer stages so that the chip's MTBF meets the 1e6-year aim at the slow corner,
1.08 V, at 125 C and at -40 C (review finding G1). This run measured again, from the repository, the
kit's flops and latches of run grade-04, measured how much slower the first stage and a gate chain are
when cold, took review finding G19's window factor into the model and checked release 4.0's sign-off
timing against the aim at both temperatures. Release 4.0 meets the aim at -40 C with 3.8e6 years at
130 MHz, but with a margin of only 3 % on the regeneration constants.

What was run
------------

* ``python3 scripts/mtbf.py --measure-tau --temperature 125`` and ``--temperature -40``
  (``sg13g2_sdfrbpq_1``, ``mos_ss``, 1.08 V): 0.1093 / 0.1305 ns from the netlist alone and 0.1256 /
  0.1542 ns with 1 fF a loop node at 125 C, 0.2757 / 0.3779 and 0.3159 / 0.4512 ns at -40 C, as
  before to the fourth decimal. Each run took about 3 minutes on 4 threads.
* ``python3 scripts/mtbf.py --measure-tau --allowance-only --temperature T --timeout 900 --cell NAME``
  for the six other cells at 125 C and -40 C, about 5 to 6 minutes for the six at each temperature.
  The option finds each cell's loops from the kit's netlist (two nodes that drive each other, ordered
  from D, each released at the node nearer to D) and, where Q is two stages or more after the last loop,
  times each loop on its own second node.
* ``python3 scripts/mtbf.py --measure-derate`` (about 8 minutes on 4 threads).
* ``python3 scripts/mtbf.py --check-timing`` (``make check-mtbf``) on the sign-off timing of release
  4.0, release 3.0 (the 130 MHz grade) and release 2.0, and ``make check-mtbf-cases``.

ngspice now runs each simulation on one thread (``set num_threads=1`` in the run's own
``.spiceinit``). Before, each of the 4 parallel runs took about 1.7 cores. The figures are the same.

Candidate cells, constants with 1 fF a loop node, ns
----------------------------------------------------

==================  ======  =====================  =====================  ===========================
Cell                Scan    -40 C master / slave   125 C master / slave   Loops, timed on
==================  ======  =====================  =====================  ===========================
sg13g2_sdfrbpq_1    yes     0.3159 / 0.4512        0.1256 / 0.1542        net6-net4, net5-net2; Q
sg13g2_dfrbpq_1     no      0.3186 / 0.4595        0.1322 / 0.1527        same; loop node
sg13g2_sdfrbp_1     yes     0.3205 / 0.6448        0.1366 / 0.2045        same; loop node
sg13g2_dfrbp_1      no      0.3210 / 0.6657        0.1369 / 0.2106        same; loop node
sg13g2_sdfbbp_1     yes     0.3423 / 0.4907        0.1282 / 0.1792        DbbTG-DbLatchM,
                                                                          DbbLatch2-pre_q; loop node
sg13g2_dlhq_1       no      0.3474 (one loop)      0.1216                 qint-qint_b; Q
sg13g2_dlhrq_1      no      0.3619 (one loop)      0.1304                 qint-qint_b; Q
==================  ======  =====================  =====================  ===========================

The figures agree with run grade-04's within 0.0021 ns, and every run finished within its time-out. The
first attempt at ``sg13g2_sdfbbp_1`` timed both loops on the slave's ``pre_q`` and failed at both
temperatures ("master loop: no resolved output at offset 3.16e-06 V"), because ``pre_q`` sits at a rail
while the master is metastable. The script then timed each loop on its own node, and the rerun of the
four cells concerned gave the figures above. A run cut off by its time-out reports that it gave no figure
and fails (``--timeout 20`` on ``sg13g2_dlhq_1``: "did not finish within 20 s, no figure").
The conclusion of grade-04 stands: no cell of the kit has faster loops than the cell in use.

Cold-to-hot delay ratio
-----------------------

The kit has no slow Liberty at -40 C, so the first stage's clock to output (into a second flop) and its
setup time (the data-to-clock time at which the clock to output grows by 10 %), and the delay of eight
stages of an ``sg13g2_inv_1`` chain, were simulated at ``mos_ss`` and 1.08 V at both temperatures:

==========================  ========  ========  =======
Figure, ns                  125 C     -40 C     Ratio
==========================  ========  ========  =======
clock to output, Q rising   0.2968    0.3039    1.0239
clock to output, Q falling  0.3017    0.3103    1.0284
setup, D rising             0.3177    0.3205    1.0089
setup, D falling            0.3297    0.3559    1.0795
inverter chain, rising      0.3341    0.3368    1.0083
inverter chain, falling     0.3340    0.3368    1.0083
==========================  ========  ========  =======

The largest ratio, 1.0795, is used. At 1.08 V the higher threshold voltage when cold nearly offsets
the higher mobility, so the cells are hardly slower, while the loop constants grow 2.5 to 2.9 times
because the loops sit near threshold at the metastable point. The simulated setup times at 125 C are
within 0.013 ns of the Liberty's 0.318 and 0.342 ns at its smallest slews.

Model
-----

* The window is 1.3 times Liberty's setup plus hold (recovery plus removal) at both temperatures, for
  the push-out at which Liberty characterizes them (G19).
* At -40 C the window and the first stage's clock to output are the 125 C figures times the ratio, and
  the time that the paths between the stages use grows by the ratio:
  ``t_r(-40 C) = (stages - 1) T - 1.0795 ((stages - 1) T - t_r(125 C))``.
* No slack after the last stage is credited, and the later stages' master half cycles are not credited.
* The release of ``rst_n`` is split into the three ``core_clk`` reset synchronizers and the link one,
  so that each is scaled with its own clock period.
* Each grade has its own stage counts in ``scripts/mtbf_crossings.toml``. ``aim_grades`` names release
  4.0 at 130 MHz and at 118 MHz as the grades that must meet the aim. Releases 3.0 and 2.0 are reported.
* Release 4.0 at 118 MHz has no layout. Its resolution times are release 4.0's at 7.69 ns plus, for
  each stage after the first, 0.97 x 0.78 ns on ``core_clk`` (the longer period less its 3 % setup
  uncertainty). ``--check-timing`` recomputes them.

Results
-------

Release 4.0's sign-off timing at the slow corner (``func``, ``slow_1p08V_125C``) gives resolution
times of 17.91 to 17.99 ns on the three-stage crossings into ``frame_clk``, 20.03 to 20.27 ns on the
four-stage crossings into ``core_clk`` and 26.84 to 26.91 ns on the four-stage ones into ``frame_clk``.
Chip MTBF in years at the slow corner, 1.08 V::

   chip, release 4.0, 125 C: MTBF 1.0e+34 years, ...; both tau may grow by 193% before the aim
   chip, release 4.0, -40 C: MTBF 3.8e+06 years, ...; both tau may grow by 3% before the aim
   chip, release 4.0 at 118 MHz, -40 C: MTBF 7.1e+06 years, ...; both tau may grow by 5% before the aim

=====================================================  ==========  ===========  ==========  ===========
Release and stages                                     125 C,      -40 C,       125 C,      -40 C,
                                                       130 MHz     130 MHz      118 MHz     118 MHz
=====================================================  ==========  ===========  ==========  ===========
2.0: two stages everywhere                                                      1.1e10      1.4e-5
3.0: 3 into ``core_clk``, 2 elsewhere                  2.0e14      3.9e-4
4.0: 4 into ``core_clk``, on ``msg_ready`` and the     1.0e34      3.8e6        3.6e38      7.1e6
input FIFO read pointer; 3 on the output queue write
pointer, the core reset state and in the reset
synchronizers; 2 on the SPI acknowledge
=====================================================  ==========  ===========  ==========  ===========

Without the window factor and the cold scaling, release 3.0 had 2.4e14 and 6.7e-4 years and release
2.0 1.4e10 and 2.5e-5 years (run grade-04). At -40 C release 4.0 is set by the input FIFO's write pointer
(4 stages into ``core_clk``, 19.79 ns, 9.3e6 years), the output queue's write pointer (3 stages into
``frame_clk``, 17.78 ns, 1.3e7 years) and the core reset state (17.75 ns, 1.9e7 years). The read pointer
into ``frame_clk`` and ``msg_ready`` with four stages give 1.3e14 and 7.7e13 years.

Checks seen to fail
-------------------

``make check-mtbf-cases`` gives release 4.0, at both clocks, release 3.0's stage counts and resolution
times in a copy of the table. The check passes at 125 C and fails at -40 C::

   chip, release 4.0, -40 C: MTBF 3.9e-04 years, 3.9e-10 times the aim of 1e+06 years; no margin on tau; ...; BELOW THE AIM
   FAIL mtbf: release 4.0, -40 C: chip MTBF 3.9e-04 years below the aim of 1e+06 years
   FAIL mtbf: release 4.0 at 118 MHz, -40 C: chip MTBF 3.9e-04 years below the aim of 1e+06 years

The layout of release 4.0 was rebuilt during this run. ``--check-timing`` then failed on the
resolution times filled in from the first sign-off run ("frame link to core, write pointer: resolution
20.0179 ns for release 4.0, timing gives 20.0323 ns"), and they were filled in again from the second. The
chip figure moved from 3.7e6 to 3.8e6 years at -40 C. Copies of the table with a 118 MHz resolution time
0.1 ns off and with a cold ratio below the largest measured one fail too.

Not checked
-----------

The 3 % margin at -40 C is smaller than what the model leaves out: local variation of the loop devices
(minimum devices in stacks, whose mismatch moves the constants by more than a few percent), ageing, the
skewed process corners, and supply drop when cold (at 125 C the constants grow as the supply falls, and
with both rails at 3 % release 3.0's figure fell by seven orders of magnitude). None of these was run at
-40 C. The ratio rests on one flop and one inverter chain, and the windows at -40 C are scaled, not
characterized. The 118 MHz figures rest on no layout. The first stages' clock to output and slews are
still taken from release 2.0's layout. The data rates are the same upper bounds as before. Release 4.0's
figures are from the sign-off timing of the layout built during this run, and ``make check-mtbf`` fails
if a later layout changes a resolution time by more than 0.0005 ns.

After the review
----------------

Review finding H2 found two rows of the table too low. ``spi_cs_n``'s rate assumed a select of at least 8
SCLK periods, but a select may be cut before its first edge and no shortest low time is specified, so
the table now takes two changes in each 50 ns of high time (4.0e7 a second); and the release of
``rst_n`` into the chip-select synchronizer, which ``rst_n`` clears while ``spi_cs_n`` is high, joined
the table as a reset-release row with the chip select's stages. ``python3 scripts/mtbf.py
--check-timing`` then gives release 4.0 3.3e6 years at -40 C and 130 MHz (both constants may grow by
3 %), 7.1e6 at 118 MHz, and 1.0e34 and 3.6e38 years at 125 C; release 3.0 keeps 2.0e14 and 3.9e-4
years, and release 2.0 has 7.3e9 and 9.4e-6.

Review finding H1 asked for the figure at the layout's own supply. ``python3 scripts/mtbf.py
--measure-tau --supply 1.0736 --temperature -40`` (1.0736 V, release 3.0's worst rail, 0.595 % below
1.08 V; release 4.0's own split is 0.699 %) gives 0.2940 / 0.4069 ns from the netlist alone and
0.3374 / 0.4843 ns with the allowance, 6.8 and 7.3 % above the figures at 1.08 V. With them
(``--tau-cold 0.3374 0.4843``) release 4.0 has 1.5e5 years at -40 C and 130 MHz and 3.8e5 years at
118 MHz, below the aim; at 125 C it keeps 1.0e34 years. The aim as stated, at 1.08 V at the flops, is
met; at the supply that the grid leaves the flops it is not, and the cold supply drop stays outside the
model.

