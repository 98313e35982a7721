Design review
=============

The architecture plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R12 come from that review
and R13 to R18 from a later reading of the plan. R19 comes from a review of
the design R20 from the search unit's own testbench and R21 from the sign-off crossing check of
the first layout. R22 to R29 come from a review of the ECO's position-report
rule in the specification and the interface specification, before the rule's
RTL was written, with each case worked on the reference model, and R30 to R35
from a review of release 1.1's type 24 parts rule before its netlist change. R36 to R38
come from the work that finished release 1.1: its equivalence proof, the measurement of the
pad ring and its testbench. Every fix of R1 to R35 is
part of the
Goslarite-AISD specification or its interface specification. The last column
names the testbench or flow run that must cover the finding, and "planned" marks
a run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SPI reset was released by a synchronizer on ``spi_sclk``, which
       runs only during transfers. The first transfer after ``rst_n`` lost its
       first two bits to the synchronizer, so the first write landed shifted
       or not at all.
     - serious
     - Shifter and bit counter reset asynchronously while ``rst_n`` is 0 or
       ``spi_cs_n`` is 1, without a synchronizer, and the handshake toggles
       reset by ``rst_n`` alone.
     - resets run (first write 50 ns after a 20 ns ``rst_n``)
   * - R2
     - The search started at the tag write while the row was still being
       written. A sender pause of 200 link clocks after nibble 48, a
       ``link_reset`` at nibble 100 or a start in mid-burst left strips 5 to 8
       with the previous burst, and the job combined the mixed row.
     - serious
     - The tag is written and the entry made pending only after the ninth
       strip word, and a cut burst leaves its entry free.
     - review run (200-cycle pause after nibble 48, start after an odd
       nibble count), resets run (``link_reset`` at nibble 100)
   * - R3
     - Domain resets split the link FIFOs. A ``core_reset`` that cleared one
       pointer of the output FIFO made the link side send stale entries, a
       reset in mid-message spliced two messages, and the tail of a burst
       cut by ``core_reset`` was taken as a header.
     - serious
     - Both FIFOs and their pointers are cleared by ``link_reset`` and
       ``rst_n`` only, an output entry holds a whole message, and input bytes
       carry a start flag up to which the ingress discards.
     - resets run (``core_reset`` with a message held in flight),
       reset_sweep run (each reset over a FIFO word's crossing)
   * - R4
     - The floorplan did not fit. The south leg could not hold the five-strip
       column with its channels and a control band, the band under the notch
       could not hold the SPI registers, and the east pads faced the
       partition with no way in.
     - serious
     - Partition sized from its strip stack and inset 40 um, core about
       2.2 x 1.97 mm, SPI registers and clock root in the west leg, a
       fallback arrangement named if 52% cannot be met.
     - runs fe-04 and chip-03, utilization check (checks-utilization)
   * - R5
     - The planned ECO needs the beam. Two position reports in one slot from
       one beam on different channels are two transmissions, and beam and
       channel existed only inside the partition.
     - serious
     - The tag carries beam and channel, with the slot narrowed to 12 bits
       modulo 2250 and the Doppler to 8 bits.
     - review run (same beam and slot, channels A and B)
   * - R6
     - A message was sent twice. Beam A decoded alone and its entry was
       cleared, then copies from beams B and C matched each other and decoded
       the same message again.
     - serious
     - Entries keep a decoded state, a new burst that matches a decoded entry
       of the same transmission is retired as a duplicate, and decoded
       entries are never combined.
     - review run (three beams, the first decoding alone)
   * - R7
     - A threshold written in mid-search took effect at an unpredictable tag
       pair, because the handshake lands two or three core cycles after the
       last SCLK edge, so the match set could not be predicted.
     - minor
     - Thresholds are shadowed at search start and the flip weight at job
       start.
     - review run (``SLOT_WINDOW`` written in mid-search)
   * - R8
     - Flops on the partition's clock, reset and scan enable ports would leave
       the partition unreset with a stopped clock and let shifted data toggle
       its reset.
     - minor
     - These ports are not registered, and the partition synchronizes its own
       reset with the test-mode bypass.
     - four-state reset check and scan shift simulation of both routed
       levels (checks-reset-xcheck, checks-scan-shift)
   * - R9
     - The latency table left out the partition's two pin registers, so 310
       cycles were 313 (317 at 92 lanes) against the limit of 320.
     - minor
     - Rows added and the stage count fixed in the specification.
     - latency run
   * - R10
     - The SRAM data-input hold is 1.05 ns at slow and 0.41 ns at fast, not
       the address figures quoted, which would have needed delay cells on
       about 700 pins in full channels.
     - minor
     - SRAM inputs are launched from falling-edge flops beside the pins.
     - partition sign-off run fe-06 (hold +0.056 ns at the fast corner),
       top level planned
   * - R11
     - The top-level cell estimates summed to 12,000, not 13,000, and a width
       already at 184 lanes can only lower the count.
     - minor
     - Estimates corrected to 12,500 and 18,000, and an undershoot at 184
       lanes corrects the estimate.
     - first synthesis, run synth-01
   * - R12
     - The SPI output pad delay was quoted at 3 pF (3.1 ns), while at 10 pF it
       is 4.1 to 4.3 ns. The conclusion to launch ``spi_miso`` on the rising
       edge holds.
     - minor
     - Figure corrected.
     - top-level sign-off timing (planned)
   * - R13
     - A vessel's next position report, ten slots after its first, matched
       the decoded first entry within the thresholds and was retired as a
       duplicate, so the new message was never sent.
     - serious
     - A new burst is retired only when slot and channel equal those of the
       decoded entry. Other decoded matches are ignored and a job runs.
     - review run (next report 300 slots later with one error is decoded
       and sent)
   * - R14
     - Slot numbers repeat every minute, so an entry older than 50 s matched a
       burst of a later minute whose slot fell within the 375-slot window.
       After a quiet minute the ring held only such entries.
     - serious
     - Ageing by snapshots of the count of tags written, which stops an entry
       from matching between seven and eight periods after its tag write.
     - ageing run (``AGE_PERIOD`` 1)
   * - R15
     - With registered ready signals, the sender saw ``wr_ready`` fall two
       cycles late and launched frame-store words that found no room, and a
       late ``job_ready`` let the dispatcher send a job twice.
     - serious
     - Ready is advance notice, the partition keeps a write queue of four
       words with ``wr_ready`` high only while three are free, and at most
       one job is outstanding.
     - frame engine unit bench (writes while a job holds the port), search
       unit bench (random ``wr_ready`` and ``job_ready`` low), backpressure run
   * - R16
     - ``rst_n`` released during an SPI transfer let the shifter take the
       rest of the transfer as a command and data, so a register could be
       written with whatever bits followed.
     - serious
     - An armed flag, set once the core has seen ``spi_cs_n`` high after
       reset, holds the shifter in reset until then, and ``spi_cs_n`` has a
       minimum high time of 50 ns.
     - resets run (``rst_n`` released in a read whose remaining bits form a
       write)
   * - R17
     - The output message needs the new burst's slot, Doppler, beam and
       channel, 26 bits, which do not fit the row's 24 spare bits.
     - serious
     - The header fields come from the new burst's tag held at the top level,
       and the partition's spare result port is removed.
     - latency run
   * - R18
     - A search for entry ``n`` matched the oldest entry ``n + 1`` when the
       next burst started late but not when it started early, because the
       ingress frees that entry at the next start byte, so one input gave two
       outcomes.
     - minor
     - The entry at the write pointer is excluded from matching.
     - model self-test of the excluded entries; entries run, excluded case
       (the ring wraps with an older copy at the write pointer and the next
       start byte late)
   * - R19
     - The verdict of the outstanding job landed while the next search ran,
       after the scan had compared some of that job's rows as pending. With
       only the newest three candidates kept, decoded job rows could push
       older pending copies out, so the job carried fewer copies than in a
       search that saw the verdict first. A job row with the same slot and
       channel that was no longer among the three was missed as a duplicate,
       so the same message could be sent twice.
     - serious
     - Collection keeps the newest seven candidates and drops the job's rows
       at dispatch when its verdict decoded during the search. A job row that
       matched as pending with the same slot and channel makes the burst a
       duplicate after that verdict.
     - search unit cases late_rows, late_duplicate and late_random
   * - R20
     - A job sent within four cycles of a decoded verdict overwrote the job
       rows while the entry table was still writing the decoded job's rows
       from them, one a cycle. The decoded job's rows stayed pending and the
       new job's rows became decoded. It needs a verdict more than about 260
       cycles after dispatch, which the frame engine never gives, so it was
       found with a slower stand-in partition.
     - minor
     - The dispatcher sends no job until the decoded rows are written, four
       cycles after the verdict.
     - search unit case late_random, whose check fails a job sent while rows
       are still being written
   * - R21
     - Synthesis merged each reset synchronizer's test bypass into one gate
       with a consensus term on the raw reset. In functional mode the gate
       still equals the second stage, but ``rst_n`` reached the clear of every
       flop behind it beside the two stages, so the reset's release was not
       the synchronizer's alone, and the bypass could glitch when
       ``test_mode`` and ``rst_n`` change together.
     - minor
     - The bypass is a mux cell instantiated in the synchronizer, which
       synthesis keeps as written.
     - sign-off crossing check of both levels
   * - R22
     - The ECO rule read the message type from tag bits [37:32] as if the
       data bits arrived in message order. The CRC, run over the bits in
       reception order, requires on-air order, each octet least significant
       bit first, so those bits held the repeat indicator and the four low
       bits of the message ID. A ship's type 1 report read as type 8, a
       repeating type. Its next report 300 slots later in the same beam read
       8 too, matched with Hamming distance 0 and was summed with the first.
       Type 24 read as 1 and was never combined across slots. 15 of the 27
       types fell in the wrong class.
     - serious
     - The demodulators must deliver on-air order. The tag's fields are
       given in that order, and the rule reads the type from
       ``{tag[30], ..., tag[35]}`` and the repeat indicator from
       ``{tag[36], tag[37]}``, which changes wires only. The model and the
       ECO vectors build their frames in on-air order.
     - ECO vectors position (bursts 80 and 81), repeating (type 24 pairs 60
       slots apart), types_0_31 and types_32_63; model self-tests
       test_on_air_type_and_repeat_indicator and
       test_position_rule_on_air_reports; ECO testbench runs eco/position,
       eco/repeating, eco/types_0_31 and eco/types_32_63 (planned)
   * - R23
     - The interface specification said that a burst in the slot, beam and
       channel of a decoded position report is sent as its own message. A
       report decoded in beam 3 and its copy from beam 7 was retired as a
       duplicate, so that entry was decoded too. A second transmission in
       beam 3, one identity bit from the report, matched the beam 7 entry
       with the same slot and channel and was retired, never sent.
     - serious
     - The plan gives the outcome once: such a burst is retired when it
       matches a decoded copy from another beam of that slot and channel,
       and otherwise gets a job of its own. The interface specification
       refers to it. No veto is added.
     - ECO vector position (bursts 77 to 79); model self-test
       test_position_rule_second_transmission_retired; ECO testbench run
       eco/position (planned)
   * - R24
     - The plan said that a position report is never combined with a static
       message of its own ship from another slot. The ship's type 5 message
       failed alone, then its type 1 report 30 slots later failed alone from
       beam 2. The report's copy from beam 1 had one wrong type bit and read
       5, so it matched both, and the job of all three failed where the two
       report copies alone decode.
     - minor
     - The text states the residual case, a report copy that reads as a
       repeating type, and lists the position and repeating types one bit
       apart. No rule removes it, because both tags read the same type.
     - ECO vector corrupted (bursts 28 to 30); model self-test
       test_position_rule_report_with_static_message; ECO testbench run
       eco/corrupted (planned)
   * - R25
     - Types 6 and 12 were classed as repeating, sent unchanged on each
       retry. A retry sets the retransmit flag. A type 6 message in slot 100
       and its retry in slot 250 matched with Hamming distance 0, and their
       job decoded to either version or failed, so the original's content
       could be sent under the retry's header. A repeater's copy of any type
       carries the repeat indicator raised by one, and a type 24 message and
       its repeated copy 90 slots later matched and were summed.
     - minor
     - Types 6 and 12 are classed as position reports. A pair from
       different slots matches only with equal repeat indicators, about
       four cells a lane.
     - ECO vectors repeating (bursts 29 to 64) and types_0_31; model
       self-tests test_position_rule_retries and
       test_position_rule_repeat_indicator; ECO testbench runs eco/repeating
       and eco/types_0_31 (planned)
   * - R26
     - The plan's list of message lengths that never pass the CRC left out
       the short single-slot types. A type 10 inquiry of 72 bits never
       passes the 184-bit check, nor do types 15, 16, 20, 23 and 27 or part A
       of type 24.
     - minor
     - The text states that only messages of exactly 168 data bits can
       decode, lists the types that have or can have that length, and says
       that the vectors use a 168-bit frame for every type.
     - ECO vectors types_0_31 and types_32_63 (a 168-bit frame for every
       type value)
   * - R27
     - The plan said that with the default ``AGE_PERIOD`` no report matches
       the report of the same slot a minute earlier. A report decoded alone
       at 0 s, ``AGE_PERIOD`` written with its own value at 30 s, which
       restarts ageing, and the ship's next report in the same slot from
       another beam at 60 s matched the decoded entry and was retired.
     - minor
     - The text says that entries written before a write to ``AGE_PERIOD``
       keep matching until seven new periods have ended, so for up to 50 s
       after it such a report can be retired.
     - ECO vector ageing (bursts 4 to 7, at ``AGE_PERIOD`` 1); model
       self-test test_position_rule_after_age_period_write; ECO testbench
       run eco/ageing (planned)
   * - R28
     - A ``POSITION_RULE`` write "within a few core cycles of a search
       start" could take effect at either search, with no bound. The
       hazards vector places the write's SCLK edge 39 by frame clock cycles
       after a burst, and a testbench could not tell whether the outcome was
       fixed.
     - minor
     - The interface specification gives the landing edge, the third or
       fourth ``core_clk`` edge after SCLK edge 39, and the shadow load at
       the edge ending the tag-write cycle. The outcome is free only for an
       edge 39 between 3 and 4 core cycles before that edge. The same holds
       for the thresholds.
     - ECO vector hazards, whose write lands about 140 core cycles after the
       shadow load; ECO testbench run eco/hazards (planned)
   * - R29
     - The plan's Verification paragraph said that no testbench had run the
       ECO vectors, while their description recorded a run on the frozen
       RTL, with five scenarios passing and eight failing.
     - minor
     - The paragraph says what was run: that run on the frozen RTL, and no
       run on an RTL with the rule.
     - none needed (record)
   * - R30
     - The rule's opening and the interface specification said that part A
       and part B are never summed. A part A copy in slot 500 whose tag bit 5
       reads 1 has the tag of part B in slot 600 (distance 0) and is summed
       with it; a part A copy that reads part number 3 is one bit from part
       B and is summed too.
     - minor
     - Both texts state the condition on the bits as received and name the
       copy whose tag bit 5 reads wrong as a residual case; the settled case
       on part numbers 2 and 3 says that such a copy pairs with its own part
       unless its LSB reads wrong as well.
     - release 1.1 vector parts (bursts 20 to 25, part number read as 1;
       bursts 26 to 37, part numbers 2 and 3)
   * - R31
     - The condition was left out for every pair of one slot, with a reason
       that holds only for copies of one transmission. Part A of one ship in
       slot 100, beam 3, channel A and part B of a ship one identity bit away
       in slot 100, beam 3, channel B (distance 2) matched and were summed,
       though section Matching calls such a pair two transmissions.
     - minor
     - The condition is left out only for a pair with the same slot and
       channel and different beams, the term with which ``ok_p`` admits the
       copies of one transmission; the RTL and the spare-gate mapping take
       the same term.
     - release 1.1 vector parts (bursts 8 to 19: exempt, other channel and
       same beam); release 1.1 testbench run position
   * - R32
     - The Ageing case said that part B follows part A within a minute, so
       that both fall in one slot window; the window is 375 slots, so part B
       1125 slots later does not match even on release 1.0. It also left out
       that slot numbers alias across whole minutes: with ``AGE_PERIOD`` at 0,
       part A in slot 100 and part B in slot 100 a minute later, same channel,
       other beam, are exempt and summed.
     - minor
     - The case says that the parts match only within ``SLOT_WINDOW`` slots
       and names the alias as on release 1.0.
     - release 1.1 vector parts (bursts 42 and 43, ``AGE_PERIOD`` at 0)
   * - R33
     - The Verification paragraph did not ask for the old copy in both match
       lanes or for the copy that reads 24 on each side, so a build with one
       lane's decode of the old type wrong, or with the new tag's type alone,
       could pass.
     - minor
     - The paragraph asks for both lanes, both sides, the cases of R31 and
       R32, and self-tests with each wrong rule.
     - model self-tests (wrong rules: both-24, one side only, tag bit 4, both
       part bits, no exemption, exemption of the whole slot, enable
       ignored); release 1.1 vectors parts and parts_enable
   * - R34
     - The text did not say what becomes of a used spare's tie cell. The
       position ECO removed the ties of the spares that it used, which a
       metal-only change may not do.
     - minor
     - A used spare's tie cell stays in place, its output net without
       loads; no cell is added or removed.
     - sign-off goals cells_added and cells_removed at 0, and the frozen
       check of the base layers (release 1.1 sign-off)
   * - R35
     - The Verification paragraph of the position-report rule still said that
       the rule had no RTL and that no testbench had run its vectors.
     - minor
     - The paragraph names the run on the frozen RTL and the ECO chip's
       testbench on the RTL with the rule and on its netlists.
     - none needed (record)
   * - R36
     - Any change of the RTL text makes synthesis draw the cells anew over
       the whole chip. Release 1.1's netlist built its match lanes' 38-bit
       population count as another adder tree than release 1.0's, which the
       metal-only chip keeps, and the sign-off's equivalence check left
       bits 1 to 4 of ``distance_b`` in both lanes undecided on its conflict
       limit. Putting the parts condition in a module of its own did not
       change that.
     - major
     - Release 1.1 is synthesized with the operator choices of release
       1.0's synthesis (``make eco2-synth``), whose netlist is rebuilt and
       compared byte for byte first; all 55 operators come out as in
       release 1.0.
     - run eco2-02 (sign-off ``equiv`` passes, 13 s); the clean
       ``make signoff`` of release 1.1
   * - R37
     - Each bond pad opening stands 8.14 um from the Activ of its I/O cell,
       where the kit's rule Pad.d1R recommends 11.2 um. The extra-rules run
       takes the I/O cells as black boxes and does not report it.
     - minor
     - Not fixed: a base-layer revision. The section Pad ring room for the
       next base-layer revision of the integration notes gives the
       arrangement that would meet it.
     - ``make pad-ring-room`` (release 1.0's ECO chip, run eco-03)
