Slice routing, lane chain and shift constraints
===============================================

Run slice-route-1 left three faults of the slice's own making: the shift mode's
setup at the lane inputs, the end of the lane scan chain on a Gray position
bit, and two crossing entries that matched nothing. This run mends them and
rebuilds the slice from its scan chains with ``make slice-place slice-final``
(10 minutes, 8.4 of them in detailed routing).

Lane chain
----------

The chains are still ordered in serpentine bands, but each now ends on the
last flop of its order whose output reaches only flops of its own group. The
lane chain ended on ``u_deserializer.write_position_gray[1]`` and now ends on
``u_deserializer.sample_number[4]``, so the synchronized position no longer
reaches ``scan_out[1]``. The core chain ends on the second stage of the
position synchronizer in place of ``u_monitor.write_position[5]``, which drives
a port.

.. code-block:: text

   slice: scan chain 0 has 949 flops, u_mac.psum_q\[18\]$_DFF_PN0_ to u_monitor.u_position_sync.data_out\[5\]$_DFF_PN0_
   slice: scan chain 1 has 85 flops, u_capture.fall_data\[7\]$_DFF_NN0_ to u_deserializer.sample_number\[4\]$_DFFE_PN0P_

The functional path from that flop to ``scan_out[1]`` has its own crossing
entry, and the shift-mode reset entry and the functional scan-input entry were
removed: the shift mode is not searched for crossings, and the scan inputs are
timed as synchronous.

Shift constraints
-----------------

The lane chain begins with its falling-edge flops, as the plan requires, so its
first flop captures at the falling edge of ``scan_clk``, 20 ns after the rising
edge that the 8 to 22 ns input window followed:

.. code-block:: text

   slack  max  setup  -4.210666  u_capture.fall_data[7]$_DFF_NN0_/SCD  scan_in[1]
   slack  max  setup  -4.754659  u_capture.fall_data[6]$_DFF_NN0_/D    rx_data[6]

``scan_in[1]`` is now timed in the same window after the falling edge. The lane
inputs reach the data pins of the falling-edge capture flops, which scan_en
deselects while shifting, and those paths carry a setup false path in the
shift mode. The shift mode's worst setup slack went from -4.755 ns to +15.517
ns. The chip must present the lane chain's input after the falling edge of the
scan clock; the rising-edge window of the other chains does not serve it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-route-2
   * - setup WNS at slow, func (sign-off)
     - +0.058 ns
     - +0.070 ns
   * - setup WNS at slow, shift (sign-off)
     - -4.755 ns
     - +15.517 ns
   * - hold at slow, fast (sign-off, func)
     - +0.119, +0.018 ns
     - +0.118, +0.018 ns
   * - setup, hold in the flow (extracted)
     - +0.12, +0.02 ns
     - +0.12, +0.02 ns
   * - global-route overflow, estimated WNS and TNS
     - 0, -0.61 ns, -31.75 ns
     - 0, -0.61 ns, -31.75 ns
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - rounds of antenna repair after detailed routing
     - 1
     - 2
   * - cell area (without SRAM), utilization
     - 195,923 um2, 60.4%
     - 195,928 um2, 60.4%
   * - IR drop, power
     - 0.106%, 19.80 mW
     - 0.106%, 19.81 mW
   * - ``core_clk`` mean insertion at slow, port-register spread
     - 1.516 ns, 0.052 ns
     - 1.515 ns, 0.047 ns
   * - ``rx_clk`` mean insertion at slow, port-register spread
     - 1.065 ns, 0.466 ns
     - 1.065 ns, 0.465 ns

Sign-off now fails only where the pending rows of the routed checks still
stand although their checks pass, in gate simulation from the second random
start (the spine's SPI read, as in slice-route-1) and in the record, which has
no row for the slice yet.
