chip-grt-5: the repair limit at 1,000 um, judged at global route
================================================================

Run chip-grt-4 again from its scan stage, with the repair limit raised from
500 to 1,000 um. Everything else is the flow of that run, with the lane nets'
buffers now taken off before every repair.

.. code-block:: text

   [INFO RSZ-0038] Inserted 1255 buffers in 257 nets.        (1,976 in 647 nets at 500 um)
   chip: core_clk spine 4.975 to 5.581 ns, slices 5.270 to 5.278 ns (1.339 inside), insertion 5.581 ns, skew 0.606 ns
   chip: cts slow setup -1.611 ns, hold -0.006 ns
   chip: cts fast setup 1.007 ns, hold -0.010 ns
   chip: 0 buffers taken off the lane nets
   chip: 40 lane nets left unbuffered

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          479276        134514           28.07%             1 /  2 / 11
   Metal3          702673        181318           25.80%             2 /  0 / 43
   Metal4          624928         84023           13.45%             1 /  3 / 85
   Metal5          907938         73748            8.12%             4 /  1 / 191
   TopMetal1       102939          4511            4.38%             0 /  1 / 53
   Total          2817754        478114           16.97%             8 /  7 / 383
   chip: core_clk spine 6.158 to 7.815 ns, slices 6.042 to 6.957 ns (1.339 inside), insertion 7.815 ns, skew 1.773 ns
   chip: grt slow setup -13.888 ns, hold -1.174 ns
   chip: worst -13.888   ns at u_spine.g_line[1].u_line.read_address[0]$_DFF_P_/D
   chip: stage global_route took 1518 s

The overflow fell from 7,660 to 383 edges (60 in run chip-route-3), still
mostly in the column's centre, and all lane nets stayed unbuffered. The clock
tree after the tree stage is the best yet (0.606 ns of skew, 5.581 ns of
insertion on placement parasitics).

Timing on the global routes is far worse than on placement. The clock alone
reaches 7.8 ns. Global-route estimates use the per-layer capacitance fitted in
run rc-1, which is up to 2.3 times the kit's on Metal5, and sign-off's 20 ohm
cuts. Run chip-route-3 showed the same direction on the kit's figures, a
global-route clock of 4.98 to 6.18 ns for a routed 4.87 to 5.99 ns. Whether
these figures now overstate the routed chip, or the global routes detour as
far as they did there, is not settled. The next step is to compare the
global-route estimate with the extraction of a routed chip on the same
database, as run rc-1 did for placement, before the repair stage is judged on
either.

Not run: detailed routing, the repair stage on the routed wires, sign-off.
The session ended before a routed chip could be built on this flow.
