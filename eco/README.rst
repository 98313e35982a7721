ECO change
==========

The ECO adds the position-report rule of the Goslarite-AISD specification
(section Position-report rule (ECO)) to the frozen chip. The frozen RTL and
testbench stay as they are, and the change is kept as patches in this folder.
The ECO flow (``flow/goslarite_chip_eco``) copies ``rtl/`` and ``tb/`` to
``build/goslarite_chip_eco`` and applies the patches there with ``patch -p1``,
in order of name.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Change
   * - ``10_position_rule_rtl.patch``
     - ``POSITION_RULE`` in ``spi_regs``, its shadow in ``search`` and the
       rule in each match lane
   * - ``20_position_rule_tb.patch``
     - the top-level testbench of the ECO chip, in ``tb/goslarite_tb.sv``

ECO testbench
-------------

The ECO chip's testbench is the frozen testbench (``tb/README.rst``) with the
changes below. It is written from the specification and the interface
specification, checks the chip at its ports only, and takes the expected
messages and counters of the ECO chip from ``tests/cases/eco``.

``POSITION_RULE`` (0x0A) joins the configuration registers. The
``registers`` run checks its reset value of 1, that bit [0] alone is written
and read back, and its aliases 0x2A and 0x4A. The unused address that this run
writes next to the configuration moves from 0x0A to 0x0B. ``reset_random``
checks the reset value after a 20 ns ``rst_n`` from a random state, and
``resets`` checks that ``link_reset`` and ``core_reset`` keep a written 0 and
that ``rst_n`` sets it to 1 again.

A run may play several cases in turn. Each case starts from ``rst_n`` and is
judged on its own messages and counters. An ECO case is played with
``POSITION_RULE`` at its reset value. A frozen chip's case is played after a
write of 0 to ``POSITION_RULE``, so that the ECO chip must give the frozen
chip's messages and counters. The ``resets`` run sends bursts of the frozen
chip's latency case and writes 0 first as well. The runs built on the probe
burst keep the rule on, because
the probe's type field reads 8, a repeating type, whose outcome the rule does
not change.

The sign-off command allows twelve runs, so the frozen bench's eleven runs
keep their names and take in the ECO's frozen scenarios, and one new run,
``position``, plays the ECO's own scenarios and the bursts that the bench
composes itself.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=workload``
     - ``eco/frozen_workload`` with ``FIGURE cycles_per_burst`` from it, then
       ``workload`` with the rule off
   * - ``test=latency``
     - ``eco/frozen_latency`` with the latency checks of the frozen run and
       ``FIGURE verdict_latency``, then ``latency`` with the rule off and the
       same checks
   * - ``test=registers``
     - as the frozen run, with ``POSITION_RULE`` among the configuration
       registers
   * - ``test=backpressure``
     - as the frozen run, with ``eco/frozen_workload`` in place of
       ``workload``
   * - ``test=resets``
     - as the frozen run with the rule off, and ``POSITION_RULE`` read after
       each reset
   * - ``test=reset_sweep``
     - as the frozen run
   * - ``test=reset_random``
     - as the frozen run, with the reset value of ``POSITION_RULE``
   * - ``test=review``
     - ``eco/frozen_review``, ``review`` with the rule off, then the frozen
       run's own review bursts
   * - ``test=rules``
     - ``eco/frozen_rules``, then ``rules`` with the rule off
   * - ``test=ageing``
     - ``eco/frozen_ageing``, ``ageing`` with the rule off, then
       ``eco/ageing``
   * - ``test=entries``
     - ``eco/frozen_entries``, then ``entries`` and ``excluded`` with the rule
       off
   * - ``test=position``
     - ``eco/position``, ``eco/repeating``, ``eco/corrupted``,
       ``eco/hazards``, ``eco/types_0_31`` and ``eco/types_32_63``, then the
       composed bursts below

``+test=case +case=NAME`` plays one case from ``rst_n`` (for example
``+case=eco/position``), and ``+frozen_matching`` writes 0 to
``POSITION_RULE`` first. This run is for replay and is not in the sign-off
list.

Composed bursts
---------------

The ``position`` run ends with bursts that the bench builds itself, so that
each requirement of the rule is also checked on stimulus that the reference
model did not generate. Each frame holds 168 data bits in on-air order: the
repeat indicator in ``d_0`` (LSB) and ``d_1``, the message type from its LSB in
``d_2`` to its MSB in ``d_7``, a 30-bit identity in ``d_8`` to ``d_37`` (tag
bits 29 to 0), bits from a pseudo-random sequence after that, and the FCS of
the specification's CRC, whose residue the bench checks. Every soft value has
reliability 3, except weak errors, which invert the hard decision at
reliability 0. A copy with five weak errors fails alone, two copies with
different sets of five decode together with weight 0, and a copy with two
weak errors decodes alone with weight 2. No set touches the tag bits except
where a type or repeat-indicator bit is meant to read wrong. Identities of
different ships lie at least 10 bits apart. Each step's expected messages
(with copies, weight and entry) and counters follow from the specification.
The same bursts were also passed through the reference model, which gives the
same outcome for each.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Bursts and expected outcome
   * - One slot, other beams
     - a type 1 report from beams 3, 9 and 12 of one slot: the second copy is
       combined with the first (old copy on an even entry), the third is
       retired; type 18 from two beams of one slot on channel B, the old copy
       on an odd entry, combined
   * - Two reports of one ship
     - a report that fails alone, the ship's next report 100 slots later in
       the same beam, which decodes alone (copies 1), and a copy of the first
       report from another beam, combined with the first only (copies 2)
   * - Second transmission in a decoded report's beam
     - a ship one identity bit from the first step's ship, in its slot and
       beam, matches the copy decoded from beam 9 and is retired; a ship one
       bit from the second step's ship, in the slot and beam of the next
       report, which was decoded from that beam only, is sent
   * - Static messages
     - type 5 copies 60 slots apart and type 24 copies 300 slots apart in one
       beam, each pair combined
   * - Slot and channel
     - copies of one report from another beam 30 slots later and from
       another beam of its slot on the other channel, each kept apart, and a
       copy from another beam of its slot and channel, combined with the
       first only
   * - Corrupted type bits
     - a type 1 copy whose type reads 5, combined with its slot's copy from
       another beam; the ship's next report, reading 5, 40 slots later,
       decoded alone; a type 5 copy that reads 1, kept apart from the type 5
       copies 30 slots either side, which are combined with each other
   * - Repeat indicators
     - a type 24 copy whose repeat indicator reads 1, combined with its
       slot's copy from another beam; a repeater's copy (repeat indicator 1)
       90 slots after the original, kept apart, and the original's copy 120
       slots later, combined with the original only; the same with a copy
       repeated twice (repeat indicator 2), which differs from the original
       in the indicator's MSB alone
   * - ``POSITION_RULE`` in mid-search
     - 0 written with SCLK edge 39 126 ``frame_clk`` cycles after the last
       nibble of a report's second copy (another slot): that search keeps the
       rule and the copy fails, and the third copy combines all three; then 1
       written in the same way, where that search still matches as the frozen
       chip and combines the second copy with the first, and the next ship's
       copies from different slots are kept apart again
   * - ``POSITION_RULE`` before the shadow load
     - 0 written with SCLK edge 39 at nibble 145 of a report's second copy,
       about 17 core cycles before the shadow load: that copy's search
       already combines it with the first

Running
-------

The testbench runs on the patched copy from the repository root, because it
reads ``tests/cases``. It is built as ``scripts/run_bench.sh`` builds the
frozen bench, with the copy's RTL and the four bench files that the ECO's
design description names (``designs/goslarite_chip_eco.json``)::

    make eco-rtl
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module goslarite_tb -j 3 \
        -Mdir build/eco_bench -o goslarite_tb CELL_MODELS \
        build/goslarite_chip_eco/rtl/*.sv \
        build/goslarite_chip_eco/tb/{frame_link_driver,msg_link_monitor,spi_master,goslarite_tb}.sv
    build/eco_bench/goslarite_tb +test=position +period_ns=8.47

``CELL_MODELS`` stands for the six cell and SRAM models that
``scripts/run_bench.sh`` lists. The ``reset_random`` run takes
``+verilator+rand+reset+2 +verilator+seed+7`` as in the frozen bench.

The watchdog ends ``position`` after 4.5 ms of simulated time, ``entries``
after 5 ms, ``registers``, ``rules`` and ``ageing`` after 1.5 ms,
``resets``, ``reset_sweep`` and ``backpressure`` after 1 ms and the other
runs after 500 us.

Results
-------

The twelve runs were played on a copy of the repository's ``rtl/`` and
``tb/`` with both patches applied (the testbench patch of commit 8f2bd51),
built and run as above in ``build/eco_tb``. ``tb/register_checks.sv`` was
built in as well, as ``scripts/run_bench.sh`` does. Wall times are those of
one run on an idle machine. Other runs of the same build took up to 40.1 s
in all.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 14 26

   * - Run
     - Result
     - Simulated (us)
     - Wall (s)
     - Figure
   * - ``test=workload``
     - pass
     - 233
     - 0.9
     - ``cycles_per_burst`` 263
   * - ``test=latency``
     - pass
     - 214
     - 0.8
     - ``verdict_latency`` 315
   * - ``test=registers``
     - pass
     - 1,229
     - 3.5
     -
   * - ``test=backpressure``
     - pass
     - 187
     - 0.7
     -
   * - ``test=resets``
     - pass
     - 220
     - 0.7
     -
   * - ``test=reset_sweep``
     - pass
     - 865
     - 2.4
     -
   * - ``test=reset_random``
     - pass
     - 105
     - 0.3
     -
   * - ``test=review``
     - pass
     - 165
     - 0.5
     -
   * - ``test=rules``
     - pass
     - 794
     - 2.9
     -
   * - ``test=ageing``
     - pass
     - 564
     - 1.6
     -
   * - ``test=entries``
     - pass
     - 2,904
     - 10.2
     -
   * - ``test=position``
     - pass
     - 2,509
     - 9.1
     -
   * - All twelve
     -
     - 9,989
     - 33.9
     -

The sign-off command's function checks were run on the same copy, with a
configuration that differs from ``signoff/goslarite_chip_eco.toml`` only in
naming that copy's files and the twelve runs
(``signoff run ... --only lock,design,bench,coverage,mutants -j 3``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - pass, all twelve runs, with ``bench_cycles_per_burst`` 263 and
       ``bench_verdict_latency`` 315
   * - coverage
     - pass, lines 100% (1,026 of 1,026), branches 99.2% (351 of 354)
   * - mutants
     - pass, 29 of 30 and 19 of 20 caught

The uncovered branches and the two surviving mutants (top 28 and 90) are
those of the frozen bench on the frozen RTL, which ``tb/README.rst`` explains
(section Mutants). No mutant of either draw lies in the lines of the change.

Faults of the rule
------------------

The sign-off mutant draw took no mutant in the lines of the change, so the
rule's own faults were made by hand, each in a copy of the patched RTL, which
was built and run with the bench. Every fault below fails ``position``. The
table also says whether the composed bursts alone fail it, from the errors
that the run printed after the composed part began.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fault
     - Composed bursts
   * - rule always on, whatever ``POSITION_RULE`` holds
     - fail
   * - rule always off
     - fail
   * - lanes take ``POSITION_RULE`` itself, not its shadow
     - fail
   * - beam condition left out
     - fail
   * - channel condition left out
     - fail
   * - slot condition left out of the position-report term
     - fail
   * - repeat-indicator condition left out
     - fail
   * - repeat-indicator condition applied within one slot as well
     - fail
   * - repeat indicators compared on their LSB only
     - fail
   * - only the new tag's type classed
     - fail
   * - only the old tag's type classed
     - fail
   * - both types needed as position reports
     - fail
   * - type read from tag bits [35:30] with bit 35 as its MSB
     - fail
   * - type 6 classed as repeating
     - pass
   * - type 25 classed as a position report
     - pass
   * - type 0 classed as repeating
     - pass
   * - ``POSITION_RULE`` reset to 0
     - fail
   * - writes to ``POSITION_RULE`` ignored
     - fail

``tests/cases/eco_breaks/break_rtl.py --case NAME --rtl RTL --out DIR``
writes each of these copies from the patched RTL (``RTL`` is the copy's
``rtl/`` folder), for a build as above with ``DIR`` in place of that folder.

The single type values are left to ``eco/types_0_31`` and
``eco/types_32_63``, which send every value of the type field. The first
three faults were also played in all twelve runs of an earlier version of the
bench. The rule always on failed ``workload``, ``latency``, ``resets``,
``review``, ``rules``, ``ageing`` and ``position``, the rule always off
``workload``, ``latency``, ``backpressure``, ``review``, ``rules``,
``ageing`` and ``position``, and the live enable ``position`` alone.

The compare of the repeat indicators on their LSB only passed all twelve runs
until the composed step with a twice-repeated copy was added, because no
scenario of ``tests/cases/eco`` has a pair whose outcome depends on the
indicator's MSB. The slot and
channel step was added so that the composed bursts fail the faults of those
two conditions as well.
