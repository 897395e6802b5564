chip-route-7: the column routed without its detours, slices and SPI side balanced in the repair stage
=====================================================================================================

.. image:: chip-route-7/layout.png

The placement and clock tree of run chip-route-6 (commit ``8f90939``) were
routed again with the routing settings that run grt-7 chose, and the repair
stage on the extracted wires was changed at three causes that run
chip-route-6 named. The stages before global routing were not rebuilt: the
routing settings moved to a file that only the routing stages read. Eight
threads on eight cores, the slice of run slice-route-6 unchanged.

Routing
-------

Two routings with the resistance-aware layer assignment were stopped in
detailed routing (run grt-7). The third, with 0.15 and 0.1 of room on Metal2
and Metal3 and no resistance-aware assignment, converged:

.. code-block:: text

   Total          3078301        373829           12.14%             0 /  0 /  0
   chip: grt slow setup -4.859 ns, hold -0.529 ns                (-6.678 ns in chip-route-6)
   [INFO DRT-0199]   Number of violations = 0.                  (after the first antenna round too)
   chip: stage detail_route took 3871 s                          (1547 s in chip-route-6)
   chip: routed slow setup -4.173 ns, hold -0.489 ns
   chip: worst -2.193    ns at u_spine.u_tap_aligner.oldest_first[16]$_DFF_P_/D   (-3.457 ns)

The output lanes' ports set the routed worst slack (-4.173 ns at
``tx_data1[5]``); the repair stage leaves them to the lanes' own balancing,
and sign-off times them at one corner. The worst ``core_clk`` path improved
from -3.457 to -2.193 ns and its total from -435.5 to -392.0 ns.

Repair stage
------------

.. code-block:: text

   chip: eco_leaf, 0 delay cells removed and 3998 added for the band 5.465 to 5.915 ns, leaves now 5.447 to 5.915 ns
   chip: 7 delay cells ahead of the slices, mean arrival 4.857 to 5.532 ns for 5.515 ns
   chip: core_clk spine 5.446 to 5.915 ns, slices 5.516 to 5.548 ns (1.481 inside), insertion 5.915 ns, skew 0.470 ns
       0* | ... |   -1.805 |  -32.3 |  -278.1 |  476 | u_spine.u_tap_aligner.oldest_first\[16\]$_DFF_P_/D
    final | ... |   -0.957 |  -13.5 |  -119.2 |  364 | u_spine.u_control.u_tracker.g_output\[1\].steer_y\[15\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 250 hold buffers.
   chip: 13 delay cells ahead of the SPI side's test clock, mean arrival 4.583 to 5.492 ns for 5.515 ns
   chip: shift hold -0.090 ns at the SPI side before its repair
   chip: shift hold 0.061 ns at the SPI side after its repair
   chip: 5903 nets changed by repair                             (8,333 in chip-route-6)

- The slices' branch now gets delay cells after the leaf balancing, so the
  slices' registers sit in the spine's band (skew 0.470 ns in the stage's own
  measure, 1.020 ns before).
- Thirteen delay cells ahead of the test input of the SPI side's clock mux
  bring the SPI side's flops into the band in shift mode. Shift hold at the
  SPI side was then -0.090 ns before its repair, and 8 hold buffers closed it.
- A first version estimated every net from placement before reading the
  extraction, so that a net that repair changes keeps an estimate of its wire.
  repair_timing stopped on it with GRT-0703 (no routing segment at a pin)
  while the incremental router was started; with the router started after the
  estimate, insert_buffer stopped on EST-0104. The stage reads the extraction
  alone again, and its buffering moves fail on changed nets (RSZ-0075), so
  setup repair ends at -0.957 ns by resizing only.
- The functional-mode repair of the spine's scan hops was replaced in this
  run by the shift repair at the SPI side. That left the hop from the first
  output lane's divider, which is clocked early on purpose, unrepaired (see
  below); the flow now runs both.

The repair stage took 1,596 s and rerouted 5,903 nets (8,333 in chip-route-6);
detailed routing, two antenna rounds and the routing repair stage left no
violation and no open net.

Sign-off
--------

``make chip-signoff SIGNOFF_FLAGS=--record`` on the views and sign-off of run
slice-route-6, which also renewed the chip's rows of runs/signoff.csv:

.. code-block:: text

   slack   setup/func/slow   -6.9166 ns, line_enable to delay line 2's A_MEN; 435 of 5725 endpoints miss, by 270.3 ns in all
   slack   setup/func/typ    -1.5515 ns, the same path; 1 of 5725 endpoints
   slack   hold/func/typ     -0.007088 ns, g_entry[5].value_in[45] to g_entry[4]; 2 endpoints   (fast -0.013 ns, 3)
   slack   hold/shift/slow   -0.75456 ns, u_lane0.divided to u_tap_aligner.tap_mu[2]/SCD; 8 of 10528 endpoints
   electrical   slew/func/slow   194 pins over; worst delay line 2's A_MEN 8.154 ns
   electrical   capacitance/func/slow   51 pins over; worst wire24745/X 970.3 fF
   clocks  pending/*: nothing fails under the pending row chip:clocks: remove the row
   SIGNOFF FAIL chip (not signed off): 27 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

The clocks check failed only on its stale pending row: the shift-mode port
skew that the row held passes, since the SPI side's flops are now clocked with
the core, and the row is removed. DRC, LVS, routing, antennas, parasitics,
IR drop, gate simulation and the rest pass. Power at typical is 235.2 mW.

.. list-table::
   :header-rows: 1

   * - Figure, slow unless named
     - chip-route-6
     - chip-route-7
   * - setup WNS, endpoints, total
     - -6.106 ns, 495
     - -6.917 ns, 435, -270.3 ns
   * - setup at typical
     - -0.471 ns, 1 endpoint
     - -1.552 ns, 1 endpoint
   * - hold, slow / typical / fast
     - -0.148 / -0.087 / -0.067 ns
     - +0.005 / -0.007 / -0.013 ns
   * - shift hold
     - -0.518 ns, 111 endpoints
     - -0.755 ns, 8 endpoints
   * - slew, capacitance pins over
     - 317, 92
     - 194, 51
   * - shift-mode port skew
     - 1.650 ns
     - passes
   * - ``core_clk`` skew, insertion (run checks-5)
     - 1.234 ns, 5.877 ns
     - 0.542 ns, 5.723 ns
   * - capture skew, lane 0 (run checks-5)
     - 1.220 ns
     - 1.143 ns
   * - flat setup across the slice boundary
     - -6.092 ns
     - +0.263 ns
   * - global-route overflow, detoured nets
     - 2, 127
     - 0, 64
   * - power at typical
     - 238.4 mW
     - 235.2 mW

The partial sums no longer limit setup: setup across the slice boundary
passes. Every remaining setup miss at slow is inside the spine, and the worst
are repeaters that the repair stage's own ``repair_design`` put on nets it had
changed: such a net has lost its extracted parasitics and is timed with no
wire, so the repair picks the smallest buffer (``wire24739``, a ``buf_1``,
drives 0.88 pF into delay line 2's ``A_MEN``, whose setup time at an 8.2 ns
edge is 7.6 ns). The next run keeps ``buf_1`` out of the repair and runs the
functional scan-hop repair again.

Not run: the latency, utilization, scan-shift and four-state checks and the
simulations on this netlist, ``make handoff``, and ``--release``.
