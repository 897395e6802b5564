Slice routing, lane clock tree behind the capture branch
========================================================

In run slice-route-2 the lane clock's tree ended 0.96 to 1.05 ns after the
lane clock mux at the slow corner, while the rising-edge capture flops are
clocked at 1.41 ns. Counted from the chip's clock pad, whose rising edge is
0.69 ns faster than its falling edge, the tree's sinks then led both capture
branches by about 0.45 ns, against the lane clock's skew limit of 0.5 ns.
An ``sg13g2_buf_2`` now stands between the mux and the root of the tree, beside
the root, so that the mux still drives the wire to it. The slice was rebuilt
with ``make slice-final`` (9.7 minutes) and ``make slice-views
SLICE_VIEW_SOURCE=6_final``.

.. image:: slice-route-3/layout.png
   :width: 500

.. code-block:: text

   slice: rise-edge capture clocks at slow from 1.313 to 1.316 ns
   slice: fall-edge capture clocks at slow from 0.570 to 0.597 ns
   rx_clk rise -> rise at slow, with derates: 1.19 to 1.46 ns (was 0.94 to 1.37)

The mux now drives a smaller load, so both capture branches came 0.08 to 0.10
ns earlier. Their difference is 0.73 ns at the slow corner and 0.31 ns at the
fast one.

Sign-off then failed the lane clock's port-register check, because the mean
of all lane clock registers moved up with the tree while the falling-edge
capture flops stayed early:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/rx_clk: 0.70423 ns (at most 0.65104),
     u_capture.fall_data[7]$_DFF_NN0_/CLK at 0.5204, mean 1.225; 9 of 18 port registers over

The capture flops are clocked apart from the tree on purpose, and their ports
are timed against the pin, so they are listed under ``[[timing.offset]]`` in
the slice's sign-off configuration with that reason. The clocks check passes
with the entry.

The capture skew was estimated on the extracted slice at the three corners,
with a 0.5 ns transition at the lane pins and the kit's input pad delays at a
48 fF load added to data and clock (0.16 and 0.85 ns at slow, 0.10 and 0.64 at
typical, 0.06 and 0.49 at fast), but without the chip's route from the pads.
Data minus clock spreads from -0.620 to +0.225 ns, 0.845 ns against the
limit of 1.2 ns. This is an estimate. The measured figure belongs to the
chip's own capture-skew script.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-2
     - slice-route-3
   * - setup WNS at slow, func (sign-off)
     - +0.070 ns
     - +0.049 ns, at the falling-edge capture flops
   * - hold at slow, fast (sign-off, func)
     - +0.118, +0.018 ns
     - +0.118, +0.016 ns
   * - setup WNS at slow, shift (sign-off)
     - +15.517 ns
     - +15.504 ns
   * - global-route overflow, estimated WNS and TNS
     - 0, -0.61 ns, -31.75 ns
     - 0, -0.61 ns, -31.43 ns
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - cell area (without SRAM), utilization
     - 195,928 um2, 60.4%
     - 195,970 um2, 60.4%
   * - ``rx_clk`` mean insertion at slow
     - 1.065 ns
     - 1.225 ns
   * - ``core_clk`` mean insertion at slow
     - 1.515 ns
     - 1.514 ns

The lane inputs into the falling-edge capture flops lost 0.08 ns of setup with
their earlier branch and are now the worst functional paths of the slice.
