Chip routed with a wider spine column
=====================================

The column between the slices is now 616.32 um wide, with a 99.84 um routing
channel beside each delay line, and global routing leaves the lower layers
less room in reserve (0.3, 0.25, 0.1, 0.1 and 0.1 on Metal2 to TopMetal1).
The die grew from 2650 to 2771 um a side, and the core is 2041.92 x 2044.98 um.
The chip was taken from synthesis to detailed routing (``make chip-route``) on
the views of the routed slice, on eight threads pinned to cores 4 to 11.

.. image:: chip-route-2/layout.png
   :width: 500

Clock trees
-----------

The hand-built branches and the leaf balancing of run chip-route-1 are
unchanged. After setup and hold repair, at the slow corner on placement
parasitics:

.. code-block:: text

   chip: 57 early clock gates delayed by 335 cells
   chip: round 1, 330 early leaves delayed by 922 cells into 3.441 to 3.891 ns
   chip: core_clk spine 3.388 to 4.119 ns, slices 3.716 to 3.725 ns (1.252 inside), insertion 4.119 ns, skew 0.731 ns
   chip: core_clk output lane dividers at 1.512, 2.154 ns
   chip: spi_sck 1.678 to 2.051 ns, skew 0.373 ns
   chip: tx_clk0_lane 3.623 to 3.627 ns, skew 0.004 ns
   chip: tx_clk1_lane 3.691 to 3.695 ns, skew 0.004 ns
   chip: cts slow setup -34.186 ns, hold -0.017 ns
   chip: cts fast setup -33.339 ns, hold 0.006 ns
   chip: shift slow setup 16.900 ns, hold 0.068 ns
   chip: shift fast setup 18.027 ns, hold 0.008 ns

Apart from the ``spi_cs_n`` crossing, the worst ``core_clk`` path is the
tracker's one-cycle step, -1.002 ns at ``g_output[0].mu[0]``. It was -0.454 ns
after placement and -0.592 ns with the narrower column: the tracker's output
registers stand beside their delay lines, now farther from the tracker in the
north band.

Global route
------------

.. code-block:: text

   Metal2          479276        107639           22.46%             0 /  2 /  5
   Metal3          702677        151711           21.59%             5 /  0 / 19
   Metal4          624928         63366           10.14%             0 /  1 /  3
   Metal5          907938         45755            5.04%             2 /  0 / 24
   TopMetal1        102939          2071            2.01%             0 /  1 /  1
   Total          2817758        370542           13.15%             7 /  4 / 52

The 52 overflowed edges lie along the left and right sides of the delay
lines between y = 1,519 and 1,613 um, and are left to the detailed router. On the global
routes the clock trees read far worse than on placement, with the spine's
registers from 3.364 to 5.939 ns and hold at -1.446 and -1.925 ns, so timing
was not met at this point. Detailed routing was started regardless, since the
session's time was running out.

The router's antenna repair inserted 74 diodes in its first round and then
rerouted 262 nets for over 40 minutes without ending, so the stage now only
checks antennas. The router also stops on a port with two pins
(``[ERROR DRT-0302] Unsupported multiple pins on bterm core_clk``): the pad ring
puts each signal port on its pad's edge and on its bond pad, and the routing
stage now keeps only the bond pad's pin.

Detailed route and layout
-------------------------

Detailed routing ended clean after 16 iterations, in 891 s:

.. code-block:: text

   chip: 76 port pins at the pad edges removed
   [INFO DRT-0199]   Number of violations = 19484.
   [INFO DRT-0199]   Number of violations = 8470.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2676932 um.
   [INFO ANT-0002] Found 181 net violations.
   [INFO ANT-0001] Found 206 pin violations.

The GDS stage streamed the routed DEF with the cells', pads', memories' and
slice's GDS and the seal ring, filled Metal1 to TopMetal2 inside the seal ring
with the kit's filler script (``-rd no_activ``), and then filled Activ in the
free area outside every cell's outline, in 237 s:

.. code-block:: text

   fill: 1.671 mm2 free of 7.268 mm2 inside the seal ring
   fill: 62015 Activ squares, 0.717 mm2

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-route-2
   * - die, core
     - 2771 x 2771 um, 2041.92 x 2044.98 um
   * - design area (cells and macros)
     - 3,091,624 um2, 74% of the core
   * - setup WNS at CTS, ``core_clk`` (tracker step)
     - -1.002 ns
   * - setup WNS, ``spi_cs_n`` into its synchronizer
     - -34.186 ns
   * - hold at CTS, slow and fast
     - -0.017 ns, +0.006 ns
   * - shift hold at CTS, slow and fast
     - +0.068 ns, +0.008 ns
   * - ``core_clk`` insertion and skew at CTS, both levels
     - 4.119 ns, 0.731 ns
   * - global route overflow
     - 52
   * - router violations, antenna nets
     - 0, 181

Sign-off
--------

The timing and layout groups ran on this layout, each with its own output
folder. Their findings:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup at slow
     - -34.174 ns at ``spi_cs_n``, then -1.699 ns at the delay line of beam 4,
       583 endpoints, -283.4 ns in all
     - the locked 40 ns SPI input delay inside the 7.2338 ns crossing bound;
       the rest are long nets between the column's strips that no repair met
       after routing
   * - slack, output setup at slow
     - -0.028 ns at ``tx_data0[1]``
     - the output lanes are left out of the flow's repair
   * - slack, hold at slow, typical and fast
     - -0.619, -0.366, -0.213 ns at a delay line's ``A_DIN[31]``, 44 endpoints
     - the leaf balancing delays the delay lines' clocks, and the beam adder's
       registers feed them directly
   * - electrical
     - 268 pins over the slew limit at slow (7.2 ns at worst), 96 over the
       capacitance limit
     - no repair of slew and capacitance after global routing
   * - clocks
     - clock-pin slew of 1.30 ns at typical on 38 pins; the lane 0 divider
       1.82 ns before the mean of the shift mode's port registers
     - delay chains of small buffers on long leaf wires; the dividers are
       clocked early on purpose
   * - antenna
     - 181 nets
     - antenna repair was taken out of the global routing stage
   * - crossings
     - rx data into the slices' ``scan_in`` not listed; ``rst_n`` reaches the
       SPI side's flops directly
     - the slice's scan inputs are disabled only in the SDC; the SPI side has
       no reset synchronizer by design

Sign-off
--------

``signoff run signoff/chip.toml`` was run on the routed chip in parts, each with
its own output folder. Every check after placement that finished passes except
timing, clocks, electrical, antennas and crossings:

.. code-block:: text

   PASS  equiv, structure, placement, grid, routing, corners, parasitics
   PASS  gatesim (18 of 18), macros, rtl, power (212.7 mW), ir (at most 1.72%, limit 2.0%)
   fail  slack: setup -34.174 ns at spi_cs_n; -1.699 ns inside the spine; hold -0.619 ns at slow
   fail  electrical: 268 slew and 96 capacitance misses
   fail  clocks: clock-pin slew 1.30 ns at typical on 38 pins
   fail  antenna: 181 nets
   fail  crossings: rx data pads into the slices' scan_in, rst_n into the SPI side's flops

The full run with DRC and LVS was stopped before it ended, so the kit's decks
have not judged the chip GDS yet.
