Goslarite-AISD specification
============================

Goslarite-AISD combines repeated copies of AIS bursts that failed their CRC in
the payload's demodulators. It keeps up to 512 failed bursts as soft values,
finds other copies of the same transmission by their tags, sums a new burst
with up to three copies and runs a Chase decoder on the sum. Decoded messages
leave on the message link. The chip is built in IHP SG13G2 with a 118 MHz core
clock, about 31,000 standard cells (estimate) and eleven SRAMs, in a 56-lead
ceramic flatpack. The ports and registers are specified in the Goslarite-AISD
interface specification.

Units and data flow
-------------------

A burst arrives on the frame link and passes through an asynchronous FIFO to
the core clock. The ingress allocates the entry at the write pointer, writes
the burst's soft values as one row across the nine frame-store strips and then
writes the burst's tag. The search engine compares the new tag with every
older entry, two tags a cycle, and the dispatcher sends the new burst and up
to three matching copies to the frame engine as one job. The frame engine sums
the copies, finds the eight least reliable positions, tests 256 flip patterns
against the CRC syndrome and returns a verdict. A decoded message is queued
for the message link.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 40 12

   * - Unit
     - Module
     - Level
     - Function
     - Cells (estimate)
   * - Frame link receiver
     - ``frame_rx``
     - top
     - nibble capture on the link clock, byte assembly, FIFO to the core
       clock
     - 1,500
   * - Ingress
     - ``ingress``
     - top
     - entry allocation, strip words, tag
     - 800
   * - Search engine
     - ``search``, ``match``
     - top
     - tag SRAMs, match logic, collection, entry states, ageing, dispatcher,
       verdict
     - 5,000
   * - Output queue
     - ``out_queue``
     - top
     - four whole messages, FIFO to the link clock
     - 2,000
   * - Message link transmitter
     - ``msg_tx``
     - top
     - nibble serializer on the link clock
     - 500
   * - SPI registers
     - ``spi_regs``
     - top
     - SPI slave, configuration, domain reset pulses, counters
     - 2,000
   * - Clock, reset and test
     - ``clock_reset``
     - top
     - test clock muxes, reset synchronizers
     - 700
   * - Frame engine
     - ``frame_engine``
     - partition
     - frame store, combiner, least-reliable search, syndrome, pattern
       test, result
     - 18,000

The top level holds about 12,500 cells and the partition about 18,000. All
cell counts are estimates until the first synthesis, which replaces them with
measured counts.

Pipeline and budgets
--------------------

The search engine sets the rate. After a tag write (cycle 0) it stays busy up
to its dispatch, which loads the job into the top's output flop at the end of
cycle 262, and the next tag write can follow in cycle 263, so one burst takes
263 core cycles against the sustained limit of 288. The frame link delivers a
burst of 154 nibbles in 1.54 us (182 core cycles), the frame engine is busy
for about 50 cycles a job and the message link sends a message in 0.58 us
(69 core cycles), so none of these limits the rate. The workload run of the
testbench measures the rate.

The verdict latency is counted from the cycle of the tag write (cycle 0) to
the cycle in which the result reaches the top level's input flop.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12 12

   * - Step
     - Cycles
     - Ends in cycle
     - At 92 lanes
   * - Search (256 pair reads, SRAM access, capture, two compare stages,
       collection)
     - 262
     - 262
     - 262
   * - Dispatch with state re-check, job into the top's output flop
     - 1
     - 263
     - 263
   * - Job pin register in the partition
     - 1
     - 264
     - 264
   * - Frame reads of up to four rows, SRAM access, capture, delivery
     - 8
     - 272
     - 276
   * - Last accumulation
     - 1
     - 273
     - 277
   * - Least-reliable search, syndrome in parallel
     - 16
     - 289
     - 293
   * - Column lookup for ``p_0`` to ``p_3``, two a cycle
     - 2
     - 291
     - 295
   * - Pattern test, 16 patterns a cycle, and selection
     - 18
     - 309
     - 313
   * - Result pin register in the partition
     - 1
     - 310
     - 314
   * - Verdict at the top level's input flop
     - 1
     - 311
     - 315

The limit is 320 cycles, which leaves five cycles at the chip's 92 lanes
(nine at 184). The partition takes 46 cycles from its job pin register to its
result pin register (50 at 92 lanes, where each row takes two combiner
cycles). The latency run of the testbench measures the total on isolated
bursts.

Burst format
------------

A burst is 154 nibbles. Nibbles 0 to 15 carry the 64-bit header, nibble
``n`` being ``header[4n+3:4n]``. Nibbles 16 to 153 carry the 552-bit soft
field, nibble ``16+n`` being ``soft[4n+3:4n]``. Soft value ``i`` (0 to 183)
is ``soft[3i+2:3i]``. Soft values 0 to 167 are the 168 data bits and 168 to 183
the 16 FCS bits.

The demodulators must deliver the bits in on-air order, the order in which
the transmitter sent them after bit stuffing is removed. AIS sends a packet
as HDLC does. The message is split into octets from its first bit
(Recommendation ITU-R M.1371, Annex 2), and each octet is sent least
significant bit first, so soft value ``8k+i`` carries bit ``8k+8-i`` of the
message in the Recommendation's numbering, where bit 1 is the MSB of the
message ID. The FCS bits follow in the order sent. The chip's CRC (section
Frame engine, CRC and syndrome) checks this order, and a frame delivered with
its octets in message order fails it. The chip sends the decoded data bits
in the same on-air order (section Output message).

``frame_rx`` pairs the nibbles into 77 bytes (8 header bytes and 69 soft
bytes). Byte ``k`` holds nibble ``2k`` in bits [3:0] and nibble ``2k+1`` in
bits [7:4], and a start nibble begins a new byte. Each byte enters a
16-entry FIFO together with its start flag.

.. list-table:: Header
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - slot
     - slot number within the AIS frame, 0 to 2249
   * - [19:12]
     - doppler
     - Doppler estimate, two's complement, 32 Hz per LSB
   * - [24:20]
     - beam
     - beam number, 0 to 31
   * - [25]
     - channel
     - 0 for AIS 1 (161.975 MHz), 1 for AIS 2 (162.025 MHz)
   * - [63:26]
     - reserved
     - ignored

A soft value is three bits ``{h, m1, m0}``. ``h`` is the hard decision and
``m`` the reliability, 0 to 3. Its numeric value is
``v = (h ? +1 : -1) * (2m + 1)``, one of ±1, ±3, ±5 and ±7.

Frame store and tags
--------------------

Entry ``e`` (0 to 511) owns frame-store row ``e`` and tag ``e``. A row is 576
bits across strips 0 to 8, strip ``k`` holding row bits [64k+63:64k]. Row bits
[551:0] hold the soft field and bits [575:552] are written as 0. Strip ``k``
holds soft bytes ``8k`` to ``8k+7`` with byte ``8k`` in bits [7:0], and strip 8
holds soft bytes 64 to 68 in bits [39:0]. Tag SRAM 0 holds the even entries and
tag SRAM 1 the odd entries, at address ``e >> 1``.

The tag is built from the header and from the hard decisions ``d_j`` of the
first 38 data bits, where ``d_j`` is soft-field bit ``3j+2``. Tag bit
``37-j`` is ``d_j`` for ``j`` from 0 to 37. With the bits in on-air order,
each octet of the message is reversed in the tag, so the fields lie as below.
The frozen chip's match uses bits [37:0] only as a whole, through their
Hamming distance, which does not depend on this order. The ECO chip decodes
the type and repeat indicator from them (section Position-report rule (ECO)).

.. list-table:: Tag
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Source
   * - [37:36]
     - repeat indicator
     - LSB in bit 37 (``d_0``), MSB in bit 36 (``d_1``)
   * - [35:30]
     - message type
     - LSB in bit 35 (``d_2``), MSB in bit 30 (``d_7``)
   * - [29:6]
     - MMSI bits 29 to 6
     - message bits 9 to 32, each octet reversed (bit 29 is ``d_8``,
       message bit 16)
   * - [5:0]
     - MMSI bits 3 to 0 and message bits 39 and 40
     - message bits 35 to 40, reversed (bit 5 is ``d_32``, message bit 40).
       MMSI bits 5 and 4 (message bits 33 and 34) arrive as ``d_39`` and
       ``d_38`` and are not in the tag
   * - [49:38]
     - slot
     - header slot
   * - [57:50]
     - doppler
     - header doppler
   * - [62:58]
     - beam
     - header beam
   * - [63]
     - channel
     - header channel

The header fields of the output message are taken from the new burst's tag,
which the top level holds until the verdict, because the 26 header bits do not
fit the row's 24 spare bits.

Entry states
------------

Each entry has a 2-bit state in flops in the search unit: free (00), pending
(01) or decoded (10). The write pointer ``wp`` (9 bits, reset to 0) names the
next entry to be written.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - From
     - To
     - Event
   * - any
     - free
     - a start byte allocates entry ``wp``, or ``rst_n`` or ``core_reset``
       clears all entries
   * - free
     - pending
     - the tag write of entry ``wp``, which also advances ``wp`` by one
   * - pending
     - decoded
     - a decoded verdict of a job that holds the entry, or the new entry
       retired as a duplicate
   * - any
     - decoded
     - a decoded verdict for a job row that the ingress has allocated since
       the job was sent (seen only at ``wp``, which never matches)

A failed verdict changes no state. A decoded entry keeps its state until it is
allocated again.

Ingress
-------

On a start byte the ingress frees entry ``wp`` and begins a burst for it. It
collects the 8 header bytes, then packs each 8 soft bytes into a strip word and
sends strips 0 to 8 of row ``wp`` to the partition's write port. After the
ninth word, and once the search is idle, it writes the tag in one cycle (tag
SRAM write, entry ``wp`` pending, ``wp`` advanced) and the search for that
entry starts in the next cycle. A tag therefore always has a complete row.

A start byte that arrives before the 77th byte of a burst cuts that burst
short. The cut burst writes no tag, its entry stays free and the next burst
uses it. The ingress holds one complete burst while it waits for the search,
and pops no more bytes meanwhile. Bytes that arrive with no burst in progress
are discarded.

Search and match
----------------

A search for the new entry ``n`` makes 256 reads of both tag SRAMs. Read ``k``
(0 to 255) uses address ``(start + k) mod 256`` with
``start = ((n + 1) mod 512) >> 1``. Each read returns entries ``2a`` and
``2a + 1``, and the even entry is taken first. The scan thus visits the
entries in ring order from the oldest to the newest.

Entry ``c`` is a candidate only if it is not ``n``, not ``wp`` (which is
``n + 1``), not expired, and pending or decoded in the cycle of its compare.
``wp`` is excluded because the ingress frees it at the next start byte, and the
outcome must not depend on when that byte arrives. The thresholds below are
the copies of ``HAMMING_MAX``, ``SLOT_WINDOW``, ``DRIFT_RATE`` and
``DOPPLER_TOLERANCE`` that shadow registers load at the rising ``core_clk``
edge ending the tag-write cycle, the edge at which ``wp`` advances. A
register write that lands at an earlier edge is used by this search, and one
that lands at that edge or later by the next (interface specification,
section SPI, for the landing edge). For the new tag ``N`` and
the candidate's tag ``O`` the match terms are as follows, with slots taken as
unsigned and Doppler values as signed numbers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Definition
   * - ``hd``
     - ``popcount(N[37:0] ^ O[37:0])``
   * - ``ok_h``
     - ``hd <= hamming_max``
   * - ``ds``
     - ``d = |N.slot - O.slot|``, then ``ds = d`` if ``d <= 1125``, else
       ``|2250 - d|``
   * - ``ok_s``
     - ``ds <= slot_window``
   * - ``dd``
     - ``|N.doppler - O.doppler|``, 0 to 255
   * - ``ok_d``
     - ``256 * dd <= drift_rate * ds + 256 * doppler_tolerance``
   * - ``match``
     - ``ok_h & ok_s & ok_d``
   * - ``same_tx``
     - ``(N.slot == O.slot) & (N.channel == O.channel)``

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - State of ``c``
     - Condition
     - Effect
   * - decoded
     - ``match & same_tx``
     - duplicate flag set
   * - decoded
     - ``match & !same_tx``
     - ignored, because a decoded entry is never combined
   * - pending
     - ``match``
     - combine candidate

The verdict of the outstanding job can land while the next search runs, after
the scan has compared some of that job's rows as pending. Collection therefore
keeps the last seven combine candidates in scan order, which are the newest
seven, each marked when it is a row of the outstanding job. It also keeps a
sticky duplicate flag and a record of whether a row of the outstanding job
matched as pending with ``same_tx``. The job's rows stay in the job port flops
until the next job is sent, so the compare stage tests each entry against them.

Dispatch follows one cycle after collection ends. The burst is a duplicate if
the duplicate flag is set, or if the record is set and the outstanding job's
verdict decoded during the search. A duplicate's entry becomes decoded,
``DUPLICATES`` increments and no job is sent. Otherwise the candidates marked
as job rows are dropped when that verdict decoded during the search, and the
newest three of the rest form the job. A decoded job holds at most four of the
seven, so the job has the rows that a search which saw the verdict first would
give. A job is sent with ``job_row0 = n``, the kept candidates newest first in
``job_row1`` onward, and ``job_count`` equal to one plus the kept candidates.
The dispatcher sends a job only when no job is outstanding, its copy of
``job_ready`` is 1 and the output queue has a free entry, and the search stays
busy until it can. It also waits four cycles after a decoded verdict, while the
entry table writes that job's rows from the job port flops. After the job is
sent or the duplicate retired the search is idle.

Every search thus ends as if it had seen each earlier verdict first. A
duplicate retired before the verdict stays a duplicate, because a decoded
verdict only adds decoded entries. The re-check takes no stage of its own, so
the tag write to dispatch latency stays 263 cycles (unit testbench of ingress
and search, all cases).

When ``res_valid`` reaches the top level's input flop, a decoded verdict makes
every job row decoded, increments ``DECODED`` and pushes the message into the
output queue. A failed verdict increments ``FAILED`` and leaves the states
unchanged. ``LATENCY_MAX`` keeps the largest verdict latency.

Ageing
------

Slot numbers repeat every minute (2250 slots of 26.67 ms), so an entry older
than 60 s less the slot window could match a new burst whose slot lies in the
window of a different minute. Ageing stops an entry from matching before that
age.

A timer ends a period every ``AGE_PERIOD * 1024`` core cycles. At every period
end, the count of tags written is snapshotted into a ring of seven counters,
each saturating at 512, that count the tags written since their snapshot.
At a period end the expired count becomes ``512 - count`` of the snapshot
taken seven period ends earlier, if that snapshot exists and its count is
below 512, and 0 otherwise. Each tag write lowers the expired count by one,
down to 0. Entry ``c`` is expired when ``(c - wp) mod 512`` is below the
expired count, that is when it is among that many oldest entries in ring
order. ``AGE_PERIOD`` at 0 turns ageing off. A write to ``AGE_PERIOD``
restarts the timer and clears the snapshots.

An entry written just before a snapshot expires seven periods later, and one
written just after it expires at the next period end, so an entry stops
matching between seven and eight periods after its tag write. The default
period of 720,000 units is 737,280,000 core cycles, or 6.245 s, so entries
stop matching between 43.71 s and 49.96 s of age. The default slot window of
375 slots is 10 s, which sets the bound at 50 s. For other settings the
bound holds while ``8 * AGE_PERIOD * 1024 * 8.47 ns`` is at most
``60 s - SLOT_WINDOW * 26.67 ms``.

Entries written before a write to ``AGE_PERIOD`` do not expire until seven
new periods have ended, so the bound does not hold for them until then.

Frame engine
------------

A job reads its rows ``job_row0`` to ``job_row(count-1)``, one whole row a
cycle. The combiner has ``COMBINE_LANES`` lanes (184, or 92 with two cycles a
row).

Combining
   For each soft position ``i`` the sum starts at the value from
   ``job_row0`` and adds the value from each further row in job order. After
   every addition the sum is clamped to the range -15 to +15. The combined
   hard decision ``b_i`` is 1 when the sum is above 0, and the reliability
   ``r_i`` is the magnitude of the sum (0 to 15).

Least-reliable search
   The eight positions of all 184 with the smallest ``r_i`` are chosen,
   ordered by ``r_i`` and then by index, so ties go to the lower index. They
   are ranked ``p_0`` (least reliable) to ``p_7``.

CRC and syndrome
   The CRC is the HDLC frame check sequence (CRC-16-CCITT,
   ``x^16 + x^12 + x^5 + 1``) in reflected form. The register is preset to
   0xFFFF, and for each bit ``b`` the feedback ``f = reg[0] ^ b`` is taken,
   the register shifts right by one and is XORed with 0x8408 when ``f`` is 1.
   Run over ``b_0`` to ``b_183``, it leaves the good-FCS residue 0xF0B8 for a
   correct frame. The syndrome ``s`` is the final register XOR 0xF0B8, and
   the frame passes when ``s`` is 0. Column ``h_i`` is the change of ``s``
   caused by flipping bit ``i`` alone, which does not depend on the data.

Pattern test
   Pattern ``q`` (0 to 255) flips ``p_j`` for every set bit ``j`` of ``q``.
   It clears the syndrome when the XOR of ``h_{p_j}`` over its set bits
   equals ``s``. Its weight ``w(q)`` is the number of set bits.
   ``max_flip_weight`` is ``MAX_FLIP_WEIGHT`` as sampled when the job is
   accepted, with values above 8 taken as 8. Among the clearing patterns
   with ``w(q) <= max_flip_weight``, the pattern of least
   weight is accepted, and among those of equal weight the smallest ``q``. If
   none clears, the job is not decoded. Pattern 0 accepts a frame whose
   combined decisions already pass.

Result
   ``res_decoded`` tells whether a pattern was accepted, ``res_weight`` is
   its weight (0 when not decoded) and ``res_copies`` is ``job_count``.
   ``res_data[i]`` is data bit ``i`` after the accepted flips, or the combined
   hard decision when not decoded.

Output message
--------------

A message is a 232-bit word sent as 58 nibbles, nibble ``n`` being
``message[4n+3:4n]``. Bits [63:0] are the message header and bit ``64 + i``
is data bit ``i`` of ``res_data``. The output queue holds four whole messages.

.. list-table:: Message header
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [11:0]
     - slot of the new burst
   * - [19:12]
     - doppler of the new burst
   * - [24:20]
     - beam of the new burst
   * - [25]
     - channel of the new burst
   * - [28:26]
     - copies combined, 1 to 4
   * - [32:29]
     - flip weight, 0 to 8
   * - [41:33]
     - entry index of the new burst
   * - [63:42]
     - zero

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 22 18

   * - Group
     - Macro
     - Count
     - Size (um)
     - Use
   * - Frame store
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 9
     - 784.48 x 191.34
     - one strip each
   * - Tag store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - even and odd entries

Each macro stands behind a wrapper (``sram_frame``, ``sram_tag``) that holds
the bit mask high, the BIST inputs low and ``A_DLY`` high. A read returns its
data after the rising edge that samples the address, and the output holds the
word until the next read. All signal pins lie on one long edge on Metal2, and
the supply pins run vertically on Metal4.

.. list-table:: Timing figures of the macros' Liberty models
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slow corner
     - Fast corner
   * - Clock to output
     - 6.48 ns
     -
   * - Data input hold
     - 1.05 ns
     - 0.41 ns
   * - Address hold
     - 0.85 ns
     - 0.34 ns

Setup times of the inputs are negative. After the 5% derate, the 3% clock
uncertainty and flop setup, about 1.2 ns of the 8.47 ns period is left after
the clock-to-output time (estimate). Every SRAM output therefore drives a flop
beside its pin directly, at most 64 fF, and the 576-bit row is pipelined after
those flops. SRAM inputs are launched from falling-edge flops beside the pins,
which gives half a period of hold margin without delay cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``core_clk``
     - pad ``core_clk``
     - 8.47 ns, 50 ns in ``shift``
     - core logic, SRAMs, partition
   * - ``frame_clk``
     - pad ``frame_clk``
     - 10 ns
     - frame link capture, message link launch
   * - ``msg_clk``
     - output pad ``msg_clk``, forwarded ``frame_clk``
     - 10 ns
     - message link data at the FPGA
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 50 ns or longer
     - SPI shifter

The four clocks are asynchronous to each other except ``msg_clk``, which is
generated from ``frame_clk``. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. Inside the chip ``link_clk`` and ``spi_clk`` come from test
clock muxes (``clock_mux``) that select ``core_clk`` when ``test_mode`` is 1.

Data cross between clocks through two-flop synchronizers (``sync_cell``), the
16-entry input FIFO and the 4-entry output queue with Gray pointers, and a
request and acknowledge handshake with held data between ``spi_sclk`` and
``core_clk``. ``frame_ready`` is synchronized by the sender and ``msg_ready``
in the link domain.

There are two modes. In ``func`` ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, every flop is clocked from ``core_clk`` at 50 ns, the
reset synchronizers are bypassed, the clock gates are open and the domain
reset pulses are masked so that shifted control flops cannot reset logic.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - ``rst_n``
     - pad, asserts asynchronously
     - everything (link, core, partition, SPI, configuration, counters)
     - 20 ns low
   * - ``link_reset``
     - ``CONTROL[0]`` pulse
     - ``frame_rx``, input FIFO and output queue with their pointers on
       both sides, ``msg_tx``
     - fixed, 16 core cycles
   * - ``core_reset``
     - ``CONTROL[1]`` pulse
     - ingress, search, match, entry states (all free), ``wp`` to 0,
       dispatcher, ageing timer (restarted), snapshots and expired count,
       partition through ``core_rst_n``
     - fixed, 16 core cycles
   * - ``spi_cs_n`` high
     - pad
     - SPI shifter and bit counter
     - 50 ns

``core_reset`` leaves the FIFOs, the configuration and the counters alone, so
messages already queued are still sent. After either domain reset the ingress
discards bytes up to the next start byte, and because each output queue entry
holds a whole message, no reset can split one.

.. list-table:: Domain resets
   :header-rows: 1
   :widths: 20 40 40

   * - Reset net
     - Made from
     - Resets
   * - ``sys_rst_n``
     - ``rst_n`` through a synchronizer on ``core_clk``
     - configuration, counters, SPI core side, armed flag
   * - ``core_rst_n``
     - ``rst_n`` and not ``core_reset``, synchronized on ``core_clk``
     - ingress, search, partition
   * - ``link_core_rst_n``
     - ``rst_n`` and not ``link_reset``, synchronized on ``core_clk``
     - core side of both FIFOs
   * - ``link_rst_n``
     - ``rst_n`` and not ``link_reset``, synchronized on ``link_clk``
     - link side of both FIFOs, ``frame_rx`` capture, ``msg_tx``
   * - SPI reset
     - ``rst_n`` and not ``spi_cs_n`` and armed, or ``rst_n`` alone in
       ``shift``
     - SPI shifter and bit counter

Every reset asserts asynchronously and is released through a two-flop
synchronizer on its own clock, so no clock has to run while a reset is held
and ``rst_n`` takes effect without a clock edge. The 16-cycle pulses (135 ns)
hold both sides of each FIFO in reset together for more than ten link clock
cycles. The 50 ns high time of ``spi_cs_n`` covers its synchronizer and the
armed flag, which take at most four core cycles (34 ns). The partition releases ``core_rst_n`` through its
own synchronizer. ``frame_ready`` is 0 while the link or core logic is in
reset, and ``msg_valid`` is 0 while the link logic is in reset.

Levels
------

``frame_engine`` is a hardened partition that holds the nine frame-store strips
and all logic that touches the 576-bit row, so that the SRAM read path, the wide
bus and the wide trees close inside one block. Its interface is narrow and
registered on both sides and is specified in the interface specification,
section Partition interface. ``goslarite_chip`` holds the pad ring, the tag
SRAMs, every other unit and the partition as a macro. The match logic lies
at the top level beside the tag SRAMs, so the planned ECO leaves the
partition untouched.

Floorplan
---------

The core is an L around an empty notch in its north-east corner, about a fifth
of the core's bounding box, which holds no cells, straps or signal wires. Its
size follows from the cell estimate and the SRAMs. All figures below are
estimates until the first synthesis and placement, and the outline is set
again from them so that placed standard cells fill 52% of the L less the SRAMs
and their halos. The outline is fixed at RTL freeze.

.. list-table:: Core size (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Quantity
     - Area
   * - Standard cells, from 6,800 scan flops at 69 um\ :sup:`2` and 24,200
       other cells at 11 um\ :sup:`2`, plus 15% for the clock tree and repair
     - 0.85 mm\ :sup:`2`
   * - Area free for standard cells at 52% utilization
     - 1.63 mm\ :sup:`2`
   * - Eleven SRAMs
     - 1.54 mm\ :sup:`2`
   * - 10 um halos around the SRAMs
     - 0.22 mm\ :sup:`2`
   * - L-shaped core needed
     - 3.39 mm\ :sup:`2`
   * - Bounding box fitted to the regions, 2.2 x 1.97 mm
     - 4.33 mm\ :sup:`2`
   * - Notch, 1.33 x 0.65 mm
     - 0.86 mm\ :sup:`2`
   * - L-shaped core as fitted
     - 3.47 mm\ :sup:`2`

The fitted L was 0.08 mm\ :sup:`2` larger than needed, and the first routed
layouts placed at 50.3% rather than 52%. The outline was refitted from the
routed cell area of both levels (0.401 mm\ :sup:`2` at the top and 0.476
mm\ :sup:`2` in the partition), with the partition's outline and layout kept.

.. list-table:: Outline after the refit
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Size
   * - Die
     - 2880 x 2660 um
   * - Core bounding box, at (350.40, 351.54)
     - 2179.68 x 1950.48 um, 4.251 mm\ :sup:`2`
   * - Notch, north-east, 19.4% of the box
     - 1270.08 x 650.16 um, 0.826 mm\ :sup:`2`
   * - L-shaped core
     - 3.426 mm\ :sup:`2`
   * - SRAMs and halos (2 top, 9 partition)
     - 1.725 mm\ :sup:`2`
   * - Free for standard cells
     - 1.701 mm\ :sup:`2`
   * - Partition ``frame_engine``, at (568.32, 370.44)
     - 1941.6 x 1232.28 um
   * - Tag SRAMs, lower (MX) and upper (R0)
     - at (412.80, 1772.82) and (412.80, 2181.06)

The insets of the partition from the east and south core edges shrink from
40 to 20 um, which leaves two rows below its halo for the message link's
launch flops and about 40 routing tracks a layer beside it. The notch narrows
by 60 um, so the west leg is 910 um wide and each tag SRAM has a gap of about
50 um on both sides, and the channel between the partition and the lower tag
SRAM grows from 80 to 170 um. The first routed layout had 2,105 gcell edges
over the router's adjusted capacity in that channel and its gaps (tightest
131%), because the 168-bit result bus runs west along the channel from the
partition's north pins to the west band beside all traffic between the west
band and the match logic. Global route of the refitted outline leaves 33
edges over adjusted capacity in the whole core, 15 of them in that region,
each by one or two tracks, at the partition's north-west corner and the lower
SRAM's pin row. The gaps beside the lower SRAM and the west band's corner at
the partition are kept free of cells as routing corridors.

The routed figure is 51.56% (run chip-05). The utilization check holds it to
52% within 1 point. From global route to the routed layout the top's cells
grew by 0.17% (400,522 to 401,191 um\ :sup:`2`, 0.04 points), and the
global routes of seven trial outlines differed in cell area by 8,500
um\ :sup:`2` at most (0.5 points), so a figure outside the 1-point band shows a change of the outline
or the logic, not of the flow.

The partition's size follows from its strip stack. The strips stand in two
columns around a vertical spine, five on the east and four on the west, in
orientations R0 and MX so that their Metal4 supply pins stay vertical under
the Metal5 straps. Facing pairs share a horizontal channel of about 90 um that
holds the capture flops beside the outputs, the falling-edge flops beside the
inputs and the delivery flops, and every channel opens onto the spine.

.. list-table:: Strip stack (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Size
   * - East column, 5 strips of 191.34 um and 3 channels of 90 um
     - 1.22 mm tall
   * - West column, 4 strips and 2 channels
     - 0.95 mm tall
   * - Two columns of 784.48 um with halos and a spine of 0.33 mm
     - 1.95 mm wide
   * - Space above the west column
     - 0.8 x 0.28 mm

The spine holds the combiner lanes in row order, with the least-reliable search
and syndrome trees along it. The space above the west column holds the pattern
test, the result registers and the pin registers, so the partition's pins lie
on its west edge and the west end of its north edge, facing the units they
serve.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place
     - Contents
   * - ``frame_engine``
     - south leg, 1.95 x 1.22 mm, inset 20 um from the east and south core
       edges
     - strips, channels, spine
   * - West band
     - 0.2 mm wide, beside the partition
     - ``frame_rx`` beside the frame link pads, ``ingress``, ``out_queue``,
       ``msg_tx`` beside the message link pads
   * - West leg
     - above the partition, 0.91 mm wide
     - tag SRAMs facing each other across ``match``, search control and
       entry states, SPI registers, reset synchronizers, core clock root
   * - North band
     - between the partition and the notch, 49 um
     - SPI shifter beside the east pads, routing from the east pads to the
       west leg
   * - East and south gaps
     - the 20 um inset
     - routing from the east pads around the partition

The west leg holds the tag SRAMs (804 um with halos) with the two gaps, and the
west band has little slack at 52%. If the first placement cannot meet 52% in
this arrangement, the arrangement is changed before RTL freeze, for example by
moving the strips to the top level and hardening only the spine, and the
design review records why.

Pads are placed so that no signal crosses the notch. The frame link pads are in
the lower half of the west side, the message link pads in the west half of the
south side, the east signal pads below the notch and the scan pads over the
west leg as far as the pad pitch allows. Pads beside the notch carry supplies.
Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` for 10 pF, and
every pad has a 70 um bond pad. Leads follow the pad ring, 14 a side.

Power
-----

The core ring runs on TopMetal1 and TopMetal2 around the core's bounding box,
outside the notch, fed from the 16 core supply pads. The top-level grid has
horizontal straps on TopMetal2 and Metal5, vertical straps on TopMetal1 and
rails on Metal1, and none in the notch. The partition has its own grid on
Metal5 and TopMetal1 with its supply pins on TopMetal1, and the top level
joins it from TopMetal2 straps that cross it. Metal5 straps cross the Metal4
supply pins of every SRAM. Signals use Metal1 to Metal5 and TopMetal1 between
straps.

The static IR drop limit of 3% a rail is shared between the levels, whose drops
add. The top level is allowed 2.0% and the partition 1.0%. Current density on
every strap and via is held to the technology's DC limits.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbp``). The flops form four chains of
balanced length, about 1,700 flops each (estimate). Chain ``k`` starts at
``scan_in[k]``, passes a top-level segment and the partition's segment ``k``
and ends at ``scan_out[k]``, which is forced to 0 while ``test_mode`` is 0.
Flops are swapped after the floorplan and the chains are stitched by location
after the first global placement.

In ``shift`` the reset synchronizers are bypassed, the clock gates
(``clock_gate``) are opened by ``scan_en``, the link and SPI domains run on
``core_clk`` and the domain reset pulses are masked. A lockup latch, added when
the chains are stitched, separates falling-edge flops (SRAM inputs, message
link launch) from rising-edge flops within a chain. No chain ends on the first
stage of a synchronizer, and the SRAMs are outside the chains.

Sizing
------

The combiner width ``COMBINE_LANES`` is the sizing parameter, 184 (planned) or
92. It is set after the first synthesis to bring the total nearest 31,000
cells. If the design comes in under 31,000 cells at 184 lanes, the width stays
at 184 and the estimate is corrected. At 92 lanes a job takes four more
cycles.

The first synthesis (run synth-01) gave 35,034 standard cells at 184 lanes and
32,203 at 92, so ``COMBINE_LANES`` is 92.

.. list-table:: Cells at the first synthesis (run synth-01)
   :header-rows: 1

   * - Level
     - 184 lanes
     - 92 lanes
     - Estimate
   * - ``frame_engine``
     - 20,282
     - 17,451
     - 18,000
   * - ``goslarite_chip``, own cells
     - 14,752
     - 14,752
     - 12,500
   * - Total
     - 35,034
     - 32,203
     - 31,000

The top level's own cells exceed the estimate mainly in ``search``, where the
512 entry states with their read and write ports take about 5,600 cells.

ECO provisions
--------------

The planned ECO lets position reports combine only across beams within one
slot. It needs the message type, slot, beam and channel of both tags, which the
tag holds and the match stage registers. The match logic is placed as one group
between the tag SRAMs, with tied-off spare gates placed in that group after
global placement.

Position-report rule (ECO)
--------------------------

The ECO chip combines bursts across slots only for message types whose content
repeats between transmissions. A position report changes from one
transmission to the next, so its copies are combined only when they come from
different beams in one slot, where they are copies of one transmission. The
rule is enabled by ``POSITION_RULE[0]`` (interface specification, section SPI
register map), which is 1 after ``rst_n``. With the bit at 0 the ECO chip
matches as the frozen chip, which has no such register.

Message types
~~~~~~~~~~~~~

The message type is read from the tag in on-air order (section Frame store
and tags). Its MSB is tag bit 30 and its LSB tag bit 35, so the type is
``{tag[30], tag[31], tag[32], tag[33], tag[34], tag[35]}``, the data bits
``d_7`` down to ``d_2``. The repeat indicator is ``{tag[36], tag[37]}``, MSB
first. The values are those of Recommendation ITU-R M.1371, Technical
characteristics for an automatic identification system using time division
multiple access in the VHF maritime mobile frequency band, Annex 8 (AIS
messages), whose section 3 describes each message. A type is treated as a
position report when any of its content changes between one transmission of
it and the next: a position, a time stamp or UTC time, correction data, a
communication state (whose slot time-out and sub-message change from frame to
frame) or a retransmit flag. Only the types whose whole content repeats are
combined across slots.

.. list-table:: Message types under the rule
   :header-rows: 1
   :widths: 12 34 16 38

   * - Type
     - Message (Annex 8)
     - Treated as
     - Reason
   * - 1, 2, 3
     - Position report
     - position report
     - position, speed, course, time stamp and communication state change
       with every report
   * - 4, 11
     - Base station report, UTC and date response
     - position report
     - UTC date and time and communication state change with every report
   * - 5
     - Ship static and voyage related data
     - repeating
     - static and voyage data, sent unchanged until they are edited
   * - 6, 12
     - Binary addressed message, addressed safety related message
     - position report
     - the retransmit flag after the destination ID is 0 in the first
       transmission and 1 in every retry, which follows within seconds when
       no acknowledgement arrives, so a retry differs from its original in
       that bit and in the FCS
   * - 7, 13
     - Binary acknowledge, safety related acknowledge
     - repeating
     - identities and sequence numbers of the acknowledged messages only
   * - 8, 25
     - Binary broadcast message, single slot binary message
     - repeating
     - application data, fixed when the message is handed to the station
   * - 9
     - Standard SAR aircraft position report
     - position report
     - as types 1 to 3
   * - 10
     - UTC and date inquiry
     - repeating
     - destination identity only
   * - 14
     - Broadcast safety related message
     - repeating
     - fixed text
   * - 15, 16, 20, 22, 23
     - Interrogation, assigned mode command, data link management message,
       channel management, group assignment command
     - repeating
     - addresses, slot and channel parameters only
   * - 17
     - GNSS broadcast binary message
     - position report
     - correction data with a time value, new in every message
   * - 18, 19
     - Standard and extended Class B equipment position reports
     - position report
     - position, speed, course and time stamp change with every report
   * - 21
     - Aids-to-navigation report
     - position report
     - the time stamp, and the position of a floating aid, change with every
       report
   * - 24
     - Static data report
     - repeating
     - part A (name) and part B (ship type, call sign, dimensions), each
       sent unchanged
   * - 26
     - Multiple slot binary message with communications state
     - position report
     - communication state changes with every message
   * - 27
     - Position report for long range applications
     - position report
     - position, speed, course and status change with every report
   * - 0, 28 to 63
     - not defined
     - position report
     - no content is defined, so none is known to repeat, and such a value
       is most often a copy whose type bits were received wrong

A repeater station retransmits a message of any type in another slot with the
repeat indicator raised by one, so its copy differs from the original in that
field and in the FCS. The repeat-indicator condition of section Matching keeps
the two apart.

The chip's bursts are single-slot frames of 168 data bits and a 16-bit FCS,
the one-slot packet of Annex 2 of the Recommendation. Only a message of
exactly 168 data bits can pass the CRC as such a frame. A burst of any other
length is held and combined like any other, but never decoded or sent. Types
1 to 4, 9, 11, 18 and 22 and part B of type 24 have 168 bits, and types 6, 7,
8, 12, 13, 14, 17, 25 and 26 can have that length among others. Types 5, 19
and 21 need more than one slot, and types 10, 15, 16, 20, 23 and 27 and part
A of type 24 are always shorter. The rule classifies every burst by its type
field all the same. The testbench vectors use a 168-bit frame for every type
they send, with the type's first fields at the start, so that each can
decode. For type 5 this is a static message that repeats, and the rule
combines it across slots as every repeating type.

The tag cannot tell two messages of one repeating type from one station
apart. Part A and part B of type 24 differ only in the part number, message
bits 39 and 40, which are tag bits 4 and 5, so the two parts of one ship are
one bit apart and match within the slot window, as do two different binary
broadcasts of one station. The rule of release 1.0 leaves these pairs as on
the frozen chip. The combined frame of two different messages normally fails
the CRC, and both entries then stay pending for their own later copies. The
Chase search tries up to 256 flip patterns against a 16-bit syndrome, though,
so a small share of such sums clears the CRC and leaves the chip as a message
made of both parts. Release 1.1 keeps the two parts apart (section Type 24
parts rule (release 1.1)).

Matching
~~~~~~~~

With ``POSITION_RULE[0]`` at 1 the match term of section Search and match
becomes ``match = ok_h & ok_s & ok_d & ok_p & ok_r``, with the terms below and
``same_tx`` as defined there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Definition
   * - ``pos``
     - the type of ``N`` or the type of ``O`` is a position report in the
       table above
   * - ``same_slot``
     - ``N.slot == O.slot``
   * - ``other_beam``
     - ``N.beam != O.beam``
   * - ``ok_p``
     - ``!pos | (same_tx & other_beam)``
   * - ``ok_r``
     - ``same_slot | (N[37:36] == O[37:36])``

A pair in which either type is a position report thus matches only within one
slot, that is with equal slot numbers, on the same channel and from different
beams. It must still meet ``hamming_max`` and ``doppler_tolerance``, since the
drift term adds nothing at a slot distance of 0. A pair of two repeating types
matches as on the frozen chip, except that a pair from different slots also
needs equal repeat indicators. The conditions follow from how the payload
receives a transmission:

Slot
   The slot numbers must be equal. A transmission occupies one slot, and
   every beam that receives it reports that slot's number in its header.

Channel
   The channels must be equal. A station sends each transmission on one
   channel, so all its copies carry the same channel bit, and a burst on the
   other channel in the same slot is another transmission, usually from
   another station. This is also the channel condition of ``same_tx``, so a
   matching position-report pair is always ``same_tx``.

Beam
   The beams must differ. One beam's demodulator delivers at most one copy
   of a transmission for each slot and channel, so two bursts from one beam
   in one slot are two transmissions. Review finding R5 gives such a pair,
   two ships whose identities are one bit apart, in one beam and slot on
   channels A and B. The channel and the beam conditions each keep them
   apart.

Repeat indicator
   Across slots the repeat indicators must be equal. A repeater's copy of a
   message carries a higher repeat indicator than the original, so it is not
   summed with it, while copies of the repeated transmission from several
   beams of its own slot still combine. Within one slot every copy is of one
   transmission, so the condition does not apply there. A copy whose repeat
   indicator was received wrong is therefore still combined within its slot
   but kept apart from the message's copies in other slots.

Corrupted type bits
~~~~~~~~~~~~~~~~~~~

The type of an uncorrected burst is a hard decision and may be wrong. A match
lets up to ``hamming_max`` of the 38 tag bits [37:0] differ (3 after reset, up
to 63), type bits included, so two matching tags can carry different types.
Either one copy's type bits were received wrong, or the bursts are different
messages of one ship (types 1 and 5 are one bit apart, 1 and 3 one bit, 18 and
24 two bits). The rule therefore applies when either type is a position
report.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Type of ``N``
     - Type of ``O``
     - Pair matched
   * - position report
     - any
     - under the rule
   * - repeating
     - position report
     - under the rule
   * - repeating
     - repeating
     - as on the frozen chip, with equal repeat indicators across slots

A position-report copy whose type reads wrong is thus still kept apart from
other slots whenever its partner's type reads right. A rule that needed both
types to be position reports would combine a report with the ship's next
report whenever either copy's type read as a repeating type. The cost falls on
a copy of a repeating message whose type reads as a position report. It is
combined only with other beams of its own slot, while the message's other
copies still combine with each other across slots.

The residual case is a position-report copy whose type reads as a repeating
type. It is combined across slots with any copy that reads as that type within
``hamming_max``, and that includes its own ship's real message of that type,
which takes one wrong type bit in the report only. For example, a type 1
report that reads 5 in one beam is summed with the ship's type 5 message from
an earlier slot and with the report's copy from another beam, and the job
fails where the two report copies alone would decode. The pairs of a position
type and a repeating type one bit apart are 1/5, 2/10, 3/7, 4/5, 4/20, 6/7,
6/14, 6/22, 9/8, 9/13, 9/25, 11/10, 11/15, 12/8, 12/13, 12/14, 17/16, 17/25,
18/16, 18/22, 19/23, 21/5, 21/20, 21/23, 26/10, 26/24 and 27/25. No cheap
rule removes this case, because both tags read the same type. Two copies of
one position report, or two reports of one ship, are combined across slots
only when both read as repeating types, which needs at least one wrong type
bit in each within the ``hamming_max`` budget. That pair behaves as on the
frozen chip, and the combined frame of two different reports normally fails
the CRC.

Entries, duplicates and ageing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule keeps no state. It decides every compare from the two tags and the
shadowed enable, so entry states, collection, dispatch and its re-check are as
specified above, and a write to ``POSITION_RULE`` changes no entry state. An
entry that no longer matches under the rule stays pending, for example a
position report whose copies from the other beams have all arrived, or one
written while the enable was 0. It still matches later bursts of its own slot
and channel from other beams, and stops matching once it expires or its entry
is allocated again.

The rule clears ``match`` before every use of it, so the duplicate flag, the
combine candidates and the record of the outstanding job's rows all see the
same match. A burst in the slot, beam and channel of a decoded position
report never matches that entry, since their beams are equal. It is retired
as a duplicate when it matches another decoded entry with ``same_tx``, which
for a position report means a decoded copy from another beam of that slot and
channel within ``hamming_max`` of its tag. The decoded report's own copies
from other beams are such entries whenever they were decoded or retired, so
a second transmission in the report's beam whose identity lies within
``hamming_max`` of the report's is then retired and never sent. Otherwise it
gets a job of its own, where the frozen chip retires it as a duplicate of the
report. The same holds when the decoded verdict lands during the search,
because the record counts only a job row that matched under the rule. Keeping
every such transmission would need a veto by any match with a same-beam entry
of the slot and channel, which is new collection state, and the ECO does not
add it.

Ageing is unchanged. A position-report pair needs equal slot numbers, so it
can match across whole minutes (2250 slots) only while the older entry has not
expired. With the default ``AGE_PERIOD`` an entry stops matching at most
49.96 s after its tag write, before its slot comes round again, as long as
``AGE_PERIOD`` is not written. A write to ``AGE_PERIOD`` restarts the timer and
clears the snapshots (section Ageing), so entries written before it keep
matching until seven new periods have ended. For up to 50 s after such a
write, a report one minute after an earlier one in the same slot, the usual
pattern of a ship that keeps its slot, can match the earlier entry. If that
entry is decoded, the report is retired as its duplicate and not sent. With
``AGE_PERIOD`` at 0 such pairs always match, as slot distances alias on the
frozen chip.

Enable
~~~~~~

``POSITION_RULE[0]`` is loaded into a shadow register with the thresholds, at
the edge that ends the tag-write cycle (section Search and match), so a write
lands in that search or the next as for the thresholds. The interface
specification gives the landing edge after SCLK edge 39 and the window around
the shadow load in which the outcome is free (section Contention). The bit is
configuration, so only ``rst_n`` resets it.

The rule has an enable rather than being always on for two reasons. With the
bit at 0 the ECO chip matches as the frozen chip, so the frozen chip's
testbench vectors apply to the ECO chip after one register write. The
payload can also return to the frozen chip's matching in flight, for example
if the demodulators' beam numbers prove unreliable. The bit costs two flops
and a few gates.

Implementation
~~~~~~~~~~~~~~

The rule is added to each match lane at the first stage, from the ``new_tag``
flops and the lane's capture flops, beside ``same_b``. No stage is added and
``hit`` keeps its cycle. In each lane, with ``N`` the new tag and ``O`` the
captured old tag:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Boolean expression
   * - ``t5`` .. ``t0`` of a tag ``T``
     - ``T[30]``, ``T[31]``, ``T[32]``, ``T[33]``, ``T[34]``, ``T[35]`` (type
       MSB to LSB)
   * - ``repeating(T)``
     - ``!t5 & (t2 & t0 & !t4 | t4 & !t3 & t2 & t1 | !t4 & t3 & t1 & !t0 |
       t4 & t3 & !t2 & !t1 | !t4 & t3 & !t2 & !t0 | t4 & !t3 & !t1 & !t0)``,
       true exactly for types 5, 7, 8, 10, 13, 14, 15, 16, 20, 22, 23, 24 and
       25
   * - ``pos``
     - ``!repeating(N) | !repeating(O)``
   * - ``same_slot``
     - ``N[49:38] == O[49:38]``, the slot compare that feeds ``same_b``
   * - ``same_channel``
     - ``N[63] == O[63]``
   * - ``other_beam``
     - ``N[62:58] != O[62:58]``
   * - ``repeat_differs``
     - ``(N[37] ^ O[37]) | (N[36] ^ O[36])``
   * - ``blocked_b`` (flop)
     - ``position_rule & (pos & !(same_slot & same_channel & other_beam) |
       !same_slot & repeat_differs)``
   * - ``hamming_ok_c`` (flop)
     - ``(distance_b <= hamming_max) & !blocked_b``, so ``hit`` is 0 and
       ``same_tx`` is unchanged

The lane's ``hit`` for the pair is thus the frozen lane's ``hit``
(``hit_frozen``) gated as follows::

    hit = hit_frozen
          & !(position_rule
              & ((!repeating(N) | !repeating(O))
                   & !(N[49:38] == O[49:38] & N[63] == O[63] & N[62:58] != O[62:58])
                 | N[49:38] != O[49:38] & N[37:36] != O[37:36]))

.. list-table:: Signals of the change
   :header-rows: 1
   :widths: 30 34 36

   * - Signal
     - Source
     - Use
   * - ``new_tag[37:30]``, ``new_tag[62:58]``
     - ``new_tag`` flops of ``search``, held for the search
     - type decode, repeat indicator and beam of the new tag, the type
       decode shared by both lanes
   * - ``old_tag[37:30]``, ``old_tag[62:58]``
     - the lane's capture flop (``even_capture`` or ``odd_capture``)
     - type decode, repeat indicator and beam compare in each lane
   * - slot compare and channel compare
     - ``match``, the inputs of ``same_b``
     - ``same_slot`` and ``same_channel``
   * - ``position_rule``
     - new shadow flop in ``search``, loaded with the thresholds
     - enable, from ``POSITION_RULE[0]`` in ``spi_regs``
   * - ``blocked_b``
     - new flop in ``match`` beside ``same_b``
     - clears ``hamming_ok_c``

.. list-table:: Cells of the change (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cells
   * - Type decode of the old tag, 6 inputs, each lane
     - 10
   * - Beam compare, 5 bits, each lane
     - 7
   * - Repeat-indicator compare gated by the slot inequality, each lane
     - 4
   * - ``blocked_b`` with its gating and the clear of ``hamming_ok_c``, each
       lane
     - 6
   * - Type decode of the new tag with the enable, shared
     - 11
   * - ``POSITION_RULE[0]`` with its write enable and read-back, shadow flop
     - 10
   * - Total
     - about 75

The total is 0.4% of the 20,244 standard cells of the routed top level (run
chip-04), against the limit of 3% (607 cells). The four new flops are scan
flops and join a top-level chain segment. The lanes' logic goes into the match
group between the tag SRAMs, where the spare gates are placed.

Verification
~~~~~~~~~~~~

The reference model takes the rule behind its ECO switch, which is off by
default, so the frozen chip's vectors are unchanged. The ECO chip's vectors in
``tests/cases/eco`` (generated by ``model/generate_eco_cases.py``) are built
from frames in on-air order. They cover each case of this section with the old
copy in both match lanes, every value of the type field on the new and on the
old tag, repeaters' copies and repeat indicators read wrong, retries of types
6 and 12, and the frozen chip's scenarios with the rule on. The model's
self-tests check the on-air decode of every type and repeat indicator, and
that these vectors fail with the rule replaced by a wrong one: no slot,
channel, beam or repeat-indicator condition, the repeat indicator compared
within a slot too, both types or one tag's type only, the type read from tag
bits [37:32] or from [35:30] without reversal, types 6 and 12 as repeating, or
any one type value in the other class. The model without the rule gives the
expected results of only two of the thirteen scenarios (ageing and
frozen_entries). An earlier set of them, built in message order for a decode
from tag bits [37:32], was played on the frozen chip's RTL, where five
scenarios passed and eight failed, as they must on a chip without the rule.
The ECO chip's testbench plays the vectors on the RTL with the rule and on its
netlists in sign-off (release 1.0).

Type 24 parts rule (release 1.1)
--------------------------------

Release 1.1 is the ECO chip of release 1.0 with one more condition in its
match, made by a metal-only change (section Implementation below). It keeps
part A and part B of a type 24 static data report apart: two bursts that are
not copies of one transmission, of which either tag's type reads 24, are
combined only when they read the same part. All that this section does not
change is as in section Position-report rule (ECO).

Rule
~~~~

With ``POSITION_RULE[0]`` at 1, a pair in which either tag's type reads 24
matches only when tag bit 5 is equal in both tags, unless the pair has the
same slot and channel and different beams. With the terms of section
Matching::

    is24(T)  = type of T is 24, that is !T[30] & T[31] & T[32] & !T[33] & !T[34] & !T[35]
    ok_a     = (same_tx & other_beam) | !(is24(N) | is24(O)) | (N[5] == O[5])
    match    = ok_h & ok_s & ok_d & ok_p & ok_r & ok_a

The part number is message bits 39 and 40, MSB first, with 0 for part A and 1
for part B (Recommendation ITU-R M.1371, Annex 8, message 24). Message bit 40,
the part number's LSB, arrives as ``d_32`` and is tag bit 5; message bit 39,
its MSB, is tag bit 4 (section Frame store and tags). Part A and part B of one
ship thus differ in tag bit 5 alone. With the bit at 0 the condition is off
and the chip matches as the frozen chip, as release 1.0's does.

Part B has 168 data bits and can decode. Part A has 160 and never passes the
CRC as the chip's 168-bit frame (section Message types), so on the air the rule
keeps part A's copies out of part B's jobs, where they would spoil the sum or,
rarely, make a message of both parts. The testbench vectors use a 168-bit
frame for part A too, as they do for every type, so that both parts decode.

The rule reads the tags as received. A copy whose tag bit 5 was received wrong
reads as the other part, and is combined with that part's copies like any
copy of it (section Residual cases below).

Settled cases
~~~~~~~~~~~~~

Only the part number's LSB is compared
   Part A and part B differ in message bit 40 alone; their MSB is 0 in both,
   and the values 2 and 3 are not used. A copy that reads 2 or 3 therefore has
   its MSB received wrong, or both bits, which is less likely. Compared on the
   LSB, a copy that reads 2 pairs with the part A copies (part number 0) and
   one that reads 3 with the part B copies (1), so the sum corrects the wrong
   bit, and such a copy is kept apart from the other part unless its LSB was
   received wrong as well. A compare of both bits would keep such a copy
   apart from every copy of its own part, and would let 2 and 3 pair only
   with themselves.

Either type reads 24, not both
   A copy of part B whose type reads 25 (one wrong type bit, tag bit 35) is a
   repeating type, so under a both-24 condition it would still be summed with
   the ship's part A from another slot, the pair that the rule is for, at a
   Hamming distance of 2 (type bit and part bit). With either type reading
   24 the part bits are compared, and such a copy stays with its own part.
   The condition never separates two copies of one message unless tag bit 5
   itself was received wrong in one of them: in a copy of part A or part B
   whose type reads wrong, tag bit 5 is still its part bit, and a message of
   another repeating type that reads 24 carries the same data bit at tag bit
   5 in all its copies. A pair of a true type 24 and a true message of another
   repeating type (for example 25 or 8, one type bit away) is two different
   messages, which the condition keeps apart whenever their bit 5 differs.

Type 26
   Type 26 is a position report, so a pair of a type 24 copy and a copy that
   reads 26 (one wrong type bit, tag bit 34) already matches only within one
   slot on one channel from another beam (section Matching), where the new
   condition does not apply. Such a copy of part A or part B is summed with
   its own transmission's copies of that slot only.

Copies of one transmission
   The condition does not apply to a pair with the same slot and channel and
   different beams, the term with which ``ok_p`` admits the copies of one
   transmission. A station sends one transmission in a slot, so part A and
   part B of one ship never share a slot, and such a pair is most often two
   copies of one transmission; a copy whose part bit was received wrong is
   still summed with them. Every other pair, across slots, on the other
   channel of the slot, or from the same beam, is two transmissions, and the
   condition applies. Two stations' type 24 reports in one slot and channel
   from different beams, with identities so close that the tags lie within
   ``hamming_max``, stay as on release 1.0.

``POSITION_RULE[0]``
   The condition follows the enable, because the change may add no
   flip-flop, and so no enable of its own. With the bit at 0 the chip keeps
   matching as the frozen chip, as the testbench and the payload's fallback
   require (section Enable). A payload that sets the bit to 0 gives up both
   rules together.

Duplicates
   The rule clears ``match`` before every use, as the position-report rule
   does. A burst is retired as a duplicate only by a decoded entry with
   ``same_tx``. A pair with ``same_tx`` and different beams is exempt, and one
   with ``same_tx`` from the same beam is two transmissions, which the
   condition keeps apart when either reads 24 and the parts differ. So a type
   24 burst is not retired as a duplicate of a decoded entry that reads the
   other part from its own slot, channel and beam, which is another station's
   transmission, where release 1.0 can retire it. A type 24 burst is still
   retired when it matches, with ``same_tx`` and from another beam, a decoded
   entry that reads the other part, since such a pair is exempt as one
   transmission; so a part B in the beam of a decoded part A is retired when
   a copy of that part A from another beam of the slot and channel was
   decoded or retired, as for position reports (section Entries, duplicates
   and ageing of the position-report rule). The record of the outstanding
   job's rows counts only rows that matched under both rules.

Ageing
   Unchanged. The two parts match on release 1.0 only when they fall within
   ``SLOT_WINDOW`` slots of each other while neither entry has expired. The
   condition decides the pair from the tags alone and keeps no state. As for
   position reports, slot numbers alias across whole minutes: with
   ``AGE_PERIOD`` at 0, or until seven periods have ended after a write to
   ``AGE_PERIOD`` (section Ageing), part A and the ship's part B sent in the
   same slot a minute later, on the same channel and in different beams, are
   exempt as one transmission and are summed.

``HAMMING_MAX`` write while a search runs
   The threshold is loaded into its shadow register with the others at the
   shadow load (section Search and match), so a search that is running keeps
   its threshold, and a write lands in that search or the next as in release
   1.0. The new condition does not read ``hamming_max``: a pair that the
   threshold lets through is still kept apart when either type reads 24 and
   tag bit 5 differs, whatever the threshold.

Residual cases
   A pair of copies of two different messages in which neither type reads 24
   is matched as on release 1.0. A copy of part A whose tag bit 5 reads wrong
   (part number 1 or 3) is summed with part B's copies, and one of part B
   whose bit 5 reads wrong with part A's, within ``hamming_max``; the sum then
   fails the CRC in most cases. The alias of the section Ageing above is the
   other residual case.

Implementation
~~~~~~~~~~~~~~

Release 1.1 is a metal-only change of release 1.0's ECO chip: no standard
cell, pad or macro is added, removed, moved or resized, and no flip-flop can
be added. The condition is built from the spare gates that the position ECO
left in the match group (inverters, two-input NAND, NOR and XOR gates and
two-input multiplexers) and from nets that the chip already has. Each spare
that is used leaves its tie cell in place, with the tie's output net left
without loads. The condition joins each lane's ``blocked_b`` flop:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Boolean expression
   * - ``is24(N)``
     - from the ``new_tag`` flops of ``search``, shared by both lanes
   * - ``is24(O)``
     - from the lane's capture flops, in each lane
   * - ``parts_differ``
     - ``(is24(N) | is24(O)) & (N[5] ^ O[5])``
   * - ``blocked_b`` (flop)
     - ``position_rule & (pos & !(same_slot & same_channel & other_beam) |
       !same_slot & repeat_differs | !(same_slot & same_channel &
       other_beam) & parts_differ)``

so the lane's ``hit`` is release 1.0's ``hit`` gated by
``!(position_rule & !(same_tx & other_beam) & parts_differ)``. The change adds
no stage, and ``hit`` keeps its cycle. The RTL change is a patch of
``match.sv`` and ``search.sv`` applied after the position ECO's patches; the
mapping onto the spares, with the spares used and their places, is recorded
in the run that made it.

Verification
~~~~~~~~~~~~

The reference model takes the rule behind its own switch, on top of the ECO
switch, and generates the release 1.1 chip's vectors into
``tests/cases/eco_parts``. They hold the old copy in both match lanes, and
the copy that reads 24 on the new and on the old side. They cover part A and
part B of one ship in different slots, each decoded from its own copies and
never summed with the other part; two copies of part A across slots, summed;
part A and part B in one slot from different beams on one channel (exempt),
and in one slot on the other channel or from the same beam (kept apart);
copies whose type reads 25 or 26 and copies whose part number reads 2 or 3;
the alias of section Ageing; and position reports and other types with
``POSITION_RULE[0]`` at 1 and at 0. The model's self-tests show that the
vectors fail with the rule replaced by a wrong one: a both-24 condition, one
side's type only, tag bit 4 or both part bits compared, the condition applied
to the copies of one transmission too, and the condition not following
``POSITION_RULE[0]``. In each match lane, a decode of the old or the new
type that reads 24 as 25, 26 or another type, or takes part number 2 or 3
for 1, changes the outcome of at least two bursts of the vectors, which a
self-test counts. Release 1.0's vectors keep their expected results on
the release 1.1 chip where the model gives the same outcome, and are
generated again for it where it does not.

Release 2.0 base-layer revision
-------------------------------

Release 2.0 is a new tape-out with every mask new. Its function is that of
release 1.1: the frozen RTL with the position ECO's and the type 24 parts
rule's patches, as release 1.1's build applies them, synthesized anew with the
flow's ordinary settings. The die, the pads and their sides and leads, the
locked limits and the partition ``frame_engine`` (its own build, views and
sign-off) stay as they are. What changes is what no metal-only change could
reach: the pad ring, the channel under the lower tag SRAM and the grid's via
stacks. Releases 1.0 and 1.1 keep building from the same checkout; the
revision's settings are kept apart from theirs, so that their layouts come out
byte for byte as before. ``flow/goslarite_chip_rev2/floorplan.py`` derives the
outline from the frozen top's and writes these settings.

Pad ring
~~~~~~~~

The kit's rule deck recommends at least 25 um from a bond pad's opening to the
seal ring (Pad.dR) and at least 11.2 um from an opening to Activ inside the
chip (Pad.d1R). In release 1.0 each opening stands 10.735 um from the seal
ring's inner edge (Activ, 36.4 um from the die edge) and 8.14 um from the
Activ that its I/O cell draws 6.0 um inside its outer edge, since the opening
is inset 2.135 um in the 70 um bond pad and the bond pad abuts the cell
(section Pad ring room for the next base-layer revision in the integration
notes).

.. list-table:: Pad ring, from the die edge inward (um)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Edge
     - Release 1.0
     - Release 2.0
     - Rule
   * - Bond pad, outer edge
     - 45
     - 60
     -
   * - Opening to seal ring
     - 10.735
     - 25.735
     - 25 (Pad.dR)
   * - Bond pad's 70 um pad to I/O cell (gap, filled by exit metal)
     - 0
     - 4
     -
   * - Opening to its I/O cell's Activ
     - 8.14
     - 12.14
     - 11.2 (Pad.d1R)
   * - I/O cell, outer and inner edge
     - 115, 295
     - 134, 314
     -
   * - Gap from the I/O cells to the core box
     - 55
     - 36
     -

The bond pad moves 15 um inward, which is 14.265 um needed and 0.735 um of
margin, and stands 4 um off its I/O cell, which is 3.06 um needed and 0.94 um
of margin. The I/O cells, corner cells and I/O fillers move 19 um inward. A
bond pad cannot overlap its cell instead: the cell's rails fill Metal3 to
TopMetal2 from 7 um inward, and an opening over the cell would have devices
and TopVia2 under it. Each bond pad is therefore a cell of the revision's
own, ``bondpad_70x74``, which ``flow/goslarite_chip_rev2/bond_pad_cell.py``
makes at build time from the kit's: the kit's 70 um bond pad with 4 um of
exit metal across its whole width on each of Metal2 to TopMetal2, 1 um into
the bond pad. The cell abuts its I/O cell, whose pad pin is a strip 3 um deep
along its outer edge on the same layers, so the pad net joins as the kit's
bond pad joined it in release 1.0, and the chip's port stays drawn over the
bond pad, on TopMetal1 for a signal and TopMetal2 for a supply. The exit metal
is a solid stack like the bond pad's own, for the supply pads' currents
(section Power). The kit's rule Pad.fR asks metal that leaves a bond pad to
run at least 7.0 um before it widens or meets a cell: the 4 um of exit metal
and the cell's 3 um pin strip give exactly 7.0 um, so this rule, and not
Pad.d1R, sets the 4 um, with no margin (review finding R42).

The first layouts drew the join instead as wiring of the pad net across a
4 um gap, which three checks refused (review finding R52): Metal2 allows no
wire wider than 30 um, and a full join merges with the bond pad's 70 um; the
extraction found a signal pad's join reaching no pin unless it reached the
bond pad on TopMetal2; and on TopMetal2 it is signal wiring above
TopMetal1, which the specification's layers exclude. Inside a pad cell the
exit metal is the pad's own, as the kit's bond pad's TopMetal2 is.

The die stays 2880 x 2660 um and the seal ring is the kit's, so the 19 um come
from the gap between the I/O cells and the core box, which shrinks from 55 to
36 um. The core ring (two 10 um rings 5 um apart, 4 um off the core, 29 um
in all) stays, and the room between the I/O cells and the core ring shrinks
by 19 um on every side (run ring-01, ``make pad-ring-room`` and ``make
rev2-pad-ring-room``):

.. list-table:: Room between the I/O cells and the core ring (um)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Release
     - North
     - East
     - South
     - West
   * - 1.0
     - 33.98
     - 25.92
     - 27.54
     - 26.40
   * - 2.0
     - 14.98
     - 6.92
     - 8.54
     - 7.40

The room differs between the sides because the core box is on the site and
row grid and the die on 10 um. The least, 6.92 um on the east side, is several
times the kit's spacing between the ring and the I/O cells' own rails on
TopMetal1 (1.64 um; the rails end 2 um inside the cells) and TopMetal2
(2.0 um), and the ring's joins to the pad rails cross it on TopMetal2. The
west side's room carried up to 28 wires side by side beside the frame link
pads in release 1.0. Its 7.40 um holds 15 tracks at the 0.48 um pitch on
Metal2 and about 19 on Metal4, and the gaps of 4 um beside the inner ring
and 5 um between the two rings add about 8 and 10 tracks a layer; the ring itself, on TopMetal1 and TopMetal2,
leaves Metal2 to Metal5 under it free but for the rails' via stacks to it.
The router may also take these wires into the core (review finding R39).

The pads keep their sides, their order and the leads, and stand evenly between
the corner cells as before, so the pitch falls from 163.6 to 160.9 um on the
north and south sides and from 147.9 to 145.1 um on the east and west sides,
and the gap between two pads from about 84 to 81 um and from 68 to 65 um,
filled by I/O fillers as before. Each bond pad moves up to 18 um along its
side toward the side's middle and 15 um inward, so each bond wire ends about
15 um further in. The bonding plan with the new coordinates is in the
integration notes, section Release 2.0 pads and bonding.

Core, partition and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core box (2179.68 x 1950.48 um at (350.40, 351.54)), the notch
(1270.08 x 650.16 um) and the partition's place ((568.32, 370.44), R0) stay
as in release 1.0, because the pad ring's 19 um come from the gap to the core
and nothing in the derivation below needs them changed. A third outline that
moved the partition onto the router's grid was tried and did worse (section
Channel and tag SRAMs). The free L is therefore the same 1.701 mm2, and the
utilization of the L less the SRAMs, their halos and the notch stays at the
specification's 52 % within one point; the routed figure is in the release's
run record.

Channel and tag SRAMs
~~~~~~~~~~~~~~~~~~~~~

The congestion map of run chip-06 (the frozen top, 40 gcell edges over the
router's adjusted capacity after its whole route, 66 after the repairs'
incremental route) and a first global route of the moved pad ring on
release 1.1's netlist with release 1.0's core arrangement (outline 1: 57 and
48 edges) show four causes, all on the traffic between the west leg and the
west band:

1. The west band's top beside the partition's write port (x 440 to 568 um,
   y 1,260 to 1,600 um) overflows vertically by one to three tracks. The 232
   bits of the message word run down the band from the channel to the output
   queue in the band's lower half, the ingress writes 79 pins on the
   partition's west edge there, and the band's top also holds the west leg's
   overflow: in outline 1, 23,000 um2 of the search's entry table. In the
   columns under each pair of TopMetal1 straps the capacity falls from about
   19 tracks to 5, since the rails' via stacks to the straps are drawn the
   strap's full 4 um wide (ten cuts) at every rail, 3.78 um apart, and block
   Metal2 to Metal5 under the whole strap.
2. The channel's mouth at the partition's north-west corner (x 554 to
   568 um, y 1,598 to 1,634 um), where the 168 bits of the result and the
   message word turn from the channel into the band.
3. The lower tag SRAM's pin edge lies 5.2 um inside a row of the router's
   7.2 um grid (y 1,886.4 um), so that grid cell is mostly SRAM and carries
   three tracks where its pins need more.
4. The north band's mouth at the notch's inner corner (x 1,253 to 1,260 um),
   where the SPI register file's read and handshake buses to the SPI shifter
   beside the east pads, the east pads' nets and the partition's north pins
   that lie under the notch all pass through the 49 um band into the leg.

Release 2.0 (outline 2) changes:

* The rails' via stacks to the TopMetal1 straps are two cuts wide, which frees
  all but about two tracks a layer under each strap. The top's rails carry
  about 18.6 mA (the workload's power less the pads' and the partition's)
  through about 5,950 stacks, 3.1 uA a stack; a two-cut stack is about
  42 Ohm by the technology's via resistances, which adds 0.13 mV on average
  and 0.66 mV (0.055 %) at five times the average, against the top's 2.0 %
  budget (review finding R45). The sign-off's IR drop holds it.
* The channel is at least 200 um tall, and the lower tag SRAM's pin edge lies
  0.3 to 1.5 um above a line of the router's grid: the SRAM stands at
  (412.80, 1825.74), MX, which makes the channel 223.0 um (170.1 um in
  release 1.0) and its pin edge 0.52 um above the line at y = 1,944.0 um. The
  space between the SRAMs' halos, which holds the match group at 45 %
  density, falls from 269.5 to 216.5 um.
* The west band's top, above the frame link group, is no longer part of the
  west leg's region, so the west leg's cells stay in the leg and the channel,
  and the band's top carries the traffic that passes it. The link domain's
  clock mux and reset synchronizers (``u_clock_reset.u_link_*``) then join
  the frame link group in the band, beside the link logic that they release:
  confined to the leg, the link reset reached the message link's
  falling-edge flops 1.25 ns after their half-cycle recovery limit in the
  first layout.
* The flow routes the whole repaired netlist globally once more after the
  repairs, whose incremental route left 34 edges on an early layout of this
  outline where a whole route of the same netlist left 5; the detailed router
  takes the whole route's guides. On the release's layout the two leave 15
  and 13 edges, and on outline 3 27 and 88, so the whole route is not a gain
  in every layout.

Two further changes were tried at global route and left out, since each made
the north band's mouth worse: the SPI shifter at the band's west end or in
the channel beside the register file (the buses then crowd the mouth from the
other side, or cross the lower SRAM), and a cell-free corridor at the mouth
(setup at global route fell by 0.48 ns, and the mouth overflowed on eight
edges). Outline 3 adds to outline 2 the partition's west edge on a line of
the router's grid and its north edge 0.54 um above one, a row lower
(568.80, 366.66): the north band's mouth narrows to 2 edges, but nets
between the match group and the channel cross the lower SRAM on TopMetal1,
two to a column where its capacity is one track, on 78 edges of its whole
route. The figures of all three outlines are in run rev2-01.

The target is no gcell edge over capacity anywhere in the core. Outline 2
leaves 13 edges in the release's layout (run rev2-01), each over by one
track: 6 in the channel's grid rows just above the partition's north pins,
4 at the north band's mouth, 2 over the lower tag SRAM and 1 in the west
band, against 40 in release 1.0 (run chip-06). It is the release's outline,
and the figure stands as an open item with its cause.

Clock tree
~~~~~~~~~~

The tree stage is the frozen top's, which balances each clock gate, each
inverter of falling-edge flops, each test clock mux and each scan lockup latch
to the mean of the top's plain registers by tapping its clock from a net of
the tree's path above it. On the first layouts of release 2.0 that left the
chains' lockup latches, which sign-off holds as port registers to 0.5 ns of
the mean, up to 0.59 ns early and one latch's clock edge at 171.56 ps against
the 150 ps slew limit: a latch stands where its chain's stitching put it,
often far from any net of its path, and the tap buffer at that net's driver
drove a wire of up to 1.4 mm. For release 2.0 the stage also lets a branch
that its own path cannot bring within 0.1 ns of the mean take any net of the
same tree whose driver stands within 300 um of it and has room for one more
load, then moves each latch that is still off the mean beside the buffer that
taps its clock, and brings a latch that is then early to the mean with
``sg13g2_buf_1`` cells in front of it, one at a time, each kept only if the
latch stays within the bar. A latch that is still late stays as it is; the
tree stage's log gives each latch's distance from the mean. The latches' scan
data wires grow instead, which shift at the test clock's pace. The frozen
top's tree stage is unchanged, since these steps run only where the flow
asks for them.

Power
~~~~~

The grid is the frozen top's (section Power), with the rails' via stacks to
the TopMetal1 straps two cuts wide. The core ring joins the pad ring's rails
on TopMetal2 beside every pad, as before; these joins are 19 um shorter. The
sign-off's IR-drop analysis is fed, as for the frozen top, at one point for
each core supply pad of the west and east sides, where the TopMetal2 join
nearest the pad meets the ring; ``flow/goslarite_chip_rev2/power_sources.py``
finds these points in the revision's grid, and the sign-off target refuses a
configuration whose points differ from the layout's. The budget stays 2.0 %
at the top and 1.0 % in the partition, of the specification's 3 %.

Spare gates
~~~~~~~~~~~

Release 1.1 used 27 of the frozen top's 80 spare gates, all in the match
group. Release 2.0 synthesizes that logic, so its spares are all free, and it
places spares in four groups, each gate's inputs tied low and kept from
optimization: 16 each of ``sg13g2_inv_2``, ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_xor2_1`` and ``sg13g2_mux2_2`` in the match group
(the match lanes, as release 1.0), 8 of each in the west leg (search control,
entry states, dispatcher and SPI registers), and 4 of each in the frame link
group (frame receiver and ingress) and in the message link group (output
queue and transmitter): 160 gates with 160 tie cells. A spare is named
``spare_GROUP_CELL_N`` (``spare_CELL_N`` in the match group, as before). No
spare flop is placed, since a flop kept from optimization stops the clock
tree builder.

130 MHz grade (release 3.0)
---------------------------

Release 3.0 is a faster grade of release 2.0: the core clock at 130 MHz
(7.69 ns, setup uncertainty 0.2307 ns, 3 %, hold 50 ps) with every other
target of this specification unchanged, the links, SPI, shift at 50 ns, port
budgets, die, IR split, layers, cell ceilings and the bench goals among them.
Its function is release 1.1's as release 2.0 builds it, with a third
synchronizer stage on the four crossings into ``core_clk`` (section
Synchronizer MTBF at 130 MHz), and its floorplan is release 2.0's: die, pad ring and bond pad cell, core box, notch, partition
outline and place, lower tag SRAM and channel, two-cut rail vias and spares.
Both constraint files take the functional core period from ``CORE_PERIOD``
(8.47 ns when it is unset, and the constraints they then give are those of
releases 1.0 to 2.0, mode for mode); the grade's configurations set it to
7.69. The partition and the top build in folders of their own
(``build/frame_engine_130mhz``, ``build/goslarite_chip_130mhz``) by the
``grade-fe-*`` and ``grade-*`` targets, which run the partition's and release
2.0's stages there, so that releases 1.0, 1.1 and 2.0 build as before from
the same checkout.

Starting point
~~~~~~~~~~~~~~

Release 2.0's routed layouts timed at 7.69 ns (run grade-01) miss in one
class only: the frame-store row path, from a strip's SRAM data output to its
capture flop, by 0.152 ns at the slow corner in ``func`` (12 endpoints in
strips 1 and 6, 0.878 ns in all). Every other class meets in both modes at
the slow and the fast corner; the top's own worst edge-triggered core path,
in search and match, has +0.144 ns, and its timing view of the partition
misses the period by the partition's row path (0.136 ns). Hold meets
(+0.043 ns flat, fast corner).

Frame-store row path
~~~~~~~~~~~~~~~~~~~~

The SRAM's Liberty gives 6.42 to 6.73 ns from clock to data output at the
slow corner over its whole table of clock slew and load, and sign-off's 5 %
late derate makes that 6.74 to 7.06 ns. At the row paths' clock slews, about
0.1 ns, and loads of a few fF it is about 6.45 ns, 6.78 ns derated: 88 % of
the period, before the wire, the capture flop's setup and the uncertainty. The budget of the worst row path, in ns at
the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Release 2.0 layout (grade-01)
     - Grade layout (grade-02)
   * - SRAM clock to output, derated
     - 6.788
     - 6.775
   * - output pin to capture flop: repair buffer and wire
     - 0.368 (``sg13g2_buf_1`` into 58.6 fF)
     - 0.116 (``sg13g2_buf_1`` into 5.1 fF)
   * - capture flop setup (``sg13g2_sdfrbpq_1``), slew at D
     - 0.430 (0.375 ns slew)
     - 0.316 (0.047 ns slew)
   * - setup uncertainty
     - 0.231
     - 0.231
   * - launch clock (late) less capture clock (early) less common-path credit
     - 0.024
     - 0.029
   * - slack
     - -0.152
     - +0.224

The wire was the cause. In release 2.0 the placer left some capture flops
well away from their pins (strip 6's bit 10 150 um west and 60 um south of
its pin; the rows along the pin edge also hold the tie cells of the macro's
unused inputs and the strip's write path), so the SRAM drove a repair buffer
and the buffer a long wire, whose slow edge also raised the flop's setup by
0.11 ns. The grade places each
strip's capture flops before global placement (``capture_place.tcl`` in the
partition's flow, asked for by the grade alone): the flop of bit ``i``
stands under its data pin in the first (even ``i``) or second (odd ``i``)
row beyond the macro's 10 um halo, since the pins are 11.2 um apart and the
flop is 16.8 um wide; the placer treats them as fixed and the later stages
as placed cells. The longer wire moves to the capture flops' outputs, whose
paths into the combiner meet with 0.60 ns on the grade's layout (run
grade-03).

The path is timed at the corner's 1.08 V. The standard cells' delay grows
about 1.5 % for each 1 % of supply lost, so static IR drop at the strips
costs the path about 0.1 ns for each 1 % of drop. The grade's worst rail
drops 0.595 % across both levels (run grade-03), which leaves the path about
+0.16 ns by that estimate; no timing at the dropped supply was run.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The insertion delay of the partition's tree at the slow corner is 1.99 to
2.26 ns in the grade (2.32 to 2.58 ns in release 2.0), and the top's tree,
which delays the partition's clock pin to its boundary registers, reaches
about 6.1 ns at its latest register (6.7 ns in release 2.0). The derates act
only where launch and capture clocks part: the row path's clocks share the
partition's tree down to a leaf-level buffer (0.126 ns of common-path credit
at the slow corner), so the depth above that point costs it nothing, and a
path that crosses the partition's boundary is held by the port budgets,
counted from the mean arrival. The clock plan is therefore release 2.0's: the
tree stages, the top's balancing to the partition's insertion and its lockup
latch steps are unchanged, and the flat clock report keeps the 0.5 ns spread
aim: on the grade's layout every ``core_clk`` register of both levels lies
within 0.480 ns of the mean (0.020 ns inside the aim; release 2.0: 0.459 ns),
and the partition's alone within 0.151 ns (run grade-03). The partition's
insertion is what the tree builder gives on the grade's placement, and why
it is 0.3 ns lower than in release 2.0 was not analysed. No useful skew is added: the row path meets with 0.224 ns without it.
The existing rule that a strip's capture gate is clocked at least 0.05 ns
after its macro stays; it gives the row path time and costs the SRAM's
inputs nothing, and hold on the row path is no concern, since the SRAM's
clock to output is 2.35 ns at the fast corner.

Top layout and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is built by release 2.0's stages, synthesized at 7.69 ns, on the
grade's partition and its views, with one difference at global route.
Release 2.0 routes the repaired netlist whole a second time, which there left
13 gcell edges over the router's adjusted capacity against 15 from the
incremental route. On the grade's netlist the whole route left 78, 71 of them
on TopMetal1: four columns where two nets share the single TopMetal1 track
between two straps for about 120 um, north of the partition. The incremental
route of the repairs, which keeps the first route's spread of TopMetal1,
left 10, each over by one track: 8 in the channel above the partition's north
pins and 2 in the west band beside it. The grade keeps the incremental route.
On the final netlist, with the third synchronizer stages, it leaves 11, each
over by one track: 8 in the channel, 2 on TopMetal1 along the lower tag
SRAM's south edge and 1 beside its north-west corner (run grade-03).

Other path classes
~~~~~~~~~~~~~~~~~~

The least-reliable search, the pattern test's XOR trees, the combiner's sums,
the search and match logic, the synchronizers and port registers, and scan
(``shift`` at 50 ns) meet at 7.69 ns on release 2.0's layouts already, with
their worst slacks in run grade-01; none is changed at its cause. The
``scripts/path_classes.tcl`` report gives each class's worst setup and hold
slack, flat across both levels, in both modes at the slow and the fast
corner.

Synchronizer MTBF at 130 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between clocks ends in a flop synchronizer (``sync_cell`` for
data, ``reset_sync`` for reset release) whose stages are ``sg13g2_sdfrbpq_1``
(the second stage of ``u_clock_reset.u_link_reset_sync`` is
``sg13g2_sdfrbpq_2``). Only the first stage can go metastable, so one pair of
regeneration constants, that of ``sg13g2_sdfrbpq_1``, serves every crossing.
The partition's ``u_reset_sync`` takes ``core_rst_n``, which already changes
on ``core_clk``, and is not a crossing. ``core_reset`` and ``link_reset``
come from ``core_clk`` flops, so their release into the ``core_clk`` reset
synchronizers is timed as recovery and cannot go metastable.

Each crossing's MTBF is::

   MTBF = exp(t_m / tau_m + (t_r - t_m) / tau_s) / (T_w * f_clk * f_data)
   t_m  = min(t_r, T / 2 - t_cq)

with ``f_clk`` and ``T`` the capturing clock, ``f_data`` the changes a second
of all the crossing's bits, ``t_r`` the resolution time and ``t_cq`` the first
stage's clock to output. A metastable master latch regenerates with ``tau_m``
while the clock is high; from the falling edge the slave holds the unresolved
level and regenerates with its own, longer ``tau_s``. Giving the master only
the time up to the falling edge errs on the safe side.

* ``t_r`` is the setup slack of the path from the first to the second stage
  (the period less the first stage's clock to output, the wire, the second
  stage's setup and the setup uncertainty, with the 5 % derates and the clock
  skew), worst bit, from the sign-off timing at the slow corner; with a third
  stage it is the sum of the worst slacks into the second and the third.
* ``T_w`` is the setup plus the hold time of the first stage's D pin
  (recovery plus removal of RESET_B for a reset release) in the slow Liberty,
  at the data and clock slews seen there, for the wider edge: 0.107 to
  0.109 ns (0.036 to 0.037 ns for resets). Liberty holds no metastability
  figures. Its setup and hold are characterized at some push-out of the
  clock to output, so the window at none may be wider, by about 1.3 times
  for a push-out of 0.035 ns; this is not included.
* ``tau_m`` and ``tau_s`` are measured with ngspice on the kit's transistor
  netlist of ``sg13g2_sdfrbpq_1`` (``mos_ss``, 1.08 V, 125 C): each latch loop
  is held closed by a constant clock, released from a voltage near its
  metastable point found by bisection, and its time to resolve is fitted
  against the logarithm of the offset. The netlist alone gives 0.1093 and
  0.1305 ns; with 1 fF on each loop node as an allowance for the cell's own
  wiring, which the netlist leaves out, 0.1256 and 0.1542 ns, which are used.
  The FO1 delay of ``sg13g2_inv_1`` in the same Liberty is 0.040 ns, a third
  of these: both loops are minimum devices in stacks, near threshold at the
  metastable point at 1.08 V and 125 C, so a constant estimated from gate
  delays would overstate the MTBF by many orders of magnitude.
* Data rates are upper bounds from this specification and the RTL: the input
  FIFO takes a byte every second ``frame_clk`` cycle at most (5.0e7 pointer
  changes a second); the output queue moves one entry a message (1.7e6); the
  SPI request toggles once a transfer and ``spi_cs_n`` changes twice
  (2.2e6 and 4.4e6 at 20 MHz SCLK); ``msg_ready`` has no specified rate and is
  taken to change once a ``frame_clk`` cycle; ``rst_n`` is taken to be
  released once a second.

The requirements give no mission life. The aim is an MTBF of 1e6 years for
the whole chip, far beyond the life of any payload, so that a fleet of
payloads has a negligible chance of one failure. With two stages everywhere,
as in release 2.0, the chip has 1.4e10 years at 118 MHz but 3.1e7 years at
130 MHz on the grade's layout, set by the input FIFO's write pointer; both
constants may grow by only 8 % before the aim is reached, and the constants
grow as the supply at the flops falls. Measured at lower supplies, they give
the chip 2.2e6 years with both rails at release 2.0's worst IR drop (0.64 %,
1.066 V) and 7.1e4 years with one rail at the specification's 3 % (1.048 V),
below the aim. The grade therefore gives the four crossings into
``core_clk``, the input FIFO's write pointer, the output queue's read
pointer, ``spi_cs_n`` and the SPI request, a third stage (RTL patch
``eco/grade-130mhz/50_sync_stages_rtl.patch``), which adds one core period of
resolution time to each. It costs 10 flops and one core cycle before the core
sees each of these signals, none of which lies on the verdict latency or on
the search that sets the burst rate (section Interface timing of the grade).
The crossings into ``frame_clk`` keep two stages: their 10 ns period leaves
about 9 ns of resolution time.

MTBF in years at the slow corner, 1.08 V, from ``python3 scripts/mtbf.py
--check-timing`` on the grade's sign-off timing (run grade-03) and release
2.0's (run rev2-02); a crossing's figure counts all its bits:

.. list-table::
   :header-rows: 1
   :widths: 34 6 16 10 9 9 16

   * - Crossing
     - Bits
     - Clocks
     - Data rate (1/s)
     - t_r at 130 MHz (ns)
     - 130 MHz
     - 118 MHz (two stages)
   * - Input FIFO write pointer (three stages)
     - 5
     - ``frame_clk`` into ``core_clk``
     - 5.0e7
     - 13.40
     - 4.2e26
     - 1.6e10
   * - Input FIFO read pointer
     - 5
     - ``core_clk`` into ``frame_clk``
     - 5.0e7
     - 8.94
     - 8.3e14
     - 9.1e14
   * - Output queue write pointer
     - 3
     - ``core_clk`` into ``frame_clk``
     - 1.7e6
     - 8.97
     - 2.9e16
     - 3.2e16
   * - Output queue read pointer (three stages)
     - 3
     - ``frame_clk`` into ``core_clk``
     - 1.7e6
     - 13.40
     - 1.2e28
     - 6.1e11
   * - ``msg_ready``
     - 1
     - pad into ``frame_clk``
     - 1.0e8
     - 8.99
     - 5.6e14
     - 5.9e14
   * - Core reset state for ``frame_ready``
     - 1
     - ``core_clk`` into ``frame_clk``
     - 9.8e5
     - 8.77
     - 1.2e16
     - 2.1e16
   * - SPI request toggle (three stages)
     - 1
     - ``spi_sclk`` into ``core_clk``
     - 2.2e6
     - 13.43
     - 1.1e28
     - 4.2e11
   * - ``spi_cs_n`` (three stages)
     - 1
     - pad into ``core_clk``
     - 4.4e6
     - 13.47
     - 7.8e27
     - 2.4e11
   * - SPI acknowledge toggle
     - 1
     - ``core_clk`` into ``spi_sclk``
     - 2.2e6
     - 47.78
     - 1.6e139
     - 1.8e139
   * - Release of ``link_reset``
     - 1
     - ``core_clk`` into ``frame_clk``
     - 4.9e5
     - 9.00
     - 3.6e17
     - 2.9e17
   * - Release of ``rst_n`` (four reset synchronizers)
     - 4
     - pad into ``core_clk`` and ``frame_clk``
     - 4
     - 6.67
     - 1.0e15
     - 1.5e16
   * - Chip
     -
     -
     -
     -
     - 2.4e14
     - 1.4e10

With the third stages the chip's figure at 130 MHz is 2.4e14 years, set by
the crossings into ``frame_clk``; both constants may grow by 43 % before the
aim is reached. With the constants measured at lower supplies it is 7.9e12
years at 1.066 V, 8.4e10 years at 1.048 V and 3.2e7 years with both rails at
3 % (1.015 V), against 2.0e4 years for release 2.0's two stages at 118 MHz
there.

The figures above hold at 125 C, where the constants were measured first.
At the slow corner, 1.08 V and -40 C the loops' devices sit nearer threshold
at the metastable point, and the constants are 0.2757 and 0.3779 ns from the
netlist alone and 0.3159 and 0.4512 ns with the allowance, 2.5 to 2.9 times
those at 125 C (``python3 scripts/mtbf.py --measure-tau --supply 1.08
--temperature -40``). With them, and the resolution times and windows of
125 C, the chip's MTBF is 6.7e-4 years at 130 MHz and 2.5e-5 years for
release 2.0 at 118 MHz (``python3 scripts/mtbf.py --tau 0.3159 0.4512``),
far below the aim. The crossings into ``frame_clk``, with their two stages
and about 9 ns of resolution time, and ``msg_ready`` at its assumed rate
set it; about 17 to 18 ns of resolution time would meet the aim there. That
is a fourth stage on the crossings into ``core_clk`` and a third on those
into ``frame_clk``, but a third stage on ``msg_ready`` would break the
interface's promise that the FPGA accepts at most 4 nibbles after lowering
it. The aim is therefore not met at the cold slow corner, for the grade and
by the same model for releases 1.0 to 2.0. This is open (review finding
G1). Run grade-04 found no flop or latch of the kit with faster loops, and
every set of stage counts that meets the aim at -40 C changes the
interface: ``msg_ready``'s promise becomes 5 nibbles, or stays 4 only with a
limit of 4.3 ns on the board's round trip, and SPI writes land later. Four
stages on the crossings into ``frame_clk`` and on ``msg_ready``, five on those
into ``core_clk`` (four on ``spi_cs_n``, whose armed flag must be set within
the 50 ns that ``spi_cs_n`` stays high) and four in the ``rst_n`` reset
synchronizers give 3.8e8 years at -40 C; the choice belongs to the payload's
systems.

Measured: resolution times, clock to output and slews (static timing of the
routed layouts with extracted parasitics), the windows (Liberty tables at
those slews) and the regeneration constants (ngspice on the kit's netlist,
``python3 scripts/mtbf.py --measure-tau --supply V --temperature T``, about
2 minutes on 4 threads at each point). Estimated: the 1 fF allowance for the cell's own
wiring, the split of ``t_r`` between master and slave with unit gain at the
falling edge, the 50 % duty cycle of the clocks and the data rates. Local
variation and ageing of the loop devices are not included, and the first
stages' clock to output and slews are taken from release 2.0's layout, whose
synchronizers have the same cells. ``scripts/mtbf.py`` fails on a missing
cell, table, figure or timing file, on a resolution time that the sign-off
timing does not give, and on a chip below the aim.

Interface timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third stages change four timings at the ports by one core cycle, each
within its protocol:

* An SPI write lands at the fourth rising ``core_clk`` edge after SCLK edge
  39, or at the fifth when the first comes too soon to sample the request:
  more than 3 and at most 5 core cycles after edge 39 (23.1 to 38.5 ns at
  7.69 ns, against 16.9 to 33.9 ns for 2 to 4 cycles at 8.47 ns). The
  windows of the interface specification's Contention outcomes that count
  from the landing move with it: a configuration write whose edge 39 comes
  more than 5 core cycles before the tag write's shadow load is used by that
  search, and one less than 4 before it, or later, takes effect at the next;
  a ``CONTROL`` write lands at most five core cycles after its edge 39 and
  its pulse ends 16 core cycles later, at most 161.5 ns after that edge.
* The armed flag is set within five core cycles of the reset's release
  (38.5 ns), within the 50 ns that ``spi_cs_n`` must stay high.
* The core sees a frame-link byte one core cycle later; ``frame_ready``,
  which the link side computes from the read pointer, is unchanged.
* The core sees a freed output queue entry one core cycle later.

A read's data, launched from SCLK edge 15, is served from the request's
landing well within the read turnaround of 8 SCLK periods. The locked
testbench passes at 7.69 ns with the grade's RTL (run grade-03).

Cycle budgets
~~~~~~~~~~~~~

The grade's only RTL change, the third synchronizer stages, lies off the
pipeline of section Pipeline and budgets, which stands in cycles: the bench
measures a latency of 315 of 320 cycles and 263 cycles a burst of the 288
allowed at 8.47 ns; at 7.69 ns it measures 315 and 264 with release 2.0's
RTL (run grade-02), where bursts reach the core in another phase of the
unchanged link clock, and 315 and 263 with the grade's (run grade-03). In
time the faster core shortens both (latency 2.42 us). The frame link is unchanged at
100 MHz, so a burst of 154 nibbles now takes 200 core cycles to arrive
(182 at 118 MHz), still below the 263 that the search takes, and the input
FIFO drains faster than it fills. The message link sends a message in
0.58 us, 75 core cycles. The bench runs at 7.69 ns with the link clock at
10 ns, the ratio of the grade.

Power, IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, by 10.1 % from 118 to 130 MHz; release
2.0's 44.33 mW on the workload would become about 48.8 mW, the static IR drop
at the top (0.592 % on VSS in release 2.0) about 0.65 %, within the top's
2.0 % and the partition's 1.0 % of the specification's 3 %, and the worst
current density (30.7 % of the limit at the top) about 34 %. The grid is
release 2.0's. The grade measures 47.01 mW at the top and 8.80 mW in the
partition, a static drop of 0.570 % at the top and 0.031 % in the
partition, 0.595 % on the worst rail across both levels, and a worst current
density of 38.7 % of the limit, on a Metal1 rail in the west leg (runs
grade-02 and grade-03).

Release 4.0
-----------

Release 4.0 is the 130 MHz grade's chip with more synchronizer stages, so
that the chip's synchronizer MTBF meets the 1e6-year aim at the slow corner,
1.08 V, at -40 C as well as at 125 C (review finding G1). Its function,
register map, floorplan, pad ring, bond pads and partition are release 3.0's;
its one RTL change is the patch ``eco/release-4.0/60_sync_stages_rtl.patch``,
applied after the grade's to the same copy of the RTL. The interface keeps
every promise of release 3.0 but one: the FPGA must accept up to 5 further
nibbles after it lowers ``msg_ready``, where release 3.0 promised 4. The
windows that the added stages move are listed below and in the interface
specification, section Release 4.0.

Every crossing lies at the top. The partition's only synchronizer,
``u_reset_sync``, takes ``core_rst_n`` from the top's core reset
synchronizer, whose last stage changes on ``core_clk`` (through the test
bypass mux), so its release is timed as recovery on ``core_clk`` and cannot
go metastable; the partition's other inputs come from ``core_clk`` flops of
the top or from static configuration. The partition is therefore release
3.0's ``frame_engine_130mhz`` as built and signed off, views and all.

Synchronizer stages
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 13 13 14

   * - Crossing
     - Clocks
     - Release 3.0
     - Release 4.0
     - Added flops
   * - Input FIFO write pointer (``u_frame_rx.g_write_pointer_sync``, 5 bits)
     - ``frame_clk`` into ``core_clk``
     - 3
     - 4
     - 5
   * - Output queue read pointer (``u_out_queue.g_read_pointer_sync``, 3 bits)
     - ``frame_clk`` into ``core_clk``
     - 3
     - 4
     - 3
   * - SPI request toggle (``u_spi_regs.u_request_sync``)
     - ``spi_sclk`` into ``core_clk``
     - 3
     - 4
     - 1
   * - ``spi_cs_n`` (``u_spi_regs.u_cs_sync``)
     - pad into ``core_clk``
     - 3
     - 4
     - 1
   * - Input FIFO read pointer (``u_frame_rx.g_read_pointer_sync``, 5 bits)
     - ``core_clk`` into ``frame_clk``
     - 2
     - 4
     - 10
   * - ``msg_ready`` (``u_msg_tx.u_ready_sync``)
     - pad into ``frame_clk``
     - 2
     - 4
     - 2
   * - Output queue write pointer (``u_out_queue.g_write_pointer_sync``,
       3 bits)
     - ``core_clk`` into ``frame_clk``
     - 2
     - 3
     - 3
   * - Core reset state for ``frame_ready`` (``u_frame_rx.u_core_running_sync``)
     - ``core_clk`` into ``frame_clk``
     - 2
     - 3
     - 1
   * - Reset synchronizers of ``rst_n``, ``core_reset`` and ``link_reset``
       (``u_clock_reset``, four)
     - pad and ``core_clk`` into ``core_clk`` and ``frame_clk``
     - 2
     - 3
     - 4
   * - SPI acknowledge toggle (``u_spi_regs.u_spi_shifter.u_acknowledge_sync``)
     - ``core_clk`` into ``spi_sclk``
     - 2
     - 2
     - 0

``sync_cell`` takes 2, 3 or 4 stages (parameter ``STAGES``) and
``reset_sync`` 2 or 3; the added stages are ``g_third.stage3`` (three
stages) or ``g_fourth.stage3`` and ``g_fourth.stage4`` (four). The release
adds 30 flops. The SPI acknowledge keeps two stages: SCLK's 50 ns period
gives it 47.8 ns of resolution time.

Synchronizer MTBF at 125 C and -40 C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model is that of section Synchronizer MTBF at 130 MHz, with three
changes:

* At -40 C the regeneration constants are those measured there, 0.3159 and
  0.4512 ns with the 1 fF allowance (``mos_ss``, 1.08 V), against 0.1256 and
  0.1542 ns at 125 C.
* The kit has no slow Liberty at -40 C, so each resolution time there is
  derived from the 125 C one: the part of the stages' time that the paths
  use, ``n T - t_r`` for ``n`` periods between the first and the last stage,
  grows by the cold-to-hot ratio ``r`` of cell delay, and
  ``t_r(-40 C) = n T - r (n T - t_r(125 C))``. ``r`` is the largest of three
  ratios measured with ngspice at ``mos_ss`` and 1.08 V: the first stage's
  clock to output, its setup time and the delay of a chain of the kit's
  inverters; a ratio below 1 earns no credit.
* The window ``T_w`` is 1.3 times Liberty's setup plus hold at both
  temperatures (review finding G19), since Liberty characterizes them at a
  push-out of the clock to output.

As before, only the time between the first and the last stage counts: the
slack after the last stage, and the later stages' own master half cycles,
earn nothing. The resolution times at 125 C are the setup slacks of the
stage-to-stage paths in the sign-off timing of release 4.0's layout.

MTBF in years at the slow corner, 1.08 V, from ``python3 scripts/mtbf.py
--check-timing`` (``make check-mtbf``) on release 4.0's sign-off timing (run
ring-01); a crossing's figure counts all its bits. ``spi_cs_n`` is taken at
two changes in each 50 ns of high time, since a select may be cut before its
first edge and no shortest low time is specified, and the release of
``rst_n`` into the chip-select synchronizer, which ``rst_n`` clears, is a
crossing of its own (review finding H2).

.. list-table::
   :header-rows: 1
   :widths: 24 5 6 15 9 8 8 7 7 7 7

   * - Crossing
     - Bits
     - Stages
     - Clocks
     - Data rate (1/s)
     - t_r at 125 C (ns)
     - t_r at -40 C (ns)
     - 130 MHz, 125 C
     - 130 MHz, -40 C
     - 118 MHz, 125 C
     - 118 MHz, -40 C
   * - Input FIFO write pointer
     - 5
     - 4
     - ``frame_clk`` into ``core_clk``
     - 5.0e7
     - 20.06
     - 19.82
     - 1.8e45
     - 9.9e6
     - 8.7e51
     - 2.4e9
   * - Input FIFO read pointer
     - 5
     - 4
     - ``core_clk`` into ``frame_clk``
     - 5.0e7
     - 26.86
     - 26.61
     - 1.8e65
     - 1.3e14
     - 1.8e65
     - 1.3e14
   * - Output queue write pointer
     - 3
     - 3
     - ``core_clk`` into ``frame_clk``
     - 1.7e6
     - 17.90
     - 17.73
     - 3.2e41
     - 1.1e7
     - 3.2e41
     - 1.1e7
   * - Output queue read pointer
     - 3
     - 4
     - ``frame_clk`` into ``core_clk``
     - 1.7e6
     - 20.21
     - 19.98
     - 1.4e47
     - 4.3e8
     - 7.0e53
     - 1.0e11
   * - ``msg_ready``
     - 1
     - 4
     - pad into ``frame_clk``
     - 1.0e8
     - 27.00
     - 26.76
     - 2.4e65
     - 9.6e13
     - 2.4e65
     - 9.6e13
   * - Core reset state for ``frame_ready``
     - 1
     - 3
     - ``core_clk`` into ``frame_clk``
     - 9.8e5
     - 17.95
     - 17.78
     - 6.7e41
     - 2.0e7
     - 6.7e41
     - 2.0e7
   * - SPI request toggle
     - 1
     - 4
     - ``spi_sclk`` into ``core_clk``
     - 2.2e6
     - 20.23
     - 20.01
     - 1.3e47
     - 3.5e8
     - 6.2e53
     - 8.3e10
   * - ``spi_cs_n``
     - 1
     - 4
     - pad into ``core_clk``
     - 4.0e7
     - 20.22
     - 19.99
     - 6.7e45
     - 1.9e7
     - 3.2e52
     - 4.5e9
   * - Release of ``rst_n`` into the chip-select synchronizer
     - 1
     - 4
     - pad into ``core_clk``
     - 1
     - 20.22
     - 19.99
     - 7.7e53
     - 2.2e15
     - 3.7e60
     - 5.3e17
   * - SPI acknowledge toggle
     - 1
     - 2
     - ``core_clk`` into ``spi_sclk``
     - 2.2e6
     - 47.78
     - 47.61
     - 1.2e139
     - 4.5e44
     - 1.2e139
     - 4.5e44
   * - Release of ``link_reset``
     - 1
     - 3
     - ``core_clk`` into ``frame_clk``
     - 4.9e5
     - 17.92
     - 17.75
     - 3.7e42
     - 1.2e8
     - 3.7e42
     - 1.2e8
   * - Release of ``rst_n`` (three reset synchronizers)
     - 3
     - 3
     - pad into ``core_clk``
     - 3
     - 13.44
     - 13.28
     - 1.2e34
     - 1.8e8
     - 4.4e38
     - 8.1e9
   * - Release of ``rst_n`` (link reset synchronizer)
     - 1
     - 3
     - pad into ``frame_clk``
     - 1
     - 17.92
     - 17.75
     - 1.8e48
     - 6.0e13
     - 1.8e48
     - 6.0e13
   * - Chip
     -
     -
     -
     -
     -
     -
     - 1.2e34
     - 3.2e6
     - 4.4e38
     - 6.8e6

MTBF in years at the slow corner, 1.08 V. The 118 MHz columns take release 4.0's resolution times at
7.69 ns plus, for each stage after the first, the longer period less its 3 % setup uncertainty
(0.7566 ns on ``core_clk``), with no layout at 8.47 ns. At -40 C the resolution time is
(stages - 1) T - 1.0795 ((stages - 1) T - t_r at 125 C).

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 12 12

   * - Release
     - Core clock
     - Synchronizer stages
     - 125 C (years)
     - -40 C (years)
   * - Release 4.0
     - 130 MHz
     - 4 into ``core_clk``, on ``msg_ready`` and on the input FIFO read pointer; 3 on the output queue write pointer, the core reset state and in the four reset synchronizers; 2 on the SPI acknowledge
     - 1.2e34
     - 3.2e6
   * - Release 4.0, resolution times derived
     - 118 MHz
     - as release 4.0
     - 4.4e38
     - 6.8e6
   * - Release 3.0 (130 MHz grade)
     - 130 MHz
     - 3 into ``core_clk``, 2 elsewhere
     - 1.7e14
     - 3.6e-4
   * - Release 2.0
     - 118 MHz
     - 2
     - 3.8e9
     - 7.6e-6

Release 4.0 meets the aim at both temperatures, at 130 and at 118 MHz. At
-40 C its margin is thin: both constants may grow by only 3 % (5 % at
118 MHz) before the chip falls below the aim, set by the input FIFO's write
pointer, ``spi_cs_n``, the output queue's write pointer and the core reset
state. Measured at 1.0736 V, release 3.0's worst rail, the cold constants are
0.3374 and 0.4843 ns, 7 % higher, and the chip has 1.5e5 years at -40 C and
130 MHz (3.8e5 at 118 MHz), below the aim (review finding H1, run rev4-01).
The aim is stated at 1.08 V at the flops, as the decision for this release
takes it; the supply drop when cold, local variation of the loop devices,
ageing and the skewed corners stay outside the model, and any of them can
take more than the 3 %. One more stage on each crossing that sets the
figure (a fifth on the input FIFO's write pointer and on ``spi_cs_n``, whose
armed flag would then be set within 6 core cycles, and a fourth on the
output queue's write pointer and the core reset state; 10 flops, none on the
message link's promise) would leave the release of ``link_reset`` and the
output queue's read pointer to set it, a few million years at the worst
rail by an estimate with the same model (not laid out); that choice belongs
to the payload's systems.

Cycle effects of the added stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A synchronizer of N stages shows a change at its output N or N + 1 rising
edges of its clock after the change reaches its first stage: N when the
first edge samples it, N + 1 when the change comes too close to the first
edge and the first stage resolves to the old value. Each added stage thus
moves a window by one cycle of the capturing clock, and the timings below
follow.

* SPI write landing. The request passes four ``core_clk`` stages and the
  register takes the new value at the next edge: at the fifth rising
  ``core_clk`` edge after SCLK edge 39, or at the sixth, more than 4 and at
  most 6 core cycles after edge 39 (30.8 to 46.1 ns at 7.69 ns; release 3.0:
  more than 3 and at most 5). A write completes even if ``spi_cs_n`` rises
  first, as before.
* Contention table. A configuration write whose edge 39 comes more than 6
  core cycles before a search's shadow load is used by that search, one
  whose edge 39 comes less than 5 core cycles before it, or later, takes
  effect at the next search, and between the two the outcome is free
  (release 3.0: more than 5, less than 4). A ``CONTROL`` write lands at most
  6 core cycles after its edge 39 and its 16-cycle pulse ends at most 22
  core cycles (169.2 ns) after that edge, so a ``CONTROL`` read, served only
  after edge 7 of a later transfer at least 425 ns after it, still reads 0.
  The other rows of the table (interface specification, section Contention)
  count in core cycles from the landing or from core events and hold as
  written.
* Reads. A read's request, raised at edge 7, lands within 6 core cycles
  (46.1 ns), and its data and acknowledge are taken at the landing edge
  itself; the acknowledge must reach its first SCLK stage by edge 13, 300 ns
  after edge 7 at 20 MHz, since the second stage feeds the load of data bit
  31 at edge 15 (review finding H7).
* Armed flag. The chip-select synchronizer is cleared by ``rst_n`` at the
  pad and its four stages take the high ``spi_cs_n`` at the first four
  ``core_clk`` edges after ``rst_n`` rises, or at the second to fifth when
  the first comes within the recovery time. The flag takes it at the next
  edge, and its own reset, released by the three-stage system reset
  synchronizer at the third or fourth edge, is off by then. The sixth edge
  is needed only where the first edge after ``rst_n`` rises falls within
  the recovery time, so the SPI is armed within 5 core cycles (38.5 ns)
  of ``rst_n`` rising, plus the recovery time and the difference between
  ``rst_n``'s pad-to-flop delay and the core clock's insertion, inside the
  50 ns that ``spi_cs_n`` must stay high after ``rst_n`` rises before the
  first transfer (review finding H5). Four stages meet the MTBF aim, and
  a fifth is not needed.
* Resets. ``rst_n`` clears every stage of every synchronizer at once, so its
  minimum length at the pins stays 20 ns whatever the stage count. Its
  release reaches each domain through a three-stage reset synchronizer: the
  core logic leaves reset at the third rising ``core_clk`` edge after
  ``rst_n`` rises, 15.4 to 23.1 ns after it (the fourth, plus the recovery
  time, where the first edge falls within the recovery time), and the link
  logic at the third rising ``frame_clk`` edge, 20 to 30 ns after it, one
  edge later than in release 3.0 (review finding H6). A ``core_reset`` or
  ``link_reset`` pulse (16 core cycles from its landing) holds its domain
  until the third edge after the pulse ends. The ports show the end of a
  reset as before (interface specification, section Resets at the ports):
  ``frame_ready`` rises four ``frame_clk`` cycles after the link logic, or
  after ``core_reset`` the core logic, has left reset (three stages and the
  ready register; five where the core reset state resolves late), and falls
  up to four ``frame_clk`` cycles after a ``core_reset`` pulse begins. Bytes
  already in the input FIFO, and those taken until the sender stops, are
  kept, because that pulse does not clear the FIFO and the ingress takes no
  byte while it is in reset (review finding H13).
  A transfer may begin in the first cycle after a reset ends. ``reset_sync``
  keeps a default of two stages, which the partition's ``u_reset_sync``
  takes, and the top's four instances set three (review finding H11).
* ``frame_ready`` and the input FIFO. ``frame_ready`` is 1 while the input
  FIFO holds at most 8 entries by its write side's count, against a depth
  of 16, so that the sender's 8 cycles after the fall (4 bytes) always find
  room. A byte stays in that count from its write until the core's read
  pointer, moved when the core takes it, has passed back through the read
  pointer's synchronizer. While the ingress takes bytes freely, that is at
  most 5 core cycles for the write pointer's four stages and the pop, and
  4 ``frame_clk`` cycles for the read pointer's four stages: 78.5 ns,
  against 68.5 ns in release 3.0 (review finding H9). Bytes arrive at most
  every 20 ns, so the count stays at 4 or less while the ingress takes
  bytes, 4 entries below the threshold. The count grows only while the
  ingress holds a complete burst for a busy search, as in every release. At
  exactly 263 core cycles a burst the search ends in the same few cycles as
  the next burst completes, the ingress waits at most 5 core cycles and the
  count stays at 4, so ``frame_ready`` does not fall; a faster average rate
  than the search's fills the FIFO, and ``frame_ready`` then falls as
  specified, at 261 cycles a burst one entry sooner than with release 3.0's
  stages (review simulation of the workload case with bursts every 263, 262
  and 261 core cycles, review finding H9).
* Latency and burst rate. No added stage lies on the tag-write-to-verdict
  latency or on the search that sets the burst rate. The core sees a
  frame-link byte, a freed output queue entry, a chip-select edge and an SPI
  request one core cycle later; the link logic sees ``msg_ready`` and a freed
  input FIFO entry two ``frame_clk`` cycles later and a newly queued message
  one cycle later. The testbench measures 315 cycles of latency (of 320) and 263
  cycles a burst (of 288) at 7.69 ns with release 4.0's RTL, as with release
  3.0's.

``msg_ready`` and the 5-nibble promise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``msg_ready`` fall at its pin at time ``t``. It reaches the first stage's
D pin ``d_in`` later, and the first stage takes it at the first rising
``frame_clk`` edge ``k`` whose clock arrives there (latency ``L_1``) at least a
setup time ``t_s`` after it, or at edge ``k + 1`` when it resolves late. The
fourth stage shows the fall from edge ``k + 3`` (``k + 4``), so ``send`` is
0 and the falling-edge flops beside the south pads launch ``msg_valid`` at 0
from the falling edge ``k + 3.5`` (``k + 4.5``) on. The last nibble with
``msg_valid`` at 1 is launched at the falling edge ``k + 2.5`` (``k + 3.5``)
and leaves the pin ``L_f + d_q`` after that edge, with ``L_f`` the falling
flops' clock latency and ``d_q`` their clock to output and the output pad.
The nibbles that leave the pins after ``t`` are those launched from the
first falling edge ``j + 0.5`` with ``(j + 0.5) T + L_f + d_q > t``. Over every
phase of ``t`` against ``frame_clk`` (``T`` = 10 ns) their number is at most::

   N + 1   when  D = L_f + d_q + d_in + t_s - L_1  lies between T/2 and 3T/2
   N       when  D < T/2

with ``N`` = 4 stages, the late resolution included: a fall that resolves
late is one that came at the latest phase for edge ``k``, from which one
nibble fewer leaves after it. At the slow corner the routed layout gives
``L_f + d_q`` = 7.326 ns (``msg_valid`` and ``msg_data`` into the 10 pF of
the board), ``d_in`` = 1.064 ns, ``t_s`` = 0.376 ns and ``L_1`` = 1.221 ns,
so ``D`` = 7.545 ns; at the fast corner ``D`` = 3.173 ns (run rev4-02,
``make rev4-msg-stop``, which reads the sign-off runs' netlists and
parasitics). So at most 5 nibbles leave the pins after ``msg_ready`` falls at
the slow corner and at most 4 at the fast corner, over every phase of the
fall, and ``D`` may grow by 7.455 ns before a sixth can leave. With
release 3.0's two stages the same count is 3 against the promise of 4.

The promise counts at the chip's pins. Nibbles already on the board when
the FPGA lowers ``msg_ready`` come on top at the FPGA (review finding H3).
An FPGA that lowers ``msg_ready`` on a rising ``msg_clk`` edge ``m`` samples
nibble ``j`` at ``msg_clk`` edge ``j + 1`` (the message link's output timing,
which sign-off holds), and the first stage takes the fall at edge ``k`` with
``(k - m) T >= L_mc + R + d_in + t_s - L_1``, where ``L_mc`` is ``msg_clk``'s
delay from ``frame_clk`` to its pin (5.917 ns at the slow corner, latest)
and ``R`` the FPGA's loop: ``msg_clk``'s trace, its own ``msg_clk``-to-
``msg_ready`` delay and ``msg_ready``'s trace. It receives ``N + k - m - 1``
nibbles after edge ``m``, so at most 5 while ``R`` stays below
``2 T - (L_mc + d_in + t_s - L_1)`` = 13.86 ns at the slow corner (17.40 ns
at the fast), and 6 up to 23.86 ns; release 3.0 gave 4 up to 23.91 ns. An
FPGA that lowers ``msg_ready`` at any phase receives at most 5 while the
traces of ``msg_ready`` and of the data stay below ``1.5 T - D`` = 7.46 ns
(release 3.0: 17.48 ns). The release keeps the promise at the pins and sets
no limit on the board; these figures are what an FPGA designer needs to size
the receive buffer (``make rev4-msg-stop`` prints them at both corners). Nothing on the stop
path can give a cycle back: the launch flops are the falling-edge flops that
the requirements fix, and ``send`` already reaches them in the half period.
