checks-5: own checks on the chip of run chip-route-7
====================================================

``make -k flat-timing clock-trees capture-skew output-lane-skew`` on the
sign-off netlists and extraction of runs chip-route-7 (commit ``2bddaf9``) and
slice-route-6. The latency, utilization, lane-net, scan-shift and four-state
checks were not run again: the slice and the RTL did not change, and the chip's
netlist changed only in the repair stage's buffers and delay cells.

.. code-block:: text

   capture_skew: PASS lane0 spread 1.143 ns over 108 times (limit <= 1.2 ns)
   capture_skew: PASS lane1 spread 1.094 ns over 108 times (limit <= 1.2 ns)
   capture_skew: PASS lane2 spread 1.121 ns over 108 times (limit <= 1.2 ns)
   capture_skew: PASS lane3 spread 1.066 ns over 108 times (limit <= 1.2 ns)
   output_lane_skew: PASS lane0 spread 0.521 ns over 81 times (limit <= 1.0 ns)
   output_lane_skew: PASS lane1 spread 0.614 ns over 81 times (limit <= 1.0 ns)
   clock_trees: PASS core_clk insertion at slow_1p08V_125C 5.723 ns (limit <= 6.0 ns)
   clock_trees: PASS core_clk skew at slow_1p08V_125C 0.542 ns (limit <= 0.8 ns)
   clock_trees: PASS core_clk skew at typ_1p20V_25C 0.316 ns (limit <= 0.8 ns)
   clock_trees: PASS core_clk skew at fast_1p32V_m40C 0.208 ns (limit <= 0.8 ns)
   clock_trees: PASS rx_clk0 insertion at slow_1p08V_125C 1.729 ns (limit <= 3.5 ns)
   clock_trees: PASS rx_clk1 skew at slow_1p08V_125C 0.130 ns (limit <= 0.5 ns)
   flat_timing: FAIL setup WNS at slow_1p08V_125C -6.917 ns (limit >= 0.0 ns)
   flat_timing: PASS setup WNS across the slice boundary at slow_1p08V_125C 0.263 ns (limit >= 0.0 ns)
   flat_timing: PASS hold WNS at slow_1p08V_125C 0.005 ns (limit >= 0.0 ns)
   flat_timing: PASS hold WNS across the slice boundary at slow_1p08V_125C 0.322 ns (limit >= 0.0 ns)
   flat_timing: FAIL hold WNS at fast_1p32V_m40C -0.013 ns (limit >= 0.0 ns)
   flat_timing: PASS hold WNS across the slice boundary at fast_1p32V_m40C 0.051 ns (limit >= 0.0 ns)

With the slices' branch delayed into the spine's band by the repair stage,
``core_clk`` skew passes at every corner (1.234 ns at slow in run checks-4)
and insertion fell to 5.723 ns. Capture skew passes on all four lanes for the
first time; lane 0 went from 1.220 to 1.143 ns. Its extremes are still the
falling-edge flop of bit 3 and the rising-edge flop of bit 7, and the change
comes from the lane nets of the new global routing.

Setup across the slice boundary passes (-6.092 ns before): the partial sums
into the beam adder no longer detour around the slices and the slices now
launch inside the band. The worst flat setup path is inside the spine and is
the chip sign-off's (-6.917 ns), a repeater that the repair stage put on a
changed net. Hold misses by 13 ps at fast in the tracker's shift between
entries.
