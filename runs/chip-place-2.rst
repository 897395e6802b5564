Slice lane pins moved toward their pads
=======================================

The slice's lane pins were centred 234 um above its bottom edge, while the lane
pads stand 359 um above the bottom of slice 0 (R0) and 251 um above it in the
frame of the mirrored slice 1 (MX), as measured in the placed chip of run
chip-place-1. The pin centre is now 304.97 um, midway, which gives both
orientations the same worst pad-to-pin distance (about 398 um, from 468 um).
The capture flops stay in the rows of their pins. The slice and the chip were
rebuilt with ``make slice-place slice-views chip-place``.

A TopMetal1 obstruction in the slice abstract was tried in the same round and
taken out again: with any TopMetal1 shape in the slice's obstructions, the
chip's grid script inserts no Metal1-to-TopMetal1 via stacks in the column and
fails its connectivity check (``[ERROR PSM-0069] Check connectivity failed on
VDD``). The chip keeps removing its own TopMetal1 straps over the slices.

.. code-block:: text

   worst slack max 0.07
   chip: setup wns -34.054 ns, tns -116.259 ns at the slow corner
   chip: worst -34.054   ns at u_spine.u_control.u_spi.u_synchronizer.first_stage[2]$_DFF_PN0_/D
   chip: worst -0.051    ns at u_spine.u_control.u_tracker.g_output[7].steer_y[14]$_DFF_PN0_/D
   chip: worst 0.058     ns at u_slice0/rx_data[7]
   chip: worst 0.032     ns at u_slice1/rx_data[0]

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-place-1
     - chip-place-2
   * - worst ``core_clk`` path (tracker)
     - +0.111 ns
     - -0.051 ns
   * - ``rx_data`` into slices 0 and 2, 1 and 3
     - +0.050, +0.063 ns
     - +0.058, +0.032 ns
   * - ``tx_data0[5]``, ``tx_data1[5]`` (ideal clocks)
     - -4.489, -4.336 ns
     - -4.547, -4.476 ns
   * - slice setup slack
     - +0.07 ns
     - +0.07 ns

The tracker's one-cycle delay step lost 0.16 ns with the new spine placement.
It stays within the trial's 5% of the period, but it is the path to watch at
the clock tree. The cause of the move was not traced.
