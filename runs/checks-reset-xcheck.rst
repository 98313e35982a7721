Four-state reset check
======================

``make check-reset-xcheck`` (``scripts/reset_xcheck.py``) writes a testbench around a level, runs it in
the four-state simulator from all-X state with the kit's cell and SRAM models (``FUNCTIONAL``, no
specify blocks), and watches the control outputs. The clocks run from time 0 (``core_clk`` 8.47 ns,
``frame_clk`` 10 ns), the reset is driven low at 43 ns for its minimum length (20 ns for ``rst_n``)
and released, and every other input is held idle (``msg_ready`` and ``spi_cs_n`` high, the rest low).
An output that is X or Z at any time from 5 ns into the reset to 2 us after its release, checked at
the start, at every change, at the release and at the end, is a fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Watched
     - Result
   * - ``goslarite_chip``, RTL
     - ``frame_ready``, ``msg_valid``, ``msg_start``, ``spi_miso``, ``scan_out``, and
       ``u_frame_engine``'s ``wr_ready``, ``job_ready``, ``res_valid``
     - PASS, 0 unknown
   * - ``frame_engine``, placed netlist (92 lanes)
     - ``wr_ready``, ``job_ready``, ``res_valid``
     - PASS, 0 unknown
   * - ``frame_engine``, routed netlist of its sign-off run
     - ``wr_ready``, ``job_ready``, ``res_valid``
     - PASS, 0 unknown
   * - ``goslarite_chip``, routed netlist of a partial sign-off run, with the partition's
     - as for the RTL
     - PASS, 0 unknown

::

    PASS reset xcheck: 8 control outputs of goslarite_chip, 0 unknown values, from 5 ns into the reset to 2000 ns after it
    PASS reset xcheck: 3 control outputs of frame_engine, 0 unknown values, from 5 ns into the reset to 2000 ns after it

Each run takes about a second. ``make check-reset-xcheck-dropped`` copies the RTL
(``tests/cases/reset_xcheck/drop_reset.py``) with the reset value of ``msg_valid`` in ``msg_tx``
removed and expects the check to fail, which it did::

      msg_valid = x at 48.000 ns, during reset
      msg_valid = x at 63.000 ns, after reset
    FAIL reset xcheck: 8 control outputs of goslarite_chip, 2 unknown values on msg_valid, from 5 ns into the reset to 2000 ns after it

The partition's own ``scan_out`` is not among its watched outputs. In the stitched netlist each
``scan_out[k]`` is the last flop of chain ``k`` (``u_reliability_search.pair_value[31]`` for chain 3),
a datapath flop without reset, so it stays unknown after reset outside test mode::

      scan_out = xxxx at 2063.000 ns, at the end

The top masks it with ``test_mode``, and the chip's ``scan_out`` pads are known throughout the run
above. Ending each partition chain on a flop with a reset, or gating ``scan_out`` inside the
partition, would make the partition's ports known on their own.

The routed netlists (``make check-reset-xcheck-partition check-reset-xcheck-top`` with
``SCAN_PARTITION_NETLIST`` and ``SCAN_TOP_NETLIST`` set to the sign-off runs' ``layout/final.v``, copied
to ``build/checks/signoff_copy``) run with their clock trees and the pads' models. The top's first
run failed, as it must, on a cell without a model::

    final.v:19507: error: no module, interface, program or primitive is named bondpad_70x70
    FAIL reset xcheck: can't be judged: build/checks/reset_xcheck_signoff/goslarite_chip/xcheck.log: the run did not finish

The bond pad is metal alone, so ``scripts/cell_models/bondpad_70x70.v`` gives it its one pin and no
function. Not run: a reset from a random two-state start, which the testbench's own reset runs cover,
and the top's whole sign-off netlist, which is still to come.
