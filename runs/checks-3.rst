Own checks and simulations on the chip of run chip-route-5
==========================================================

The project's own checks (``make checks``) and simulations (``make sim``) ran on
the final netlists and extracted parasitics of the sign-off runs of the slice
(run slice-route-5) and the chip (run chip-route-5), which holds the current
RTL, each corner in its own STA session on one thread:

.. code-block:: text

   make -k -j4 checks CHECKS_CHIP_RUN=build/signoff/chip11 CHECKS_SLICE_RUN=build/signoff/slice6
   make -k sim SIM_SLICE_NETLIST=build/signoff/slice6/layout/final.v SIM_CHIP_NETLIST=build/signoff/chip11/layout/final.v

The chip had not been through the repair stage on its routed wires (run
chip-route-5), so the timing figures below are those of the routed chip
before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, both levels
     - 6.0 ns
     - 6.315 (fail)
     - 4.180
     - 2.963
   * - ``core_clk`` skew, both levels
     - 0.8 ns
     - 1.138 (fail)
     - 0.870 (fail)
     - 0.694
   * - ``rx_clk`` insertion, worst lane
     - 3.5 ns
     - 1.767
     - 1.099
     - 0.711
   * - ``rx_clk`` skew, worst lane
     - 0.5 ns
     - 0.129
     - 0.078
     - 0.058
   * - flat setup, all paths
     - 0
     - -8.197 (fail)
     - 
     - 
   * - flat setup across the slice boundary
     - 0
     - -0.414 (fail), into ``u_spi.read_hold[2]``
     - 
     - 
   * - flat hold, all paths
     - 0
     - -0.185 (fail)
     - 
     - -0.253 (fail)
   * - flat hold across the slice boundary
     - 0
     - -0.088 (fail), slice partial sums into the beam adder
     - 
     - -0.110 (fail)

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - capture skew, lanes 0 to 3, over bits, edges and corners
     - 1.2 ns
     - 1.274, 1.237, 1.254, 1.215 ns (all fail)
   * - output lane skew, lanes 0 and 1
     - 1.0 ns
     - 0.493, 0.692 ns
   * - latency, alignment-buffer read to output pins
     - 60 cycles
     - 44 cycles
   * - slice starting utilization
     - 56% within 0.5 point
     - 55.95%
   * - scan shift, 12 chains
     - all shift
     - pass
   * - four-state reset
     - no unknown control output
     - pass

Capture skew fell on lanes 0 and 2 from 1.470 and 1.418 ns (run checks-2), now
that each lane pad drives only its slice, and rose on lanes 1 and 3 from 1.091
and 1.080 ns. In every lane the latest capture is the rising-edge flop of bit 2
or bit 6, for example:

.. code-block:: text

   capture_skew: lane0 earliest -0.831 ns at rx_data0[3],u_slice0/u_capture.fall_data[3]$_DFF_NN0_,fall-edge,data-rise,slow_1p08V_125C
   capture_skew: lane0 latest 0.443 ns at rx_data0[6],u_slice0/u_capture.rise_data[6]$_DFF_PN0_,rise-edge,data-fall,slow_1p08V_125C
   capture_skew: lane1 latest 0.484 ns at rx_data1[2],u_slice1/u_capture.rise_data[2]$_DFF_PN0_,rise-edge,data-fall,slow_1p08V_125C

These are the bits behind the ``sg13g2_buf_1`` that the slice's setup repair
put between the lane input cell and the rising-edge capture flops of bits 2, 5
and 6 (design review, finding 14). The fix belongs to the slice's flow.

The ``core_clk`` tree misses insertion at slow by 0.315 ns and skew by
0.338 ns. The tree stage had built it to 5.552 ns and 0.580 ns on placement
parasitics; the repair stage's leaf balancing on the extracted wires has not
run on this chip.
