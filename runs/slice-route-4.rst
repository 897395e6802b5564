Slice routing, lane chain behind a rising-edge flop
===================================================

Since run slice-route-2 the lane chain began with its falling-edge flops, and
``scan_in[1]`` was timed in the 8 to 22 ns window after the falling edge of
``scan_clk``. At the chip, ``scan_in[1]`` of each slice comes from the pad
``rx_data<s>[1]``, and in the shift mode every chip input changes 8 to 20 ns
after the rising edge of the 40 ns scan clock. In ``test_mode`` the lane domain
runs on ``core_clk``, so the first falling-edge flop samples at 20 ns, while
the pad may still be changing. Neither level's sign-off could see it, because
the chip times the slice through its timing view, in which ``scan_in[1]`` was
timed from the falling edge. Timed from the rising edge, that input had
missed setup by 4.211 ns at the slow corner, as run slice-route-2 records.

Lane chain
----------

The scan stage now takes the first rising-edge lane flop of the location order
that is not linked to another flop, and stitches it ahead of the falling-edge
flops. The other rising-edge flops follow in their order as before. The flop
is ``u_capture.rise_data[0]``, 26 um in from the ``scan_in[1]`` pin. It takes
``scan_in[1]`` on the rising edge, and the first falling-edge flop takes the
same bit from it half a cycle later, so it serves as the lockup stage and no
cell is added. A lockup latch made by the flow would have done the same with a
new cell that is in neither the RTL nor the synthesized netlist.

.. code-block:: text

   slice: scan chain 0 has 949 flops, u_mac.psum_q\[18\]$_DFF_PN0_ to u_monitor.u_position_sync.data_out\[5\]$_DFF_PN0_
   slice: scan chain 1 has 85 flops, u_capture.rise_data\[0\]$_DFF_PN0_ to u_deserializer.sample_number\[4\]$_DFFE_PN0P_

The chain order is otherwise unchanged: ``u_capture.rise_data[0]``, then
``u_capture.fall_data[7]`` down to ``fall_data[0]`` with ``fall_frame`` among
them, then ``u_capture.rise_data[1]`` and the rest. The chain still ends on a
rising-edge flop, so ``scan_out[1]`` launches on the rising edge. The shift
constraints time ``scan_in[1]`` with the other shift inputs.

The slice was rebuilt from floorplan to GDS in ``build/slice-lockup`` on the
synthesized netlist of run slice-route-3 with ``make slice-route slice-final``
on one core and one thread, in 56 minutes, 51 of them in detailed routing.
Global placement gave the same core chain as before.

Shift paths
-----------

The lane chain's own shift paths, read with the shift constraints on the final
database and its extracted parasitics (slack in ns):

.. code-block:: text

   slow  scan_in[1] to u_capture.rise_data[0]/SCD        setup 18.00  hold 6.45
   slow  rise_data[0] to u_capture.fall_data[7]/SCD      setup 16.97  hold 21.47
   slow  u_deserializer.sample_number[4] to scan_out[1]  setup 21.15  hold 2.32
   fast  scan_in[1] to u_capture.rise_data[0]/SCD        setup 17.30  hold 7.33
   fast  rise_data[0] to u_capture.fall_data[7]/SCD      setup 18.05  hold 20.57

Figures
-------

The slice's ``signoff run`` in both modes ended OPEN, with 28 checks passed
and gate simulation open for the reason in the pending list, as in run
slice-route-3 (8.3 minutes on four cores). Timing is with 5% OCV and extracted
parasitics.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 198 s
   PASS  drc          3 of 3 items passed, 388 s
   PASS  lvs          10 of 10 items passed, 125 s
   OPEN  gatesim      0 of 16 items passed, 424 s
   SIGNOFF OPEN slice (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3
     - slice-route-4
   * - setup WNS, func, slow / typical / fast
     - +0.049 / +0.230 / +0.331 ns
     - +0.050 / +0.231 / +0.332 ns
   * - hold, func, slow / typical / fast
     - +0.118 / +0.064 / +0.016 ns
     - +0.118 / +0.064 / +0.016 ns
   * - setup WNS, shift, slow / typical / fast
     - +15.504 / +16.014 / +16.270 ns
     - +15.503 / +16.014 / +16.293 ns
   * - hold, shift, slow / typical / fast
     - +0.218 / +0.144 / +0.062 ns
     - +0.218 / +0.144 / +0.062 ns
   * - ``scan_in[1]`` timed from
     - falling edge
     - rising edge
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - placed cells, cell area, utilization
     - 14,040, 195,970 um2, 60.4%
     - 14,040, 195,970 um2, 60.4%
   * - wire length, IR drop, power
     - 474,982 um, 0.106%, 19.81 mW
     - 475,076 um, 0.106%, 19.81 mW

Scan shift simulation
---------------------

The simulation now also reads, at every strobe, each flop of the chains that
hold falling-edge flops (the four lane chains and spine chain 3, 1552 flops)
and compares it with the bit that its stage count gives. The first falling-edge
flop of a lane chain holds the bit of the rising-edge flop before it, so the
85 flops of a lane chain shift in 84 cycles. The trace also fails a chain whose
first flop samples on the falling edge. On the routed chip netlist of run
chip-route-2 with this slice:

.. code-block:: text

   scan_shift: slice0.1 pass, 85 flops, rx_data0[1] to tx_data0[1] in 84 cycles
   scan_shift: spine.3 pass, 1212 flops, rx_data3[2] to tx_data1[5] in 1211 cycles
   scan_shift: PASS, all 12 chains

The bench ran 5.5 minutes on one core of the loaded machine without the probes
and 6.4 minutes with them, both over the time limit of 300 s, which is now
900 s.

With the slice of run slice-route-3 the trace fails the four lane chains:

.. code-block:: text

   scan chains:   slice0.1: first flop u_slice0/u_capture.fall_data[7]$_DFF_NN0_ samples its scan input on the falling edge
   scan_shift: FAIL, 4 of 12 chains

Each check was seen to fail on a wrong expectation. A stage count that takes
every flop as a full stage expects the lane chains in 85 cycles:

.. code-block:: text

   scan_shift: slice0.1 FAIL, 1187 bits differ at delay 85, the outputs shift with delay 84, 103302 flop states differ
   scan_shift: spine.3 FAIL, 79 bits differ at delay 1212, the outputs shift with delay 1211, 706288 flop states differ
   scan_shift: FAIL, 5 of 12 chains

Probes with the stages of ``fall_data[7]`` and ``fall_data[6]`` of slice 0
swapped leave the output delay right and fail on the flops:

.. code-block:: text

   scan_shift: slice0.1 FAIL, 2541 flop states differ from their stage, the first at u_slice0/u_capture.fall_data[7]$_DFF_NN0_
   scan_shift: FAIL, 1 of 12 chains

Not run
-------

The chip was not rebuilt on this slice, and the slice's views for the chip were
not written from it. A slow-corner timing model written from it in its own
folder gives ``scan_in[1]`` a ``setup_rising`` check against ``rx_clk``, where
the view of run slice-route-3 has ``setup_falling``. The chip's shift constraints
hold the ``rx_clk`` pads low, so that check has no clock at the chip, and the
lane chains' inputs and outputs are timed in the slice's shift mode alone.
