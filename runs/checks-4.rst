checks-4: own checks and simulations on the chip of run chip-route-6
=====================================================================

``make -k slice-final-check checks sim`` on the sign-off netlists and
extraction of runs chip-route-6 and slice-route-6 (commit ``8f90939``).

.. code-block:: text

   capture_skew: FAIL lane0 spread 1.220 ns over 108 times (limit <= 1.2 ns)
   capture_skew: PASS lane1 spread 1.120 ns over 108 times (limit <= 1.2 ns)
   capture_skew: PASS lane2 spread 1.179 ns over 108 times (limit <= 1.2 ns)
   capture_skew: PASS lane3 spread 1.119 ns over 108 times (limit <= 1.2 ns)
   output_lane_skew: PASS lane0 spread 0.495 ns over 81 times (limit <= 1.0 ns)
   output_lane_skew: PASS lane1 spread 0.605 ns over 81 times (limit <= 1.0 ns)
   clock_trees: PASS core_clk insertion at slow_1p08V_125C 5.877 ns (limit <= 6.0 ns)
   clock_trees: FAIL core_clk skew at slow_1p08V_125C 1.234 ns (limit <= 0.8 ns)
   clock_trees: PASS core_clk skew at typ_1p20V_25C 0.744 ns (limit <= 0.8 ns)
   clock_trees: PASS core_clk skew at fast_1p32V_m40C 0.470 ns (limit <= 0.8 ns)
   flat_timing: FAIL setup WNS across the slice boundary at slow_1p08V_125C -6.092 ns (limit >= 0.0 ns)
   flat_timing: FAIL hold WNS at slow_1p08V_125C -0.148 ns (limit >= 0.0 ns)
   flat_timing: PASS hold WNS across the slice boundary at fast_1p32V_m40C 0.011 ns (limit >= 0.0 ns)
   latency: PASS alignment-buffer read to output pins 44 core_clk cycles (limit <= 60)
   slice_utilization: PASS starting utilization 55.79% (limit 56% within 0.5 point)
   check: pass  each of the 9 lane input cells drives only its two capture flops    (routed slice)
   scan_shift: PASS, all 12 chains
   four_state: PASS, control outputs and control state known from the minimum reset length on

With the slice's lane data nets kept from repair (run slice-route-6), the
capture skew improved on every lane (1.274, 1.237, 1.254 and 1.215 ns in run
checks-3); lane 0 still misses by 20 ps. Its earliest capture is the
falling-edge flop of bit 3 on a rising data edge and its latest the rising-edge
flop of bit 7 on a falling data edge, both at slow, so the spread is now
between the edges of the lane clock rather than behind one slow bit.

``core_clk`` insertion passes at every corner for the first time. The skew at
slow comes from the slices' registers at 4.92 ns, which the repair stage's leaf
balancing leaves early while it moves the spine's leaves to 5.45 to 5.94 ns.
The worst flat setup path is the same as the chip sign-off's (-6.092 against
-6.106 ns), from a slice's partial sums into the beam adder.
