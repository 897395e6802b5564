chip-grt-4: calibrated wires and a 500 um repair limit, judged at global route
=============================================================================

The chip was built again from synthesis on the current RTL (psum_beam removed,
spine chains fed through the slices) and the slice views of the slice with the
denser fill, with the flow of commit c2b4562: the wire estimate of run rc-1,
every repair buffering nets over 500 um, the lane nets kept unbuffered in
every repair, and the repair stage on the routed wires in chip-final. It was
stopped after global routing, three minutes into detailed routing.

Placement and clock tree
------------------------

.. code-block:: text

   chip: setup wns -3.335 ns ... at the slow corner          (tx outputs, ideal clocks)
   chip: worst -1.056    ns at u_spine.u_control.u_tracker.g_output[5].mu[0]$_DFF_PN0_/D
   [INFO RSZ-0038] Inserted 1976 buffers in 647 nets.        (1,031 in 132 nets in chip-route-3)
   chip: core_clk spine 4.791 to 5.446 ns, slices 5.133 to 5.145 ns (1.339 inside), insertion 5.446 ns, skew 0.655 ns
   chip: cts slow setup -1.539 ns, hold -0.061 ns
   chip: cts fast setup 0.453 ns, hold 0.001 ns
   chip: worst -0.331    ns at u_slice0/rx_data[7]

The clock tree came out better balanced than in run chip-route-3 (0.655 ns
against 1.122 ns at the same stage). Two lane nets, ``rx_data0[7]`` and
``rx_data2[7]``, gained a buffer between their pad and their slice before the
repair stage marked them, and their capture setup went to -0.33 ns. The
repair stage now takes any buffer off the lane nets before it marks them.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          479276        131653           27.47%             1 /  3 / 151
   Metal3          702673        188518           26.83%             5 /  1 / 503
   Metal4          624928         79740           12.76%             1 / 11 / 4040
   Metal5          907938         79051            8.71%            12 /  2 / 1824
   TopMetal1       102939          9940            9.66%             1 /  3 / 1142
   Total          2817754        488902           17.35%            20 / 20 / 7660
   chip: core_clk spine 5.931 to 8.115 ns, slices 5.793 to 6.439 ns (1.339 inside), insertion 8.115 ns, skew 2.322 ns
   chip: grt slow setup -13.045 ns, hold -1.225 ns
   chip: worst -13.045   ns at u_spine.u_tap_aligner.tap0[20]$_DFF_P_/D
   chip: stage global_route took 3580 s

Run chip-route-3 left 60 overflowed edges and took 10 minutes. Here 7,660
edges overflow, 3,376 congestion markers of which four fifths lie in the
column between y = 1,000 and 1,600 um, where the inner delay-line pairs, the
beam adder and the tap aligner meet. The global routes detour so far that the
clock reaches 8.1 ns and the tap aligner misses by 13 ns. The cell area grew
by only 1%, but the repeaters of the 500 um limit stand in the narrow pair
strips and the adder band, where every column net already passes, and each
adds pin access on the lower layers there.

Detailed routing was not started on this result, as the global route was far
from clean.

Decision
--------

The repair limit goes to 1,000 um, which still breaks the 1,146 um read nets
and the broadcast nets, and the next run is judged at global route again
(chip-grt-5). Keeping the column's long nets out of its centre needs the
structural changes that this run points to: the merge of the eight delay
lines near the pairs that feed it, and the broadcast registered once for each
slice at its pins.
