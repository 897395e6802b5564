Own checks, first run across both levels
========================================

The project's own checks (``make checks``, in ``flow/checks.mk``) were run on the
routed slice together with the chip after its clock trees, and again with the
chip's first detailed route. The slice came from its sign-off run (final netlist and extracted
parasitics at each corner). The chip netlist was written from
``build/chip/4_cts.odb`` and its parasitics were estimated from placement with
the kit's layer values, the same at all three corners. Every chip-level figure
below is therefore an estimate. Each corner ran in its own STA session on one
thread.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, both levels
     - 6.0 ns
     - 3.940
     - 2.763
     - 2.200
   * - ``core_clk`` skew, both levels
     - 0.8 ns
     - 0.687
     - 0.479
     - 0.489
   * - ``rx_clk`` insertion, worst lane
     - 3.5 ns
     - 1.845
     - 1.157
     - 0.757
   * - ``rx_clk`` skew, worst lane
     - 0.5 ns
     - 0.179
     - 0.105
     - 0.074
   * - flat setup WNS (all paths, and across the slice boundary)
     - 0
     - -34.185, +0.370
     - not judged
     - not judged
   * - flat hold WNS (all paths, and across the slice boundary)
     - 0
     - +0.070, +0.365
     - not judged
     - +0.011, +0.088

.. list-table::
   :header-rows: 1

   * - Figure over all corners
     - Limit
     - Result
   * - capture skew, lanes 0 to 3
     - 1.2 ns
     - 1.239, 1.286, 1.240, 1.284 (fail)
   * - output lane skew, lanes 0 and 1
     - 1.0 ns
     - 2.103, 1.275 (fail)
   * - slice starting utilization
     - 56%
     - 55.95%
   * - slice final utilization
     - none
     - 60.41%
   * - latency, workload run
     - 60 cycles
     - 44

The setup WNS is the known ``spi_cs_n`` crossing, which counts the 40 ns SPI
input delay inside the 7.2338 ns bound. The worst ``core_clk`` path is
-1.06 ns, from the tracker step into ``g_output[0].mu[0]``.

Clock trees
-----------

The two output lane dividers take ``core_clk`` at 1.45 and 2.06 ns, ahead of
every other sink, because the chip tree delays their lane registers instead.
A divider is the root of its divided clock's tree, so the check lists it and
leaves it out of the ``core_clk`` sinks. With the dividers counted, the skew at
the slow corner read 2.40 ns.

Capture skew
------------

At the slow corner alone the spread is 1.24 to 1.29 ns. The data pad's rise and
fall take 0.84 ns of it. Bit 2 of every lane is the latest data bit at the slow
corner:

.. code-block:: text

   3    0.154    0.447    1.039    1.039 v pad_rx_data0_2/p2c (sg13g2_IOPadIn)
   2    0.014    0.190    0.875    0.875 v pad_rx_data0_3/p2c (sg13g2_IOPadIn)

The pad of bit 2 also drives the spine's scan input buffer ``scan_input_0``,
which is placed at x = 1081 um, east of slice 0, while the pad stands at
x = 320 um. The wire around the slice adds 0.14 pF to the pad and about 0.16 ns
to the pad's delay, and the slower edge adds more in the slice's input delay
cell. A scan input buffer beside each pad would leave the other bits, whose
spread over the three corners is 1.22, 1.17, 1.22 and 1.17 ns for lanes 0 to 3.
Lanes 0 and 2 would still miss by 0.02 ns, and the data-to-clock drift between
corners then needs a look in the slice's capture branch.

Output lane skew
----------------

Each pin is measured from the ``core_clk`` edge that starts the word and
written relative to the falling ``tx_clk`` of its lane at the same corner, at
which the word changes. Every data pin arrives after ``tx_clk``, by up to
2.10 ns on lane 0 (``tx_data0[1]``) and 1.28 ns on lane 1 (``tx_data1[0]``) at
the slow corner. The forwarded clock leaves the divider through one inverter,
while the data pass the lane clock tree and the lane registers. On lane 0 the
low six bits, which pass the scan output mux, come 0.55 ns or more after the
other pins.

Routed chip, own extraction
---------------------------

The chip's first detailed route (``build/chip/5_2_route.odb``, before fill and
sign-off) was extracted with the kit's OpenRCX rules at nominal values, and the
same parasitics served all three corners. The slice is as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, skew
     - 6.0, 0.8 ns
     - 4.150, 1.146
     - 3.017, 0.964
     - 2.363, 0.881
   * - ``rx_clk`` insertion, skew, worst lane
     - 3.5, 0.5 ns
     - 1.827, 0.182
     - 1.138, 0.107
     - 0.738, 0.074
   * - flat setup WNS, all and across the boundary
     - 0
     - -34.173, -0.943
     - not judged
     - not judged
   * - flat hold WNS, all and across the boundary
     - 0
     - -0.559, +0.271
     - not judged
     - -0.241, +0.094

Capture skew over the corners is 1.425, 1.233, 1.378 and 1.179 ns for lanes 0
to 3, with bit 2 the latest on lane 0 (0.613 ns). Output lane skew is 2.380 ns
on lane 0 (``tx_data0[1]``) and 1.194 ns on lane 1.

The ``core_clk`` skew runs from the spine's tap aligner at 3.005 ns to the delay
line memories at 4.150 ns. The worst path across the boundary leaves
``u_slice0/u_monitor.write_position[0]`` through the slice's output buffer
``output3168``, a ``sg13g2_buf_1`` that takes 2.41 ns to drive the chip route to
``u_spine.u_control.u_spi.read_hold[0]``. The worst hold path ends at a delay
line memory's ``A_DIN[31]``, -0.56 ns.

Not run
-------

No sign-off run of the chip, with its netlist and parasitics at each corner,
was available. The checks also ran on netlists written from the placed
databases, without parasitics, where every figure failed, as the unbuffered
clock nets make them.

On the sign-off data
--------------------

The same checks were run again with ``make checks`` on the final netlists and
extracted parasitics of both levels' sign-off runs (slice run slice-route-3,
chip run chip-route-2), each corner in its own session:

.. code-block:: text

   flat_timing: FAIL setup WNS at slow_1p08V_125C -34.174 ns (limit >= 0.0 ns)
   flat_timing: FAIL setup WNS across the slice boundary at slow_1p08V_125C -1.559 ns (limit >= 0.0 ns)
   flat_timing: FAIL hold WNS at slow_1p08V_125C -0.619 ns (limit >= 0.0 ns)
   flat_timing: FAIL hold WNS at fast_1p32V_m40C -0.213 ns (limit >= 0.0 ns)
   clock_trees: PASS core_clk insertion at slow_1p08V_125C 4.334 ns (limit <= 6.0 ns)
   clock_trees: FAIL core_clk skew at slow_1p08V_125C 1.241 ns (limit <= 0.8 ns)
   clock_trees: FAIL core_clk skew at typ_1p20V_25C 0.964 ns (limit <= 0.8 ns)
   clock_trees: PASS core_clk skew at fast_1p32V_m40C 0.785 ns (limit <= 0.8 ns)
   clock_trees: PASS rx_clk2 insertion at slow_1p08V_125C 1.837 ns (limit <= 3.5 ns)
   clock_trees: PASS rx_clk1 skew at slow_1p08V_125C 0.181 ns (limit <= 0.5 ns)
   capture_skew: FAIL lane0 spread 1.471 ns over 108 times (limit <= 1.2 ns)
   capture_skew: FAIL lane1 spread 1.259 ns over 108 times (limit <= 1.2 ns)
   capture_skew: FAIL lane2 spread 1.417 ns over 108 times (limit <= 1.2 ns)
   capture_skew: FAIL lane3 spread 1.204 ns over 108 times (limit <= 1.2 ns)
   output_lane_skew: FAIL lane0 spread 2.499 ns over 81 times (limit <= 1.0 ns)
   output_lane_skew: FAIL lane1 spread 1.219 ns over 81 times (limit <= 1.0 ns)
   slice_utilization: PASS starting utilization 55.95% (limit 56% within 0.5 point)
   latency: PASS alignment-buffer read to output pins 44 core_clk cycles (limit <= 60)

Every ``rx_clk`` lane passes at every corner (worst insertion 1.837 ns, worst
skew 0.181 ns). The misses stand in ``signoff/pending`` with these figures.
