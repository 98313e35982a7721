Release 1.1 change
==================

Release 1.1 adds the type 24 parts rule of the Goslarite-AISD specification
(section Type 24 parts rule (release 1.1)) to the ECO chip of release 1.0. The
patches in this folder are applied after those of ``eco/``, in order of name,
to a copy of ``rtl/`` and ``tb/`` with ``patch -p1``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Change
   * - ``30_type24_parts_rtl.patch``
     - the type 24 decode of the new tag and of each lane's old tag in
       ``search``, and the parts condition in each match lane's
       ``blocked_b``
   * - ``40_type24_parts_tb.patch``
     - the testbench of the release 1.1 chip, in ``tb/goslarite_tb.sv``

Release 1.1 testbench
---------------------

The release 1.1 testbench is the ECO testbench (ECO change, section ECO
testbench) with the changes below. It checks the chip at its ports only and
takes the expected messages and counters of the parts rule from
``tests/cases/eco_parts``. The register map is that of release 1.0, so the
``registers``, ``resets`` and ``reset_random`` runs are unchanged.

A scenario of release 1.0 whose expected results change under the parts rule
is generated again in ``tests/cases/eco_parts`` under its own name. The bench
plays every release 1.0 scenario (``eco/NAME`` and ``eco/frozen_NAME``) from
that folder when a stimulus file of that name is there, and from
``tests/cases/eco`` otherwise. The vectors of ``tests/cases/eco_parts`` state
that none of the thirteen changes, so all of them are played from
``tests/cases/eco``.

The sign-off command allows twelve runs, so the twelve runs keep their names.
The ``position`` run, which checks the rules of ``POSITION_RULE``, also plays
the release 1.1 scenarios and a second set of composed bursts. The other
eleven runs check what they check on release 1.0.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=workload`` to ``test=entries``
     - as on release 1.0 (ECO change, section ECO testbench)
   * - ``test=position``
     - ``eco/position``, ``eco/repeating``, ``eco/corrupted``,
       ``eco/hazards``, ``eco/types_0_31`` and ``eco/types_32_63``, then
       ``eco_parts/parts`` and ``eco_parts/parts_enable``, then the composed
       bursts of release 1.0 and those below

``+test=case +case=eco_parts/parts`` plays one release 1.1 scenario from
``rst_n``, as for the other folders.

Composed bursts
---------------

The ``position`` run ends with bursts that the bench builds itself for the
parts rule, after a ``rst_n``. Frames, soft values and weak errors are those
of release 1.0's composed bursts (ECO change, section Composed bursts). The
identity field ``d_8`` to ``d_37`` holds tag bits 29 to 0, so the part number
of a type 24 frame is ``d_32`` (tag bit 5, its LSB) and ``d_33`` (tag bit 4,
its MSB). Part A of a ship has both bits at 0 and part B has tag bit 5 at 1,
with its own data after the identity, so the two parts differ in tag bit 5
alone. A weak error on ``d_2`` reads type 24 as 25, on ``d_3`` as 26, on
``d_32`` reads the other part and on ``d_33`` reads part A as 2 and part B as
3. Every group of bursts takes a ship of its own, and the 35 identities lie at
least 10 bits apart.

Each step is played twice, first with the old copy of every pair on an even
entry (the even match lane) and then on an odd entry. A type 5 burst that
decodes alone is sent in between where the write pointer has the wrong
parity. A copy whose type or part bit reads wrong is played as the new and as
the old copy of a pair, except that part number 2 is read on the new copy and
3 on the old. The counters are checked six times, once the last message of
the steps before has arrived, or 10 us after the link is idle where the last
burst fails and shows nothing at the ports. Each message gives copies,
weight and entry. A sum of two different messages is expected to fail, which
the reference model confirms for each such job.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Bursts and expected outcome
   * - Parts in different slots
     - part A, part B 30 slots later, part A 60 and part B 90 slots later
       from another beam: each of the first two fails, and each later copy
       is combined with its own part's first copy only (copies 2, weight 0)
   * - One slot and channel, other beams
     - part A from beam 3 that fails alone and part B from beam 7 that
       would decode alone: combined as on release 1.0, and the job fails; a
       part A copy that reads part B with a copy of part A from another beam
       of its slot, combined (copies 2)
   * - One slot, other channel or same beam
     - part A that fails and part B in its slot from another beam on the
       other channel, and from its own beam and channel: part B is kept
       apart and decodes alone (copies 1, weight 2); part B in the slot,
       beam and channel of a part A that decoded alone is not retired as a
       duplicate and decodes alone. The second lane swaps the parts
   * - Type reads 25 or 26
     - part A that fails and part B reading 25 20 slots later, which is kept
       apart and decodes alone (weight 3); part B reading 25 that fails and
       part A 20 slots later, which decodes alone; a copy reading 26 with a
       copy from another beam of its slot, combined (copies 2); a copy
       reading 26 and a copy 30 slots later, kept apart as a position report
   * - Part number reads 2 or 3
     - part A, part B 20 slots later (kept apart) and part A reading 2 40
       slots later, combined with the first part A only (copies 2); part B
       reading 3, part A 20 slots later and part B 40 slots later, combined
       with the part B reading 3 only
   * - Other types
     - type 25 and type 8 copies 40 slots apart and type 1 copies from two
       beams of one slot, one copy of each pair with tag bit 5 read wrong:
       each pair combined (copies 2) as on release 1.0
   * - ``POSITION_RULE`` at 0
     - written 0 over SPI and read back: part A that fails and part B 30
       slots later that would decode alone are combined as on the frozen
       chip, and the job fails; written 1: the same pair with another ship
       keeps part B apart, which decodes alone
   * - ``POSITION_RULE`` in mid-search
     - part A, then part B 30 slots later, 0 written with SCLK edge 39 279
       ``frame_clk`` cycles after part B's nibble 0: that search keeps the
       rule and part B decodes alone; a second copy of part B 30 slots later
       is combined with part A, and the job fails

Ninety bursts are sent, of which 47 decode and 43 fail. The same bursts were
also passed through the reference model, which gives each outcome above with
the parts rule. Under release 1.0's rule 20 of them have another outcome, two
of which are retired as duplicates. Only the steps of one slot and channel and
of other types, and the bursts sent with ``POSITION_RULE`` at 0, keep release
1.0's outcomes.

Running
-------

``make eco2-rtl`` applies all four patches to a copy in
``build/goslarite_chip_eco2``. The testbench is built and run from it as on
release 1.0 (ECO change, section Running), with that folder in place of
``build/goslarite_chip_eco`` and the four bench files that
``designs/goslarite_chip_eco2.json`` names::

    make eco2-rtl
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module goslarite_tb -j 3 \
        -Mdir build/eco2_bench -o goslarite_tb CELL_MODELS \
        build/goslarite_chip_eco2/rtl/*.sv \
        build/goslarite_chip_eco2/tb/{frame_link_driver,msg_link_monitor,spi_master,goslarite_tb}.sv
    build/eco2_bench/goslarite_tb +test=position +period_ns=8.47

The watchdogs are those of release 1.0, 4.5 ms for ``position``.

Results
-------

The twelve runs were played on a copy of ``rtl/`` and ``tb/`` with all four
patches applied, built as above in ``build/eco11_tbdev``, with the
vectors of ``tests/cases/eco_parts`` of commit c026ad0. The machine was
shared with other jobs and its speed varied, so the twelve were run six
times, each pass followed by one of release 1.0's testbench on the same RTL,
and the table gives the shortest wall time of each run. Measured the same
way, release 1.0's testbench takes 32.9 s in all. Single passes of the twelve
took 36.5 to 45.0 s (median 38.3 s), against 33.4 to 42.2 s (median 37.7 s)
for release 1.0's testbench. ``tb/register_checks.sv`` was built in for one
further pass of the twelve, which all passed.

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
     - 0.7
     - ``verdict_latency`` 315
   * - ``test=registers``
     - pass
     - 1,229
     - 3.4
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
     - 2.5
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
     - 3.0
     -
   * - ``test=ageing``
     - pass
     - 564
     - 1.6
     -
   * - ``test=entries``
     - pass
     - 2,904
     - 10.0
     -
   * - ``test=position``
     - pass
     - 3,122
     - 11.0
     -
   * - All twelve
     -
     - 10,602
     - 35.3
     -

The ``position`` run is 613 us longer than on release 1.0: 157 us for
``eco_parts/parts``, 94 us for ``eco_parts/parts_enable`` and 361 us for the
composed bursts of the parts rule. No other run changes in length or outcome.

The same testbench was also run on a copy with release 1.0's patches only
(``10`` and ``20``). The eleven other runs pass there, and ``position`` fails
with 64 errors, 17 in ``eco_parts/parts`` and 47 in the composed bursts of the
parts rule, as the rule requires. Release 1.0's own scenarios and composed
bursts, and ``eco_parts/parts_enable``, pass on that copy, as the vectors'
description expects. There the run lasts 3,910 us, within its watchdog,
because the bench waits for the expected messages that do not come.

The sign-off command was not run on the release 1.1 configuration.

Faults of the rule
------------------

The parts condition was broken by hand in copies of the patched RTL, each
built and played in all twelve runs. Each fault fails ``position`` and no
other run. The table gives the part of that run that fails it and, for the
composed bursts, the first step that fails.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 40

   * - Fault
     - ``parts``
     - ``parts_enable``
     - Composed bursts
   * - condition always off
     - fail
     - pass
     - fail, parts in different slots
   * - condition on whatever ``POSITION_RULE`` holds
     - pass
     - fail
     - fail, ``POSITION_RULE`` at 0
   * - both types must read 24
     - fail
     - pass
     - fail, type reads 25 or 26
   * - only the new tag's type read
     - fail
     - pass
     - fail, type reads 25 or 26
   * - only the old tag's type read
     - fail
     - pass
     - fail, type reads 25 or 26
   * - tag bit 4 compared in place of bit 5
     - fail
     - pass
     - fail, parts in different slots
   * - both part number bits compared
     - fail
     - pass
     - fail, part number reads 2 or 3
   * - condition applied to copies of one transmission too
     - fail
     - pass
     - fail, one slot and channel, other beams
   * - even lane takes is24(O) from the odd capture
     - pass
     - pass
     - fail, type reads 25 or 26 (even lane)
   * - odd lane takes is24(O) from the even capture
     - pass
     - fail
     - fail, type reads 25 or 26 (odd lane)

``tests/cases/eco_parts_breaks/break_rtl.py --case NAME --rtl RTL --out DIR``
writes each of these copies from the patched RTL, as the script of the
position-report rule's faults does.

The composed bursts fail every fault on their own. The wrong lane's type
decode is seen by a single burst in each lane, a part B copy that reads 25
and is compared with part A in that lane, and the vectors do not fail it in
the even lane. ``parts_enable`` fails it in the odd lane only because the
type 24 burst that moves its type 25 pair to the odd lane shares a tag SRAM
address with the pair's old copy. Release 1.0's scenarios and composed bursts
fail none of the faults.
