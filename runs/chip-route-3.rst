Chip clock trees rebuilt, lanes balanced, repair on the routed wires
====================================================================

Run chip-route-2 routed clean but missed timing and several own checks. This
run takes the same global placement through new scan inputs, clock trees,
output lane balancing, routing with antenna repair and a repair stage on the
extracted wires, on eight threads pinned to cores 4 to 11. Two attempts were
stopped on the way, and their findings are part of this record.

The chip was placed, clocked and routed on the slice views of run
slice-route-3. The slice of run slice-route-4, whose outline, pins and
obstructions are the same (its LEF is unchanged), then gave the views and the
GDS for the chip's GDS stage and sign-off. Its slow, typical and fast timing
views are the same files as before, byte for byte.

Clock trees
-----------

On the global routes of run chip-route-2 the spine's sinks spread from 3.364
to 5.939 ns. The latest were the tracker's output registers, with a clock-pin
slew of 3 to 4 ns:

.. code-block:: text

   u_spine.u_control.u_tracker.g_output[2].read_base[3]$_DFF_PN0_/CLK 5.938 ns, slew 4.063 ns
   driver clkbuf_4_8_0_u_spine.u_control.u_tracker.g_output\[2\].output_clk (sg13g2_buf_16) at 1499.52 1776.6
   loads at 1434 to 1493, 877 to 888

The tree builder had left these registers, which the placer put beside their
delay lines, on a leaf buffer in the north band, 890 um away. Its register tree
did the same to whole leaves: a level-6 buffer at y = 1838 um drove six leaf
buffers at y = 869 to 1092 um. Legalizing moved no clock buffer more than
140 um, so the places came from the tree builder. A second cause was the leaf
balancing of run chip-route-2. It put each chain of delay cells at the first
sink's origin, which for a memory is its lower left corner, 385 um from its
clock pin, and a ``sg13g2_buf_2`` at the end of the chain then drove the
memory's clock over that distance.

The clock-tree stage now does three things after the tree builder:

- Every load of a ``core_clk`` net that stands over 150 um from its driver gets
  a ``sg13g2_buf_8`` at the centre of its group (100 um squares), fed through
  repeaters at most 300 um apart: 624 buffers in this run.
- A chain of delay cells that balances a leaf stands ahead of the leaf's own
  clock buffer where that buffer drives only the leaf, and otherwise at the
  sinks' pin, so that a strong buffer still drives the leaf's wire.
- After legalizing, the leaves are trimmed once more: delay cells come off a
  leaf that its chain has made later than the latest undelayed leaf, and more
  go ahead of the leaves below the band.

.. code-block:: text

   chip: 624 buffers ahead of far clock loads
   chip: round 1, 356 early leaves delayed by 1914 cells into 4.496 to 4.946 ns
   chip: leaf_trim, 1 delay cells removed and 452 added for the band 4.640 to 5.090 ns, leaves now 4.608 to 5.090 ns
   chip: core_clk spine 4.574 to 5.098 ns, slices 4.916 to 4.923 ns (1.245 inside), insertion 5.098 ns, skew 0.523 ns

On placement parasitics after repair, the skew across both levels fell from
0.731 ns (run chip-route-2) to 0.523 ns, at an insertion of 5.098 ns instead
of 4.119 ns.

Output lanes and scan inputs
----------------------------

The lane balancing of run lanes-1 is part of the clock-tree stage, and the
spine's scan inputs stand beside their pads. Its lines in this run:

.. code-block:: text

   chip: lane 0 balanced, data from -0.198 to 0.121 ns after tx_clk, spread 0.320 ns at the slow corner
   chip: lane 1 balanced, data from -0.191 to 0.111 ns after tx_clk, spread 0.302 ns at the slow corner

Repair after the tree and after routing
---------------------------------------

Run chip-route-2 had 268 slew and 96 capacitance misses at sign-off, the worst
at the inputs of repair and hold buffers. The hold repair had left buffers
driving long wires, so repair of slew and capacitance now runs again after
hold repair, in the clock-tree and shift-hold stages.

A first attempt repaired on the global routes. ``repair_design`` then reroutes
every net it buffers in the global router before it estimates it, and with
the chip's few dozen overflowed edges each reroute ran the congestion
iterations. After 27 minutes it had not finished its first pass, and it was
stopped:

.. code-block:: text

   #1 grt::FastRouteCore::mazeRouteMSMD
   #4 grt::GlobalRouter::updateDirtyRoutes
   #5 est::EstimateParasitics::ensureWireParasitic
   #6 rsz::Resizer::resizeToTargetSlew
   #7 rsz::RepairDesign::makeRepeater

Setup and hold are now repaired once more on the routed chip instead, in a
stage of its own after detailed routing. It reads the parasitics that OpenRCX
extracted at the end of the routing stage (written after the database, since
extraction drops the router's patches), repairs slew, capacitance, setup and
hold, legalizes, removes the wires of every net whose pins changed or moved,
and routes those nets again, globally and in detail.

Antenna repair
--------------

Each detailed routing now ends with up to three rounds of antenna repair and
routing. Two errors were met on the way:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net lane_wire_tx_data0_1017862
   [ERROR DPL-0036] Detailed placement failed.

The first came from the balanced output lane nets, which are kept from repair;
they are now released while the diodes are placed. The second came from the
fill cells, placed before detailed routing, which left the diodes no site; the
fill now leaves the rows while the diodes are placed and comes back after.

Layout
------

In the GDS of run chip-route-2 the slice's cells differed from the slice's own
GDS, and LVS failed on that:

.. code-block:: text

   fail gds/macros: 1 macros differ from their own GDS files: dbf_slice

The merge read every library into one layout, and a cell that two libraries
hold got the shapes of each: the standard cells inside the slice, and the
memories' leaf cells, which both memory types ship under the same names with
different pin and text shapes. A comparison of the slice's cell tree in the
chip GDS with the slice's GDS found 725 differences, tripled shapes in cells
such as ``RSC_IHPSG13_AND2X2``. The chip's merge (``flow/chip/merge_gds.py``)
now reads the slice first and then each library without touching a cell that
is already filled, and brings back the slice's own copy of any via cell that
the DEF also defines. The same comparison then found no difference.

Routing
-------

Global routing left 60 overflowed edges on Metal3 to Metal5, along the delay
lines, and detailed routing cleared them. The stage took 62 minutes, most of
it in the three rounds of antenna repair, each of which reran the router over
the whole chip:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 154 net violations.
   [INFO ANT-0002] Found 9 net violations.
   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0002] Found 2 net violations.
   chip: route with 3 rounds of antenna repair

On the flow's own extraction at the end of routing, with the slow and fast
views loaded:

.. code-block:: text

   chip: core_clk spine 4.867 to 5.989 ns, slices 5.104 to 5.105 ns (1.245 inside), insertion 5.989 ns, skew 1.122 ns
   chip: routed slow setup -34.173 ns, hold -0.474 ns
   chip: worst -1.521    ns at u_spine.g_line[4].u_line.u_memory.read_data[16]$_DFF_P_/D

The repair stage on these parasitics (``make chip-eco``) repaired slew,
capacitance, setup and hold, which changed 3,113 nets, and routed them with 0
violations. Its first round of antenna repair then stopped the router:

.. code-block:: text

   chip: 3113 nets changed by repair
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 31 net violations.
   [ERROR DRT-0352] Input route guides are congested.

The final database therefore comes from the routing stage, and the repair
stage stays out of ``make chip-final`` until it routes through.

Sign-off
--------

``signoff run signoff/chip.toml --record`` ran on the final chip in both
modes, on seven cores, in 19 minutes:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, placement, equiv, coverage
   PASS  parasitics, grid, corners, routing, constrained, sdc, exceptions, macros
   PASS  gatesim (18 of 18), power (143.9 mW at typical), ir (VDD 0.34%, VSS 0.62%), rtl, mutants, goals
   OPEN  antenna      0 of 1 items passed   (2 nets)
   OPEN  electrical   7 of 19 items passed  (267 slew, 101 capacitance at slow)
   OPEN  slack        27 of 36 items passed (setup -1.775 ns besides spi_cs_n; hold -0.543 / -0.279 ns)
   OPEN  clocks       14 of 16 items passed (shift-mode port skew at the lane 0 divider)
   OPEN  lvs          24 of 25 items passed
   OPEN  drc          3 of 6 items passed   (density windows over the slices)
   OPEN  levels       0 of 1 items passed
   FAIL  record       0 of 1 items passed   (a pending row for the record itself, removed since)

Output setup now passes at every corner (+1.852 ns at slow), and so does the
clock-pin slew. The DRC markers are all in the kit's density rules: four
800 x 800 um windows on Metal2 to Metal4 that lie mostly over the slices,
whose own metal there is 10 to 15% with fill, as run fill-1 found. The main,
back-end and well decks are clean apart from the kit's bond pads against
their I/O cells (Pad.fR), which sign-off notes and does not count.

The remaining setup and slew misses come from long nets in the spine column
that no repair buffered. The read register of a delay line drives the tap
aligner 1,145 um away:

.. code-block:: text

   4  928.7384    5.8625    3.8039    9.2011 ^ u_spine.g_line[4].u_line.u_memory.read_data[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1    5.7313    0.8526    2.1698   11.3709 v _30714_/Y (sg13g2_a221oi_1)
                                       -1.7747   slack (VIOLATED)

At the kit's placement wire capacitance of 0.173 fF/um this net comes to about
0.2 pF, under the flop's 0.3 pF limit, so placement repair left it alone. The
routed net carries 0.93 pF. Repair on the extracted wires, or
a length limit on the placement repair, is the next step.
