Goslarite-AISD interface specification
======================================

Goslarite-AISD takes failed AIS bursts from the demodulator FPGA on the frame
link, returns decoded messages on the message link and is configured over SPI.
Its decoder is the hardened partition ``frame_engine``. The function behind
these ports is given in the Goslarite-AISD specification.

Chip ports
----------

The chip has 32 signal pads and 24 supply pads, 14 pads a side. Each side
carries 8 signals and 6 supplies (2 ``VDD``, 2 ``VSS``, 1 ``IOVDD`` and
1 ``IOVSS``). Port budgets are given at the pads, at the slow corner with
OCV and at the fast corner, and every output drives 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 20 50

   * - Port
     - Dir
     - Side
     - Clock
     - Budget and behaviour
   * - ``frame_clk``
     - in
     - W
     - 
     - link clock, 100 MHz (10 ns), asynchronous to ``core_clk``
   * - ``frame_data[3:0]``
     - in
     - W
     - ``frame_clk`` rise
     - valid from 2.0 ns before to 2.0 ns after each rising edge
   * - ``frame_valid``
     - in
     - W
     - ``frame_clk`` rise
     - as ``frame_data``
   * - ``frame_start``
     - in
     - W
     - ``frame_clk`` rise
     - as ``frame_data``
   * - ``frame_ready``
     - out
     - W
     - asynchronous
     - level from a ``frame_clk`` flop, synchronized by the sender
   * - ``msg_clk``
     - out
     - S
     - 
     - ``frame_clk`` forwarded through an output pad
   * - ``msg_data[3:0]``
     - out
     - S
     - ``frame_clk`` fall
     - valid at the FPGA from 2.0 ns before to 1.0 ns after each rising
       ``msg_clk`` edge
   * - ``msg_valid``
     - out
     - S
     - ``frame_clk`` fall
     - as ``msg_data``
   * - ``msg_start``
     - out
     - S
     - ``frame_clk`` fall
     - as ``msg_data``
   * - ``msg_ready``
     - in
     - S
     - asynchronous
     - level, synchronized in the link clock domain
   * - ``core_clk``
     - in
     - E
     - 
     - 118 MHz (8.47 ns) in ``func``, 20 MHz (50 ns) in ``shift``
   * - ``rst_n``
     - in
     - E
     - asynchronous
     - active low, at least 20 ns
   * - ``test_mode``
     - in
     - E
     - static
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_en``
     - in
     - E
     - ``core_clk``
     - 1 in ``shift``, 0 in ``func``
   * - ``spi_sclk``
     - in
     - E
     - 
     - up to 20 MHz (50 ns), asynchronous to the other clocks
   * - ``spi_cs_n``
     - in
     - E
     - ``spi_sclk`` rise
     - input delay 45% of the SCLK period
   * - ``spi_mosi``
     - in
     - E
     - ``spi_sclk`` rise
     - input delay 45% of the SCLK period
   * - ``spi_miso``
     - out
     - E
     - ``spi_sclk`` rise
     - launched on the rising edge, output delay 45% of the SCLK period
   * - ``scan_in[3:0]``
     - in
     - N
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - N
     - ``core_clk``
     - scan chain outputs, held at 0 while ``test_mode`` is 0

In ``shift`` every data port has an input delay of 10% to 40% and an output
delay of up to 40% of the 50 ns shift period.

Frame link
----------

A burst is a sequence of 154 nibbles. The chip takes a nibble at every rising
``frame_clk`` edge at which ``frame_valid`` is 1. A nibble with
``frame_start`` at 1 is nibble 0 of a burst, and ``frame_start`` is ignored
while ``frame_valid`` is 0. The sender may pause with ``frame_valid`` at 0
anywhere in a burst and for any number of cycles. The nibble order and the
header and soft-value formats are given in the Goslarite-AISD specification,
section Burst format.

A start nibble that arrives before the current burst's nibble 153 has been
received cuts that burst short. The cut burst is discarded and counted in
``CUT_BURSTS``, and its entry stays free. The start nibble begins a new burst.
A burst cut after its first nibble forms no byte and is not counted. Nibbles
that follow nibble 153 without a start are discarded, as are nibbles received
after any reset before the first start.

``frame_ready`` is 1 when the input FIFO has at least 8 free entries by its
write side's count and neither the link logic nor the core logic is in reset.
One more byte waits outside the FIFO's count, so a FIFO that is not read takes
17 bytes and ``frame_ready`` falls at the tenth.
The sender stops presenting nibbles no later than 8 ``frame_clk`` cycles after
``frame_ready`` falls at the pin, and may resume once it has seen
``frame_ready`` at 1. A sender that breaks this rule can fill the FIFO. A byte
that finds the FIFO full is then dropped together with the rest of its burst.
The burst reaches the ingress short and is discarded as a cut burst when the
next start arrives. No other data are lost.

Message link
------------

A message is a sequence of 58 nibbles, one nibble a ``frame_clk`` cycle with
``msg_valid`` at 1 and ``msg_start`` at 1 on nibble 0. The message format is
given in the Goslarite-AISD specification, section Output message.
``msg_data``, ``msg_valid`` and ``msg_start`` are launched by flops on the
falling edge of ``frame_clk`` beside the south pads, and the FPGA samples them
on the rising edge of ``msg_clk``. It ignores ``msg_data`` and ``msg_start``
while ``msg_valid`` is 0.

The transmitter starts the oldest queued message when its synchronized copy
of ``msg_ready`` is 1. While that copy is 0 it pauses between nibbles with
``msg_valid`` at 0, also inside a message. Because of the synchronizer, the
FPGA must accept up to 4 further nibbles after it lowers ``msg_ready``. A
message leaves the output queue after its nibble 57 has been sent.

SPI
---

The SPI is a mode 0 slave. A transfer lasts while ``spi_cs_n`` is 0, SCLK is
low whenever ``spi_cs_n`` changes, and both sides sample on the rising SCLK
edge. Rising edges are numbered from 0 at the start of each transfer. Bits are
sent MSB first.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Phase
     - Rising edges
     - Content
   * - Command
     - 0 to 7
     - ``{rw, address[6:0]}`` on ``spi_mosi``, ``rw`` = 1 for a read
   * - Write data
     - 8 to 39
     - data bits 31 to 0 on ``spi_mosi``
   * - Read turnaround
     - 8 to 15
     - ``spi_mosi`` ignored
   * - Read data
     - 16 to 47
     - data bits 31 to 0 on ``spi_miso``, sampled by the master

A write takes place after edge 39 and lands in the core through a request and
acknowledge handshake. The request passes a two-flop synchronizer, and the
register takes the new value at the third rising ``core_clk`` edge after edge
39, or at the fourth when the first comes too soon after edge 39 to sample the
request. The write thus lands more than 2 and at most 4 core cycles after edge
39. It completes even if ``spi_cs_n`` rises before it lands. For a read, the
chip launches data bit 31 on edge 15 and each further bit on the next rising
edge, so the master samples on each rising edge the bit launched one edge
earlier. ``spi_miso`` is 0 outside the read data phase. Clocks after the last
edge of a transfer are ignored. A read has no side effect.

A transfer cut short by ``spi_cs_n`` rising before its last edge (edge 39 for
a write) changes nothing. ``spi_cs_n`` must stay high for at least 50 ns
between transfers and for at least 50 ns after ``rst_n`` rises before the
first transfer. The SPI shifter and bit counter are held in reset while
``rst_n`` is 0, while ``spi_cs_n`` is 1 and while the SPI is not armed. The SPI
is disarmed by ``rst_n`` and armed once the core has seen a synchronized
``spi_cs_n`` of 1 after ``rst_n`` is released. A transfer that is in progress
when ``rst_n`` is released is therefore ignored up to its end.

SPI register map
----------------

Registers are 32 bits wide and addressed by a 7-bit word address. Bits that a
register does not define read as 0 and ignore writes. Unused addresses read as 0
and ignore writes. Configuration registers and counters are reset by ``rst_n``
alone, so ``link_reset`` and ``core_reset`` leave them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 14 46

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x474F5331
     - [31:0] identifier
   * - 0x01
     - ``CONTROL``
     - W1P
     - 0
     - [0] ``link_reset``, [1] ``core_reset``
   * - 0x02
     - ``STATUS``
     - RO
     - 0 after reset release
     - [0] link logic in reset, [1] core logic in reset, [2] search busy,
       [3] job outstanding, [6:4] output queue entries in use (0 to 4)
   * - 0x04
     - ``HAMMING_MAX``
     - RW
     - 3
     - [5:0] largest tag Hamming distance of a match
   * - 0x05
     - ``SLOT_WINDOW``
     - RW
     - 375
     - [11:0] largest slot distance of a match, in slots
   * - 0x06
     - ``DRIFT_RATE``
     - RW
     - 16
     - [7:0] allowed Doppler drift, in 1/256 Doppler LSB per slot
   * - 0x07
     - ``DOPPLER_TOLERANCE``
     - RW
     - 4
     - [7:0] allowed Doppler difference at zero slot distance, in Doppler LSBs
   * - 0x08
     - ``MAX_FLIP_WEIGHT``
     - RW
     - 4
     - [3:0] largest accepted flip weight, values 9 to 15 act as 8
   * - 0x09
     - ``AGE_PERIOD``
     - RW
     - 720000
     - [23:0] ageing period in units of 1024 core cycles, 0 turns ageing off
   * - 0x0A
     - ``POSITION_RULE``
     - RW
     - 1
     - ECO chip only, an unused address on the frozen chip. [0] 1 combines
       position reports only with copies from other beams in one slot and
       channel, and other messages across slots only with equal repeat
       indicators, and on the release 1.1 chip a type 24 report only with
       the same part, 0 matches as the frozen chip (sections
       Position-report rule (ECO) and Type 24 parts rule (release 1.1))
   * - 0x10
     - ``BURSTS``
     - CNT
     - 0
     - [31:0] tags written
   * - 0x11
     - ``CUT_BURSTS``
     - CNT
     - 0
     - [31:0] bursts discarded because a start byte arrived before their 77th byte
   * - 0x12
     - ``DUPLICATES``
     - CNT
     - 0
     - [31:0] bursts retired as duplicates
   * - 0x13
     - ``JOBS``
     - CNT
     - 0
     - [31:0] jobs sent to the frame engine
   * - 0x14
     - ``DECODED``
     - CNT
     - 0
     - [31:0] verdicts that decoded
   * - 0x15
     - ``FAILED``
     - CNT
     - 0
     - [31:0] verdicts that failed
   * - 0x16
     - ``LATENCY_MAX``
     - CNT
     - 0
     - [31:0] largest verdict latency, in core cycles

.. list-table:: Access types
   :header-rows: 1
   :widths: 10 90

   * - Access
     - Behaviour
   * - RO
     - Writes are ignored.
   * - RW
     - Reads return the last value written to the defined bits.
   * - W1P
     - Writing 1 to a bit starts a reset pulse of 16 core cycles. Writing 0
       has no effect. The bit is 1 while its pulse is active, but a read at
       the ports always returns 0 (section Contention).
   * - CNT
     - The counter increments by one for each event and wraps at 2\ :sup:`32`.
       Any write clears it, whatever the data.

A write to ``AGE_PERIOD`` restarts the ageing timer and clears the ageing
snapshots, even when it writes the value already held. A counter read returns
the value held in the core cycle that serves the read request. Section
Contention gives the cycle at which a configuration write takes effect and the
outcome of a clear that meets an increment.

The verdict latency of a job is the number of core cycles from the cycle of
its new burst's tag write to the cycle in which its result reaches the top
level's input flop. The latency is counted in 10 bits, so ``LATENCY_MAX`` is
specified for latencies up to 1023 cycles.

Partition interface
-------------------

``frame_engine`` holds the frame store and the decoder. The top level writes
frame-store strips through the write port, sends jobs through the job port and
takes verdicts from the result port.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, released by the partition's own synchronizer
   * - ``test_mode``
     - in
     - 1
     - 1 in shift mode, bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan enable, opens the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied to 0 in the RTL until the chains are inserted
   * - ``wr_valid``
     - in
     - 1
     - a strip word is presented
   * - ``wr_strip``
     - in
     - 4
     - strip number, 0 to 8
   * - ``wr_row``
     - in
     - 9
     - row (entry) number
   * - ``wr_data``
     - in
     - 64
     - strip word
   * - ``wr_ready``
     - out
     - 1
     - the write queue has at least 3 free entries
   * - ``job_valid``
     - in
     - 1
     - a job is presented
   * - ``job_count``
     - in
     - 3
     - number of rows, 1 to 4
   * - ``job_row0`` to ``job_row3``
     - in
     - 9 each
     - rows of the job, the new burst first, then its copies newest first
   * - ``job_ready``
     - out
     - 1
     - the partition is idle and out of reset
   * - ``cfg_max_flip_weight``
     - in
     - 4
     - largest accepted flip weight, 0 to 8
   * - ``res_valid``
     - out
     - 1
     - a result is presented
   * - ``res_decoded``
     - out
     - 1
     - a pattern cleared the syndrome
   * - ``res_weight``
     - out
     - 4
     - weight of the accepted pattern, 0 when not decoded
   * - ``res_copies``
     - out
     - 3
     - ``job_count`` of the job
   * - ``res_data``
     - out
     - 168
     - corrected data bits, bit i is data bit i

Every data and control port is driven or captured by a flop beside its pin,
on both sides of the boundary. ``core_clk``, ``core_rst_n``, ``test_mode`` and
``scan_en`` are not registered. While the partition is in reset, ``wr_ready``,
``job_ready`` and ``res_valid`` are 0.

A ready output is advance notice. The sender keeps its own registered copy of
each ready signal and launches a transfer only while that copy is 1, so the
partition accepts every transfer that reaches its pins.

Write port
   The sender presents each strip word for exactly one cycle with
   ``wr_valid`` at 1. The partition places every word that arrives into a
   write queue of 4 words and drives ``wr_ready`` to 1 while at least 3
   entries are free. The words that the sender launches before its copy of
   ``wr_ready`` falls therefore always fit. The queue writes one word a cycle
   into the strip that ``wr_strip`` selects, at row ``wr_row``.

Job port
   The sender presents a job for exactly one cycle with ``job_valid`` at 1,
   only while its copy of ``job_ready`` is 1, and sends the next job only
   after the result of the previous one, so at most one job is outstanding.
   ``cfg_max_flip_weight`` is sampled in the cycle that the job is accepted.

Result port
   ``res_valid`` is 1 for exactly one cycle, together with the other
   ``res_`` outputs. The top level accepts every result.

Read order
   A job reads its rows, one row (all nine strips at one address) a cycle.
   These reads are done before any write that is still queued or that
   arrives later, so job reads have priority over queued writes. This is safe
   because every row of a job was complete when the job was sent, and a row
   allocated again after that is written only after the job's reads (section
   Contention).

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The resets
and what each clears are specified in the Goslarite-AISD specification,
section Resets. The table gives what is seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Frame link
     - Message link
     - SPI and partition
   * - ``rst_n``
     - ``frame_ready`` is 0, nibbles are discarded
     - ``msg_valid`` is 0, queued messages are lost
     - SPI held in reset and disarmed, partition ready outputs 0
   * - ``link_reset``
     - ``frame_ready`` is 0, the input FIFO is emptied
     - ``msg_valid`` is 0, queued messages are lost
     - SPI served, partition runs
   * - ``core_reset``
     - ``frame_ready`` is 0, bytes already in the input FIFO, and those
       taken until the sender stops, are kept
     - queued messages are still sent
     - SPI served, partition in reset

After ``link_reset`` or ``core_reset`` the ingress discards bytes up to the
next start byte, so the first complete burst after the reset is taken whole.
A burst that the ingress has begun and not yet taken whole when ``link_reset``
lands is counted in ``CUT_BURSTS`` at the next start byte, and ``core_reset``
counts none. A transfer may begin in the first cycle after a reset ends.

Contention
----------

The table gives the outcome wherever two requests can meet on one address or
resource. Entry numbers are taken modulo 512, ``n`` is the new entry of a
search and ``wp`` the write pointer, which equals ``n + 1`` during that
search.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Tag write against the search's tag reads
     - They never meet. The ingress writes a tag only while the search is
       idle, and the search for that entry starts in the following cycle.
       While the search is busy the ingress holds its complete burst and pops
       no more bytes.
   * - Frame-store writes against a job's reads
     - The job's reads go first, ahead of every queued write and every write
       that arrives later. A burst's nine strip words leave the write queue
       long before its search ends, so every row that a job reads is
       complete.
   * - Allocation of an entry that an outstanding job refers to
     - After the job for ``n`` is sent, the tag write of ``n + 1`` moves
       ``wp`` to ``n + 2``, and the next start byte frees entry ``n + 2``,
       which can be a row of that job. The job was accepted before the
       allocation and its reads go first, so it combines the entry's old
       content. Its verdict can then mark the entry decoded while the new
       burst is written. That state is never seen, because the entry at
       ``wp`` is never matched, and the entry's tag write sets it pending
       (a cut burst leaves it to be freed again by the next start).
   * - Next allocation against a running search
     - The entry at ``wp`` is excluded from matching, whatever its state, so
       the outcome of a search never depends on when the next start byte
       frees that entry.
   * - Verdict that changes entry states during a search
     - A compare uses the entry's state at the cycle of the compare. The
       search keeps its newest seven combine candidates and records whether
       a row of the outstanding job matched as pending with the same slot and
       channel. When that job's verdict decodes during the search, its rows
       are dropped from the candidates at dispatch and a recorded match makes
       the new burst a duplicate. The outcome equals that of a search which
       saw the verdict first, wherever it lands, also for the pair compared
       in the verdict's own cycle. A new job waits four cycles after a decoded
       verdict, while the entry table writes that job's rows.
   * - Output queue full
     - The dispatcher sends a job only while the output queue has a free
       entry, no job is outstanding and its copy of ``job_ready`` is 1. Until
       then the search stays busy, the ingress holds its burst, the input
       FIFO fills and ``frame_ready`` falls. No burst or message is lost. A
       result always finds room, because its queue entry was free at
       dispatch and only that job can fill it. A duplicate is retired
       without a queue entry.
   * - Configuration write in mid-search
     - ``HAMMING_MAX``, ``SLOT_WINDOW``, ``DRIFT_RATE``,
       ``DOPPLER_TOLERANCE`` and the ageing state are copied into shadow
       registers when a search starts, so a write that lands during a search
       takes effect at the next search. ``MAX_FLIP_WEIGHT`` is copied when
       a job is accepted. The shadows load at the rising ``core_clk`` edge
       that ends the tag-write cycle. A write whose SCLK edge 39 comes more
       than 4 core cycles before that edge is used by that search, one whose
       edge 39 comes less than 3 core cycles before it, or later, takes
       effect at the next search, and between the two the outcome is free
       (section SPI for the landing edge). When the search is idle, the tag
       write's edge follows the burst's last nibble by 8.3 to 9.1 core
       cycles (frozen RTL, testbench latency run with a probe on the tag
       write), and later when the ingress waits for the search. Pad and
       clock-tree delays move the window by a fraction of a core cycle.
   * - ``POSITION_RULE`` write in mid-search (ECO chip)
     - The enable is copied into its shadow register with the thresholds, so
       a write that lands during a search takes effect at the next search,
       with the same window around the shadow load as for the thresholds.
       The rule
       keeps no state, so entries written under either setting are matched
       under the setting of each later search, and no entry changes state.
   * - Ageing period end against a tag write
     - When the timer ends a period in the cycle of a tag write, the order
       is free, so the count of expired entries for that period may differ
       by one.
   * - Counter cleared in the cycle it increments
     - The clear acts first and the increment then applies, so the counter
       holds 1. ``LATENCY_MAX`` follows the same order and holds the latency
       of the verdict in that cycle. The ports show less: as a clear is
       moved later against an increment, the value read changes once, from
       the increment's value to 0, and never takes another value. Neither
       the cycle of an increment nor the cycle in which a write lands is
       visible at the ports, so they cannot tell whether the last clear that
       leaves the increment's value met it in its own cycle or in the cycle
       before.
   * - ``CONTROL`` read against its own pulse
     - They never meet at the ports, so ``CONTROL`` reads 0. A write lands
       at the third or fourth rising ``core_clk`` edge after its SCLK edge 39
       and its pulse ends 16 core cycles later, at most 20 core cycles
       (169.4 ns) after that edge. A read is served
       only after edge 7 of a later transfer, which comes at least 425 ns
       after that edge at 20 MHz (25 ns to ``spi_cs_n`` rising, 50 ns high
       and seven SCLK periods).
   * - SPI access during ``link_reset`` or ``core_reset``
     - Registers and counters are reset by ``rst_n`` alone, so reads and
       writes are served as usual. Counters do not increment while the logic
       that feeds them is in reset. Writing 1 to a ``CONTROL`` bit while its
       pulse is active restarts the pulse, which then ends 16 core cycles
       after the last write. Writing both bits starts both pulses together.
   * - SPI transfer against ``rst_n``
     - ``rst_n`` clears the handshake, so a write that has not landed when
       ``rst_n`` falls is lost. A transfer in progress when ``rst_n`` is
       released is ignored up to its end.

Position-report rule (ECO)
--------------------------

The ECO chip differs from the frozen chip at its ports only in
``POSITION_RULE`` and in the messages and counters that follow from its
position-report rule, which the Goslarite-AISD specification gives in section
Position-report rule (ECO). ``POSITION_RULE[0]`` is 1 after ``rst_n``. While
it is 1, a new burst and an earlier one of which either tag's type is a
position report are combined, or the new one retired as a duplicate of the
earlier one, only when both have the same slot and channel and different
beams. Two bursts of other types from different slots also need equal repeat
indicators. The type and the repeat indicator are read from the first eight
data bits in on-air order, which the demodulators must deliver (Goslarite-AISD
specification, section Burst format). The copies field of a position report's
message (header bits [28:26]) counts only bursts of its own slot and channel.
The specification's section Entries, duplicates and ageing of the rule gives
when a second transmission in the slot, beam and channel of a decoded position
report is sent and when it is retired. Other pairs are combined and retired as
on the frozen chip. While ``POSITION_RULE[0]`` is 0, the ECO chip gives the
frozen chip's messages and counters for any stimulus. On the frozen chip,
address 0x0A reads as 0 and ignores writes.

Type 24 parts rule (release 1.1)
--------------------------------

The release 1.1 chip differs from release 1.0's ECO chip at its ports only in
the messages and counters that follow from one more condition of its match,
which the Goslarite-AISD specification gives in section Type 24 parts rule
(release 1.1). While ``POSITION_RULE[0]`` is 1, a new burst and an earlier one
of which either tag's type reads 24 are combined, or the new one retired as a
duplicate of the earlier one, only when both read the same part: the part
number's LSB (message bit 40, tag bit 5) is equal in both. The condition does
not apply to a pair with the same slot and channel and different beams, which
are copies of one transmission. Part A and part B of one ship's static data
report are thus combined only where the part bit of a copy was received
wrong, or where the slot numbers alias as the specification's section Type 24
parts rule (release 1.1) describes, and each part is decoded from its own
copies. While ``POSITION_RULE[0]`` is 0, the release 1.1
chip gives the frozen chip's messages and counters, as release 1.0's does. The
register map, the SPI protocol, the links and the contention outcomes are
those of release 1.0; ``POSITION_RULE`` gains no bit and keeps its reset
value and its landing and shadow-load timing, which hold for both rules.

Release 4.0
-----------

Release 4.0 is the 130 MHz grade's chip (release 3.0) with more
synchronizer stages, so that the synchronizer MTBF meets its aim at the slow
corner at -40 C as well as at 125 C (plan, section Release 4.0). Its register
map, links, resets and function are those of release 3.0, and ``core_clk``
may run at 7.69 ns. What differs at the ports:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 4.0
     - Release 3.0
   * - Nibbles after ``msg_ready`` falls
     - the FPGA must accept up to 5 further nibbles: over every phase of the
       fall at the pin against ``frame_clk``, at most 5 nibbles with
       ``msg_valid`` at 1 leave the pins after it. Nibbles on the board when
       the FPGA lowers ``msg_ready`` come on top: an FPGA that lowers it on
       a rising ``msg_clk`` edge receives at most 5 after that edge while
       ``msg_clk``'s trace, its own ``msg_clk``-to-``msg_ready`` delay and
       ``msg_ready``'s trace together stay below 13.86 ns (slow corner), and
       6 up to 23.86 ns
     - up to 4; at most 4 after the FPGA's edge up to 23.91 ns
   * - SPI write landing
     - at the fifth rising ``core_clk`` edge after SCLK edge 39, or the
       sixth when the first comes too soon to sample the request: more than
       4 and at most 6 core cycles after edge 39 (30.8 to 46.1 ns at
       7.69 ns)
     - more than 3 and at most 5 (23.1 to 38.5 ns)
   * - Configuration write in mid-search
     - used by that search when its edge 39 comes more than 6 core cycles
       before the shadow load, by the next when less than 5 before it, or
       later; free between
     - more than 5; less than 4
   * - ``CONTROL`` pulse end
     - at most 22 core cycles (169.2 ns) after its edge 39, so a ``CONTROL``
       read, served after edge 7 of a later transfer at least 425 ns after
       that edge, still reads 0
     - at most 21 (161.5 ns)
   * - SPI armed after ``rst_n`` rises
     - within 5 core cycles (38.5 ns), the recovery time and the pads'
       delay, inside the 50 ns that ``spi_cs_n`` must stay high after
       ``rst_n`` rises
     - within 4 (30.8 ns)
   * - Domain resets after their request ends
     - each reset synchronizer has three stages: the core logic leaves reset
       at the third rising ``core_clk`` edge after ``rst_n`` rises or a
       ``core_reset`` or ``link_reset`` pulse ends (the fourth where the first
       comes within the recovery time), 15.4 to 23.1 ns after ``rst_n``
       rises, and the link logic at the third rising ``frame_clk`` edge, 20
       to 30 ns after it
     - second edge
   * - ``frame_ready`` after a reset
     - rises 4 ``frame_clk`` cycles after the link logic, or after
       ``core_reset`` the core logic, has left reset (5 where its synchronizer
       resolves late); falls up to 4 ``frame_clk`` cycles after a
       ``core_reset`` pulse begins
     - 3 cycles
   * - ``frame_ready`` free count
     - 8 free entries by the write side's count, whose copy of the read
       pointer passes four ``frame_clk`` stages; the sender rule (stop within
       8 ``frame_clk`` cycles of the fall) is unchanged
     - two stages

The minimum lengths at the pins are unchanged: ``rst_n`` low for at least
20 ns, which clears every stage of every synchronizer at once, and
``spi_cs_n`` high for at least 50 ns between transfers and after ``rst_n``
rises. A transfer may still begin in the first cycle after a reset ends, and
the reset table (section Resets at the ports) holds as written. The core sees
a frame-link byte, a freed output queue entry, a ``spi_cs_n`` edge and an SPI
request one core cycle later than release 3.0, and the link logic sees a
change of ``msg_ready`` and a freed input FIFO entry two ``frame_clk`` cycles
later, and a newly queued message one cycle later.
