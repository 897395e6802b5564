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
pin. The chains end on ``tx_data0[5:0]`` and ``tx_data1[5:0]``, as the design
plan's chip scan table gives.

Slots and positions
-------------------

Slots are numbered from the south on the west and east edges and from the west
on the south and north edges. The position is the pad's centre along its edge,
measured from the die's lower left corner. The slots keep their order for any
outline, and the positions follow the die.

The die is 2771 x 2771 um. At each end of an edge the seal ring offset (70 um),
the bond pad (70 um) and the 180 um corner cell take 320 um, so 2131 um of pad
row lie between the corner cells. An edge needs 2000 um for its 25 pads and
1 um for each gap beside a supply pad: 2005 um on the west and east edges (5
gaps) and 2009 um on the south and north edges (9 gaps each). The pads of an
edge are centred in the row, so the first pad starts 383 um from the die's
corner on the west and east edges and 381 um on the south and north edges, and
fillers take the 63 and 61 um left at each end.

The positions below were derived from the pad ring settings of the chip flow
and checked against the pad ring that the flow placed in run chip-grt-5 (the
database ``2_2_pad_ring.odb`` of the chip build ``chip8``). All 100 pads stand
at these centres, 47 ``sg13g2_IOPadIn``, 29 ``sg13g2_IOPadOut16mA`` and the 24
supply pads.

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
     - 423
     - ``rx_data0[0]``
     - ``rx_data2[0]``
     - 421
     - vdd (core)
     - 421
     - vss (core)
   * - 1
     - 503
     - ``rx_data0[1]``
     - ``rx_data2[1]``
     - 502
     - iovdd (I/O)
     - 502
     - iovss (I/O)
   * - 2
     - 583
     - ``rx_data0[2]``
     - ``rx_data2[2]``
     - 583
     - iovss (I/O)
     - 583
     - ``spi_sck``
   * - 3
     - 663
     - ``rx_data0[3]``
     - ``rx_data2[3]``
     - 664
     - ``test_mode``
     - 663
     - ``spi_cs_n``
   * - 4
     - 743
     - ``rx_frame[0]``
     - ``rx_frame[2]``
     - 744
     - ``tx_data0[0]``
     - 743
     - ``spi_mosi``
   * - 5
     - 823
     - ``rx_clk[0]``
     - ``rx_clk[2]``
     - 824
     - ``tx_data0[1]``
     - 823
     - ``spi_miso``
   * - 6
     - 903
     - ``rx_data0[4]``
     - ``rx_data2[4]``
     - 904
     - ``tx_data0[2]``
     - 904
     - iovdd (I/O)
   * - 7
     - 983
     - ``rx_data0[5]``
     - ``rx_data2[5]``
     - 984
     - ``tx_data0[3]``
     - 985
     - ``tx_data1[0]``
   * - 8
     - 1063
     - ``rx_data0[6]``
     - ``rx_data2[6]``
     - 1064
     - ``tx_data0[4]``
     - 1065
     - ``tx_data1[1]``
   * - 9
     - 1143
     - ``rx_data0[7]``
     - ``rx_data2[7]``
     - 1144
     - ``tx_data0[5]``
     - 1145
     - ``tx_data1[2]``
   * - 10
     - 1223
     - ``rx_data1[7]``
     - ``rx_data3[7]``
     - 1224
     - ``tx_frame[0]``
     - 1225
     - ``tx_data1[3]``
   * - 11
     - 1303
     - ``rx_data1[6]``
     - ``rx_data3[6]``
     - 1305
     - vss (core)
     - 1305
     - ``tx_data1[4]``
   * - 12
     - 1383
     - ``rx_data1[5]``
     - ``rx_data3[5]``
     - 1386
     - ``core_clk``
     - 1385
     - ``tx_data1[5]``
   * - 13
     - 1463
     - ``rx_data1[4]``
     - ``rx_data3[4]``
     - 1466
     - ``rst_n``
     - 1465
     - ``tx_frame[1]``
   * - 14
     - 1543
     - ``rx_clk[1]``
     - ``rx_clk[3]``
     - 1547
     - vdd (core)
     - 1546
     - vdd (core)
   * - 15
     - 1623
     - ``rx_frame[1]``
     - ``rx_frame[3]``
     - 1628
     - ``tx_clk[0]``
     - 1627
     - vss (core)
   * - 16
     - 1703
     - ``rx_data1[3]``
     - ``rx_data3[3]``
     - 1708
     - ``tx_data0[6]``
     - 1708
     - ``tx_clk[1]``
   * - 17
     - 1783
     - ``rx_data1[2]``
     - ``rx_data3[2]``
     - 1788
     - ``tx_data0[7]``
     - 1788
     - ``tx_data1[6]``
   * - 18
     - 1863
     - ``rx_data1[1]``
     - ``rx_data3[1]``
     - 1868
     - ``tx_data0[8]``
     - 1868
     - ``tx_data1[7]``
   * - 19
     - 1943
     - ``rx_data1[0]``
     - ``rx_data3[0]``
     - 1948
     - ``tx_data0[9]``
     - 1948
     - ``tx_data1[8]``
   * - 20
     - 2024
     - vdd (core)
     - vdd (core)
     - 2028
     - ``tx_data0[10]``
     - 2028
     - ``tx_data1[9]``
   * - 21
     - 2105
     - vss (core)
     - vss (core)
     - 2108
     - ``tx_data0[11]``
     - 2108
     - ``tx_data1[10]``
   * - 22
     - 2186
     - iovdd (I/O)
     - iovss (I/O)
     - 2188
     - ``scan_en``
     - 2188
     - ``tx_data1[11]``
   * - 23
     - 2267
     - vdd (core)
     - vdd (core)
     - 2269
     - iovdd (I/O)
     - 2269
     - iovss (I/O)
   * - 24
     - 2348
     - vss (core)
     - vss (core)
     - 2350
     - vss (core)
     - 2350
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
close the ring. Signal pads abut each other without a filler.
