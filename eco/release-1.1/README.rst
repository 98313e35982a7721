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
the release 1.1 scenarios and a second set of composed bursts. Release 1.0's
testbench plays ``eco/frozen_workload`` in two runs, and in ``entries`` plays
the same records with the same expected results twice, with the rule on and
off. Each is now played once (section Run time). Every case file that
release 1.0's testbench plays is still played.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=workload``
     - ``eco/frozen_workload`` with ``FIGURE cycles_per_burst`` from it
   * - ``test=backpressure``
     - as on release 1.0 (ECO change, section ECO testbench), with
       ``workload`` and the rule off in place of ``eco/frozen_workload``
   * - ``test=entries``
     - ``eco/frozen_entries``, then ``excluded`` with the rule off.
       ``entries`` is played with the rule off only where its files differ
       from those of ``eco/frozen_entries``, which the bench compares first
   * - ``test=latency``, ``test=registers``, ``test=resets``,
       ``test=reset_sweep``, ``test=reset_random``, ``test=review``,
       ``test=rules``, ``test=ageing``
     - as on release 1.0
   * - ``test=position``
     - ``eco/position``, ``eco/repeating``, ``eco/corrupted``,
       ``eco/hazards``, ``eco/types_0_31`` and ``eco/types_32_63``, then
       ``eco_parts/parts``, ``eco_parts/parts_enable`` and
       ``eco_parts/parts_lanes``, then the composed bursts of release 1.0 and
       those below

Each error line names the case or the composed bursts that were being played.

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

Run time
--------

The sign-off command allows 40 s for the twelve runs together. The design
evaluates its table of 512 entry states in every core cycle, so every
simulated microsecond costs about the same, busy or idle: in ``test=review``
the update of this table takes 45% of the instructions and the result
stage's bit loop another 17% (callgrind,
``build/tb11_runs/cg2_review_dev.out``). Run time therefore follows
simulated time, and the bench's own processes add to it. The testbench as
first released for release 1.1 simulated 10,602 us in the twelve runs. The
changes below bring that to 9,293 us with ``eco_parts/parts_lanes`` added,
and every case file is still played.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Found and changed
     - Simulated (us), before and after
   * - Start of the common clock pattern
     - The sweeps of ``reset_sweep`` and the clears of ``registers`` wait for
       the next start of the 8.47 us pattern of both clocks. The start was
       rounded to the nearest pattern, so a step that ended in the second
       half of a pattern waited a whole pattern more. It is now rounded
       down, which gives every step the same clock phases as before.
     - ``reset_sweep`` 865 to 585, ``registers`` 1,229 to 1,034
   * - ``msg_clk`` check
     - A process woke 0.1 ns after every ``frame_clk`` edge to compare
       ``msg_clk`` with ``frame_clk``, a third of all time steps of a run.
       The check now acts at each edge: every ``msg_clk`` change must take
       ``frame_clk``'s value, and at each ``frame_clk`` edge ``msg_clk`` must
       have changed once for every earlier edge. Both were seen to fail on a
       copy with ``msg_clk`` inverted and one with it held at 0
       (``build/tb11_clk_inverted``, ``build/tb11_clk_stuck``).
     - unchanged, with 6% fewer instructions in ``test=review`` (3.08 to
       2.90 billion)
   * - ``entries`` played twice
     - ``entries`` and ``eco/frozen_entries`` hold the same records and the
       same expected results, so the rule changes none of them. The run
       played them with the rule on and then off. The bench now compares the
       two cases' files and plays ``entries`` with the rule off only when
       they differ. ``excluded`` keeps the rule-off play of every entry.
     - ``entries`` 2,904 to 2,040
   * - ``eco/frozen_workload`` played twice
     - ``workload`` played it at the full link rate and ``backpressure``
       again under back-pressure, while ``workload`` with the rule off was
       played at the full rate only. ``backpressure`` now plays ``workload``
       with the rule off, and each case is played once.
     - ``workload`` 233 to 116, ``backpressure`` 187 to 189
   * - ``eco_parts/parts_lanes``
     - added to ``position`` (section Faults of the rule)
     - ``position`` 3,122 to 3,267

These waits were examined and kept. A CHECK record waits at least its 1,000
idle ``frame_clk`` cycles, which the vector format makes a minimum, 330 us in
the 33 checks of the twelve runs. Counter reads run at the 20 MHz limit of
the SPI, 17.8 us for the seven counters of a check and about 1.15 ms in all.
Idle gaps of 600 cycles before a write in a search, the idle time of the
ageing scenarios and the 8.47 us steps of the sweeps set what these checks
test. The composed bursts wait 10 us after the link is idle before the two
counter checks whose last burst fails, 20 us in all. The watchdogs are not
reached in a passing run. The bench is built once for the twelve runs, in
about a minute, most of it for the bench's main process, which the sign-off
compiles without optimization. The build is not counted in the 40 s.

Results
-------

The twelve runs were played on the copy that ``make eco2-rtl`` writes with
all four patches, built with the sign-off's Verilator options (the bench's
main process compiled without optimization, the rest at ``-O1``) in
``build/tb11_obj_dev``. The testbench as first released for release 1.1 was
built the same way on the same RTL in ``build/tb11_obj_orig``. Ten passes of
the twelve runs were made in ``build/tb11_timing``, each bench first in every
other pass. The 15 cores were shared with other work: KLayout and Magic DRC
runs, synthesis, a sign-off run and batches of up to seven Python processes,
with a one-minute load average of 1.0 to 7.6 at the start of the passes. The
speed of the machine varied more than the load shows. Every run passed in
every pass. The table gives the simulated time and the best, median and
worst wall time of each run.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 22 26

   * - Run
     - Result
     - Simulated (us)
     - Wall (s), best, median, worst
     - Figure
   * - ``test=workload``
     - pass
     - 116
     - 0.3, 0.6, 0.8
     - ``cycles_per_burst`` 263
   * - ``test=latency``
     - pass
     - 214
     - 0.5, 0.8, 1.0
     - ``verdict_latency`` 315
   * - ``test=registers``
     - pass
     - 1,034
     - 1.9, 2.6, 3.5
     -
   * - ``test=backpressure``
     - pass
     - 189
     - 0.5, 0.6, 1.1
     -
   * - ``test=resets``
     - pass
     - 220
     - 0.5, 0.8, 1.0
     -
   * - ``test=reset_sweep``
     - pass
     - 585
     - 1.1, 1.4, 2.1
     -
   * - ``test=reset_random``
     - pass
     - 105
     - 0.2, 0.3, 0.5
     -
   * - ``test=review``
     - pass
     - 165
     - 0.3, 0.4, 0.6
     -
   * - ``test=rules``
     - pass
     - 794
     - 2.1, 2.3, 3.5
     -
   * - ``test=ageing``
     - pass
     - 564
     - 1.0, 1.2, 2.0
     -
   * - ``test=entries``
     - pass
     - 2,040
     - 4.7, 6.1, 8.1
     -
   * - ``test=position``
     - pass
     - 3,267
     - 7.8, 10.0, 13.9
     -
   * - All twelve
     -
     - 9,293
     - 21.1, 28.6, 35.6
     -

In the same passes the earlier testbench took 27.2, 31.8 and 41.8 s (best,
median, worst) for 10,602 us, and exceeded 40 s in two of the ten. The
sign-off command's bench check gives ``rtl_simulation_s`` 21.5 s for the
twelve runs with ``-j 2`` (``build/tb11_signoff_1``) and 27.3 s with ``-j 4``
(``build/tb11_signoff_2``), both beside other work.

The ``position`` run is 758 us longer than on release 1.0: 157 us for
``eco_parts/parts``, 94 us for ``eco_parts/parts_enable``, 145 us for
``eco_parts/parts_lanes`` and 361 us for the composed bursts of the parts
rule.

The same testbench was also run on a copy with release 1.0's patches only
(``10`` and ``20``, ``build/tb11_obj_r10``). The eleven other runs pass there,
and ``position`` fails in ``eco_parts/parts``, ``eco_parts/parts_lanes`` and
the composed bursts of the parts rule, as the rule requires, with 7 failing
counter checks and 74 message errors, and the 4.5 ms watchdog ends it, because
the bench waits for the expected messages that do not come. Release 1.0's own
scenarios and composed bursts, and ``eco_parts/parts_enable``, pass on that
copy.

The sign-off command's lock, design, bench, coverage and mutant checks on
this configuration pass (``build/tb11_signoff_2``, SIGNOFF PARTIAL as
``--only`` leaves the other checks out, and ``build/tb11_signoff_1`` without
lock and design): all 17 bench items, 100% of 1,026 lines and 99.2% of 354
branches (the three branches missed are in ``entry_table`` and
``spi_shifter``), 29 of 30 mutants and 19 of 20 control mutants caught. The two survivors are those of release 1.0, a missing reset
of a read pointer synchronizer's first stage in ``out_queue`` and of
``access_read`` in ``frame_store``. No mutant was drawn in the release 1.1
logic.

Faults of the rule
------------------

The parts condition and its decodes were broken by hand in copies of the
patched RTL. ``tests/cases/eco_parts_breaks/break_rtl.py --case NAME --rtl RTL
--out DIR`` writes each copy. To the ten faults of the condition it adds 25
faults of one decode of the type 24 code or of one lane's part compare:

- the decode of the new tag (``new``), of the even lane's old tag (``even``)
  or of the odd lane's old tag (``odd``) compares with another type in place
  of 24, one bit of its pattern wrong (``SIDE_reads_TYPE``, types 25, 26, 28,
  16, 8 and 56)
- such a decode blind to the type's LSB, so that types 24 and 25 both read 24
  (``SIDE_24_and_25``)
- one lane's match compares both part number bits, or tag bit 4 in place of
  bit 5 (``LANE_both_bits``, ``LANE_bit_4``), made as a copy of ``match``
  that only that lane instantiates

A decode blind to another bit, so that 24 and a position report's type (26,
28 or 56) both read 24, cannot change a match, because a pair with a position
report matches only as copies of one transmission, which the parts condition
exempts. These faults are equivalent and are not in the list.

Each copy was built and played in the ``position`` run of the testbench
before and after ``eco_parts/parts_lanes`` was added, in
``build/tb11_breaks``. Six runs of the later testbench reached the 4.5 ms
watchdog and were played again with ``+watchdog_us=20000``, so that their
failing checks are all counted. Before and After give the failing counter
checks and the message errors, which count messages that differ, arrive
unexpected or are missing. One missing message shifts those after it in its
case, so message errors overstate the bursts that differ. The last column
names the parts of the run that fail after. Every fault fails the run before
and after.
The other eleven runs were not played on the 25 new copies.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - Copy
     - Fault
     - Before
     - After
     - Failing after
   * - ``parts_off``
     - the condition always off
     - 8, 51
     - 10, 76
     - parts, parts_lanes, composed
   * - ``parts_on``
     - the condition on whatever ``POSITION_RULE`` holds
     - 3, 7
     - 3, 7
     - parts_enable, composed
   * - ``both_24``
     - both types must read 24
     - 5, 20
     - 7, 45
     - parts, parts_lanes, composed
   * - ``new_24_only``
     - only the new tag's type read
     - 5, 20
     - 7, 45
     - parts, parts_lanes, composed
   * - ``old_24_only``
     - only the old tag's type read
     - 5, 17
     - 7, 36
     - parts, parts_lanes, composed
   * - ``bit_4``
     - tag bit 4 compared in place of bit 5
     - 8, 51
     - 10, 76
     - parts, parts_lanes, composed
   * - ``both_bits``
     - both part number bits compared
     - 5, 9
     - 7, 24
     - parts, parts_lanes, composed
   * - ``one_transmission``
     - the condition applied to copies of one transmission too
     - 2, 10
     - 2, 10
     - parts, composed
   * - ``even_lane``
     - the even lane takes is24(O) from the odd capture
     - 4, 15
     - 6, 40
     - parts_lanes, composed
   * - ``odd_lane``
     - the odd lane takes is24(O) from the even capture
     - 6, 12
     - 7, 24
     - parts_enable, parts_lanes, composed
   * - ``new_reads_25``
     - the new decode reads type 25 in place of 24
     - 7, 26
     - 9, 45
     - parts, parts_enable, parts_lanes, composed
   * - ``new_reads_26``
     - the new decode reads type 26 in place of 24
     - 5, 17
     - 7, 36
     - parts, parts_lanes, composed
   * - ``new_reads_28``
     - the new decode reads type 28 in place of 24
     - 5, 17
     - 7, 36
     - parts, parts_lanes, composed
   * - ``new_reads_16``
     - the new decode reads type 16 in place of 24
     - 5, 17
     - 7, 36
     - parts, parts_lanes, composed
   * - ``new_reads_8``
     - the new decode reads type 8 in place of 24
     - 5, 23
     - 7, 42
     - parts, parts_lanes, composed
   * - ``new_reads_56``
     - the new decode reads type 56 in place of 24
     - 5, 17
     - 7, 36
     - parts, parts_lanes, composed
   * - ``new_24_and_25``
     - the new decode reads types 24 and 25
     - 5, 9
     - 7, 26
     - parts_enable, parts_lanes, composed
   * - ``even_reads_25``
     - the even decode reads type 25 in place of 24
     - 4, 22
     - 6, 47
     - parts_lanes, composed
   * - ``even_reads_26``
     - the even decode reads type 26 in place of 24
     - 4, 15
     - 6, 40
     - parts_lanes, composed
   * - ``even_reads_28``
     - the even decode reads type 28 in place of 24
     - 4, 15
     - 6, 40
     - parts_lanes, composed
   * - ``even_reads_16``
     - the even decode reads type 16 in place of 24
     - 4, 15
     - 6, 40
     - parts_lanes, composed
   * - ``even_reads_8``
     - the even decode reads type 8 in place of 24
     - 4, 21
     - 6, 46
     - parts_lanes, composed
   * - ``even_reads_56``
     - the even decode reads type 56 in place of 24
     - 4, 15
     - 6, 40
     - parts_lanes, composed
   * - ``even_24_and_25``
     - the even decode reads types 24 and 25
     - 3, 7
     - 5, 24
     - parts_lanes, composed
   * - ``odd_reads_25``
     - the odd decode reads type 25 in place of 24
     - 7, 20
     - 8, 32
     - parts, parts_enable, parts_lanes, composed
   * - ``odd_reads_26``
     - the odd decode reads type 26 in place of 24
     - 5, 15
     - 6, 27
     - parts, parts_lanes, composed
   * - ``odd_reads_28``
     - the odd decode reads type 28 in place of 24
     - 5, 15
     - 6, 27
     - parts, parts_lanes, composed
   * - ``odd_reads_16``
     - the odd decode reads type 16 in place of 24
     - 5, 15
     - 6, 27
     - parts, parts_lanes, composed
   * - ``odd_reads_8``
     - the odd decode reads type 8 in place of 24
     - 5, 17
     - 6, 29
     - parts, parts_lanes, composed
   * - ``odd_reads_56``
     - the odd decode reads type 56 in place of 24
     - 5, 15
     - 6, 27
     - parts, parts_lanes, composed
   * - ``odd_24_and_25``
     - the odd decode reads types 24 and 25
     - 5, 5
     - 6, 9
     - parts_enable, parts_lanes, composed
   * - ``even_both_bits``
     - the even lane compares both part number bits
     - 4, 5
     - 6, 20
     - parts_lanes, composed
   * - ``even_bit_4``
     - the even lane compares tag bit 4 in place of bit 5
     - 8, 42
     - 10, 67
     - parts, parts_lanes, composed
   * - ``odd_both_bits``
     - the odd lane compares both part number bits
     - 5, 8
     - 6, 10
     - parts, parts_lanes, composed
   * - ``odd_bit_4``
     - the odd lane compares tag bit 4 in place of bit 5
     - 8, 41
     - 9, 53
     - parts, parts_lanes, composed

The reference model counts the bursts of the vectors whose outcome at the
ports a fault of one lane changes (``model/test_model.py``,
``lane_fault_counts``). The table gives them before and after
``eco_parts/parts_lanes``, for the vectors alone. The composed bursts of the
parts rule also fail every one of these copies.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Fault
     - Even lane
     - Odd lane
     - New tag
   * - reads 25 in place of 24
     - 0 to 6
     - 2 to 8
     - 2 to 10
   * - reads 26, 28, 16, 8 or 56 in place of 24, each
     - 0 to 4
     - 1 to 5
     - 1 to 5
   * - reads 24 and 25
     - 0 to 2
     - 1 to 3
     - 1 to 5
   * - takes is24(O) of the entry beside its own
     - 0 to 4
     - 1 to 6
     -
   * - compares both part number bits
     - 0 to 2
     - 2 to 4
     -
   * - compares tag bit 4 in place of bit 5
     - 4 to 12
     - 8 to 16
     -

Before, the vectors failed none of the even lane's faults but the compare of
tag bit 4, and each decode fault of the odd lane and of the new tag in one or
two bursts, so that the composed bursts alone caught the even lane's. Each of them is now failed by
at least two bursts of the vectors in each lane, and by the composed bursts.
Release 1.0's scenarios and composed bursts fail none of the 35 copies.
The weakest remain the decodes that read 24 and 25 alike and the part
compare of both bits in the even lane, with two bursts each.
