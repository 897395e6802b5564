Chip placement with the slice views, first run
==============================================

The chip was taken from a clean build through synthesis, floorplan, pad ring,
macro placement, power grid, global and detailed placement and the floorplan
check (``make chip-place``), then through the early sign-off run
(``make early-chip``). The slices come from their own flow's views
(``make slice-views``), with an outline of 712.80 x 695.52 um. Every stage ran on
four threads pinned to four cores. Timing is at the slow corner with ideal
core clocks, 5% OCV and 3% setup uncertainty, and the lane clocks are timed
through their pads.

.. image:: chip-place-1/layout.png
   :width: 500

Outline and pad ring
--------------------

The core is two slices and the spine column wide, 1921.92 x 1924.02 um, and the
die is 2650 x 2650 um. The first floorplan stopped:

.. code-block:: text

   [ERROR FLW-0004] the pad ring needs 2026 um a side and the core gives 2010 um

The ring had a 1 um filler between every two pads. Only the supply pads need
one, because some of the kit's supply pads break its rules where they abut
another pad, so signal pads now abut and a filler stands on each side of a
supply pad. ``test_mode`` moved from between two I/O supply pads to outside
them, which saves one filler on the south edge. The supply pads are unchanged:

.. code-block:: text

   chip: pad row 2010 um a side, 2009 um needed on the longest edge
   chip: IO_SOUTH holds 25 pads from 320 um
   check: pass  no supply pad abuts another pad

Power grid
----------

With the real outline, the power grid stage failed its connectivity check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (1537.440um, 631.040um) - (1567.240um, 631.480um), layer: Metal1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rows in the 30 um strips between the delay lines and the east slices had
rails that no TopMetal1 strap of their net crossed. These strips are routing
channels, so the rows narrower than a side channel (39.84 um) are now dropped,
and so are the rows of the channels between the slices, which carry a
placement blockage already. The strap offset moved from 20 to 28 um, which puts
the column's first strap 5.7 um clear of the west slices instead of 2.28 um
across their edge.

The floorplan check then failed on TopMetal1 over each slice. The slice
abstract declares obstructions on Metal1 to Metal5 only, and pdngen runs the
core straps across a slice wherever they miss its TopMetal1 pins. The grid
stage now takes the core's TopMetal1 straps off the slices after pdngen, with
their via stacks and fill patches:

.. code-block:: text

   chip: 27 TopMetal1 straps taken off the slices
   check: pass  no chip TopMetal1 over u_slice0
   check: all floorplan targets met

Timing after placement
----------------------

The flow's own report at the end of the placement stage gives:

.. code-block:: text

   chip: setup wns -34.056 ns, tns -115.361 ns at the slow corner
   chip: worst -34.056   ns at u_spine.u_control.u_spi.u_synchronizer.first_stage[2]$_DFF_PN0_/D
   chip: worst -4.489    ns at tx_data0[5]
   chip: worst -4.336    ns at tx_data1[5]

.. list-table::
   :header-rows: 1

   * - Path group
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - core_clk
     - +0.111
     - 0
     - 0
   * - asynchronous (recovery)
     - +2.179
     - 0
     - 0
   * - set_max_delay (crossings)
     - -34.056
     - -34.056
     - 1
   * - rx_clk0 to rx_clk3
     - +0.050
     - 0
     - 0
   * - spi_sck
     - +4.402
     - 0
     - 0
   * - tx_clk0, tx_clk1 (output pins)
     - -4.489, -4.336
     - -46.341, -34.964
     - 13, 13
   * - tx_clk0_lane, tx_clk1_lane
     - +4.371, +5.089
     - 0
     - 0

Before the scan-input change below, the crossing group also held the eight
slice ``scan_in`` pins, at -4.37 ns. In functional mode ``scan_en`` is low, so
``scan_in`` reaches no flop, but the slice's timing view serves both modes and
keeps its setup checks for shift (1.57 ns before core_clk on ``scan_in[0]``,
against the falling rx_clk on ``scan_in[1]``). The rx data pads that drive them
arrive 8.85 ns after their own clock, which no bound of one core period can
take. The functional constraints now disable those two checks on the view's
cell, and the early run lists them (``paths through the arcs disabled at
constraints/chip_func.sdc:123, constraints/chip_func.sdc:124 are not timed``).

The synchronizer of ``spi_cs_n`` misses by 34.06 ns because the bound of one
core period is measured from the port and counts the 40 ns SPI input delay:

.. code-block:: text

   40.000   40.000 v input external delay
    0.246   40.246 v spi_cs_n (in)
    0.801   41.047 v pad_spi_cs_n/p2c (sg13g2_IOPadIn)
    0.001   41.048 v u_spine.u_control.u_spi.u_synchronizer.first_stage[2]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
    7.234    7.234   max_delay

A bound from the pad's output was tried in a separate session
(``set_max_delay 7.2338 -ignore_clock_latency -from pad_spi_cs_n/p2c``).
OpenSTA warns ``[WARNING STA-1554] 'pad_spi_cs_n/p2c' is not a valid start
point``, then times the synchronizer from p2c (+6.99 ns), but it also makes p2c
the start of every path through it. The SPI flops' recovery paths from
``spi_cs_n`` (``shift_data`` and ``bit_count`` RESET_B, +4.17 ns with the input
delay) became unconstrained, so the input budget no longer held. The
constraints keep the bound from the port, and the miss stays open.

The output lanes miss by about 4.4 ns because core_clk is still ideal. The
forwarded clock is generated on the ``tx_clk`` port from core_clk, so its path
through the divider and the 16 mA output pad (5.6 ns into 10 pF) only counts
once core_clk is propagated, while the data path already carries the same
pad. With every clock propagated through the unbuffered nets, the same path
read -0.20 ns (lane 0) and -0.51 ns (lane 1) in a session on the first placed
database, launched 10.78 ns and captured 14.24 ns after the core_clk edge. The lane outputs are judged after the tree.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 17
   * - floorplan, pad ring, macro placement
     - 1
   * - power grid
     - 10
   * - global placement
     - 38
   * - placement and repair
     - 78
   * - floorplan check, early sign-off
     - 2, 17

A run of every stage took about 2 min 10 s. A second run after touching every
flow script, the constraints and the RTL reran nothing (0.3 s), since each stage
now depends on an md5 stamp of its inputs.

Not checked
-----------

The early run gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passing. Not run here: hold, the fast and typical corners, the shift mode's
timing, clock trees, routing, crossings, static IR drop and the decks. The
placed cells fill 35.4% of the spine's free area.
