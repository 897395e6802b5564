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
supply pad. Output lane 0 spreads to both sides of them, and ``test_mode`` and
``scan_en`` lie at the outer ends. ``test_mode`` stands outside the west group
of supply pads rather than between them, which saves one filler on the south
edge. On the north edge the SPI pads lie to the west beside the tracker and SPI
logic, and output lane 1 takes the middle with its clock and frame bit between
its data bits.

In ``test_mode`` the scan chains use lane pads, so test adds only ``test_mode``
and ``scan_en``. The chains of slice s start at ``rx_data<s>[0]`` and
``rx_data<s>[1]``, and spine chain j starts at ``rx_data<j>[2]``. That bit
passes through slice j, which gates it with ``test_mode`` beside its lane pin
and hands it to the spine on its inner edge, so the pad drives only its slice
pin wherever the slice covers the core's edge. The chains end on
``tx_data0[5:0]`` and ``tx_data1[5:0]``, as the design plan's chip scan table
gives.

Slots and positions
-------------------

Slots are numbered from the south on the west and east edges and from the west
on the south and north edges. The position is the pad's centre along its edge,
measured from the die's lower left corner. Signal pads abut, and a 1 um filler
stands on each side of every supply pad. Each edge's row of pads is centred
between the corner cells, so the positions follow the die, which follows the
slice outline. The slots keep their order for any outline.

The positions below are those of the slice of 712.80 x 695.52 um, which gives a
core of 1921.92 x 1924.02 um and a die of 2650 x 2650 um. The pad row between
the corner cells is then 2010 um long. An edge needs 2000 um for its 25 pads
and 1 um for each gap beside a supply pad: 2005 um on the west and east edges
(5 gaps) and 2009 um on the south and north edges (9 gaps each).

.. list-table:: Pad order
   :header-rows: 1

   * - Slot
     - West and east centre (um)
     - West
     - East
     - South centre (um)
     - South
     - North centre (um)
     - North
   * - 0
     - 362
     - ``rx_data0[0]``
     - ``rx_data2[0]``
     - 360
     - vdd (core)
     - 360
     - vss (core)
   * - 1
     - 442
     - ``rx_data0[1]``
     - ``rx_data2[1]``
     - 441
     - iovdd (I/O)
     - 441
     - iovss (I/O)
   * - 2
     - 522
     - ``rx_data0[2]``
     - ``rx_data2[2]``
     - 522
     - iovss (I/O)
     - 522
     - ``spi_sck``
   * - 3
     - 602
     - ``rx_data0[3]``
     - ``rx_data2[3]``
     - 603
     - ``test_mode``
     - 602
     - ``spi_cs_n``
   * - 4
     - 682
     - ``rx_frame[0]``
     - ``rx_frame[2]``
     - 683
     - ``tx_data0[0]``
     - 682
     - ``spi_mosi``
   * - 5
     - 762
     - ``rx_clk[0]``
     - ``rx_clk[2]``
     - 763
     - ``tx_data0[1]``
     - 762
     - ``spi_miso``
   * - 6
     - 842
     - ``rx_data0[4]``
     - ``rx_data2[4]``
     - 843
     - ``tx_data0[2]``
     - 843
     - iovdd (I/O)
   * - 7
     - 922
     - ``rx_data0[5]``
     - ``rx_data2[5]``
     - 923
     - ``tx_data0[3]``
     - 924
     - ``tx_data1[0]``
   * - 8
     - 1002
     - ``rx_data0[6]``
     - ``rx_data2[6]``
     - 1003
     - ``tx_data0[4]``
     - 1004
     - ``tx_data1[1]``
   * - 9
     - 1082
     - ``rx_data0[7]``
     - ``rx_data2[7]``
     - 1083
     - ``tx_data0[5]``
     - 1084
     - ``tx_data1[2]``
   * - 10
     - 1162
     - ``rx_data1[7]``
     - ``rx_data3[7]``
     - 1163
     - ``tx_frame[0]``
     - 1164
     - ``tx_data1[3]``
   * - 11
     - 1242
     - ``rx_data1[6]``
     - ``rx_data3[6]``
     - 1244
     - vss (core)
     - 1244
     - ``tx_data1[4]``
   * - 12
     - 1322
     - ``rx_data1[5]``
     - ``rx_data3[5]``
     - 1325
     - ``core_clk``
     - 1324
     - ``tx_data1[5]``
   * - 13
     - 1402
     - ``rx_data1[4]``
     - ``rx_data3[4]``
     - 1405
     - ``rst_n``
     - 1404
     - ``tx_frame[1]``
   * - 14
     - 1482
     - ``rx_clk[1]``
     - ``rx_clk[3]``
     - 1486
     - vdd (core)
     - 1485
     - vdd (core)
   * - 15
     - 1562
     - ``rx_frame[1]``
     - ``rx_frame[3]``
     - 1567
     - ``tx_clk[0]``
     - 1566
     - vss (core)
   * - 16
     - 1642
     - ``rx_data1[3]``
     - ``rx_data3[3]``
     - 1647
     - ``tx_data0[6]``
     - 1647
     - ``tx_clk[1]``
   * - 17
     - 1722
     - ``rx_data1[2]``
     - ``rx_data3[2]``
     - 1727
     - ``tx_data0[7]``
     - 1727
     - ``tx_data1[6]``
   * - 18
     - 1802
     - ``rx_data1[1]``
     - ``rx_data3[1]``
     - 1807
     - ``tx_data0[8]``
     - 1807
     - ``tx_data1[7]``
   * - 19
     - 1882
     - ``rx_data1[0]``
     - ``rx_data3[0]``
     - 1887
     - ``tx_data0[9]``
     - 1887
     - ``tx_data1[8]``
   * - 20
     - 1963
     - vdd (core)
     - vdd (core)
     - 1967
     - ``tx_data0[10]``
     - 1967
     - ``tx_data1[9]``
   * - 21
     - 2044
     - vss (core)
     - vss (core)
     - 2047
     - ``tx_data0[11]``
     - 2047
     - ``tx_data1[10]``
   * - 22
     - 2125
     - iovdd (I/O)
     - iovss (I/O)
     - 2127
     - ``scan_en``
     - 2127
     - ``tx_data1[11]``
   * - 23
     - 2206
     - vdd (core)
     - vdd (core)
     - 2208
     - iovdd (I/O)
     - 2208
     - iovss (I/O)
   * - 24
     - 2287
     - vss (core)
     - vss (core)
     - 2289
     - vss (core)
     - 2289
     - vdd (core)

Supply pads
-----------

The static drop at the chip level may take 2.0% of each core rail. Eight core
supply and eight core ground pads feed a ring of TopMetal1 and TopMetal2 around
the core, two of each on every edge. The south and north edges hold one core
pad near each corner and a pair at the centre, which feeds the spine column
from both ends. The west and east edges hold two pairs each beside the north
band. Four I/O supply and four I/O ground pads serve the pad ring, most of
them on the south and north edges beside the 29 outputs.

Some of the kit's supply pads break its layout rules where they abut another
pad, so a 1 um filler stands on each side of every supply pad, and corner cells
close the ring. Signal pads abut each other without a filler. Fillers between
every two pads would need 2026 um an edge, more than the 2010 um that the core
leaves.
