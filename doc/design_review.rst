Design review
=============

The architecture plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R12 come from that review
and R13 to R18 from a later reading of the plan. R19 comes from a review of
the design R20 from the search unit's own testbench and R21 from the sign-off crossing check of
the first layout. Every fix is part of the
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
     - model self-test of the excluded entries; no directed RTL case yet
       (planned)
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
