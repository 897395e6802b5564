Own checks on the sign-off data of both levels
==============================================

The project's own checks (``make checks``) ran on the final netlists and
extracted parasitics of the sign-off runs of the slice (run slice-route-4) and
the chip (run chip-route-3), each corner in its own STA session on one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, both levels
     - 6.0 ns
     - 5.886
     - 3.799
     - 2.620
   * - ``core_clk`` skew, both levels
     - 0.8 ns
     - 1.154 (fail)
     - 0.794
     - 0.585
   * - ``rx_clk`` insertion, worst lane
     - 3.5 ns
     - 1.835
     - 
     - 0.726
   * - ``rx_clk`` skew, worst lane
     - 0.5 ns
     - 0.181
     - 
     - 0.074
   * - flat setup WNS, all paths and across the slice boundary
     - 0
     - -34.174, -1.454
     - not judged
     - not judged
   * - flat hold WNS, all paths and across the slice boundary
     - 0
     - -0.543, +0.102
     - not judged
     - -0.279, +0.003

.. list-table::
   :header-rows: 1

   * - Figure over all corners
     - Limit
     - Result
   * - capture skew, lanes 0 to 3
     - 1.2 ns
     - 1.470, 1.091, 1.418, 1.080 (lanes 0 and 2 fail)
   * - output lane skew, lanes 0 and 1
     - 1.0 ns
     - 0.489, 0.534
   * - slice starting utilization
     - 56%
     - 55.95%
   * - latency, workload run
     - 60 cycles
     - 44

Output lane skew passes since the lane balancing of run lanes-1. Capture
skew passes on lanes 1 and 3, whose spine scan input buffers now stand beside
their pads. On lanes 0 and 2 the slice covers the core's edge at the pad of
bit 2, so its buffer stays at the slice's inner edge and the wire around the
slice still loads the pad.

The ``core_clk`` skew at slow comes from the spine's tree. Its sinks reached
from 4.574 to 5.098 ns on the placement estimate that balanced them, and from
4.867 to 5.989 ns on the flow's own extraction at the end of routing. The flat setup miss across the slice
boundary is the path from a slice status output into the SPI read register
``u_spi.read_hold[2]``, which the chip's sign-off, timing the slice through its
view, passes with +0.606 ns.
