Design review
=============

The architecture plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R12 come from that review
and R13 to R18 from a later reading of the plan. R19 comes from a review of
the design R20 from the search unit's own testbench and R21 from the sign-off crossing check of
the first layout. R22 to R29 come from a review of the ECO's position-report
rule in the specification and the interface specification, before the rule's
RTL was written, with each case worked on the reference model, and R30 to R35
from a review of release 1.1's type 24 parts rule before its netlist change. R36 and R37
come from the work that finished release 1.1: its equivalence proof and the measurement of the
pad ring. R39 to R51 come from a review of release 2.0's changed plan
before its layout, which worked the pad ring's room and joins, the bond wires, the supply and
IR-drop paths and the channel under the lower tag SRAM through the kit's data, and R52 and R53
from release 2.0's first layouts, and R54 from its first run of the kit's extra rules. G1 to G20 come
from a review of the 130 MHz grade's section of the specification, given only the requirements and
that section, after the grade's first layouts; each case was recomputed from the kit's Liberty files
and, for the synchronizers, with ngspice on the kit's transistor netlist. Every fix of R1 to R35 is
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
   * - R39
     - Room between the moved pad ring and the core ring. With the I/O
       cells' inner edge 314 um from the die edge the room is 15.98, 7.92,
       9.54 and 8.40 um (north, east, south, west). In the kit's I/O cells
       and fillers Metal3 to TopMetal1 end 2 um inside that edge and
       TopMetal2 at least 23.5 um inside (the VDD pad's plate ends at
       156.5 of 180 um), so the ring stands at least 9.92 um from their
       TopMetal1 (TM1.b 1.64 um) and 31 um from their TopMetal2 (TM2.b
       2.0 um, TM2.bR 5.0 um). On the west side the cells' Metal2 reaches
       their edge, which puts the first Metal2 track 0.31 um in, so 8.40 um
       holds 17 Metal2 tracks and, since the cells stop Metal4 2 um inside,
       about 21 Metal4 tracks for the 28 wires that ran side by side there
       in release 1.0. Under the ring only the rails' via stacks (one a
       rail, every 3.78 um) and the Metal5 straps' TopVia1 block Metal2 to
       Metal5. Even with stacks as wide as the ring, the 4 um gaps between
       the rings and to the core box add about 8 tracks a layer each. The
       Pad ring section calls the stacks under the ring two cuts wide, while
       section Power narrows only those to the TopMetal1 straps.
     - none
     - None needed. Section Power says whether the rails' stacks to the
       ring are narrowed as well.
     - planned: ``make rev2-pad-ring-room`` (room and wires side by side on
       release 2.0's final layout), detailed route of release 2.0 without
       violations
   * - R40
     - The kit's main rule deck, with its recommended rules on (its
       default), keeps TopMetal2 lines 5.0 um apart where one is wider than
       5 um and they run side by side for more than 50 um (TM2.bR). The
       core ring's two 10 um rings stand 4 um apart, so every side on which
       both run on TopMetal2 misses the rule along its whole length, about
       1,950 to 2,180 um. Release 1.0 has the same ring. The plan holds
       release 2.0 to two recommended rules of the same deck (Pad.dR and
       Pad.d1R) and does not say which of the others it holds.
     - minor
     - The rings stand 5 um apart. This costs 1 um of room on every side
       (east 6.92 um, west 7.40 um, which still holds 15 Metal2 and about
       19 Metal4 tracks beside the frame link pads). Otherwise the plan
       lists the recommended rules that release 2.0 does not meet.
     - grid script, rings 5 um apart on every chip (run ring-01);
       ``make check-tm2-space`` on each chip's GDS, which states TM2.bR
       itself, since the kit's TopMetal2 table gives no marker for two
       10 um rails 4 um apart
   * - R41
     - Pad pitch, lead order and bond wires of release 2.0. The corner
       cells' inner edges move to 314 um from the die edges, which leaves
       2,252 um (north, south) and 2,032 um (east, west) for 14 pads, a
       pitch of 160.86 and 145.14 um and gaps of 80.9 and 65.1 um. Pad
       ``k`` of a side (0 to 13) moves 19 - (k + 0.5) x 2.714 um along it,
       from 17.64 um toward the middle at the ends to 1.36 um in the
       middle, and 15 um inward, so each wire's end on the chip moves at
       most 23.2 um and each side's pads span 35.3 um less (1.7 to 1.8 %).
       For a 1 mm wire this turns the end wires by about 1 degree. Every pad
       keeps its side, its order and its lead. The same two north pads
       stand beside the notch (``scan_out[2]`` and ``scan_out[3]`` at x =
       1,319.6 and 1,480.4 um, notch from 1,260 um), and ``spi_cs_n`` ends
       at y = 1,587.7 um, below the notch at 1,651.86 um. The requirements
       fix only the 56-lead ceramic flatpack, 14 pads a side, and each
       side's signals and six supplies, which all hold. The plan gives no
       cavity or lead-finger positions, so wire lengths cannot be checked
       further.
     - none
     - None needed.
     - planned: ``make rev2-bonding-check`` (the bonding table against
       release 2.0's layout), ``make rev2-pad-ring-room``
   * - R42
     - Rule Pad.fR of the kit's main deck (recommended) asks every metal
       that leaves a bond pad to run at least 7.0 um beyond the pad's
       dfpad at the full width of the exit. The kit's I/O cells hold the
       pad net on Metal3 to TopMetal1, and on TopMetal2 in all but the VDD
       and IOVDD pads, only in the 3 um pin strip. The exit is thus the
       4 um gap plus the strip, exactly 7.0 um. The gap has no margin
       against Pad.fR, where the plan gives 0.94 um against Pad.d1R, and a
       gap of 3.06 um would miss Pad.fR at every pad. Release 1.0's
       abutting bond pads leave 3 um and miss it at all 56 pads. The kit's bond pad also holds 144 TopVia2 cuts under its
       opening (cuts from 5.19 um in, opening from 2.135 um in), so Pad.kR
       flags every bond pad wherever it stands, and the integration notes'
       reason against bond pads over the cells cannot rest on Pad.kR (the
       devices under the opening and the short to IOVSS remain).
     - minor
     - The plan names Pad.fR as the bound of the 4 um gap, which must not
       shrink. ``make rev2-pad-ring-room`` also fails an exit shorter than
       7.0 um on any of Metal3 to TopMetal2, or the kit's main deck runs its
       pad rules with recommended rules on the final GDS. The Pad.kR
       argument leaves the integration notes.
     - planned: ``make rev2-pad-ring-room`` with an exit limit, the kit's
       main deck (pad rules, recommended) on release 2.0's GDS
   * - R43
     - Opening distances of release 2.0. The kit's bond pad opening runs
       from 2.135 to 67.860 um, so it is inset 2.135 um on one side and
       2.140 um on the other, and the figures take 2.140 um on the cell
       side: 60 + 2.135 - 36.4 = 25.735 um to the seal ring (Pad.dR 25 um,
       margin 0.735 um) and 4 + 2.140 + 6.0 = 12.14 um to the cell's Activ
       (Pad.d1R 11.2 um, margin 0.94 um). With the bond pad turned they are
       25.740 and 12.135 um. Nothing else comes nearer. The I/O fillers'
       Activ also starts 6.0 um in across their whole width, but 7.135 um
       aside, which is 14.08 um away. The corner cells stand at least
       32.6 um beyond the end pads' cells (39.7 um from their openings),
       the next opening is 79 um away (Pad.bR 8.4 um), and each join with
       the strip is 70 x 7 um outside the bond pad, below the 30 um of
       the slit rule Slt.c. The joins add 23,520 um\ :sup:`2` a layer,
       0.31 points of the die's density. The 30 um limit that keeps Metal2
       out of the join is the technology LEF's width limit on Metal1 and
       Metal2 for the router. Slt.c applies to all seven metals and exempts
       bond pads.
     - none
     - None needed.
     - planned: ``make rev2-pad-ring-room`` (25.735 and 12.14 um at all 56
       openings), ``make decks-extra`` on release 2.0
   * - R44
     - Pad ring rails and the supply pads' join. All I/O cells, fillers and
       corner cells move 19 um inward, the corner cells to 134 to 314 um,
       and the 2,252 and 2,032 um between them are whole microns, which the
       kit's fillers (1 to 50 um) fill exactly with pads on whole microns,
       so every rail stays continuous by abutment. The VDD pad carries its
       net on a TopMetal2 plate straight from the strip, but the VSS pad
       only on a Metal2 plate, so with Metal2 out of the join a VSS pad's
       current passes the strip's 858 Via2 cuts (its Via3 and Via4 have 70
       cuts, TopVia1 and TopVia2 35 each). Across the 4 um gap each join
       layer is 4/70 = 0.057 squares, 5.9 mOhm on Metal3 to Metal5,
       1.2 mOhm on TopMetal1, 0.83 mOhm on TopMetal2 and 0.39 mOhm in parallel. The
       VSS path adds about 29 mOhm (Metal3 join and 858 cuts at the LEF's
       20 Ohm), 0.09 mV at 3.1 mA. At 3.1 mA the join carries 0.044 mA/um
       (limits 2 mA/um on Metal3, 16 on TopMetal2) and a Via2 cut 3.6 uA.
       As a worst case the four west and east pads of a net, where the IR
       analysis feeds the grid, carry the whole 25.2 mA, doubled for
       unanalysed activity peaks and raised by 1.1 for 1.32 V, which gives
       14 mA a pad, 0.2 mA/um and 16 uA a Via2 cut. That is 4 % of the
       kit's 0.4 mA read per cut, but 113 % if read in the LEF's cut-layer
       unit of mA/um\ :sup:`2` (14.4 uA a cut). The pad-ring-room check
       passes a bond pad joined on one layer only. On TopMetal2 alone a VSS
       pad's 3.1 mA would pass 35 TopVia2 and 70 Via3 cuts.
     - minor
     - None for the join. ``make rev2-pad-ring-room`` requires the join on
       each of Metal3 to TopMetal2. Section Power states which reading of
       the kit's cut-layer current limits release 2.0 holds.
     - planned: ``make rev2-pad-ring-room`` (every layer of every join),
       sign-off power grid and current density of release 2.0
   * - R45
     - The IR-drop argument for two-cut stacks counts some 30,000 crossings
       at about 1 uA. Each rail gets one stack at each TopMetal1 pair, so
       the top's rails have 1.701 mm\ :sup:`2` / (75.6 x 3.78 um\ :sup:`2`)
       = 5,950 stacks. The 30,000 match the whole bounding box with both
       straps of every pair. The 44 mW hold 13.36 mW of pads and 7.94 mW of the
       partition, which its own grid feeds. The remaining 22.26 mW are
       18.6 mA, or 3.1 uA a stack. A two-cut stack is 42 Ohm at the LEF's 20 Ohm a
       Via1 to Via4 cut and 4 Ohm a TopVia1 cut (19 Ohm at the kit's
       typical figures), 33 Ohm more than ten cuts. The drop is 0.13 mV at
       3.1 uA and 0.66 mV (0.055 % of 1.2 V) at five times that in dense
       logic, against the 2.0 % (24 mV) budget and the 0.59 % of run
       chip-05. The conclusion holds. The analysis, fed at the ring, leaves
       out the VSS pad's Metal2 plate (0.23 Ohm, 0.7 mV at 3.1 mA and
       3.2 mV at the 14 mA of R44), which fits the budget's unused 1.4
       points.
     - minor
     - The argument uses about 6,000 stacks, 18.6 mA and 3.1 uA a stack,
       and says that the pad path lies outside the analysis.
     - planned: sign-off IR drop of release 2.0 against 2.0 %
   * - R46
     - Tracks in the channel under the lower tag SRAM. The SRAM at y =
       1,825.74 um and the partition's top at 1,602.72 um leave 223.0 um.
       Metal3 and Metal5 give about 530 horizontal tracks each. At every
       TopMetal1 pair the rails' stacks take about one Metal3 and two
       Metal5 tracks of the nine a row, which leaves about 880 for wires
       along the channel, less the Metal5 straps every 37.8 um. Even the
       168-bit result, the 232-bit message word and all 234 north-pin nets
       counted as separate wires along the whole channel (634) fill 72 %
       of them. The overflow lies at the mouths and the pin edge, not in
       the channel's cross-section.
     - none
     - None needed.
     - planned: global route of release 2.0 (run rev2-01 holds outline 2's
       figures)
   * - R47
     - The four causes of overflow and their fixes in outline 2. Cause 3
       is removed: the lower SRAM's pins are 0.26 um deep on its edge at
       1,944.52 um, so they lie wholly above the router's line at 1,944.0
       um (270 x 7.2 um). Cause 1 is eased, as two-cut stacks give back
       about 10 of the 14 tracks a layer lost under each strap pair and the
       west leg's cells leave the band's top, but nothing takes the 232-bit
       message word or the ingress's 79 pins out of the band. Cause 2 is
       eased by the channel, 52.9 um taller, and two edges stay at the
       partition's north-west corner. Cause 4 has no adopted fix, since
       the moves of the SPI shifter and the corridor made it worse and
       outline 3 moved the overflow onto the lower SRAM, and two edges stay
       at the north band's mouth. The fifth edge, above the partition's
       result pins, belongs to none of the four causes. The plan's target
       is no edge over capacity. It keeps 5 and names no run that decides
       the open item.
     - minor
     - The five edges stand as a listed miss in the run table, and the
       detailed route of release 2.0 decides them: no routing violation
       and no unrouted net there. Its run record names the cause of any
       edge that remains and what was tried.
     - planned: global and detailed route of release 2.0 (overflow column
       of the run table), sign-off routing check
   * - R48
     - The flow routes the repaired netlist globally once more and gives
       the whole route's guides to the detailed router, but the repairs
       were sized on the incremental route's parasitics. The plan has no
       timing check between that route and the detailed route, so a path
       that the new routes lengthen is found only after detailed routing
       or in sign-off.
     - minor
     - The flow reports setup and hold on the whole route's parasitics
       before detailed routing and repairs again where they fail. The run
       record gives both figures.
     - planned: release 2.0's flow (timing after the whole global route),
       sign-off timing
   * - R49
     - The link domain's reset synchronizers move into the frame link group,
       the band from its middle up (y from about 977 um). The paths that
       missed their half-cycle recovery by 1.25 ns end at the message
       link's falling-edge launch flops beside the message link pads (x
       about 350 to 1,560 um on the south side). From the group they are
       at least 600 um away and up to about 1.7 mm (Manhattan, at
       ``msg_data[0]``). The frame receiver's flops, which the move brings
       nearer, are rising-edge flops with a whole period. The plan gives no
       recovery figure after the move.
     - minor
     - The synchronizers go into the message link group at its end nearest
       the band, beside the half-cycle endpoints, so the whole-period paths
       to the frame receiver take the longer wire. The run record gives the
       recovery slack of both groups.
     - planned: sign-off recovery timing of release 2.0 (func, slow corner)
   * - R50
     - The integration notes and the plan disagree on release 2.0. The
       notes' section Pad ring room for the next base-layer revision still
       moves the whole ring 15 um (I/O cells at 130 to 310 um, room 19.98,
       11.92, 13.54 and 12.40 um, pitch 161.4 and 145.7 um, pads up to 14
       um along a side, gaps 81.4 and 65.7 um, 25 tracks a layer on the
       west). The last paragraph of that section, the notes' section Release
       2.0 pads and bonding and the plan move the cells 19 um (134 to 314 um, room 15.98, 7.92,
       9.54 and 8.40 um, pitch 160.9 and 145.1 um, up to 18 um, gaps 81 and
       65 um, 17 tracks). The section Release 2.0 pads and bonding also
       joins each bond pad by a 4 um wide Metal2 finger, which the plan
       leaves out, and section Die gives release 1.0's margins only. The
       bonding table's bond pad middles agree with the pitch arithmetic of
       R41 (lead 1 at y = 2,273 um, 18 um below release 1.0's 2,291 um, and
       lead 15 at x = 394 um, 17 um beyond 377 um).
     - minor
     - The notes' revision table and derivation follow the plan (19 um,
       4 um gap), and both documents describe one join. R42 and R44 take
       the plan's join without Metal2. A 4 um Metal2 finger meets Pad.fR
       as well (4 um of gap and the 3 um strip) and gives a VSS pad a
       Metal2 path of about 0.1 Ohm beside the strip's 858 Via2 cuts.
     - planned: ``make rev2-bonding-check`` on release 2.0's layout and its
       hand-off
   * - R51
     - Utilization and spare gates of release 2.0. The lower SRAM moves
       within the west leg, so the free L stays 1.701 mm\ :sup:`2`. The
       spares come to 16 x 5 + 8 x 5 + 2 x 4 x 5 = 160 gates with 160
       ties, 80 gates and 80 ties more than release 1.0. At 63.5 um\ :sup:`2`
       a set of five gates and 7.26 um\ :sup:`2` a tie this adds 1,597
       um\ :sup:`2` (0.09 points) to the 51.65 % of run eco-03, which stays
       within 52 % and one point unless the new synthesis adds more than
       1.26 points (21,400 um\ :sup:`2`). Cell area differed by up to 0.5
       points between the global routes of release 1.0's trial outlines.
       No spare flop is placed, so a metal-only change of release 2.0
       cannot add state, as the plan says.
     - none
     - None needed.
     - planned: the utilization check of release 2.0's placed design
   * - R52
     - The first layouts of release 2.0 joined each bond pad to its I/O
       cell across the 4 um gap by wiring of the pad net. Detailed routing
       left 56 Max Width markers on Metal2, whose wires may not exceed
       30 um, where a full join merged with the 70 um bond pad; with a
       4 um finger on Metal2 instead, the extraction stopped on every
       signal pad whose join did not reach the bond pad on TopMetal2; and
       with TopMetal2 the sign-off's routing check found 32 signal nets
       above TopMetal1, which the specification's layers exclude. Leaving
       the bond pad off the net instead shorted it to the port and the
       join.
     - major
     - The bond pad is a cell of the revision's own, ``bondpad_70x74``:
       the kit's bond pad with 4 um of exit metal on Metal2 to TopMetal2,
       made at build time from the kit's and abutting the I/O cell's pad
       pin as release 1.0's bond pad did. It has its own LEF, GDS, Liberty,
       model and an empty netlist, and the sign-off configuration names it.
     - release 2.0's sign-off (drc, lvs, routing, parasitics);
       ``make rev2-pad-ring-room``; the floorplan check of release 2.0
   * - R53
     - The first layouts of release 2.0 left the chains' lockup latches,
       port registers to sign-off, up to 0.59 ns from the clock's mean
       (0.5 ns allowed) and one latch's clock at 171.56 ps of slew (150 ps
       allowed): the tree stage's balance could only tap a net of the
       latch's own path, whose driver stood up to 1.4 mm away.
     - major
     - For release 2.0 the tree stage may tap a nearer net of the same tree,
       moves a latch still off the mean beside its tap and delays one still
       early with small buffers (the specification, section Release 2.0
       base-layer revision, Clock tree).
     - release 2.0's sign-off (clocks); ``make rev2-checks`` (flat clock
       report)
   * - R54
     - The kit's extra rules on release 2.0's first GDS with its own bond pad
       cell found 8,064 Pad.kR markers: the kit's bond pad draws 144 TopVia2
       cuts under its opening, which the rule forbids, and release 1.0's runs
       had not seen them since they take the kit's bond pad as a black box.
       Inside the revision's own cell the kit's pad is checked.
     - minor
     - The revision's bond pad cell leaves the TopVia2 cuts out; its
       TopMetal2 plate joins the rest of the pad's stack through the exit
       metal and the I/O cell's pad pin.
     - ``make decks-extra-goslarite_chip_rev2`` (run rev2-02: no marker)
   * - G1
     - The synchronizers' regeneration constants were measured at the slow
       process corner at 125 C only. At the slow corner, 1.08 V and -40 C
       the kit's netlist of ``sg13g2_sdfrbpq_1`` gives 0.2757 and 0.3779 ns
       (0.3159 and 0.4512 ns with the 1 fF allowance), 2.5 to 2.9 times the
       125 C figures: the loops' devices sit near threshold at the
       metastable point when cold. By the specification's model the chip's
       MTBF there is 6.7e-4 years at 130 MHz with the grade's third stages,
       and 2.5e-5 years for release 2.0's two stages at 118 MHz, against the
       1e6-year aim; the crossings into ``frame_clk`` (input FIFO read
       pointer, ``msg_ready``, output queue write pointer) and ``msg_ready``'s
       rate set it. About 17 to 18 ns of resolution time would be needed: a
       fourth stage on the crossings into ``core_clk`` and a third on those
       into ``frame_clk``. A third stage on ``msg_ready`` breaks the
       interface's promise that the FPGA need accept at most 4 nibbles after
       lowering it.
     - critical
     - Open for release 3.0 and, by the same model, for releases 1.0 to 2.0
       (own row in ``signoff/pending``). The specification states the cold
       figures (section Synchronizer MTBF at 130 MHz). To be decided with a
       study of the first stage's cell (regeneration constants of the kit's
       other flops over temperature and supply), the stage counts that the
       interface allows, and the data rates of ``msg_ready`` and the resets;
       ``scripts/mtbf.py --measure-tau --temperature`` measures at any
       temperature. Run grade-04 measured the kit's other flops and
       latches (none has faster loops) and worked the stage counts: every
       set that meets the aim at -40 C raises ``msg_ready``'s promise to 5
       nibbles or adds a board limit, which is for the payload's systems to
       decide. Decided for release 4.0: four stages on the crossings into
       ``core_clk``, on ``msg_ready`` and on the input FIFO's read pointer,
       three on the other crossings into ``frame_clk`` and in the reset
       synchronizers, and a stop promise of 5 nibbles; release 4.0 has
       3.3e6 years at -40 C and 130 MHz with the window factor of G19 and
       the cold derating (run rev4-01). Releases 1.0 to 3.0 stay below the
       aim at -40 C (own row in ``signoff/pending``).
     - run grade-04; runs rev4-01 and rev4-02, ``make check-mtbf``
   * - G2
     - The row path's +0.224 ns is timed at 1.08 V flat. The standard cells'
       delay grows about 1.5 % for each 1 % of supply lost, so static IR drop
       at the strips costs the path about 0.1 ns for each 1 % of combined
       drop.
     - major
     - The grade's combined drop is 0.595 % on its worst rail (top and
       partition, run grade-03), which costs the row path about 0.06 ns and
       leaves about +0.16 ns. No voltage-aware timing was run; the estimate
       stands in the specification.
     - ``make grade-checks`` (IR-drop split); estimate only
   * - G3
     - The 0.5 ns clock spread had 0.041 ns of margin in release 2.0, and
       the grade changes both trees' insertion (the partition's by
       -0.33 ns) and moves 552 capture flops, so the chains and lockup
       latches change. The plan quoted no figure for the grade.
     - major
     - Measured on the grade: 0.480 ns from the mean, margin 0.020 ns, at
       ``u_spi_regs.read_data[19]``; the partition alone 0.151 ns. The
       partition's insertion is what the tree builder gives on the grade's
       placement, with the capture flops beside their macros; why it falls
       by 0.3 ns was not analysed. The top balances to the grade partition's
       own views. Listed as an open item; the fallback is the tree stage's
       latch and branch steps with a tighter bar. Analysed for release 4.0
       (run rev4-02): release 2.0's partition tree held a slow
       ``sg13g2_buf_2`` at its third level (0.49 ns with the next level),
       which the grade's tree lacks; the insertion swings by about 0.3 ns
       with the placement. The top's tree stage read the flat spread 0.07
       to 0.08 ns low, and release 4.0 keeps one more delay buffer before
       the partition's clock pin: 0.389 ns, margin 0.111 ns.
     - ``make grade-checks`` (flat clock report, run grade-03); ``make
       rev4-checks`` (run rev4-02)
   * - G4
     - The locked testbench passes with both the two-stage and the
       three-stage RTL at 7.69 ns, so it does not test the grade's moved
       SPI windows: in RTL the synchronizers resolve the same way every
       time, and the fifth-edge landing occurs only where edges coincide.
     - major
     - The testbench is locked for the grade and stays as it is; the moved
       windows are derived in the specification and not tested at their
       edges. Listed as a weakness in the README. Release 4.0 tests its
       windows at their edges: its testbench patch checks the SPI write
       window, the resets' edges and the stop promise, and its bench runs on
       synchronizer models whose first stage resolves a change one edge late
       where its phase allows, with three seeds and an all-late run. Those
       runs found three places where the first version of the patch
       predicted one outcome where the specification allows either; the
       patch was corrected to the specification's windows.
     - none for release 3.0 (testbench locked); release 4.0: ``make
       rev4-sync-random`` and ``make rev4-sync-random-case`` (in CI), ``make
       rev4-bench-cases`` (run rev4-03)
   * - G5
     - The SRAM's slow clock to output spans 6.42 to 6.73 ns over its whole
       table (6.74 to 7.06 ns derated), not 6.42 to 6.56 ns; the row path
       table used a clock slew near 0.1 ns.
     - minor
     - The range is corrected in the specification. The macros' clock
       slew at sign-off stays within the 150 ps clock slew limit that the
       ``clocks`` check holds.
     - sign-off ``clocks`` (run grade-03)
   * - G6
     - The grade's row path still passes one ``sg13g2_buf_1`` (0.116 ns with
       its 5.1 fF wire), though the flop stands under its pin.
     - minor
     - The timing repair before the tree inserts it; without it the path
       would gain about 0.1 ns. Kept: the path meets with 0.224 ns.
     - ``scripts/path_classes.tcl`` (run grade-02)
   * - G7
     - The capture flops take 75 % of the two rows at each pin edge, which
       moves the tie cells and the write path outward; no figure was given
       for the SRAM inputs or the capture flops' outputs on the grade's
       layout.
     - minor
     - Measured on the grade's layout (run grade-03): the frame-store class,
       which holds the SRAM inputs, meets with +2.574 ns of setup at the
       fast corner and +0.023 ns of hold; the combiner, which the capture
       flops feed, with +0.602 ns of setup.
     - ``make grade-path-classes`` (run grade-03)
   * - G8
     - Flat setup and hold came from release 2.0's layout; the capture
       gate's lead can worsen scan hold into the capture rows.
     - minor
     - Measured on the grade's layout in both modes at both corners (run
       grade-03): worst hold +0.0177 ns, a scan link in the partition; every
       class meets.
     - ``make grade-path-classes``, flat timing (run grade-03)
   * - G9
     - The stage decision uses a rule that changes with supply, leaves out
       local variation and ageing, and keeps ``t_r`` at its 1.08 V value when
       the constants are taken at lower supplies.
     - minor
     - Part of G1's study; the specification states what is estimated and
       left out.
     - planned
   * - G10
     - The plan counted 13 added flops; the four crossings have 10 bits.
     - minor
     - Corrected to 10.
     - equivalence and scan shift (run grade-03)
   * - G11
     - A ``CONTROL`` write can land at the fifth core edge after SCLK edge 39
       where the first edge comes too soon, so its pulse ends up to
       161.5 ns after that edge, not 154 ns.
     - minor
     - Corrected in the specification and the integration notes. A read is
       served at least 425 ns after that edge, so no function changes.
     - testbench ``registers`` run (exists)
   * - G12
     - The interface's 8.3 to 9.1 core cycles from a burst's last nibble to
       the tag write were measured at 8.47 ns on the frozen RTL; the grade
       adds a synchronizer cycle and counts the link's part in more cycles.
     - minor
     - Not measured for the grade; the integration notes say so.
     - planned
   * - G13
     - The bench's burst rate at 7.69 ns may be set by its own spacing of
       bursts in link time rather than by the search.
     - minor
     - Noted; the bench is locked. The specification's rate argument (a
       burst arrives in 200 core cycles, the search takes 263) stands.
     - testbench ``workload`` run (exists)
   * - G14
     - The armed flag's bound after reset holds only where the first edge
       samples the release: at most five core cycles (38.5 ns), within the
       50 ns of ``spi_cs_n`` high.
     - note
     - Corrected in the specification and the integration notes.
     - testbench ``resets`` runs (exist)
   * - G15
     - Row path hold at the fast corner: about +2.1 ns (the SRAM's fast view
       is at -55 C).
     - note
     - None.
     - ``scripts/path_classes.tcl`` (run grade-03)
   * - G16
     - The row path table adds up to 7.691 ns, and its 0.224 ns covers what
       can move between layout and sign-off at 1.08 V.
     - note
     - None beyond G2, G5 and G6.
     - sign-off timing (run grade-03)
   * - G17
     - The third stages lie off the 315-cycle latency and the 263-cycle burst
       rate; the FIFO cannot overflow, since full and ``frame_ready`` come
       from the link side.
     - note
     - None.
     - testbench ``latency`` and ``workload`` runs (run grade-03)
   * - G18
     - Dynamic power grows by 10.1 % from 118 to 130 MHz, not 10.4 %, and the
       plan gave no partition IR figure.
     - note
     - Corrected; the measured figures are in runs grade-02 and grade-03
       (partition 0.031 %, top 0.570 %, combined worst rail 0.595 %).
     - sign-off ``ir``, ``make grade-checks``
   * - G19
     - The Liberty window is said to err on the safe side without showing
       it; Liberty's setup and hold are characterized at a push-out of clock
       to output, so the zero-push-out window may be about 1.3 times wider.
     - note
     - Reworded in the specification; release 4.0's model takes the window
       as 1.3 times Liberty's setup plus hold at both temperatures, for
       every release in the table.
     - ``make check-mtbf`` (run rev4-01)
   * - G20
     - ``AGE_PERIOD``'s reset value 720,000 is 6.245 s at 8.47 ns but 5.670 s
       at 7.69 ns, so entries stop matching 9 % sooner in the grade (39.69 to
       45.36 s of age).
     - note
     - The integration notes give the grade's value for release 2.0's
       ageing: 793,000 (43.71 to 49.96 s). The 50 s bound holds with either.
     - planned

Release 4.0 review
------------------

H1 to H13 come from a review of the specification's section Release 4.0 and
the interface specification's section Release 4.0, given only the
requirements, those sections and the sections they build on, before the
release's layout figures were filled in; release 3.0's RTL and runs grade-03
and grade-04 were read for figures. The MTBF cases were worked with the
specification's model: release 3.0's resolution times plus one period for each
added stage (and, as a second estimate, less the loss of the crossing's
existing stage-to-stage path, about 1 ns a stage), the kit's slow Liberty
windows times 1.3, and regeneration constants and cold-to-hot delay ratios
measured with ngspice on the kit's netlists (``mos_ss``). The cycle cases were
simulated on a copy of release 3.0's RTL given release 4.0's stage counts from
the specification's table: the locked testbench's ``workload``, ``latency``,
``registers``, ``backpressure``, ``resets``, ``reset_sweep``,
``reset_random`` and ``review`` runs at 7.69 ns (all pass), a run of the
workload case with bursts started every 263, 262 and 261 core cycles, and a
small bench of the reset synchronizers, ``frame_ready`` and the armed flag over
200 phases of ``rst_n`` and 100 of each domain reset pulse. The RTL patch of
the release, its layout and its sign-off timing were not read, so every
figure that rests on them (``D``, the resolution times) is an estimate. Not
checked: the windows and clock to output at -40 C (the kit has no slow
Liberty there), the setup-time ratio (only the clock to output and an
inverter chain were measured), the slave loop at 1.048 V (its fit was not
clean, about 0.66 ns), local variation and ageing, the skewed corners, a
late resolution in simulation (the RTL resolves every crossing the same
way), and gate-level or timed simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - At 1.08 V the stage counts meet the aim, but not at the layout's own
       supply. With release 3.0's resolution times plus one period a stage,
       the cold-to-hot ratio 1.013 (first stage's clock to output; 1.008 for
       an inverter chain) and the 1.3 window, the chip has 5.5e7 years at
       -40 C and 130 MHz (9.0e7 at 118 MHz) and 4.7e36 years at 125 C
       (2.3e41), set at -40 C by the input FIFO's write pointer (1.7e8), the
       output queue's write pointer (1.9e8) and the core reset state into
       ``frame_clk`` (1.9e8), at 125 C by the ``rst_n`` release into
       ``core_clk``. If each added stage loses what the existing one does,
       the chip has 4.8e6 years at -40 C (7.1e6 at 118 MHz), set by the core
       reset state (1.2e7), the output queue's write pointer (1.9e7) and the
       input FIFO's write pointer (1.9e7), and both constants may grow by
       only 3.7 % (9.2 % on the first estimate). At -40 C and 1.0736 V, the
       grade's worst rail (0.595 % drop, run grade-03), ngspice gives 0.3372
       and 0.4843 ns (6.7 and 7.3 % above 1.08 V): the chip falls to 2.3e6
       years on the first estimate and 2.4e5 on the second, below the aim.
       At 1.048 V (3 %) the master's constant is 0.4476 ns. The specification
       works -40 C at 1.08 V only, though its section Synchronizer MTBF at
       130 MHz shows the constants' dependence on supply.
     - major
     - Partly done: the specification gives the -40 C figure at 1.0736 V as
       well, 1.5e5 years against the aim (run rev4-01), and states the
       aim at 1.08 V at the flops, as the release's decision takes it;
       the cold supply drop stays outside the model. One more stage on
       each of the four crossings that set the figure (10 flops) is left
       to the payload's systems. Open.
     - run rev4-01 (``python3 scripts/mtbf.py --measure-tau --supply 1.0736
       --temperature -40`` and ``--tau-cold``); ``make check-mtbf``
   * - H2
     - Rates and crossings of the MTBF table. ``spi_cs_n``'s 4.4e6 changes a
       second assume a select of at least 8 SCLK periods, but a transfer may
       be cut before edge 0 and no shortest low time is specified, so with
       50 ns high and a few ns low it can change about 3e7 times a second
       (MTBF about 3.7e7 years at -40 C on the second estimate, not
       limiting). The ``rst_n`` release into ``u_spi_regs.u_cs_sync``, which
       the pad reset clears while ``spi_cs_n`` is high, is a reset-release
       crossing missing from the table (four stages, one release a second,
       negligible). The output queue's pointers change at most once a
       search (4.9e5 a second at 130 MHz), not 1.7e6. The acknowledge into
       ``spi_sclk`` (6.8e44 years at -40 C; SCLK stopping after a
       transfer only lengthens its resolution), the partition's reset
       synchronizer (fed through the bypass mux from a ``core_clk`` flop, a
       recovery path) and the reset rows' windows (recovery plus removal,
       0.047 to 0.049 ns with the 1.3 factor) need nothing.
     - note
     - Done: the table takes ``spi_cs_n`` at two changes in each 50 ns of high
       time (4.0e7 a second) and adds the release of ``rst_n`` into the
       chip-select synchronizer as a reset-release row; the chip has
       3.3e6 years at -40 C (3.8e6 before). The output queue's rate
       stays as a bound.
     - ``make check-mtbf`` (run rev4-01)
   * - H3
     - ``msg_ready``: the derivation is right, at most ``N`` +
       floor(``D``/``T`` + 1/2) nibbles leave the pins after the fall, and
       a late resolution happens only at the latest phase for its edge,
       which has one nibble fewer, so 5 for ``D`` from 5 to 15 ns, with no
       off-by-one either way. But the FPGA lowers ``msg_ready`` at
       its own pins and counts what reaches them, so its count is the same
       formula with ``D`` plus the board's round trip (``msg_ready``'s
       trace, ``msg_data``'s and ``msg_clk``'s traces, the FPGA's own pad
       delays). With ``D`` about 6 to 7 ns at the slow corner (estimate: the
       output pad alone takes 4.27 ns into 10 pF, and run grade-04 gives the
       chip's share of the round trip as 5.68 ns), the FPGA sees a sixth
       nibble once its round trip passes about 8 ns. Release 3.0's count of
       3 against a promise of 4 left it about 18 ns (25 ns less ``D``). The
       interface's row counts at the chip's pins and gives the FPGA no
       figure.
     - major
     - Done: the specification and the interface give the FPGA's side from the
       routed layout: lowering ``msg_ready`` on a ``msg_clk`` edge it
       receives at most 5 nibbles while its loop (``msg_clk``'s trace,
       its own delay, ``msg_ready``'s trace) stays below 13.86 ns at the
       slow corner, 6 up to 23.86 ns (release 3.0: 4 up to 23.91 ns);
       lowering it at any phase, at most 5 while the traces stay below
       7.46 ns. The release keeps the promise at the pins and sets no
       board limit, as decided; the figures are open for the payload's
       systems.
     - ``make rev4-msg-stop`` (static timing of the routed layout at both
       corners, run rev4-02); release 4.0's testbench ``msg_stop`` test (the
       fall swept over the ``frame_clk`` period with ``D`` lumped in, run
       rev4-03)
   * - H4
     - At the fast corner the output pad takes about 1.8 ns into 10 pF
       (kit's fast I/O Liberty) against 4.3 ns at slow, so ``D`` there is
       likely 2 to 3 ns, below ``T``/2, and at most 4 nibbles follow the
       fall. The plan's sentence that both ``D`` lie between 5 and 15 ns may
       then be false, though the promise holds.
     - note
     - Done: ``D`` is 7.545 ns at the slow corner and 3.173 ns at the fast,
       which gives at most 5 and 4 nibbles; the specification says so.
     - ``make rev4-msg-stop`` (run rev4-02)
   * - H5
     - Armed flag: the sixth edge is needed only when the first edge after
       ``rst_n`` falls within the recovery window, so the flag is set within
       five core cycles plus the recovery time and the difference between
       ``rst_n``'s path and the clock's insertion (38.5 ns and a fraction),
       not 46.1 ns; the sweep of 200 phases sets it at most 38.42 ns after
       ``rst_n`` rises. A fifth stage would need about 46.1 ns, not 53.8 ns.
       Nor is the fall of ``spi_cs_n`` the limit: the high level, once taken
       by the first stage, passes on after ``spi_cs_n`` falls, and the
       shifter's reset ends when the flag rises, so the flag must be set
       before SCLK edge 0 less the shifter's recovery, at least 27.5 ns
       after ``spi_cs_n`` falls at 20 MHz (its 45 % input delay). The stated
       reason for stopping ``spi_cs_n`` at four stages is wrong, though four
       meet the aim.
     - minor
     - Done as proposed in the specification and the interface; four stages on
       ``spi_cs_n`` meet the aim.
     - testbench ``resets`` run (first write after ``rst_n`` with 50 ns
       high; passes on these stage counts); release 4.0's ``reset_edges``
       test (first write at 5 core cycles plus the recovery time, and at
       50 ns; run rev4-03)
   * - H6
     - The third rising edge after a release comes more than two and at
       most three periods later, so the core logic leaves reset 15.4 to
       23.1 ns after ``rst_n`` rises (plus the recovery time where the
       fourth edge is needed) and the link logic 20 to 30 ns, not 23.1 to
       30.8 and 30 to 40 ns (simulation over 200 phases: 15.40 to 23.04 and
       20.10 to 29.98 ns). ``frame_ready`` rises at the fourth
       ``frame_clk`` edge after the edge that releases the link logic
       (after ``rst_n`` or ``link_reset``) or after ``core_rst_n`` rises
       (after ``core_reset``): three stages and the ready register, four in
       every simulated phase (three for release 3.0), not "at the earliest
       five".
     - minor
     - Done as proposed in the specification and the interface.
     - testbench ``resets``, ``reset_sweep`` and ``reset_random`` runs
       (pass on these stage counts); release 4.0's ``reset_edges`` test
       (each ``frame_ready`` edge at the edge the stages give, run rev4-03)
   * - H7
     - SPI windows. The landing (more than 4, at most 6 core cycles) and the
       contention bounds (used above 6, next below 5) agree with each other
       and with the landing edges, with no off-by-one; the band of two
       cycles is one wider than the synchronizer needs and absorbs the pad
       and tree delays. The ``CONTROL`` pulse ends at most 22 cycles
       (169.2 ns) after edge 39, well before a read (425 ns is a safe
       bound). For a read, the data and the acknowledge are taken at the
       landing edge itself (``acknowledge`` follows ``request_core`` at the
       edge that the write enable would use), within 6 cycles, not at the
       next edge (53.8 ns); and the acknowledge must reach its first SCLK
       stage by edge 13, 300 ns after edge 7 at 20 MHz, since the second
       stage feeds the load at edge 15.
     - note
     - Done as proposed in the specification.
     - testbench ``registers`` run (passes on these stage counts); release
       4.0's ``spi_windows`` test (write window, ``CONTROL`` reads, reads at
       20 MHz; run rev4-03)
   * - H8
     - The plan's and the interface's sentence on cycle effects says the
       link logic sees "a sent message one cycle later"; the crossing that
       gains a stage into ``frame_clk`` is the output queue's write pointer,
       which carries a queued message. A sent message frees an entry, which
       the core sees through the read pointer, already listed.
     - note
     - Done in both.
     - none needed
   * - H9
     - ``frame_ready`` and the input FIFO: the claim holds. With bursts
       started every 263 core cycles (40 bursts of the workload case)
       ``frame_ready`` never fell, the largest write-side count was 4 and
       the ingress waited at most 5 core cycles for the search. The plan's
       reason is not what happens: the search does not end before the next
       burst is complete, but in the same few cycles, and the load is
       critical. At 262 cycles a burst the ingress's wait grew to 42 cycles
       over 40 bursts, and at 261 ``frame_ready`` fell twice (count 9), as
       flow control should; release 3.0's stage counts reach 8 there and it
       does not fall, so the longer read pointer costs about one entry once
       the FIFO backs up. The 96.1 ns bound is loose: the byte leaves the
       count at most 5 core and 4 link cycles after its write (78.5 ns,
       at most 4 bytes, as simulated); release 3.0's 60.8 ns does not follow
       the plan's own count (68.5 ns).
     - note
     - Done: the specification takes the review's count (78.5 ns, at most 4
       entries) and its simulation at 263, 262 and 261 cycles a burst.
     - review simulation at 263, 262 and 261 cycles a burst; testbench
       ``workload`` run
   * - H10
     - The unit testbench of the reset synchronizers requires every domain's
       reset to end at the second rising edge; on three-stage reset
       synchronizers it fails all 168 checks. The plan does not say how it
       and the mutant check built on it change for release 4.0, though the
       draw's survivor of the grade (first reset stage stuck at 1) now ends
       reset at the second edge instead of the third. The testbench's
       message monitor allows 4 nibbles and passes in RTL, where ``D`` is
       0, so no simulation covers the fifth nibble.
     - minor
     - Done: the unit bench of the reset synchronizers takes the stage count
       (``+reset_stages``) and runs on release 4.0's RTL copy with three
       stages at both periods; ``make check-reset-release-mutant-rev4``
       shows it failing on the first stage reset to 1 and on the third
       stage bypassed. The 5-nibble promise rests on static timing of
       ``D`` (``make rev4-msg-stop``), since the simulation has no pad
       delays; release 4.0's testbench holds the monitor to 5 nibbles and
       its ``msg_stop`` test lumps ``D`` into ``msg_ready``'s path.
     - ``scripts/run_unit.sh``, ``make check-reset-release-mutant-rev4`` (in
       ``make checks-cases``), ``make rev4-msg-stop``
   * - H11
     - The partition's ``u_reset_sync`` instance sets no stage count, so the
       partition stays release 3.0's as built only if ``reset_sync`` keeps a
       default of two stages in the release's RTL copy.
     - note
     - Done: the specification states that the default stays two and the top's
       four instances set three; sign-off's ``levels`` check finds the
       grade partition's own run of the same GDS.
     - run rev4-02 (``equiv`` and ``levels``)
   * - H12
     - Latency and burst rate: no added stage lies on the tag-write to
       verdict path or on the search. The copy with release 4.0's stage
       counts measures 315 cycles of latency and 263 cycles a burst at
       7.69 ns.
     - note
     - None.
     - testbench ``latency`` and ``workload`` runs
   * - H13
     - Resets at their minimum length: ``rst_n`` (20 ns) clears every stage
       of every synchronizer at once, the 16-cycle pulses (123 ns at
       7.69 ns) hold both sides of each FIFO in reset together for 12
       ``frame_clk`` cycles, every pointer synchronizer is cleared by its
       own domain's reset, and the partition's ready outputs stay 0 until
       its own synchronizer releases, two core cycles after the top's core
       logic. At the start of a ``core_reset`` pulse ``frame_ready`` falls
       only at the fourth ``frame_clk`` edge (third in release 3.0). Bytes
       already in the input FIFO, and those taken until the sender stops,
       are kept, because the pulse does not clear the FIFO and the ingress
       takes no byte while it is in reset, so no port takes a transfer into
       logic in reset.
     - note
     - Done: the interface's Release 4.0 table gives ``frame_ready``'s fall up
       to 4 cycles after a ``core_reset`` pulse begins.
     - testbench ``resets``, ``reset_sweep`` and ``reset_random`` runs;
       release 4.0's ``reset_edges`` test (each reset at its minimum length,
       alone and together, idle and in mid-traffic, run rev4-03)
