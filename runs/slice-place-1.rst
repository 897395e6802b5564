Slice placement, first full-size run
====================================

The first scan netlist of the slice at ``NUM_BEAMS`` = 8 was taken through the
floorplan, grid, global placement, scan stitching, repair and detailed
placement at 6 threads (``make slice-place``, 58 s from a clean build). Timing
is at the slow corner with ideal clocks, 5% OCV and 3% setup uncertainty.

.. image:: slice-place-1/layout.png
   :width: 500

The first outline, sized from an earlier and larger RTL, started at 52.4%
utilization and the floorplan check failed it. The floorplan stage now prints
the outline that the current scan netlist needs at 56%. The width is set by the
2P SRAM (702.83 um), so the core is 703.20 x 687.96 um and the die 712.80 x
695.52 um.

Before the repair stage the worst setup slack was -0.03 ns. A setup repair with
a 0.1 ns margin brought it to +0.07 ns:

.. code-block:: text

   worst slack max 0.07
   tns max 0.00
   worst slack min -0.63
   Design area 277444 um^2 57% utilization.

The worst core path runs from ``u_read.operand_i[13]`` to
``u_mac.i_cos_high[0][35]``: three buffers (1.33 ns) for the operand's fanout to
the multipliers, then 29 gates of the first multiplier stage. Duplicating the
operand register per multiplier would take out most of the buffer delay if the
routed slice loses margin. The hold figure comes from the SRAM's 0.89 ns hold
time on ``A_DIN`` and ``A_ADDR`` with ideal clocks, and is left to the clock-tree
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after scan (without ABC buffers)
     - 12,283 (1,035 flops)
   * - standard-cell area, SRAM
     - 174,054 um2, 96,267 um2
   * - starting utilization
     - 55.9%
   * - placed utilization
     - 57.3%
   * - setup WNS, TNS
     - +0.07 ns, 0
   * - early sign-off
     - SIGNOFF PARTIAL, lock, sdc, constrained and exceptions pass

Not checked in this run: clock trees, routing, the shift mode's timing and the
crossings (they need a final netlist). ``scan_en`` drives its 1,045 loads
unbuffered because the flow's constraints hold it by case analysis, which the
clock-tree stage must change.
