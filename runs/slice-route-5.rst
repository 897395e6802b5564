Slice routing, scan feed-through, no beam index, metal fill
===========================================================

Three faults of the chip traced back to the slice. On lanes 0 and 2 the slice
covers the core's edge at the pad of ``rx_data<j>[2]``, which also fed spine
scan chain j, so the spine's scan input buffer stood at the slice's inner edge
and its wire ran round the slice, loading the lane pad. The capture skew of
those lanes was 1.470 and 1.418 ns against 1.2 ns (run checks-2). The chip's
density check had 10 markers (M2Fil.h, M3Fil.h, M4Fil.h) in 800 um windows that
lie mostly over the slices, whose Metal2 to Metal4 reached 10 to 15% with the
chip's fill (run fill-1). And the slice's ``psum_beam`` port, which the spine
never read, kept 15 flops of beam index whose mutants no output could show.

Changes
-------

``psum_beam`` is removed from the slice and the spine, with the beam index that
the weight generator and the MAC carried to it. The slice gains the output
``scan_through``, which is ``rx_data[2]`` through one ``sg13g2_and2_1`` with
``test_mode``, and ``dbf_chip`` feeds the spine's ``scan_in[j]`` from slice
j's ``scan_through``. The lane pad then drives only its slice pin.

The floorplan places the AND gate in the row of the ``rx_data[2]`` pin after
that bit's two capture flops, and ``scan_through`` on the east edge below
``scan_en``. The repair stage puts an ``sg13g2_buf_8`` beside the gate to
drive the wire across the slice, since ``buffer_ports`` leaves out a port that
the functional constraints hold constant. A first build with an
``sg13g2_buf_4`` at the pin instead left the gate driving 100 fF, and the shift
path had +0.022 ns. The same build missed functional hold at the fast corner by
2 ps at ``bcast_steer_y[15]``, so the hold margin of the clock tree stage rose
from 0.05 to 0.08 ns.

The GDS stage fills Metal1 to Metal5 on the filler datatypes with pieces of the
free area on a 5 um grid, 1.0 to 4.58 um wide, 0.42 um from every shape of the
layer and 1.0 um from TRANS, and 1 um inside the outline. In each 40 um tile it
keeps pieces in a dither order until the tile reaches 35%.

The slice was rebuilt from synthesis in ``build/slice6`` with ``make slice-place
slice-final SLICE_BUILD=build/slice6`` (four threads on four cores), the views
were written from ``6_final`` one corner a session, and sign-off ran with
``-D slice_build=build/slice6`` into ``build/signoff/slice6``, after the merge of
the testbench's power-up fix.

.. code-block:: text

   slice: scan_through from u_scan_through_gate (sg13g2_and2_1)
   check: pass  scan_through comes from one gate of rx_data[2] and test_mode (u_scan_through_gate: rx_data[2], test_mode)
   check: pass  the scan_through gate lies 46.5 um from the rx_data[2] pin, at most 60 um
   slice: fill Metal1 5086 pieces, density 27.8% to 35.6%, tiles of 40 um from 8.8-43.6% to 35.0-43.6%
   slice: fill Metal2 12563 pieces, density 15.2% to 36.1%, tiles of 40 um from 0.1-45.8% to 28.5-45.8%
   slice: fill Metal3 10576 pieces, density 17.2% to 36.6%, tiles of 40 um from 0.1-47.9% to 31.4-47.9%
   slice: fill Metal4 8896 pieces, density 12.3% to 37.3%, tiles of 40 um from 0.1-56.2% to 35.0-56.2%
   slice: fill Metal5 8707 pieces, density 6.2% to 35.6%, tiles of 40 um from 0.2-25.0% to 35.0-38.3%

The few Metal2 and Metal3 tiles under 35% are crowded with wiring and lie far
apart, so every 800 um window that takes its area from the slice averages
about 36%.

.. image:: slice-route-5/layout.png
   :width: 500

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed

The first run on the final database failed only ``record``, whose power figure
(20.30 mW) lay outside 2% of the recorded 19.81 mW, and the run with
``--record`` renewed the slice's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-4
     - slice-route-5
   * - setup WNS, func, slow / typical / fast
     - +0.050 / +0.231 / +0.332 ns
     - +0.031 / +0.220 / +0.325 ns
   * - hold, func, slow / typical / fast
     - +0.118 / +0.064 / +0.016 ns
     - +0.134 / +0.069 / +0.016 ns
   * - setup WNS, shift, slow / typical / fast
     - +15.503 / +16.014 / +16.293 ns
     - +0.611 / +1.053 / +1.295 ns, at ``scan_through``
   * - hold, shift, slow / typical / fast
     - +0.218 / +0.144 / +0.062 ns
     - +0.157 / +0.121 / +0.047 ns
   * - ``rx_data[2]`` to ``scan_through``, slow
     - no such path
     - 1.17 ns, setup +0.63 ns against the 22 ns input and 15 ns output delays
   * - placed cells, cell area, utilization
     - 14,040, 195,970 um2, 60.4%
     - 14,073, 197,906 um2, 60.8%
   * - wire length, IR drop, power
     - 475,076 um, 0.106%, 19.81 mW
     - 472,718 um, 0.096%, 20.30 mW
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - density of Metal1 to Metal5 in the slice's GDS
     - 27.6, 15.0, 17.2, 12.3, 6.1%
     - 35.6, 36.1, 36.6, 37.3, 35.6%

The shift mode's worst path is now the feed-through, which crosses the slice
within the 1.8 ns that the 22 ns input delay, the 15 ns output delay and the
1.2 ns uncertainty leave of the 40 ns period. The functional setup WNS at the
falling-edge capture flops dropped by 19 ps.

Chip density estimate
---------------------

The chip was not rebuilt, so the density was estimated on a copy of the final
GDS of run chip-route-3 in which the slice cell holds this run's GDS and the
chip's fill that touched a slice outline was taken out (the kit's fill cells and
the dense fill, so the copy has no chip fill over the slices). The kit's density
deck found no marker on it:

.. code-block:: text

   Metal1     Density % = 45.22%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 43.10%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 52.21%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 55.43%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 54.20%  [Min = 35.00%,  Max = 60.00%]

The deck does not print the windows that pass, so they were measured on its
grid (800 um windows in 400 um steps from the die's corner):

.. list-table::
   :header-rows: 1

   * - Layer
     - Lowest window of the ten that are half or more slice
     - Lowest and highest of all windows
   * - Metal1
     - 32.74%
     - 32.74 to 53.52%
   * - Metal2
     - 34.54%
     - 34.54 to 49.56%
   * - Metal3
     - 36.76%
     - 36.62 to 61.19%
   * - Metal4
     - 35.59%
     - 35.59 to 66.32%
   * - Metal5
     - 35.98%
     - 34.30 to 67.73%

Every window stands 7.7 points or more above the 25% minimum and 7.2 points or
more below the 75% maximum. The global Metal4 and Metal5 densities keep 4.6 and
5.8 points to the 60% maximum, which a denser chip fill would use up.

Scan shift
----------

The chain tracing now passes through a hardened block from an input to an
output that it reaches in ``test_mode``. The chip flow still starts the spine
chains at the pad nets, so the shift simulation ran on a copy of the routed
chip netlist of run chip-route-3 in which each spine chain's input buffer
takes its input from the slice's ``scan_through`` pin, with the slice of this
run:

.. code-block:: text

   scan chains: slice passes rx_data[2] to scan_through in test mode
   scan chains: spine.0  rx_data0[2] -> tx_data0[4]: 1217 flops (0 falling edge), shift delay 1217, non-inverting, traced
   scan_shift: PASS, all 12 chains

Each new check was seen to fail on a bad input. The floorplan check on copies
of the placed database, one with the ``scan_through`` pin moved to the west
edge and one with its gate moved 300 um into the slice:

.. code-block:: text

   check: FAIL  lane pins on the west edge, spine pins on the east edge scan_through (west)
   check: FAIL  the scan_through gate lies 303.3 um from the rx_data[2] pin, at most 60 um

The tracing on the same chip netlist with the ``test_mode`` pin of slice 0 tied
low, and the tracing of run slice-route-4 on the chip netlist of this run:

.. code-block:: text

   scan chains:   spine.0: breaks after rx_data0[2]: reaches neither a scan input nor tx_data0[4]
   scan chains: spine has 4847 scan flops and 4847 flops, 0 of them on chains

Not run
-------

The chip was not rebuilt on this slice, so the capture skew of lanes 0 and 2
is not measured here, and the density above is an estimate on a patched copy
of the old chip GDS. The chip flow's spine
chain stitching and its floorplan check still start the spine chains at the
pads ``rx_data<j>[2]``, and the chip's functional constraints name the slices'
``scan_in`` arcs only.
