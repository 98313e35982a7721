130 MHz grade change
====================

The 130 MHz grade (release 3.0) applies the patch in this folder after those of ``eco/`` and
``eco/release-1.1``, in order of name, to a copy of ``rtl/`` and ``tb/`` with ``patch -p1``
(``make grade-rtl``, into ``build/goslarite_chip_130mhz``). The partition's RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Change
   * - ``50_sync_stages_rtl.patch``
     - ``sync_cell`` takes a parameter ``STAGES`` (2 or 3; 2 by default, as before) and, at 3,
       a third flop ``g_third.stage3`` after ``stage2``. The four crossings into ``core_clk``
       take 3: the input FIFO's write pointer (``u_frame_rx.g_write_pointer_sync``), the output
       queue's read pointer (``u_out_queue.g_read_pointer_sync``), and the SPI chip select and
       request (``u_spi_regs.u_cs_sync``, ``u_spi_regs.u_request_sync``)

The reason is the synchronizer MTBF at 7.69 ns (specification, section 130 MHz grade (release 3.0),
Synchronizer MTBF at 130 MHz): with two stages the chip's figure at the slow corner falls from
1.4e10 years at 118 MHz to 3.1e7 years, and below the 1e6-year aim once the supply at the flops
drops by 3 % on one rail; the input FIFO's write pointer, at up to 50 million changes a second, sets
it. A third stage adds one core period of resolution time to each of these crossings.

What it costs: 10 flops; one core cycle more before the core sees a frame-link byte, a freed output
queue entry, a chip-select edge or an SPI request. None of these lies on the tag-write-to-verdict
latency or on the search that sets the burst rate: the locked testbench at 7.69 ns measures 315
cycles of latency and 263 cycles a burst with the patch (315 and 264 without it). An SPI write lands
more than 3 and at most 5 core cycles after its SCLK edge 39 (2 to 4 with two stages), which moves
the windows of section Contention outcomes of the interface specification by one core cycle
(``doc/integration.rst``, section 130 MHz grade).

The testbench is the locked release 1.1 testbench, unchanged; no testbench patch belongs to the
grade.
