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
write:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Checked at the ports
   * - ``rst_n``
     - ``frame_ready`` rises at the 7th rising ``frame_clk`` edge after ``rst_n`` rises (the link
       logic leaves reset at the 3rd, and the core reset state passes three stages and the ready
       register)
   * - ``link_reset``
     - ``frame_ready`` falls at the landing, the 5th rising ``core_clk`` edge after SCLK edge 39;
       the request ends 16 core cycles later, the link logic leaves reset at the 3rd rising
       ``frame_clk`` edge after that, and ``frame_ready`` rises 4 edges later
   * - ``core_reset``
     - ``frame_ready`` falls at the 4th rising ``frame_clk`` edge after the landing; the core logic
       leaves reset at the 19th ``core_clk`` edge after the landing (16 cycles and three stages), and
       ``frame_ready`` rises at the 4th ``frame_clk`` edge after that
   * - both pulses
     - ``frame_ready`` falls at the landing and rises at the 4th ``frame_clk`` edge after the later of
       the two releases
   * - ``rst_n`` in a pulse
     - as ``rst_n``; the pulse is cleared

Where an event meets a clock edge in the same time step, either edge is accepted. In mid-traffic the
input FIFO may hold more than 8 bytes when a ``core_reset`` ends, so there ``frame_ready`` must only not
rise early. After each reset a burst is queued with the sender following ``frame_ready`` at the pin, and
its nibble 0 must be taken at the first rising edge after ``frame_ready`` rises, and its message must
arrive. An SPI write starts in the first cycle after the reset: after ``rst_n`` on the idle link the
select falls 1 ns after the first ``core_clk`` edge and SCLK edge 0 comes 1 ns after the 5th edge, the
edge at which the specification sets the armed flag (``+armed_cycles=N`` moves it); after ``rst_n`` in
mid-traffic the select falls at the 50 ns that the interface requires; after a domain reset it falls 1 ns
after the ``core_clk`` edge at which the core logic leaves reset. Each written value is read back. Queued
messages must be lost after ``rst_n`` and ``link_reset`` and sent after ``core_reset``. The stage counts
are plusargs (``+request_stages``, ``+reset_stages``, ``+ready_latency``), so that a wrong count can be
seen to fail.

The SCLK edge 0 before the armed edge, which the failing case below uses, lies outside the interface's
rule of 50 ns with ``spi_cs_n`` high after ``rst_n``: the check on the 5th edge tests the specification's
armed flag, and the write at 50 ns tests the interface's promise.

``spi_windows``
~~~~~~~~~~~~~~~

A ``SLOT_WINDOW`` write of 1 is swept over the end of a burst. The burst is the second copy of a type 5
message one slot after the first, each copy with five weak errors, so that each fails alone and the two
decode together (``copies`` 2) only when the search uses the write. ``SLOT_WINDOW`` is 0 before, and
``DECODED`` is read after each search. SCLK edge 39 comes 3 to 8 core cycles after the burst's last
nibble in steps of half a cycle, and once 40 cycles before and once 10 cycles after it. The shadow load
follows the last nibble by 10.3 to 11.3 core cycles at 7.69 ns, by the stage counts: the byte reaches
the input FIFO a ``frame_clk`` cycle after the last nibble, its write pointer passes four ``core_clk``
stages and the ingress writes the tag 6 cycles later. The interface gives 8.3 to 9.1 cycles for the
frozen chip, with two stages, measured at some clock phases. The shadow load is not visible at the
ports; a probe on the tag write in a copy of this testbench, outside the patch, found it 10.42 to 11.07
core cycles after the last nibble in 52 searches at four settings of ``+phase_ns``. By the contention
table a write whose edge 39 comes less than 4.3 core cycles after the last nibble is more than 6 cycles
before the load and must be used by that search, one more than 6.3 cycles after it is less than 5 before
and must be left to the next, and only one change from used to next is allowed (``+used_before`` and
``+next_before`` set the 6 and 5).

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
     - 50 resets, 80 ``frame_ready`` edges each at the expected clock edge, every burst taken at the first
       edge after ``frame_ready`` rose, every first write read back, 52 messages
   * - ``spi_windows``
     - pass
     - 307
     - a write used by its search up to 5.0 core cycles after the last nibble and by the next from 5.5
       (6.0 and 6.5 in the ``registers`` run, whose clock phases differ), each within the contention
       table's window; ``CONTROL`` read 0 after each write; 12 reads at 20 MHz correct

The three runs that carry them took 1.6, 2.8 and 6.0 s, against 1.1, 1.2 and 4.8 s without them, so the
twelve runs take about 3.3 s more (45.1 s without them on the loaded machine, one run at a time). The
sign-off command's lock, design and bench checks on this configuration pass (``signoff run
signoff/goslarite_chip_rev4.toml --only lock,design,bench -j 3``, SIGNOFF PARTIAL as ``--only`` leaves the
other checks out): lock 2 of 2, design 14 of 14 and bench 17 of 17 items in 178 s with the build, with
``rtl_simulation_s`` 37.2 s for the twelve runs, close to the 40 s that the sign-off allows them together.
Coverage, mutants and gate-level runs were not run with this patch.

Each check was seen to fail on a wrong input. ``make rev4-bench-cases`` builds the bench into
``build/rev4_bench_cases`` and repeats the three tests, which must pass, and the first, second, fourth,
sixth and last rows below, which must fail with the error named (2 minutes 16 s with the RTL's objects
already compiled):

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
     - two-stage reset synchronizers expected: every ``frame_ready`` rise one ``frame_clk`` edge early
       against the chip, 45 errors
   * - ``+test=reset_edges +request_stages=3``
     - a three-stage SPI request expected: falls and rises after ``link_reset`` and ``core_reset`` one
       edge off, 44 errors
   * - ``+test=reset_edges +ready_latency=5``
     - one more ``frame_ready`` stage expected: 60 errors
   * - ``+test=reset_edges +armed_cycles=4``
     - SCLK edge 0 placed before the 5th ``core_clk`` edge: the first write after ``rst_n`` is lost in
       all 16 steps on the idle link
   * - ``+test=spi_windows +used_before=4 +next_before=3``
     - the frozen chip's window: writes 5.5 and 6.0 core cycles after the last nibble were left to the
       next search, 2 errors

Not covered: the resets are not placed at every cycle of every crossing, only at 8 phases a reset; the
armed flag's edge is seen only through a transfer outside the interface's 50 ns rule; the shadow load is
not visible at the ports, so the write window is checked against the shadow load's range derived from
the stage counts, and the sweep's half-cycle steps find the change to within half a cycle; the message
link's count rests on the RTL's edges and a lumped ``D``, and a late resolution is seen only in the
synchronizer models' runs.
