Release 4.0 change
==================

Release 4.0 gives the 130 MHz grade's synchronizers more stages, so that the
chip's synchronizer MTBF meets its aim at the slow corner at -40 C as well as
at 125 C (specification, section Release 4.0). The patches in this folder are
applied after those of ``eco/``, ``eco/release-1.1`` and ``eco/grade-130mhz``,
in order of name, to the same copy of ``rtl/`` and ``tb/`` with ``patch -p1``
(``make rev4-rtl``, into ``build/goslarite_chip_rev4``). The partition's RTL is
unchanged, and so is its layout: release 4.0 is built on the grade's partition.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Change
   * - ``60_sync_stages_rtl.patch``
     - ``sync_cell`` takes 2, 3 or 4 stages (``STAGES``; at 4 the stages
       ``g_fourth.stage3`` and ``g_fourth.stage4`` follow ``stage2``), and
       ``reset_sync`` 2 or 3 (``g_third.stage3`` ahead of the test bypass),
       both 2 by default as before. Four stages: the input FIFO's write
       pointer into ``core_clk`` and its read pointer into ``frame_clk``, the
       output queue's read pointer, ``msg_ready``, ``spi_cs_n`` and the SPI
       request. Three: the output queue's write pointer, the core reset state
       for ``frame_ready`` and the four reset synchronizers of
       ``clock_reset``. The SPI acknowledge keeps two.
   * - ``70_release4_tb.patch``
     - the testbench of release 4.0 (section Release 4.0 testbench)
   * - ``80_sync_random_tb.patch``
     - simulation models of ``sync_cell`` and ``reset_sync`` in ``tb/sync_random``, whose first stage
       takes a change near a clock edge one edge late, for ``make rev4-sync-random``; the sign-off
       bench does not read them (section Synchronizers resolving early or late)

What it costs: 30 flops; one core cycle more before the core sees a
frame-link byte, a freed output queue entry, a chip-select edge or an SPI
request; two ``frame_clk`` cycles more before the link logic sees
``msg_ready`` or a freed input FIFO entry and one more for a sent message; one
clock edge more in every reset release. The message link's stop promise
becomes 5 nibbles, SPI writes land more than 4 and at most 6 core cycles after
SCLK edge 39, and the contention windows that count from the landing move by
one core cycle (specification, section Release 4.0, Cycle effects of the
added stages; interface specification, section Release 4.0). None of the
stages lies on the verdict latency or on the search that sets the burst
rate: the testbench measures 315 cycles of latency and 263 cycles a burst at
7.69 ns, as for release 3.0.

Why the locked testbench missed release 3.0's stuck first stage
---------------------------------------------------------------

Sign-off's mutant draw leaves alive, on release 3.0 at 7.69 ns, the core reset synchronizer's first stage
stuck at 1 (``u_clock_reset.u_core_reset_sync.stage1``), which shortens the core reset's release by one
``core_clk`` edge. The locked testbench kills it at 8.47 ns on release 2.0's RTL only, and through one
check alone: ``test=reset_sweep`` requires ``frame_ready`` to stay low for at least 18 core periods less
10 ns after a ``core_reset`` write. Two weaknesses of that check let the mutant through (both seen in
Verilator builds of the bench as sign-off makes them, all twelve runs, on release 2.0's and release
3.0's RTL, unmutated and mutated, at both periods, and a scan of ``reset_sweep`` over 20 periods from
7.00 to 9.00 ns):

* The limit is in ns, while ``frame_ready``'s low time is a whole number of 10 ns ``frame_clk`` periods:
  the core reset is low for 18 core periods (17 with the mutant), and ``frame_ready`` sees the edges of
  ``frame_clk`` inside that window. At 8.47 ns the mutant's 17 periods (143.99 ns) give 140 or 150 ns
  against the limit of 142.46 ns, so it fails at about 60 % of phases; at 7.69 ns they give 130 or
  140 ns against 128.42 ns, so it can never fail. The check is blind wherever a multiple of 10 ns lies
  between 18 periods less 10 ns and 17 periods: at 7.06 to 7.22, 7.65 to 7.78, 8.24 to 8.33 and 8.82 to
  8.89 ns, and every scanned period in those bands passed.
* A race: the waiting loop resumes on ``frame_ready`` or ``frame_clk`` and reads a fall time that another
  process writes on ``frame_ready``'s fall. Where ``frame_ready`` falls while the loop waits, the loop
  runs first and reads the previous fall, microseconds earlier, and the check passes whatever the low
  time. A measurement is right only where ``frame_ready`` has fallen before the write task returns, 50 ns
  after SCLK edge 40. Release 3.0's third stage on the SPI request lands the ``CONTROL`` write one core
  cycle later, so ``frame_ready`` falls after the task returns in 11 of 12 steps at 8.47 ns and 8 of 12
  at 7.69 ns. The single ``core_reset`` checks of ``resets`` and ``reset_random`` measured nothing on
  release 3.0 for the same reason.

With three-stage reset synchronizers the good window is 19 core periods, and the stuck first stage gives
18, which the locked check can never see at any period. A unit bench that counts release edges rather
than ns (``tb/unit/clock_reset_tb.sv`` with the number of stages, on release 4.0's RTL copy) catches it at
every period; release 4.0's testbench checks each synchronizer's effect at the ports in clock edges
(section Release 4.0 testbench). Shortening every three- and four-stage data synchronizer by one stage at
once also passed all twelve runs of the locked testbench at both periods, though every message then left
the pins 10 to 20 ns earlier: no check of the locked testbench is exact enough to see it.

Release 4.0 testbench
---------------------

``70_release4_tb.patch`` changes the copy of ``tb/goslarite_tb.sv`` and ``tb/msg_link_monitor.sv`` that
``make rev4-rtl`` writes. The message link monitor allows 5 nibbles after ``msg_ready`` falls, where the
locked testbench allows 4, and ``+late_nibbles=N`` sets another limit. Three tests are added, and a run
plays a second test after its own when ``+also=NAME`` is given. The sign-off command takes twelve runs at
most and the release already has twelve, so each new test rides on a run of the same subject, as
``REV4_PLUSARGS`` in ``flow/goslarite_chip_rev4/rules.mk`` sets in the design file that ``make
rev4-config`` writes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Tests
   * - ``+test=backpressure +also=msg_stop``
     - ``backpressure`` as before, then ``msg_stop``
   * - ``+test=resets +also=reset_edges``
     - ``resets`` as before, then ``reset_edges``
   * - ``+test=registers +also=spi_windows``
     - ``registers`` as before, then ``spi_windows``

Each new test can also be run alone (``+test=msg_stop``). The other nine runs are unchanged.

``msg_stop``
~~~~~~~~~~~~

Bursts that decode alone are sent without pause, so that messages flow. The test holds ``msg_ready`` and
lowers it at a phase past a rising ``frame_clk`` edge while a message is between its nibbles 3 and 48
and ``msg_valid`` has been 1 for three cycles, so that the transmitter stops inside one message. The phase
is swept over the whole ``frame_clk`` period in steps of 0.1 ns (0.05 to 9.95 ns, 100 phases). For each
fall the test counts the nibbles that leave the pins after it, that is nibbles with ``msg_valid`` at 1
launched by a falling edge later than the fall, and raises ``msg_ready`` again 12 cycles later.

RTL simulation has no pad, wire or clock-tree delay, so the specification's ``D`` (section ``msg_ready``
and the 5-nibble promise) is 0 there and at most 4 nibbles can follow a fall. The test therefore also
lumps ``D`` into a delay on ``msg_ready`` between the receiver and the pin, which shifts the fall against
the first stage's clock exactly as the output and input delays of the layout do. It sweeps ``D`` = 0, the
routed layout's 3.173 ns at the fast corner and its 7.545 ns at the slow corner (``+msg_ready_delay_ns=D``
sweeps one value alone). Each fall must give the count of the specification's derivation: the first
stage takes the fall at the first rising edge ``k`` after the phase plus ``D``, and the last nibble with
``msg_valid`` at 1 leaves at the falling edge ``k + 2.5``. One nibble more is accepted where the fall
reaches the first stage less than 0.25 ns before edge ``k``, the late resolution that the derivation
allows. No count may exceed the limit of 5. The test prints the count for each phase.

The RTL run shows that four stages and the falling-edge launch give the derivation's count at every
phase, for each ``D`` tried (and 6 nibbles at ``D`` = 15.5 ns, below). It cannot show ``D`` itself, which comes from static timing of the routed layout
(``make rev4-msg-stop``), nor a late resolution, which the RTL never makes, nor the board's delays, which
the interface specification leaves to the FPGA's designer.

``reset_edges``
~~~~~~~~~~~~~~~

Each reset at its minimum length: ``rst_n`` low for 20 ns, a ``link_reset`` pulse, a ``core_reset``
pulse, both pulses together, and ``rst_n`` 20 ns long inside a pulse of both, 5 core cycles after the
pulse begins. Each is placed at 8 phases 1.25 ns apart against ``frame_clk`` on an idle link, and at 2
phases in mid-traffic, with a message held in flight by ``msg_ready`` and the next burst at its nibble
100. The testbench records every rising clock edge and every change of ``frame_ready``, and checks the
edges that the stage counts give, counted from ``rst_n`` rising or from SCLK edge 39 of the ``CONTROL``
write. A synchronizer of N stages shows a change N rising edges of its clock after the change reaches
its first stage, or N + 1 where the change comes within the setup time before the first of them, or a
release within the recovery time (specification, section Release 4.0, Cycle effects of the added
stages). The test accepts each such outcome of each synchronizer on the path, alone or together, and
nothing else:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Checked at the ports
   * - ``rst_n``
     - ``frame_ready`` rises at the 7th rising ``frame_clk`` edge after ``rst_n`` rises: the link
       logic leaves reset at the 3rd (the 4th where the first comes within the recovery time), and
       the core reset state passes three stages and the ready register
   * - ``link_reset``
     - ``frame_ready`` falls at the landing, the 5th rising ``core_clk`` edge after SCLK edge 39 (the
       6th where the first comes within the setup time); the request ends 16 core cycles later, the
       link logic leaves reset at the 3rd rising ``frame_clk`` edge after that (the 4th where the
       first comes within the recovery time), and ``frame_ready`` rises 4 edges later
   * - ``core_reset``
     - ``frame_ready`` falls at the 4th rising ``frame_clk`` edge after the landing (the 5th where the
       first comes within the setup time); the core logic leaves reset at the 19th ``core_clk`` edge
       after the landing (16 cycles and three stages), and ``frame_ready`` rises at the 4th
       ``frame_clk`` edge after that, or the 5th where the core reset state resolves late
   * - both pulses
     - ``frame_ready`` falls at the landing and rises at the 4th ``frame_clk`` edge after the later of
       the two releases, or the 5th where the core logic's is the later and resolves late
   * - ``rst_n`` in a pulse
     - as ``rst_n``; the pulse is cleared

A release that an edge of the capturing clock launches is timed as recovery and is never late: the
core logic's release after ``core_reset``, and the link logic's reset into the core reset state's
synchronizer. The setup and recovery times are ``+setup_ns`` and ``+recovery_ns``, both 0.4 ns. The
kit's slow Liberty (1.08 V, 125 C) gives ``sg13g2_sdfrbpq_1`` a ``RESET_B`` recovery time of 0.014 to
1.278 ns over its table, 0.399 ns at a 0.516 ns transition on ``RESET_B`` and 0.019 ns on ``CLK``,
which is the value taken. The setup time is that of the first stage in the routed layout, 0.376 ns
(specification, section ``msg_ready`` and the 5-nibble promise), rounded up. Both cover the 0.2 ns
window of the synchronizer models. The RTL never resolves late, so its runs show only the first outcome.

Where an event meets a clock edge in the same time step, either edge is accepted. In mid-traffic the
input FIFO may hold more than 8 bytes when a ``core_reset`` ends, so there ``frame_ready`` must only not
rise early. After each reset a burst is queued with the sender following ``frame_ready`` at the pin, and
its nibble 0 must be taken at the first rising edge after ``frame_ready`` rises, and its message must
arrive. An SPI write starts in the first cycle after the reset. After ``rst_n`` on the idle link the
select falls 1 ns after the ``core_clk`` edge at which the chip-select synchronizer's first stage takes
the high select, the first after ``rst_n`` rises or the second where the first comes within the
recovery time. SCLK edge 0 comes 0.5 ns after the latest time at which the specification sets the armed
flag, 5 core cycles plus the recovery time after ``rst_n`` rises (``+armed_cycles=N`` sets the 5).
After ``rst_n`` in mid-traffic the select falls at the 50 ns that the interface requires, and after a
domain reset 1 ns after the ``core_clk`` edge at which the core logic leaves reset. Each written value is
read back. Queued messages must be lost after ``rst_n`` and ``link_reset`` and sent after ``core_reset``. The stage counts
are plusargs (``+request_stages``, ``+reset_stages``, ``+ready_latency``), so that a wrong count can be
seen to fail.

The transfer at the armed flag's deadline lies outside the interface's rule of 50 ns with ``spi_cs_n``
high after ``rst_n``: it tests the specification's armed flag, and the write at 50 ns tests the
interface's promise.

``spi_windows``
~~~~~~~~~~~~~~~

A ``SLOT_WINDOW`` write of 1 is swept over the end of a burst. The burst is the second copy of a type 5
message one slot after the first, each copy with five weak errors, so that each fails alone and the two
decode together (``copies`` 2) only when the search uses the write. ``SLOT_WINDOW`` is 0 before, and
``DECODED`` is read after each search. SCLK edge 39 comes 3 to 8 core cycles after the burst's last
nibble in steps of half a cycle, and once 40 cycles before and once 10 cycles after it. The shadow load
follows the last nibble by 10.3 to 12.3 core cycles at 7.69 ns, by the stage counts with either
resolution of the write pointer: the byte reaches the input FIFO a ``frame_clk`` cycle after the last
nibble, its write pointer shows at the 4th ``core_clk`` edge after it reaches the first stage, or at
the 5th where it resolves late, and the ingress writes the tag 6 cycles later. The interface gives 8.3
to 9.1 cycles for the frozen chip, with two stages, measured at some clock phases. The shadow load is
not visible at the ports; a probe on the tag write in a copy of this testbench, outside the patch,
found it 10.42 to 11.07 core cycles after the last nibble in 52 searches at four settings of
``+phase_ns``, on the RTL, which never resolves late. By the contention table a write whose edge 39
comes less than 4.3 core cycles after the last nibble is more than 6 cycles before the earliest load
and must be used by that search, one more than 7.3 cycles after it is less than 5 before the latest
load and must be left to the next, and only one change from used to next is allowed (``+used_before``
and ``+next_before`` set the 6 and 5). Between the two the outcome is free.

The test then writes ``CONTROL`` with each of its three values and reads it in the next transfer at the
shortest gap (``spi_cs_n`` high 50 ns), which must read 0, and reads at 20 MHz with SCLK swept over 12
phases of the ``core_clk`` period: ``AGE_PERIOD`` read at once after a write of a random 24-bit value, and
``ID``.

Results
~~~~~~~

The runs were played on the copy that ``make rev4-rtl`` writes with this patch, at 7.69 ns, built with
Verilator as the sign-off builds the bench (the bench's main process without optimization, the rest at
``-O1``), on a machine shared with other builds (load average about 6). The figures of the twelve runs
are unchanged: 263 cycles a burst and 315 cycles of latency.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Test
     - Result
     - Simulated (us)
     - What it printed
   * - ``msg_stop``
     - pass
     - 120
     - at ``D`` = 0: 4 nibbles at phases 0.05 to 4.95 ns and 3 at 5.05 to 9.95 ns; at 3.173 ns: 4, 3
       at 5.05 to 6.75 ns, 4 from 6.85 ns; at 7.545 ns: 4, 5 at 2.55 to 4.95 ns, 4 from 5.05 ns; at most
       5, and each count that of the derivation; 58 messages
   * - ``reset_edges``
     - pass
     - 381
     - 50 resets, 80 ``frame_ready`` edges each at the clock edge that the stage counts give (the RTL
       never resolves late), every burst taken at the first edge after ``frame_ready`` rose, every
       first write read back, 52 messages
   * - ``spi_windows``
     - pass
     - 307
     - a write used by its search up to 5.0 core cycles after the last nibble and by the next from 5.5
       (6.0 and 6.5 in the ``registers`` run, whose clock phases differ), each within the contention
       table's window; ``CONTROL`` read 0 after each write; 12 reads at 20 MHz correct

The three runs that carry them took 1.6, 2.8 and 6.0 s, against 1.1, 1.2 and 4.8 s without them, so the
twelve runs take about 3.3 s more (45.1 s without them on the loaded machine, one run at a time). The
sign-off command's lock, design and bench checks on this configuration pass (``signoff run
signoff/goslarite_chip_rev4.toml --only lock,design,bench -j 4``, SIGNOFF PARTIAL as ``--only`` leaves the
other checks out): lock 2 of 2, design 14 of 14 and bench 17 of 17 items, the bench in 157 and 174 s
with the build in two runs, with ``rtl_simulation_s`` 38.9 and 39.1 s for the twelve runs. The first
version of the bench gave 37.2 s at ``-j 3``. The corrected windows add no simulated time (every run ends
at the same time as before), and the two runs that carry ``reset_edges`` and ``spi_windows`` took 1.9
to 2.4 s and 4.4 to 4.6 s, against 2.2 and 4.5 s before. The rest of the difference comes from runs
that the patch does not change, whose times vary with the shared machine's load (``position`` 12.4 to
12.9 s against 14.2 s, ``entries`` 7.5 to 7.9 s against 5.4 s). The figure stays close to the 40 s that
the sign-off allows the twelve runs together. The whole sign-off with this patch (run rev4-03) passes
its coverage, gate-level and mutant checks too: 100 % of lines, 99.2 % of branches, 24 of 24 gate-level
items, and 29 of 30 and 19 of 20 mutants, where the locked testbench caught 28 of 30 (``reset_edges``
catches the core reset synchronizer's first stage stuck at 1).

Each check was seen to fail on a wrong input. ``make rev4-bench-cases`` builds the bench into
``build/rev4_bench_cases`` and repeats the three tests, which must pass, and every row below, which must
fail with the error named (2 minutes 36 s with the build, on the shared machine). A wrong stage count
can still meet the chip's edge at a step where the window of a late resolution that it allows reaches
that edge, so a wrong count fails at most steps rather than at all:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run
     - Failure
   * - ``+test=msg_stop +late_nibbles=4``
     - release 3.0's promise: 132 errors, ``message link sent 5 nibbles after msg_ready fell`` at the
       slow corner's ``D`` (phases 2.55 to 4.95 ns), from the sweep and the monitor
   * - ``+test=msg_stop +msg_ready_delay_ns=15.5``
     - ``D`` 7.455 ns longer than the slow corner's: a sixth nibble at phases 4.55 to 4.95 ns, 60 errors
   * - ``+test=reset_edges +reset_stages=2``
     - two-stage reset synchronizers expected: ``frame_ready`` rises one ``frame_clk`` edge after the
       expected edge, 43 errors
   * - ``+test=reset_edges +request_stages=3``
     - a three-stage SPI request expected: ``frame_ready`` falls or rises one edge off after the
       ``CONTROL`` write in 26 of the 30 domain resets
   * - ``+test=reset_edges +ready_latency=5``
     - one more ``frame_ready`` stage expected: 52 errors
   * - ``+test=reset_edges +armed_cycles=4``
     - SCLK edge 0 at 4 core cycles plus the recovery time after ``rst_n`` rises: the first write
       after ``rst_n`` is lost in 15 of the 16 steps on the idle link
   * - ``+test=spi_windows +used_before=4 +next_before=3``
     - the frozen chip's window: writes 5.5 and 6.0 core cycles after the last nibble were left to the
       next search, 2 errors

Not covered: the resets are not placed at every cycle of every crossing, only at 8 phases a reset; the
armed flag's edge is seen only through a transfer outside the interface's 50 ns rule; the first write
after a domain reset is timed from the landing at the 5th edge, so where the request resolves late its
select falls one core cycle before the core logic leaves reset; the shadow load is not visible at the
ports, so the write window is checked against the shadow load's range derived from the stage counts,
and the sweep's half-cycle steps find the change to within half a cycle; the message
link's count rests on the RTL's edges and a lumped ``D``, and a late resolution is seen only in the
synchronizer models' runs.

Synchronizers resolving early or late
-------------------------------------

The RTL's synchronizers are shift registers, so in simulation a change always
shows at a synchronizer's output N edges after the first edge that follows it.
On silicon a change that reaches the first stage close to an edge may resolve
to the old value and show at N + 1. Seen against the launching clock, the
RTL's outcome is the early one and the other is one cycle late. The windows of
the specification's section Release 4.0 must hold for both.
``80_sync_random_tb.patch`` adds simulation models of ``sync_cell`` and
``reset_sync`` to the copy's ``tb/sync_random``, which the sign-off bench does
not read, and ``make rev4-sync-random`` builds release 4.0's testbench on them
in place of the two RTL files.

Each model has the RTL's ports, parameters and stage names, asserts its reset
at once, and keeps the test bypass through the same mux cell. Its first stage
sees the input, and the release of the reset, later by a fixed part of its
clock's period: at an edge it takes the value that the input had that long
before. A change that comes within that time before an edge is therefore
taken one edge late, as by a flop that resolved to the old value, and every
other change as in the RTL. A change in the ``+sync_window_ns`` before that
point resolves either way at random. The first stage takes only values that
its input held, and the later stages are plain flops. A release launched by an
edge of the same clock (``core_reset`` into the core domain, the core reset
into the partition's synchronizer) is never late, as it is timed as recovery
on silicon. The delay is drawn once a run for each crossing from the seed
(``+sync_seed=N``) and the instance name, from 0 to 0.999 of the shortest
period seen on its clock, and the bits of a Gray-coded pointer share one
delay, so that a pointer never shows a value that it did not hold. Which
changes resolve late then follows their phase, as on silicon, and each
crossing sees both outcomes in a run. ``+sync_delay=F`` gives every crossing
F of a period. At 0.999 every change that can resolve late does, and at 0
with no window the runs equal the RTL's. A run prints its seed and settings
first and, at its end, each synchronizer's delay and how many of its changes
resolved late.

A model that decides each change at random, whatever its phase
(``+sync_delay=0 +sync_window_ns=10``), fails ``test=registers`` with every
seed (``BURSTS clears around its increment do not change over once``, and the
same for ``LATENCY_MAX``). The counter clear swept in 1 ns steps over its
increment then lands a cycle earlier than the step before it, which a flop
does not do: its outcome follows the phase, and at most one of those steps
comes within its window. That model is not run in CI.

``scripts/run_sync_random.sh`` builds the bench once into
``build/sync_random`` from the copy's RTL without ``sync_cell.sv`` and
``reset_sync.sv``, the models, every testbench file of the copy (the register
checks included) and the kit's cell models, with the options of the project's
bench script. It runs the list at its top at 7.69 ns with seeds 101, 102 and
103 (window 0.2 ns) and with every delay at 0.999 (seed ``late``): ``workload``,
``backpressure``, ``registers``, ``resets``, ``reset_sweep``,
``reset_random``, ``spi_windows``, and ``msg_stop`` and ``reset_edges`` with
no delay. These two predict each outcome from the phase of a change, and
``msg_stop`` sweeps the chip's delay itself, so their crossings resolve late
only within the window. The bench's runs form a coroutine that Verilator
writes into one or two files of about 20 MB, which the compiler takes about 16
minutes each to optimize and about one minute not to. They run once a
simulation, so the files above 4 MB are compiled without optimization, and the
runs are as fast as the project's bench script's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run (7.69 ns)
     - Seed 101
     - Seed 102
     - Seed 103
     - Late
   * - ``workload``, ``backpressure``, ``registers``, ``resets``,
       ``reset_sweep``, ``reset_random``
     - pass
     - pass
     - pass
     - pass
   * - ``msg_stop`` (no delay)
     - pass
     - pass
     - pass
     - pass (no delay, no window: the RTL's outcome)
   * - ``spi_windows``
     - pass
     - pass
     - pass (fail before the correction)
     - pass
   * - ``reset_edges`` (no delay)
     - pass (fail before the correction)
     - pass (fail before the correction)
     - pass (fail before the correction)
     - pass (the RTL's outcome)

Every crossing resolved late in some run, except the partition's reset
synchronizer, whose release is launched by ``core_clk``. In the last run
(``make rev4-sync-random SYNC_RANDOM_JOBS=4`` on the shared machine) all 36
runs passed, in 19 s on four jobs after a build of 153 s from nothing, 2
minutes 53 s in all; the failing case took 2 s.

The random resolution found that the first version of release 4.0's
testbench predicted one outcome in three places where the specification
allows either. With that version, 32 of the 36 runs passed and four failed,
each with one error and none from the chip:

* ``spi_windows`` (seed 103): ``SLOT_WINDOW write 6.5 core cycles after the
  last nibble: used by its search, though less than 5.0 core cycles before the
  latest shadow load``. The test took the shadow load at 10.3 to 11.3 core
  cycles after the last nibble, but the input FIFO's write pointer resolving
  late moves it one core cycle later, to about 12.1, where the write lies 5.6
  cycles before it, inside the band in which the specification leaves the
  outcome free (inferred from the stage counts, not traced in the run).
* ``reset_edges`` (seed 101): ``core_reset at 2.80 ns: frame_ready rose at
  157958.100 ns, expected 157948.100 ns``, one
  ``frame_clk`` cycle late where the core reset state resolved late, which the
  specification allows (five cycles); seeds 102 and 103: ``rst_n at 7.80 ns:
  register 0x04 written first after the reset: read 00000003, expected
  00000017``, the write lost: the test
  timed SCLK edge 0 on the fifth ``core_clk`` edge after the release, and
  dropped the select just after the first, while the specification arms the
  SPI at the sixth where the first edge falls within the recovery time, which
  this phase models, and then takes the high select at the second.

The testbench was corrected to the specification's windows (section Release
4.0 testbench), and all 36 runs pass with it:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - First version
     - Corrected
   * - Shadow load after the last nibble
     - 10.3 to 11.3 core cycles, a write "next" from 6.3
     - 10.3 to 12.3 core cycles, a write "next" from 7.3
   * - ``frame_ready`` after a reset
     - the edge of the stage counts, or the next only for an event in the
       same time step as an edge
     - also one edge later for each synchronizer on the path whose change
       comes within the setup time, or release within the recovery time,
       before its first edge
   * - First write after ``rst_n``
     - select 1 ns after the 1st ``core_clk`` edge, SCLK edge 0 1 ns after
       the 5th
     - select 1 ns after the 1st edge (the 2nd within the recovery time),
       SCLK edge 0 0.5 ns after 5 core cycles plus the recovery time
   * - Runs on the models
     - 32 of 36 pass
     - 36 of 36 pass

With the setup and recovery windows at 0 (``+setup_ns=0 +recovery_ns=0``)
``reset_edges`` fails again with seed 101 on the late core reset state and
with seed 102 on the lost write, so each window is needed by some run. Every
wrong stage count of ``make rev4-bench-cases`` still fails.

The locked testbench's message monitor allows 4 nibbles after ``msg_ready``
falls, release 3.0's promise. Before release 4.0's testbench held the link to
5 (``+late_nibbles``, default 5), the models failed ``backpressure`` with
every seed and ``resets`` with two, 97 times in all, each with ``message link
sent 5 nibbles after msg_ready fell`` and no other error; the same runs on the
RTL's synchronizers, and on the models with no delay, pass.
``make rev4-sync-random-case`` keeps that case: ``test=backpressure`` with seed
101 (``msg_ready``'s synchronizer at 0.182 of a period, 113 of its 510 falls
late) held to 4 nibbles must fail with that line and no other, 12 times in the
last run, and held to 5 must pass.

Not covered:

* A crossing's delay is fixed for a run, so the combinations of outcomes
  across crossings are those of three seeds and the all-late run.
* The model never takes a change earlier than the RTL does. A change in the
  same time step as an edge, after it, is taken at the next edge, as in the
  RTL.
* With a delay drawn, a release of ``rst_n`` resolves late wherever it comes
  within the delay before the first edge, where the specification allows the
  fourth edge only within the recovery time, so those runs can end a reset up
  to 30.8 ns after ``rst_n`` rises; they cover the specification's cases and
  more, which is why ``reset_edges`` runs with no delay.
* Only the first stage resolves late, by one edge; a metastable state lasting
  into the second stage is the MTBF's subject.
* The runs are at 7.69 ns only, with ``test_mode`` low.
