intake-01 a burst held in the input FIFO across a core_reset
=============================================================

A burst whose start byte waited in the input FIFO when ``core_reset`` was written, or arrived during the
pulse, was never written: ``BURSTS`` did not count it, no message left for it and ``CUT_BURSTS`` did not
change. The ingress takes ``core_rst_n``, but the FIFO's read side takes ``link_core_rst_n``, which
``core_reset`` does not assert. While the ingress was held in reset its pop (``rx_valid`` and not
``strip_full`` and not ``complete``) followed ``rx_valid``, so the FIFO emptied itself into the reset
ingress, a byte a core cycle, through the 16-cycle pulse and its release. The rest of the burst was then
discarded as bytes before a start, and no cut was counted because the ingress never began the burst. No
release patch touches ``rtl/ingress.sv``, so the frozen chip and every release had the fault.

Fix
---

A flop that the ingress reset clears, and that is set in the first cycle after the reset, gates
``rx_pop`` (commit 32199c1). The FIFO keeps the bytes that it holds and those that a compliant sender
presents until it stops, and the first complete burst after the reset is taken whole, as the interface
specification's section Resets at the ports gives.

The other places where logic under one reset drives a pop, push, acknowledge or count into logic under
another were read in the RTL. None has the fault. ``msg_push`` and every counter pulse come from flops that
``core_rst_n`` clears, or from products with one. The SPI request toggle takes ``rst_n`` alone, not the
transfer reset. ``queue_free`` reads 1 while the output queue's write side is in link reset, but a job sent
then reaches its verdict about 50 cycles later, after the 16-cycle pulse and its release, and a message
pushed during the pulse is cleared with the queue, as ``link_reset`` specifies.

Test
----

``tb/core_reset/core_reset_tb.sv`` (``tb/README.rst``, section Core reset intake bench) drives the chip at
its ports. Both runs are played with senders that stop 2 and 8 ``frame_clk`` cycles after ``frame_ready``
falls.

============================================  =================================  =========================================
Command                                       Mended RTL                         Ingress as before the mend
============================================  =================================  =========================================
``make core-reset-intake`` (frozen, 8.47 ns;  all pass, 35 s: ``contended``      ``make core-reset-intake-case``, 19 s:
release 4.0, 7.69 ns)                         with B's 24 or 30 nibbles          ``contended`` fails (message 0 missing,
                                              waiting, ``phases`` 23 of 23       ``BURSTS`` 1, ``JOBS`` 0, ``DECODED`` 0,
                                              trials taken whole (33 of 33 on    ``LATENCY_MAX`` 0, with both senders),
                                              release 4.0, swept to 40 ns)       ``phases`` takes 0 of 23 whole with
                                                                                 either sender, ``CUT_BURSTS`` 0
``make core-reset-intake-releases`` (1.0,     all pass, 53 s, 23 of 23 trials
1.1 at 8.47 ns; 3.0 at 7.69 ns)               whole on each
``scripts/run_bench.sh`` (locked testbench,   11 of 11 runs pass, 19.4 s
frozen RTL)
============================================  =================================  =========================================

In ``phases`` the start byte was whole by the ``frame_clk`` edge at which ``frame_ready`` fell in 12 of
the 23 trials and after it in 11 (22 and 11 on release 4.0). The verdict latency and the burst rate of the
locked testbench are unchanged: 315 and 263 cycles.

Weak points
-----------

- The contended case needs P's search to be running when the write lands. That is confirmed only
  afterwards, by ``JOBS`` 1, and a chip whose search ended sooner would fail with P's message.
- The edge at which a write lands is taken from the interface specification and cannot be seen at the
  ports. The RTL's synchronizers never resolve late, so the later landing edge is not played.
- RTL only, with one ``frame_clk`` phase (3.1 ns), two sender lags and no pauses. Whether the start byte
  was taken before or after the fall of ``frame_ready`` is judged at the pins.
- A burst that began 46 ns or more before the landing edge of a ``core_reset`` was lost with no
  ``CUT_BURSTS`` count in an exploratory run, as the interface specification gives for a burst that the
  ingress has begun when ``core_reset`` lands. No run holds that case.
