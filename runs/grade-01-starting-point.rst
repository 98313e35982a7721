grade-01 release 2.0's layouts at 7.69 ns
=========================================

Release 2.0's routed partition and top, as the working checkout built them for runs rev2-02 and
signoff-clean-05 (the same routed DEFs), timed against the 130 MHz grade's limits: core clock 7.69 ns,
setup uncertainty 0.2307 ns, hold 0.05 ns, everything else as at 118 MHz.

What was run
------------

* Configurations of the grade pointed at release 2.0's databases, written by
  ``flow/grade_130mhz/grade_config.py`` (commit 1ecaa2d) from ``signoff/frame_engine.toml`` and
  ``signoff/goslarite_chip_rev2.toml`` with the grade's locked limits and ``CORE_PERIOD = "7.69"`` in
  both modes, into a scratch folder of the build, not committed.
* ``signoff run CONFIG --only slack,clocks,electrical,sdc -j 4``, each with its own ``--out``.
* The flat timing script at 7.69 ns (``CORE_PERIOD=7.69``) on release 2.0's sign-off netlists and
  SPEFs of both levels, every mode and corner.
* ``scripts/path_classes.tcl`` at 7.69 ns, flat across both levels: the worst setup and hold slack of
  each path class in both modes at the slow and the fast corner.

Sign-off checks
---------------

=================  ====================================================================================
Level              Result
=================  ====================================================================================
partition          ``slack`` FAIL: setup, ``func``, slow corner, -0.15156 ns, strip 6's ``A_DOUT[10]``
                   into ``read_data[10]``; 12 of 9,827 endpoints miss, by 0.8776 ns in all.
                   ``clocks``, ``electrical`` and ``sdc`` pass. Hold +0.043 ns (fast).
top                ``slack`` FAIL: ``min_period`` of the partition's timing view at its clock pin,
                   7.826 ns against 7.69 ns (-0.136 ns), the partition's own row path; every setup
                   and hold check of the top's own paths passes. ``clocks``, ``electrical`` and
                   ``sdc`` pass. Hold +0.104 ns (fast).
flat, both levels  FAIL: worst setup -0.1516 ns (``func``, slow), worst hold +0.0431 ns (``func``, fast)
=================  ====================================================================================

Worst slack by path class
-------------------------

Flat across both levels, in ns. A class is named by its endpoint: a synchronizer's flop, a link
capture or launch register, a pad or a port; a flop in the frame store (capture flops and the row
bus); the least-reliable search; the pattern test; the combiner; the top's search and match logic;
a scan lockup latch. ``shift`` runs at 50 ns. A lockup latch's setup reads 0 where the latch
borrows time from the next phase.

================================  =======  =======  ======  ======  =======  =======  ======  ======
Class                             func setup        func hold       shift setup       shift hold
--------------------------------  ----------------  --------------  ----------------  --------------
..                                slow     fast     slow    fast    slow     fast     slow    fast
================================  =======  =======  ======  ======  =======  =======  ======  ======
frame-store row bus               -0.1516  2.5321   0.2204  0.0431  9.1130   15.6359  0.2205  0.0431
least-reliable search             0.8991   5.0440   0.3681  0.1113  9.2891   15.7590  0.3682  0.1113
pattern-test XOR trees            1.9472   5.3547   0.4517  0.1488  9.7502   15.9573  0.4517  0.1488
combiner sums                     0.7976   2.4962   0.3058  0.0859  9.1130   15.6368  0.3058  0.0859
search and match                  0.1437   2.5948   0.3518  0.1044  8.6170   15.4548  0.3520  0.1044
synchronizers and port registers  0.5392   1.2375   0.4712  0.1560  1.7468   2.7592   0.4713  0.1560
scan (lockup latches)             0.0000   0.0000   1.2694  0.5628  0.0000   0.0000   0.7798  0.3240
other                             0.6970   3.1118   0.2875  0.0673  9.6843   15.9326  0.2876  0.0673
================================  =======  =======  ======  ======  =======  =======  ======  ======

The worst paths of each class:

* row bus, setup: ``u_frame_store.strips[6].u_strip.u_sram.u_macro/A_DOUT[10]`` into
  ``read_data[10]``; hold (fast): a lockup latch into strip 4's ``sram_data[25]`` scan input.
* least-reliable search: ``batch_pending[11]`` into ``batch_value[34]``.
* pattern test: ``u_crc_check.step_pending[2]`` into ``u_pattern_test.clears[15]``.
* search and match: ``u_search.compare_address[1]`` into ``u_search.odd_state_d[0]``.
* synchronizers and ports: ``frame_data[3]`` into its capture flop (frame link, 10 ns).
* other: an SPI event counter's carry, ``count[0]`` into ``count[31]``; hold (fast): a write queue
  entry's scan input, ``entries[2].word[53]`` into ``entries[1].word[53]``.

Verdict
-------

Release 2.0's layouts do not meet the grade as they stand: one class, the frame-store row path,
misses by 0.152 ns, in strips 1 and 6. Every other class meets in both modes at both corners, the
top's own paths among them (search and match +0.144 ns, the frame link +0.539 ns). The layout work
is therefore the partition's row path; its budget and cause are in the specification, section 130 MHz
grade (release 3.0).
