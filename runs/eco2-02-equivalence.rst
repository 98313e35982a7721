eco2-02 release 1.1, the equivalence of the distance registers
================================================================

Run eco2-01 left the sign-off's ``equiv`` check with 8 of 3,865 registers undecided: bits 1 to 4 of
``distance_b`` in both match lanes, the registered 38-bit population count of the tag difference. The
routed chip keeps release 1.0's gates for that count, since release 1.1 changes no cell, while
synthesis of the patched RTL had built the count as another adder tree. This run looked at how the
check ended, tried to keep release 1.0's logic out of the change's synthesis in two ways, and took the
second into the flow. The routed netlist, the spares and the layout of run eco2-01 are unchanged; only
the synthesized netlist that ``files.synth`` names changes.

How the points ended
--------------------

The check's log of run eco2-01's release run (``equiv/abc.log.cmd``) shows the prover's command line,
``&fraig -x -C 50000; &sat -a -z -C 50000``, and the run ended with its cases written (``# DONE``)
after 440 s. The 8 points were thus left by the prover's own limit of 50,000 conflicts a point, not by
a time-out, so a run with a larger ``patience`` was not made: the check's time limit did not bind.

Attempts
--------

Each candidate netlist was given to the check in a copy of ``signoff/goslarite_chip_eco2.toml`` that
differed only in ``files.synth`` and its name, with ``signoff run --only equiv -j 2`` and a folder of
its own, against run eco2-01's routed chip. The share of matched points is the share of the gates in
front of release 1.0's distance registers whose value, or its complement, a gate in front of the new
registers also has on 4,096 random values of the registers and ports (``make eco2-cones``,
``flow/goslarite_chip_eco2/cone_compare.py``): the prover pairs a count built alike on such points.

===============================================  ======  ==========  =============  ========
netlist of ``files.synth``                       cells   matched     ``equiv``      time (s)
===============================================  ======  ==========  =============  ========
release 1.0's RTL, for reference                 14,906  100 %       (release 1.0)
release 1.1, flat, as in run eco2-01             14,917  29 to 55 %  8 undecided    440
a. larger ``patience``                           --      --          not run        --
b. the condition in a kept module                15,001  28 to 58 %  8 undecided    71
b'. ``blocked_b``'s next state in a kept module  15,054  78 to 95 %  pass           11
c. flat, built ``-like`` release 1.0 (taken)     14,894  83 to 90 %  pass           13
c with the module of b or b'                     15,023  not read    pass           12 to 14
===============================================  ======  ==========  =============  ========

Attempt b put the parts condition (``(is24(N) | is24(O)) & (N[5] ^ O[5])``) in a module of its own
that reads the tag flops itself, kept as a hierarchy through technology mapping with ports as written
and flattened at the netlist's writing. The count's cells still came out anew: any change of the text
draws the cells anew over the whole chip in this synthesis, and about half of all 3,865 registers' input
cones differed from release 1.0's gate by gate, also far from the match lanes (SPI registers, the entry
table). With that module the count shared 28 to 58 % of release 1.0's points, no more than before, and
the 8 points stayed undecided.

Attempt b' kept the module but gave it the whole next state of ``blocked_b``, with release 1.0's
position term as an input, so that the flat logic around it is release 1.0's text with one connection
changed. The count then shared 78 to 95 % of its points and the check passed. It was not taken,
because it changes the reviewed RTL patch and the hand-broken copies of the testbench, and attempt c
serves without either.

Attempt c runs release 1.0's synthesis again to write its choices (``report_choices``), checks that its
netlist equals release 1.0's byte for byte, and synthesizes release 1.1's RTL with ``-like`` on those
choices (``tools/synth_like.tcl``, tools/README.rst). The log reports all 55 operators built as in
release 1.0 (FLOW-063). The count's cells still differ in places (its inputs are mapped with the rest
of the chip), but 83 to 90 % of the points match, and the check decided every register in 13 s. The
RTL patch is unchanged. ``make eco2-synth`` now builds release 1.1 this way and ``make eco2-cones``
writes the comparison; the frozen top's and release 1.0's synthesis, scripts and netlists are
unchanged.

::

    Note: [FLOW-063] 55 of 55 operators are built as the file of -like tells
    PASS  equiv        6 of 6 items passed, 13 s
            note: compared only with scan_en = 0, test_mode = 0, u_frame_engine/scan_in* = 0

The comparison script fails on an input that it can't judge: with a pattern that no register of the
reference matches it exits 1 (``cones: no register of ... matches ...``), and it exits 1 when a
register is in one netlist only. Attempt a was not run because no time-out bound the check.

What is open
------------

The pending row of the equivalence is removed with this run. ``make eco2-equivalence`` (the equivalence
checker's own proof of the routed netlist against the synthesized one) and the whole sign-off of the
release 1.1 chip are run again on the new netlist in the clean ``make signoff`` (``runs/signoff-clean-04.rst``).
The check's proof against the RTL itself (``make eco2-equivalence-rtl``) was not run again; it ended
undecided on release 1.0's chip too.
