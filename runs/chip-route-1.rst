Chip clock trees and first global route
=======================================

The chip was taken from synthesis through the spine's scan chains, placement,
the clock trees with setup and hold repair, the shift-mode hold repair and
global routing (``make chip-route``), on the slice views from the routed slice
(``SLICE_VIEW_SOURCE=6_final``). Every stage ran on eight threads pinned to
cores 4 to 11. Timing is at the slow corner with propagated clocks, 5% OCV and
3% setup uncertainty, on parasitics estimated from placement. Global routing
overflowed and the run stopped there, with the column still 496.32 um wide.

.. image:: chip-route-1/layout.png
   :width: 500

Scan chains
-----------

``scan_replace`` now runs in the floorplan stage, before the power grid, and a
new stage after global placement stitches four chains by location. The chain
inputs hang one scan buffer on bit 2 of each lane's pad net, and the gate that
forced each chain's tx data pad low in ``test_mode`` becomes a mux that selects
the chain's end:

.. code-block:: text

   chip: 4718 scan flops on core
   chip: 1 scan flops on spi_fall
   chip: 102 scan flops on spi_rise
   chip: 13 scan flops on lane0
   chip: 13 scan flops on lane1
   chip: scan chain 0 has 1212 flops from pad_rx_data0_2 to pad_tx_data0_4, ...
   check: pass  spine chains within 5% in length (1212, 1214, 1209, 1212 flops)

A first order put the SPI side's falling-edge flop at the head of chain 3. In
shift mode that flop takes its scan input from ``rx_data3[2]`` on the falling
edge, 20 ns into the 40 ns period, which is where the tester's input window of
8 to 20 ns ends:

.. code-block:: text

   Startpoint: rx_data3[2] (input port clocked by scan_clk)
   Endpoint: u_spine.u_control.u_spi.miso_data$_DFF_NN0_
                                     -0.864   slack (VIOLATED)

The flop now follows the SPI side's rising-edge flops and shifts as a half
stage, so chain 3 takes 1212 shift cycles for its 1213 flops. In the same
mode the MISO pad showed the falling-edge flop's output 1.31 ns after the
strobe. The shift constraints now hold ``spi_cs_n`` high, as the tester does,
which keeps MISO low.

The functional constraints disable the scan data checks on the scan flop
cells, since ``scan_en`` is held low there. Without that, the lane pads that
feed the chains showed as ``core_clk`` paths of -8.4 ns. Repair also left
``scan_en`` unbuffered with 4,911 loads, because a net under case analysis is
constant to it. The placement stage now lifts the case analysis for
``repair_design``.

Clock trees
-----------

The tree builder put the slices' clock pins on its memory tree and reached
them at 3.2 ns, which with the placed slice's insertion came to 6.8 ns, against
1.0 ns at the earliest memory. Its own latency balancing inserted nothing. The
stage therefore builds the spine's trees alone and adds by hand:

- a buffer at the ``core_clk`` pad for the tree roots,
- a branch of repeaters to the four slice clock pins, with delay cells that put
  the slices' registers, at the internal insertion of their timing view
  (1.252 ns, the mean of its least and greatest), at the spine's mean,
- a branch to each output lane's divider, whose lane registers come 1.5 ns
  after the divider's own clock, delayed until the lane registers meet the
  spine's mean,
- delay cells ahead of each early clock gate, and then ahead of the sinks of
  each early leaf, into a band of 0.45 ns below the latest leaf.

.. code-block:: text

   chip: 58 early clock gates delayed by 322 cells
   chip: round 1, 297 early leaves delayed by 1105 cells into 3.402 to 3.852 ns
   chip: core_clk spine 3.361 to 4.131 ns, slices 3.639 to 3.649 ns (1.252 inside), insertion 4.131 ns, skew 0.771 ns
   chip: core_clk output lane dividers at 1.620, 2.198 ns
   chip: tx_clk0_lane 3.747 to 3.752 ns, skew 0.005 ns
   chip: tx_clk1_lane 3.612 to 3.614 ns, skew 0.002 ns

Delaying behind a clock gate alone had cost the gate's enable 1.6 ns, so the
gates are delayed first. Hold repair with both corners loaded first strung
delay cells into the output lanes, whose divided clocks then take the slow
corner's latency at the fast one too, and setup fell to -12.8 ns at the lane
registers. The lanes are now left out of the flow's hold repair and judged
with one corner loaded.

Global route
------------

With Metal2 to TopMetal1 adjusted by 0.65, 0.5, 0.15, 0.15 and 0.15, global
routing ended after 50 iterations with 29,240 overflowed edges, almost all in
the column and in the strips of the slices next to it:

.. code-block:: text

   Metal2          197430         90504           45.84%             1 /  3 / 4220
   Metal3          383839        177188           46.16%             3 /  1 / 16079
   Metal4          478570        119356           24.94%             1 /  5 / 4692
   Metal5          706368        142907           20.23%             4 /  2 / 2516
   TopMetal1        87990         15696           17.84%             1 /  3 / 1733
   Total          1854197        545651           29.43%            10 / 14 / 29240

The delay lines block Metal1 to Metal3 and half of Metal4, so the vertical
wiring between the north band and the strips between the delay-line pairs runs
in the two 39.84 um channels beside them. The column was widened to 616.32 um,
with channels of 99.84 um, and the adjustments set to 0.3, 0.25, 0.1, 0.1 and
0.1. This keeps the core, 2041.92 um wide, under the plan's estimate of
2,080 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-route-1
   * - setup WNS, ``core_clk`` (tracker step)
     - -0.592 ns
   * - setup WNS, ``spi_cs_n`` into its synchronizer
     - -34.161 ns
   * - hold, slow and fast
     - -0.082 ns, +0.037 ns
   * - shift hold, slow and fast
     - +0.054 ns, +0.037 ns
   * - ``core_clk`` insertion and skew, both levels
     - 4.131 ns, 0.771 ns
   * - global route overflow
     - 29,240
