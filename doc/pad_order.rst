Rajang-DBF pad order
====================

The chip has 100 pads on a square die, 25 on each edge: the 76 signal pads of
``dbf_chip``, 16 core supply pads and 8 I/O supply pads. Every input is an
``sg13g2_IOPadIn`` and every output an ``sg13g2_IOPadOut16mA``, so each output
drives its 10 pF board load within the lane and MISO budgets. A bond pad of
70 um lies outside each pad, and the seal ring 70 um further out.

Edges and order
---------------

The order follows the floorplan. Each receive lane lies on the edge of its
slice, lanes 0 and 1 on the west and lanes 2 and 3 on the east. The ten pads of
a lane face their slice, with the lane clock and frame bit in the middle of the
eight data bits. Slices 1 and 3 are mirrored north to south, so lanes 1 and 3
run in the reverse order and keep the same pad next to the same slice pin. The
core supply pads of the west and east edges sit beside the north band, where
no lane needs the edge.

``core_clk`` and ``rst_n`` sit at the centre of the south edge, at the foot of
the spine column that carries the clock tree, between a core ground and a core
supply pad. Output lane 0 spreads to both sides of them, ``test_mode`` and
``scan_en`` lie at the outer ends. On the north edge the SPI pads lie to the
west beside the tracker and SPI logic, and output lane 1 takes the middle with
its clock and frame bit between its data bits.

Slots and positions
-------------------

Slots are numbered from the south on the west and east edges and from the west
on the south and north edges. The position is the pad's centre along its edge,
measured from the die's lower left corner. The slots keep their order for any
slice outline. The pitch follows the die, which follows the slice outline, and
the positions below are those of a slice of 727.68 x 725.76 um, which gives a
die of 2681 x 2681 um, a pitch of 81 um and a filler of 1 um between pads.

.. list-table:: Pad order
   :header-rows: 1

   * - Slot
     - Centre (um)
     - West
     - East
     - South
     - North
   * - 0
     - 368
     - ``rx_data0[0]``
     - ``rx_data2[0]``
     - vdd (core)
     - vss (core)
   * - 1
     - 449
     - ``rx_data0[1]``
     - ``rx_data2[1]``
     - iovdd (I/O)
     - iovss (I/O)
   * - 2
     - 530
     - ``rx_data0[2]``
     - ``rx_data2[2]``
     - ``test_mode``
     - ``spi_sck``
   * - 3
     - 611
     - ``rx_data0[3]``
     - ``rx_data2[3]``
     - iovss (I/O)
     - ``spi_cs_n``
   * - 4
     - 692
     - ``rx_frame[0]``
     - ``rx_frame[2]``
     - ``tx_data0[0]``
     - ``spi_mosi``
   * - 5
     - 773
     - ``rx_clk[0]``
     - ``rx_clk[2]``
     - ``tx_data0[1]``
     - ``spi_miso``
   * - 6
     - 854
     - ``rx_data0[4]``
     - ``rx_data2[4]``
     - ``tx_data0[2]``
     - iovdd (I/O)
   * - 7
     - 935
     - ``rx_data0[5]``
     - ``rx_data2[5]``
     - ``tx_data0[3]``
     - ``tx_data1[0]``
   * - 8
     - 1016
     - ``rx_data0[6]``
     - ``rx_data2[6]``
     - ``tx_data0[4]``
     - ``tx_data1[1]``
   * - 9
     - 1097
     - ``rx_data0[7]``
     - ``rx_data2[7]``
     - ``tx_data0[5]``
     - ``tx_data1[2]``
   * - 10
     - 1178
     - ``rx_data1[7]``
     - ``rx_data3[7]``
     - ``tx_frame[0]``
     - ``tx_data1[3]``
   * - 11
     - 1259
     - ``rx_data1[6]``
     - ``rx_data3[6]``
     - vss (core)
     - ``tx_data1[4]``
   * - 12
     - 1340
     - ``rx_data1[5]``
     - ``rx_data3[5]``
     - ``core_clk``
     - ``tx_data1[5]``
   * - 13
     - 1421
     - ``rx_data1[4]``
     - ``rx_data3[4]``
     - ``rst_n``
     - ``tx_frame[1]``
   * - 14
     - 1502
     - ``rx_clk[1]``
     - ``rx_clk[3]``
     - vdd (core)
     - vdd (core)
   * - 15
     - 1583
     - ``rx_frame[1]``
     - ``rx_frame[3]``
     - ``tx_clk[0]``
     - vss (core)
   * - 16
     - 1664
     - ``rx_data1[3]``
     - ``rx_data3[3]``
     - ``tx_data0[6]``
     - ``tx_clk[1]``
   * - 17
     - 1745
     - ``rx_data1[2]``
     - ``rx_data3[2]``
     - ``tx_data0[7]``
     - ``tx_data1[6]``
   * - 18
     - 1826
     - ``rx_data1[1]``
     - ``rx_data3[1]``
     - ``tx_data0[8]``
     - ``tx_data1[7]``
   * - 19
     - 1907
     - ``rx_data1[0]``
     - ``rx_data3[0]``
     - ``tx_data0[9]``
     - ``tx_data1[8]``
   * - 20
     - 1988
     - vdd (core)
     - vdd (core)
     - ``tx_data0[10]``
     - ``tx_data1[9]``
   * - 21
     - 2069
     - vss (core)
     - vss (core)
     - ``tx_data0[11]``
     - ``tx_data1[10]``
   * - 22
     - 2150
     - iovdd (I/O)
     - iovss (I/O)
     - ``scan_en``
     - ``tx_data1[11]``
   * - 23
     - 2231
     - vdd (core)
     - vdd (core)
     - iovdd (I/O)
     - iovss (I/O)
   * - 24
     - 2312
     - vss (core)
     - vss (core)
     - vss (core)
     - vdd (core)

Supply pads
-----------

The static drop at the chip level may take 2.0% of each core rail. Eight core
supply and eight core ground pads feed a ring of TopMetal1 and TopMetal2 around
the core, two of each on every edge. The south and north edges hold one core
pad near each corner and a pair at the centre, which feeds the spine column
from both ends. The west and east edges hold two pairs each beside the north
band. Four I/O supply and four I/O ground pads serve the pad ring,
most of them on the south and north edges beside the 29 outputs.

A 1 um filler stands between every two pads, so that no supply pad abuts
another pad, and corner cells close the ring.
