Own checks on bad inputs
========================

Every check that the project writes itself was run once on an input that it
must reject, with ``make negative`` (``flow/negative.mk``) on one thread pinned
to core 14. Each case builds its bad input afresh from the data of runs
slice-route-4 and chip-route-3 (the placed databases, the sign-off runs' final
netlists, parasitics and workload log), writes it under ``build/checks-neg``,
and runs the check through its own make target or command, unchanged. A case
passes only when the check exits non-zero and prints each line expected. The
whole target took 10 minutes and passed:

.. code-block:: text

   negative: slice-floorplan    PASS, exit 1, 1.7 s
   negative: chip-floorplan     PASS, exit 1, 5.2 s
   negative: capture-skew       PASS, exit 2, 80.2 s
   negative: output-lane-skew   PASS, exit 2, 97.7 s
   negative: clock-trees        PASS, exit 2, 53.5 s
   negative: flat-timing        PASS, exit 2, 66.7 s
   negative: slice-utilization  PASS, exit 2, 0.5 s
   negative: latency            PASS, exit 2, 0.0 s
   negative: scan-shift         PASS, exit 2, 209.4 s
   negative: four-state         PASS, exit 2, 66.2 s
   negative: PASS, every check failed on its bad input

The times are the checks' own. An exit of 2 is make's, for a target whose
check failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
     - Seen
   * - slice floorplan and scan
     - placed slice with ``rx_clk`` moved to the east edge, and the 101st flop
       of chain 0 fed its own output as scan data
     - pin sides, chain 0, unchained flops
     - ``FAIL lane pins on the west edge, spine pins on the east edge rx_clk (east)``;
       ``FAIL chain 0 runs from scan_in[0] to scan_out[0] through 100 flops``;
       ``FAIL every scan flop is in a chain (849 left out)``
   * - chip floorplan and scan
     - placed chip with ``u_slice0`` moved 50 um east, and the 101st flop of
       spine chain 1 fed its own output
     - slice 0 off its edge, spine chain 1
     - ``FAIL u_slice0 stands against the west core edge (50.00 um off)``;
       ``FAIL spine chain 1 runs from pad_rx_data1_2 to pad_tx_data0_5 through 100 flops``
   * - capture skew
     - chip SPEF at every corner with the net from ``pad_rx_data1_5`` to the
       slice 20 times as long (resistance and ground capacitance)
     - lane 1, which passes at 1.091 ns on the real data
     - ``capture_skew: FAIL lane1 spread 1.533 ns over 108 times (limit <= 1.2 ns)``
   * - output lane skew
     - chip SPEF with the net into ``pad_tx_data0_7`` 20 times as long
     - lane 0, which passes at 0.489 ns
     - ``output_lane_skew: FAIL lane0 spread 1.363 ns over 81 times (limit <= 1.0 ns)``
   * - clock trees
     - chip SPEF with the ``rx_clk[1]`` net from its pad to the slice 100
       times as long
     - ``rx_clk1`` insertion, 1.776 ns on the real data
     - ``clock_trees: FAIL rx_clk1 insertion at slow_1p08V_125C 8.372 ns (limit <= 3.5 ns)``
   * - flat timing
     - the same late ``rx_clk[1]``
     - hold across the slice boundary, +0.102 and +0.003 ns on the real data
     - ``flat_timing: FAIL hold WNS across the slice boundary at slow_1p08V_125C -5.630 ns``;
       the same at ``fast_1p32V_m40C``, -2.731 ns
   * - slice utilization
     - slice floorplan with the core's top edge ten rows lower
     - starting utilization, 55.95% on the real floorplan
     - ``slice_utilization: FAIL starting utilization 59.20% (limit 56% within 0.5 point)``
   * - latency
     - the chip's workload log with its latency figure raised from 44 to 61
     - the 60-cycle limit
     - ``latency: FAIL alignment-buffer read to output pins 61 core_clk cycles (limit <= 60)``
   * - scan shift simulation
     - chip netlist with ``RESET_B`` of ``u_spine.u_farrow.mu_1[4]`` tied low,
       a flop of spine chain 1
     - spine chain 1 traced clean, then failing in simulation
     - ``scan_shift: spine.1 FAIL, 78 bits differ at delay 1207, the outputs shift with delay -1``
   * - four-state reset simulation
     - chip netlist with the D input of ``u_spine.u_sequencer.frame_sample[0]``
       tied to an unknown
     - that control flop unknown after reset
     - ``four_state: FAIL at 224000, control flop u_spine.u_sequencer.frame_sample[0]$_DFFE_PN0P_ is x``

The same floorplan checks on the real placed databases pass every target
named above (slice: 949 flops on chain 0, no flop left out; chip: ``u_slice0``
0.00 um off its edge, 1207 flops on spine chain 1). The figures of the real
data in the table are those of run checks-2.

Notes
-----

The first chip case fed the chosen flop's functional data to its scan input.
The flop follows a shift register there, so its D net is the chain's own link
and nothing broke. Both floorplan cases now feed the flop its own output.

The scan chain trace does not look at reset pins, so the chain with a flop
held in reset traces clean (``scan chains: spine.1 ... traced``) and only the
simulation finds the stuck bit, 78 of the 128 bits compared.

The skew, tree, latency and utilization checks hold their limits inside the
scripts and make targets, so no limit could be tightened without editing a
check. Their cases change the data instead. The ``slice-utilization`` target
reads ``$(BUILD)/slice`` rather than ``SLICE_BUILD``, so its case sets
``BUILD`` to a folder of its own.

In the flat timing case the setup WNS at the slow corner is -1.775 ns, where
run checks-2 had -34.174 ns. The case changes only ``rx_clk[1]``, so the
difference comes from the ``spi_cs_n`` bound in the constraints of the current
commit. Run checks-2 itself is not repeated here.

Not checked: each case fails one or two targets of its check, not every
target, and the other lanes, trees and chains of a failing case are not
judged against their real figures.
