Output lanes balanced and spine scan inputs moved to their pads
===============================================================

Both own lane checks missed on the routed chip of run chip-route-2: output lane
skew 2.499 and 1.219 ns against 1.0 ns, and capture skew 1.471, 1.259, 1.417
and 1.204 ns against 1.2 ns. This run rebuilds the chip from the global
placement of run chip-route-2 through the scan, placement, clock-tree and
shift-hold stages, on two threads, with two changes:

- ``flow/chip/lanes.tcl`` balances the output lanes. It is sourced in the
  clock-tree stage after the leaf trimming and ahead of setup and hold repair.
- ``flow/chip/scan_chains.tcl`` puts each spine scan input buffer just inside
  the core beside its pad, and carries the chain input to its first flop
  through ``sg13g2_buf_8`` repeaters at most 500 um apart.

The own checks (``make output-lane-skew capture-skew``) then ran on a netlist
and parasitics written from ``4_cts.odb``, once with placement parasitics and
once on the global routes of the same database (the flow's layer adjustments,
without repair). The chip's parasitics are the same at all three corners, so
every chip figure here is an estimate. The slice is its sign-off netlist and
extracted parasitics of run slice-route-3.

Output lane skew
----------------

Every pin is measured against the falling ``tx_clk`` of its lane at the same
corner. The forwarded clock left the divider through one inverter, while the
data passed the clock mux, the lane tree, the lane registers and buffers that
repair had left, different on every pin. The low six bits of each lane also
pass a scan output mux, and the pad's delay grew with the slew at its input,
which reached 0.79 ns on ``tx_clk``.

The lane script removes the repair buffers between each lane register or scan
mux and its pad, and drives every pin alike: a ``sg13g2_buf_8`` beside the
source drives the wire, and a ``sg13g2_buf_16`` on the core's edge next to the
pad drives the pad. Where a slice stands at the pad, that driver goes to the
slice's inner edge. The early data pins are then delayed to the latest one by
delay cells ahead of their pad drivers, and each forwarded clock is delayed
to the middle of its lane's data at the slow corner. The delay cells stand
beside the pad drivers: placed beside the lane registers, they were moved by
the repair stage's legalizing, and lane 1 drifted by 0.2 ns. The balanced nets
and cells are kept from repair. The arrivals are read at the slow corner alone,
since with both corners loaded a generated clock carries the slow corner's
latency at the fast corner too.

.. code-block:: text

   chip: 29 buffers removed from the output lane paths
   chip: lane 0 with its pads driven alike, data from 0.714 to 1.270 ns after tx_clk, spread 1.270 ns at the slow corner
   chip: lane 1 with its pads driven alike, data from 0.950 to 1.504 ns after tx_clk, spread 1.504 ns at the slow corner
   chip: round 1, 42 delay cells on the output lane data
   chip: round 2, 18 delay cells on the output lane data
   chip: round 1, 22 delay cells added to the forwarded clocks
   chip: round 2, 4 delay cells added to the forwarded clocks
   chip: round 3, 0 delay cells added to the forwarded clocks
   chip: lane 0 balanced, data from -0.198 to 0.121 ns after tx_clk, spread 0.320 ns at the slow corner
   chip: lane 1 balanced, data from -0.191 to 0.111 ns after tx_clk, spread 0.302 ns at the slow corner
   chip: 142 cells and 142 nets of the output lanes kept from repair

The spread counts ``tx_clk`` itself, at 0 ns. From the slow to the fast
corner, the data moves about 0.2 ns later against the clock, whose delay is
mostly buffers.

.. list-table::
   :header-rows: 1

   * - Spread, lane 0 and lane 1 (ns)
     - Slow
     - Typical
     - Fast
     - All corners
   * - chip-route-2, routed and extracted
     - 2.499, 1.219
     - 1.924, 0.960
     - 1.477, 0.729
     - 2.499, 1.219
   * - chip-route-2 after the trees, placement parasitics
     - 2.106, 1.243
     - 1.711, 1.018
     - 1.382, 0.851
     - 2.106, 1.243
   * - this run, placement parasitics
     - 0.306, 0.324
     - 0.377, 0.394
     - 0.406, 0.411
     - 0.537, 0.522
   * - this run, global routes
     - 0.304, 0.354
     - 0.374, 0.417
     - 0.395, 0.387
     - 0.532, 0.521

With the data now level with the forwarded clock, the output setup at the pins,
-0.028 ns at ``tx_data0[1]`` on the routed chip of run chip-route-2, reads
+2.11 ns at the slow corner and +2.46 ns at the fast corner, each in a session
with that corner alone, and hold +3.19 ns. Into the lane registers, setup keeps
at least 1.78 ns and hold 0.43 ns (``u_lane1.tx_data[0]`` at the fast corner).

Capture skew
------------

Bit 2 of each lane also drives the spine's scan input buffer. Beside the pads
of lanes 1 and 3, which stand above the slices, the buffer now sits just inside
the core at the pad's height, and the lane net's capacitance fell from 0.186 to
0.062 pF. The pads of lanes 0 and 2 face the slices along their whole height,
so the nearest rows are at the slice's inner edge, where the buffer already
stood. Their lane net keeps the wire around the slice: 0.146 pF on placement
parasitics and 0.240 pF on the global routes, against 0.009 to 0.087 pF on the
lane's other bits.

.. list-table::
   :header-rows: 1

   * - Spread, lanes 0 to 3 (ns)
     - Slow
     - Typical
     - Fast
     - All corners
   * - chip-route-2, routed and extracted
     - 1.471, 1.259, 1.417, 1.204
     - 1.130, 1.027, 1.105, 0.998
     - 0.938, 0.885, 0.924, 0.869
     - 1.471, 1.259, 1.417, 1.204
   * - chip-route-2 after the trees, placement parasitics
     - 1.239, 1.285, 1.240, 1.284
     - 1.030, 1.066, 1.030, 1.065
     - 0.906, 0.929, 0.907, 0.928
     - 1.239, 1.285, 1.240, 1.284
   * - this run, placement parasitics
     - 1.241, 1.154, 1.241, 1.154
     - 1.031, 1.000, 1.031, 1.000
     - 0.906, 0.894, 0.907, 0.894
     - 1.241, 1.166, 1.241, 1.168
   * - this run, global routes
     - 1.337, 1.110, 1.333, 1.113
     - 1.076, 0.958, 1.076, 0.961
     - 0.919, 0.853, 0.921, 0.856
     - 1.337, 1.125, 1.333, 1.129

Lanes 1 and 3 now pass. On the global routes, the other bits of lanes 0 and 2
spread 1.175 ns, so bit 2 alone makes those lanes miss: its falling data
reaches the rise-edge flop 0.495 ns after the clock at the slow corner, while
the latest other bit is 0.333 ns after it (``rx_data0[7]`` at the fast
corner). On placement parasitics the other bits spread 1.216 and 1.219 ns,
between these extremes:

.. code-block:: text

   -0.851  rx_data0[3] into fall_data[3], data rise, slow   pad 0.118 ns, 0.014 pF
   +0.365  rx_data0[7] into rise_data[7], data fall, fast   pad 0.606 ns, 0.091 pF

Bit 7's pad stands about 450 um from its slice pin, and the extra wire slows
its falling edge by about 0.12 ns at the fast corner, mostly in the slice's
input delay cell, which sees a slew of 0.149 ns against bit 3's 0.077 ns.
Lanes 0 and 2 also take their falling capture clock about 0.07 ns later than
lanes 1 and 3 (``rx_clk_core[0]`` carries 0.035 pF against 0.022 pF, and the
slice's lower fall inverter a larger load), which makes their earliest bit
earlier.

Not run
-------

Detailed routing, extraction and the sign-off run of this database were not
run, so the figures on extracted parasitics are still those of run
chip-route-2. Capture skew on lanes 0 and 2 still misses, by 0.13 ns on the
global routes.
