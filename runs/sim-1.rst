Gate-level scan shift and four-state reset, first runs
======================================================

Both gate-level simulations ran in Icarus on the routed chip netlist with the
routed slice netlist for its four instances, both from their sign-off runs
(``make sim`` with ``SIM_CHIP_NETLIST`` and ``SIM_SLICE_NETLIST`` set to the
runs' final netlists, one core, 4 minutes for both).

Icarus was chosen because the kit's cell models are built from UDPs and the
four-state run needs X. With the kit's models as they are, every chain lost bits
behind the clock tree (here the chip after its clock tree with the routed slice):

.. code-block:: text

   scan_shift: slice0.0 FAIL, 338 bits differ at delay 949, the outputs shift with delay 924
   scan_shift: slice0.1 FAIL, 1184 bits differ at delay 84, the outputs shift with delay 83
   scan_shift: spine.0 FAIL, 59 bits differ at delay 1212, the outputs shift with delay 1099

The simulation flow therefore gives flop, latch and SRAM outputs 100 ps in a copy
of the models under the build folder. All twelve chains then shifted at the
traced length.

Scan shift
----------

The chain lengths come from tracing each chain in the netlists from its rx data
pad through buffers, the slice ports and the test-mode muxes to its tx data pad.
The bench loads a random pattern at 25 MHz, with inputs changed 10 ns after the
rising edge and outputs strobed 10 ns before the next, captures once with
``scan_en`` low, and unloads while loading a second pattern. A chain passes when
every bit from the traced delay on matches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pads
     - Flops
     - Shift cycles
   * - slice s, chain 0 (s = 0 to 3)
     - ``rx_data<s>[0]`` to ``tx_data<s mod 2>[2*(s/2)]``
     - 949
     - 949
   * - slice s, chain 1
     - ``rx_data<s>[1]`` to ``tx_data<s mod 2>[2*(s/2)+1]``
     - 85, 9 on the falling edge
     - 84
   * - spine 0
     - ``rx_data0[2]`` to ``tx_data0[4]``
     - 1217
     - 1217
   * - spine 1
     - ``rx_data1[2]`` to ``tx_data0[5]``
     - 1207
     - 1207
   * - spine 2
     - ``rx_data2[2]`` to ``tx_data1[4]``
     - 1211
     - 1211
   * - spine 3
     - ``rx_data3[2]`` to ``tx_data1[5]``
     - 1212, 1 on the falling edge
     - 1211

A chain whose first flops take the falling edge shifts one cycle short of its
flop count, since its first flop samples the input half a cycle after it
changed. Spine chain 3 carries the SPI side's falling-edge flop
(``u_spi.miso_data``) behind a rising-edge flop, so the two hold the same bit
after every shift. The capture cycle left 287 unknown bits in the unloaded
state, from registers behind SRAMs that were never written.

Four-state reset
----------------

With ``test_mode`` and ``scan_en`` low, ``core_clk`` at 138.24 MHz, every
``rx_clk`` at 46.08 MHz with idle lanes and SPI idle, ``rst_n`` was held low for
200 ns and the chip run for 32 slots. From 100 ns into the reset on, ``tx_clk``,
``tx_frame`` and ``spi_miso`` were always known, and ``tx_data`` in every idle
and header word. Every flop with an asynchronous reset, and the output lanes'
divider, release and frame timing flops, stayed known.

.. code-block:: text

   four_state: 4570 of 8983 flops unknown at the release
   four_state: 160 of 8983 flops unknown at the end
   four_state: lane locks 0000
   four_state: lane 0 sent 31 headers, 8 data words unknown, the last at 560.7 ns
   four_state: PASS, control outputs and control state known from the minimum reset length on

The flops still unknown at the end are the alignment buffers' read registers
(24 in each slice) and the tracker store's read register (64), whose SRAMs were
never written. The unknown data words are those of the first frame, whose tap
of age 1 reads a delay-line word from before the reset.

Each check was seen to fail on a bad input: a slice netlist with one ``SCD``
tied low, a chain table one cycle off, a chip netlist whose sequencer flop lost
its reset, and ``spi_miso`` forced to X for 20 ns.
