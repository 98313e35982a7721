Goslarite-AISD interface specification
======================================

Goslarite-AISD takes failed AIS bursts from the demodulator FPGA on the frame
link, returns decoded messages on the message link and is configured over SPI.
Its decoder is the hardened partition ``frame_engine``. The function behind
these ports is given in the Goslarite-AISD specification.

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
       has no effect. The bit reads as 1 while its pulse is active.
   * - CNT
     - The counter increments by one for each event and wraps at 2\ :sup:`32`.
       Any write clears it, whatever the data.

A write to ``AGE_PERIOD`` restarts the ageing timer and clears the ageing
snapshots, even when it writes the value already held. Writes to the match
thresholds and to ``AGE_PERIOD`` take effect at the next search, and a write to
``MAX_FLIP_WEIGHT`` takes effect at the next job.

A counter read returns the value held in the core cycle that serves the read
request. A clear that lands in the cycle of an increment leaves the counter at
1, because the clear acts first and the increment then applies. For
``LATENCY_MAX`` the same order applies, so a clear in the cycle of a verdict
leaves the latency of that verdict.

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
   because a row that is being written belongs to a free entry, and a burst's
   nine words have left the queue long before its search ends.
