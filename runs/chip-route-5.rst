chip-route-5: the chip routed on the current RTL, signed off before the repair stage
====================================================================================

.. image:: chip-route-5/layout.png

The chip of run chip-route-4 was built again from placement without the repair
wire length limit (commit ``cc68b5c``), on the current RTL and the slice of run
slice-route-5, and detail-routed. The build commit is ``1b6ad58``. The repair
stage on the routed wires and the antenna rounds did not fit into the session:
one antenna round is a full detailed-routing pass (28 minutes here). The final
database was therefore built from the routed chip before its antenna round
(``CHIP_FINAL_SOURCE=5_2_route``), and the sign-off judged that chip. Its slice
views are those of run views-2.

Placement to routing
--------------------

.. code-block:: text

   [INFO RSZ-0038] Inserted 1060 buffers in 152 nets.          (1,255 in 257 nets with the 1,000 um limit)
   chip: core_clk spine 4.972 to 5.552 ns, slices 5.271 to 5.280 ns (1.339 inside), insertion 5.552 ns, skew 0.580 ns
   chip: cts slow setup -1.604 ns, hold 0.008 ns
   Total          2817754        458944           16.29%             6 /  4 / 107
   chip: grt slow setup -9.247 ns, hold -0.871 ns
   [INFO DRT-0199]   Number of violations = 23325.      iteration 0
   [INFO DRT-0199]   Number of violations = 137.        iteration 8
   [INFO DRT-0199]   Number of violations = 0.          iteration 27, 28 minutes in all
   [INFO ANT-0002] Found 175 net violations.

Without the limit global routing left 107 edges over capacity (383 with it),
and detailed routing converged in 28 minutes, where run chip-route-4 still had
736 violations after 100 minutes.

Global-route estimate against the extraction
--------------------------------------------

The same database gives these figures on its global routes (flow estimate with
the layer capacitance of run rc-1) and in the sign-off after routing:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Global routes
     - Sign-off extraction
   * - setup WNS
     - -9.247 ns
     - -8.197 ns
   * - ``core_clk`` insertion
     - 7.247 ns
     - 6.315 ns (own check)
   * - ``core_clk`` skew
     - 1.381 ns
     - 1.138 ns (own check)

The global-route estimate is about 1 ns pessimistic on the worst path and
0.9 ns on the clock, so it ranks the paths right but overstates them.

Sign-off
--------

``signoff run signoff/chip.toml --record`` with the views of run views-2:

.. code-block:: text

   OPEN  antenna      175 nets, worst 243.82 against 200 (no antenna round ran)
   OPEN  electrical   651 pins over the slew limit at slow (9.05 ns at worst), 212 over capacitance
                      (1,530 fF at u_spine.u_broadcast.bcast_steer_x[4])
   OPEN  slack        setup -8.197 ns at slow, newest_select[1] to u_tap_aligner.tap0[25], 765 endpoints;
                      hold -0.185 / -0.237 / -0.253 ns (slow, typ, fast), tracker read_base into a line's
                      read_address; shift hold -0.379 ns at fast into a line's read register
   OPEN  clocks       shift-mode port skew 1.517 ns against 1.2 ns at the SPI side's registers
   PASS  routing, grid, macros, power, ir, gatesim (18 of 18), equiv, rtl, mutants, crossings, constrained

.. code-block:: text

   FAIL  drc          3 of 4 items passed   (only the stale pending row chip:drc: nothing fails under it)
   FAIL  lvs          24 of 25 items passed (only the stale pending row chip:lvs)
   FAIL  levels       1 of 2 items passed   (only the stale pending row chip:levels)
   figures: power_mw=232.36 setup_slack_ns=-8.1966 hold_slack_ns=-0.3794 die_area_um2=7.6784e+06
   SIGNOFF FAIL chip (not signed off): 23 passed; failed: drc, lvs, levels; open: antenna, slack, clocks, electrical

DRC is clean with the slice's 35% fill, so the density markers over the
slices are gone, and LVS is clean with the slice of run slice-route-5 passed by
its own sign-off. The three rows are removed from ``signoff/pending``. IR drop
is 1.876% on VSS and 0.840% on VDD against the chip's 2.0% share.

The first sign-off of this database stopped in LVS: its GDS held the slice's
layout from before the fill, because the chip had been streamed with a copy of
the views taken before the slice was routed again. Only the pin antenna areas
of the two abstracts differ, so the routing stands, and the GDS was streamed
again with the slice's final layout before the recorded run.

The long-net classes are those of run chip-route-3, larger because placement
repair no longer limits wire length: the tap aligner's merge of the eight
delay lines, the broadcast registers driving four slices across the die, and
the tracker's outputs into the lines. The repair stage on the extracted wires
is meant to take them; it has not run on this chip.

Own checks and simulations
--------------------------

Run checks-3 has the figures. Scan shift through all 12 chains and the
four-state reset pass on this netlist. ``core_clk`` insertion is 6.315 ns and
skew 1.138 ns at slow, output lane skew 0.493 and 0.692 ns, latency 44
cycles, and capture skew 1.274, 1.237, 1.254 and 1.215 ns on lanes 0 to 3.

Capture skew improved on lanes 0 and 2 (1.470 and 1.418 ns in run checks-2)
now that the lane pads drive only their slices, but it misses on all four
lanes. The latest capture is in every lane the rising-edge flop of bit 2 or 6,
behind the ``sg13g2_buf_1`` that the slice's setup repair put ahead of bits 2,
5 and 6 (design review, finding 14). The fix is in the slice's flow.

Not run: the repair stage on the routed wires, the antenna rounds, and a
chip sign-off after them.
