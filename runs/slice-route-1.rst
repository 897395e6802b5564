Slice routing, first full pass
==============================

The placed slice of run slice-place-1 was taken through the clock trees,
global and detailed routing, fill and the GDS with ``make slice-final``, and the
routed views were written with ``make slice-views SLICE_VIEW_SOURCE=6_final``.
Every stage ran at 4 threads on cores 0 to 3. The flow times from the tree on
against its own constraints, which leave ``scan_en`` and ``test_mode`` free, so
that the scan enable got its buffer tree (186 buffers) and the shift paths
their hold repair.

.. image:: slice-route-1/layout.png
   :width: 500

Clock trees
-----------

The core clock's tree was first built with the lane clock's under it, because
the tree builder followed ``core_clk`` through the test input of the lane clock
mux, and the lane clock's own root was then skipped:

.. code-block:: text

   [INFO CTS-0011]  Clock net "lane_clk" for macros has 1 sinks.
   [INFO CTS-0011]  Clock net "lane_clk_regs" for registers has 67 sinks.
   [WARNING CTS-0041] Net "rx_clk" has 1 sinks. Skipping...
   [WARNING CTS-0179] No paths found for pin u_deserializer.write_enable$_DFF_PN0_/CLK.

The mux's test input is now left open while the trees are built and joined to
``core_clk`` again through a buffer beside the core clock pin, which keeps the
700 um wire to the mux off the root of the core tree. The 18 capture flops are
taken off the lane clock before the tree is built and hang on a branch of their
own from the mux output: one ``sg13g2_inv_1`` for each half of the falling-edge
flops, and ``sg13g2_dlygate4sd3_1`` followed by one ``sg13g2_buf_8`` for each half
of the rising-edge flops. The lane inputs were changed from ``sg13g2_buf_8`` to
the same ``sg13g2_dlygate4sd3_1``, so that data and clock cross the same kind of
cell. Hold repair then left the lane inputs alone (61 hold buffers, against
100 with the plain input buffers).

.. code-block:: text

   slice: rise-edge capture clocks at slow from 1.414 to 1.417 ns
   slice: rise-edge capture clocks at fast from 0.586 to 0.588 ns
   slice: fall-edge capture clocks at slow from 0.644 to 0.675 ns
   slice: fall-edge capture clocks at fast from 0.256 to 0.272 ns

The rising-edge branch is thus 0.76 ns later at the slow corner and 0.32 ns at
the fast one, against the clock pad's edge difference of 0.69 and 0.43 ns at a
0.5 ns input transition. An ``sg13g2_inv_2`` or ``sg13g2_inv_4`` in the falling
branch gave 0.85 ns at the slow corner.

Routing
-------

Global routing with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above had no overflow. Its timing estimate is pessimistic, as expected of
global-route parasitics on this kit: the same database timed at +0.12 ns once
routed and extracted.

.. code-block:: text

   Metal2           34976         20871           59.67%             0 /  0 /  0
   Metal3           61550         29531           47.98%             0 /  0 /  0
   Total           289815         66117           22.81%             0 /  0 /  0
   worst slack max -0.61
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.

Detailed routing took 6.5 minutes and left two antenna violations, which one
round of diode repair and routing removed. The router now repeats that round
until none is left, up to three times.

Sign-off
--------

``signoff run signoff/slice.toml`` passed LVS, DRC (0 markers), antennas,
routing, the grid, IR drop (0.11%), the clocks, electrical checks and the
functional mode's timing at every corner. It failed on:

- shift-mode setup at every corner (-4.755 ns at slow, 10 endpoints): the 22 ns
  input delay of ``scan_in[1]`` against the first flop of the lane chain, which
  captures at the falling edge at 20 ns, and the lane inputs into the data pins
  of the falling-edge capture flops, which scan_en deselects;
- crossings: the lane chain ended on ``u_deserializer.write_position_gray[1]``,
  so one bit of the Gray position reached ``scan_out[1]`` as well as its
  synchronizer, and two entries of the configuration matched nothing (a
  shift-mode reset entry, while the shift mode is not searched, and the scan
  inputs, which the constraints time as synchronous);
- gate simulation from the second random start, on the synthesized and final
  netlists alike, in the spine's SPI read (``spi read 0000: MISO 12 in the dummy
  byte``), which the slice's netlist does not reach;
- the pending rows of the routed checks, which now pass.

Run slice-route-2 follows with these faults mended.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree (4_cts)
     - Global route
     - Final (flow)
     - Sign-off
   * - setup WNS, slow
     - +0.09 ns
     - -0.61 ns
     - +0.12 ns
     - +0.058 ns (func)
   * - setup TNS, slow
     - 0
     - -31.75 ns
     - 0
     - 0 (func)
   * - hold, slow / fast
     - +0.05 ns (both)
     - +0.05 ns (both)
     - +0.02 ns (both)
     - +0.119 / +0.018 ns
   * - overflow
     -
     - 0
     -
     -
   * - routing violations, DRC
     -
     -
     - 0
     - 0, 0
   * - area, utilization
     - 291,618 um2 with the SRAM, 60%
     - 292,871 um2 with the SRAM, 61%
     - 292,189 um2 with the SRAM, 60%
     - 195,923 um2 of cells, 60.4%
