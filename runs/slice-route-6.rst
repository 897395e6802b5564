Slice routing with the lane data nets kept from repair
======================================================

In the routed slice of run slice-route-5, the setup repair after the clock
tree put an ``sg13g2_buf_1`` between the lane input cell and the rising-edge
capture flop of ``rx_data[2]``, ``[5]`` and ``[6]`` (design review, finding 14).
Those bits then reach their rising-edge flops later than the others, and every
lane of the chip missed the capture skew (1.215 to 1.274 ns against 1.2 ns,
run checks-3) with bit 2 or 6 latest.

Change
------

The clock tree stage marks the nine nets from the lane input cells to their
capture flops ``dont_touch`` for its repair, and releases them afterwards so
that the routing stages can still give them diodes. The slice floorplan check
now fails where any cell other than the ``scan_through`` gate hangs on such a
net, and runs on the routed slice as well (``make slice-final-check``). To do
that it follows scan chains through hold delay cells and leaves antenna diodes
out.

The slice was built from a clean checkout with ``make signoff`` (four threads
on four cores). The flow without the change was built beside it on the same
machine, and it reproduces run slice-route-5 to the picosecond.

.. code-block:: text

   without: rx_data[2] sg13g2_dlygate4sd3_1 -> sg13g2_buf_1/A sg13g2_sdfrbpq_1/D
   with:    rx_data[2] sg13g2_dlygate4sd3_1 -> sg13g2_sdfrbpq_1/D sg13g2_sdfrbpq_1/D sg13g2_and2_1/A

   check: FAIL  each of the 9 lane input cells drives only its two capture flops rx_data[2] (1 capture flops,
          others: rebuffer3368 sg13g2_buf_1); rx_data[5] (...rebuffer3367...); rx_data[6] (...rebuffer3369...)
   check: pass  each of the 9 lane input cells drives only its two capture flops

Results
-------

``signoff run signoff/slice.toml`` gives SIGNOFF PASS (30 checks pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the change (slice-route-5)
     - With the change
   * - setup, func, slow / typical / fast
     - +0.031 / +0.220 / +0.325 ns
     - +0.020 / +0.215 / +0.322 ns, at the falling-edge capture of ``rx_data[6]``
   * - hold, func, slow / typical / fast
     - +0.134 / +0.069 / +0.016 ns
     - +0.124 / +0.064 / +0.013 ns
   * - hold, shift, slow / typical / fast
     - +0.157 / +0.121 / +0.047 ns
     - +0.158 / +0.118 / +0.045 ns
   * - cell area
     - 197,906 um2
     - 197,880 um2
   * - power (typical)
     - 20.30 mW
     - 20.30 mW

The tightest setup path is now a falling-edge capture flop, whose lane input
cell drives both capture flops without a buffer. On the chip of run
chip-route-6 the capture skew is 1.220, 1.120, 1.179 and 1.119 ns on lanes 0 to
3 (run checks-4), against 1.274, 1.237, 1.254 and 1.215 ns before.

``make negative-slice-floorplan`` puts an ``sg13g2_buf_1`` before the
rising-edge capture flop of ``rx_data[5]`` in a copy of the placed slice and
sees the check fail:

.. code-block:: text

   check: FAIL  each of the 9 lane input cells drives only its two capture flops rx_data[5] (1 capture flops,
          others: negative_lane_buffer sg13g2_buf_1)
