Gate-level scan shift and four-state reset on the new layouts
=============================================================

Both simulations ran again as in run sim-1 (``make sim``, Icarus, one core), on
the final netlists of the sign-off runs of the slice of run slice-route-4 and
the chip of run chip-route-3. The scan shift bench now also checks every flop
of the five chains that hold falling-edge flops against the bit that its
stage should hold at each strobe, 1,552 flops in all.

.. code-block:: text

   scan_shift: slice0.0 pass, 949 flops, rx_data0[0] to tx_data0[0] in 949 cycles
   scan_shift: slice0.1 pass, 85 flops, rx_data0[1] to tx_data0[1] in 84 cycles
   scan_shift: spine.0 pass, 1217 flops, rx_data0[2] to tx_data0[4] in 1217 cycles
   scan_shift: spine.3 pass, 1212 flops, rx_data3[2] to tx_data1[5] in 1211 cycles
   scan_shift: PASS, all 12 chains
   four_state: PASS, control outputs and control state known from the minimum reset length on

Each slice's lane chain shifts in one cycle fewer than it has flops, since its
first falling-edge flop takes the same bit as the rising-edge flop ahead of it
half a cycle later. The spine's chain 3 does the same at the SPI side's
``miso_data``, a falling-edge flop behind a rising-edge one. The other slice,
spine and lane chains shift at their traced lengths, as in run sim-1.
