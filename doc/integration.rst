Integration notes
=================

The slice ``dbf_slice`` is hardened once and placed four times in the chip, one
copy beside each receive lane. Its outline is 712.80 x 695.52 um. The lane pins
lie on its west edge and the pins to the spine on its east edge. Its supply
pins are TopMetal1 straps, and it routes on Metal1 to Metal5.

Unless a row names another run, the figures come from run chip-route-13, a
clean ``make signoff``. They were read from its routed slice (slice build
``build/slice``), from the slice's sign-off, and from the views written from
that database into ``build/slice/views``.

Views
-----

``make slice-views`` writes the views into ``build/slice/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dbf_slice.lef``
     - outline, signal pins with the antenna areas of the gates and diffusions
       behind them, obstructions, supply pins ``VDD`` and ``VSS``; a pin
       whose net's wires inside the slice climb above the pin's layer, or
       are not routed, has a diffusion area of 0, since the chip's wire on
       the pin's layer reaches no driver or diode there
   * - ``dbf_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - functional Liberty model per corner, each written in its own session from the functional constraints without a driving cell, as tables over the clock and data transitions at the pins
   * - ``dbf_slice_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the same from the shift constraints, with ``rx_clk`` held low as the chip holds it in shift
   * - ``dbf_slice_slow.sdc``, ``_typ.sdc``, ``_fast.sdc``
     - the functional constraints that each model was written with, without
       the driving cells (``dbf_slice_shift_slow.sdc`` and the others hold the
       shift constraints of the shift models)
   * - ``dbf_slice.gds``
     - the slice's final layout with its metal fill, copied only when the
       views come from the routed slice

``SLICE_VIEW_SOURCE`` selects the database. CI writes the views from the placed
slice (``3_place``), whose clocks are ideal, so its models carry no clock
latency. ``make signoff`` writes them from the routed slice (``6_final``) and
the corner extraction of the slice's sign-off run. Pass
``SLICE_VIEW_SOURCE=6_final`` to every chip target that should read the routed
views, because with the default, make rewrites them from the placed slice.

To write the views of a finished slice build without running its flow, name
the build, its sign-off run and a folder of your own, and set
``SLICE_VIEWS_ONLY=1``. The build is then only read:

.. code-block:: text

   make slice-views SLICE_VIEWS_ONLY=1 SLICE_VIEW_SOURCE=6_final SLICE_BUILD=build/slice6 \
     SLICE_SIGNOFF=build/signoff/slice6 SLICE_VIEWS=build/slice6-views

The chip's sign-off reads the views named by its ``slice_views`` variable
(``signoff run signoff/chip.toml -D slice_views=...``). It reads the functional
models in functional mode and the shift models in shift mode, whose corners
are the kit corners under their own names (``slow_shift``, ``typ_shift``,
``fast_shift``).

Placement
---------

Instantiate ``dbf_slice`` with no parameter override, since the hardened block
is built at its default ``NUM_BEAMS``. Tie ``ctrl_slice_row`` of slice s to s.
Each slice stands against the core edge of its lane's pads. The mirroring puts
all four groups of spine pins around the die centre.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
     - Lower left corner in the chip (um)
     - Lane pads
   * - ``u_slice0``
     - south-west
     - R0
     - 362.88, 362.88
     - west, lane 0
   * - ``u_slice1``
     - north-west
     - MX
     - 362.88, 1077.30
     - west, lane 1
   * - ``u_slice2``
     - south-east
     - MY
     - 1692.00, 362.88
     - east, lane 2
   * - ``u_slice3``
     - north-east
     - R180
     - 1692.00, 1077.30
     - east, lane 3

The corners are those of the chip's macro placement in run chip-route-13. The
channel between the two slices of one side is 18.90 um, against the
specification's limit of 40 um.

Pins
----

Every signal pin is a 0.80 x 0.20 um rectangle on Metal3 at the outline. The
table gives the centres in the slice's own R0 frame, measured from its south
edge, from south to north. No pin lies on the north or south edge. The
direction and clock of each port are in the design plan, section Hierarchy and
internal interfaces.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
     - Centres (um)
   * - west
     - ``scan_in[0]``, ``scan_in[1]``
     - 277.62, 281.82
   * - west
     - ``rx_data[0]`` to ``rx_data[3]``, ``rx_frame``, ``rx_clk``,
       ``rx_data[4]`` to ``rx_data[7]``
     - 286.02 to 323.82, pitch 4.20
   * - east
     - ``scan_out[0]``, ``scan_out[1]``
     - 178.08, 180.18
   * - east
     - ``ctrl_beam_enable[0:7]``, ``ctrl_lane_reset``, ``ctrl_read_offset[0:5]``,
       ``ctrl_slice_row[0:1]``
     - 404.04 to 437.64
   * - east
     - ``bcast_beam[0:2]``, ``bcast_doppler[0:15]``, ``bcast_steer_x[0:15]``,
       ``bcast_steer_y[0:15]``, ``bcast_valid``
     - 439.74 to 546.84
   * - east
     - ``frame_sample[0:5]``, ``frame_start``
     - 548.94 to 561.54
   * - east
     - ``stat_align_error``, ``stat_lane_locked``, ``stat_write_position[0:5]``
     - 563.64 to 578.34
   * - east
     - ``psum_i[0:19]``, ``psum_q[0:19]``, ``psum_valid``
     - 580.44 to 664.44
   * - east
     - ``scan_through``, ``scan_en``, ``test_mode``, ``rst_n``, ``core_clk``
     - 666.54 to 674.94

The east pins stand at a 2.10 um pitch in the order given, with no gap between
groups. Only ``scan_out`` stands apart, low on the east edge.

Keep-outs and obstructions
--------------------------

The abstract obstructs Metal1 to Metal5 over the whole outline, so the chip
reaches the pins from outside the slice. TopMetal1 inside the outline belongs
to the slice's grid. The abstract shows only its supply pins there, so keep the
chip's own TopMetal1 off the slices. The chip flow cuts its TopMetal1 straps
3 um short of each pair of slices. TopMetal2 is free for the chip.

The chip places no cells in the channel between the two slices of one side. It
puts a placement blockage there and removes the rows. The slice's GDS carries
its own metal fill on Metal1 to Metal5, drawn up to 35% in every 40 um tile and
at least 1 um inside the outline. With this fill, the chip's density windows
over a slice were estimated in run slice-route-5 to pass with no chip fill
inside the slice. Keep the chip's fill out of the slices.

Power
-----

The supply pins are vertical TopMetal1 straps, 2.2 um wide and 75.6 um apart,
from 3.56 um to about 692 um above the slice's south edge. ``VSS`` has ten
straps with centres at 18.4 + 75.6 k um (k = 0 to 9), and ``VDD`` nine at
56.2 + 75.6 k um (k = 0 to 8). Join them from the chip's TopMetal2 straps with
vias only. The chip flow does this with a macro grid on the slices.

The static IR drop limit of 3% per rail is shared because the drops of the two
levels add. The chip may take 2.0% from the supply pads to the slice pins, and
the slice 1.0% inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - slice IR drop, ``VDD``
     - 1.0%
     - 0.096% (1.16 mV)
     - chip-route-13, sign-off
   * - slice IR drop, ``VSS``
     - 1.0%
     - 0.078% (0.93 mV)
     - chip-route-13, sign-off
   * - chip IR drop, ``VDD`` and ``VSS``
     - 2.0%
     - 0.34% and 0.62%
     - chip-route-3, sign-off
   * - slice power at typical, workload
     -
     - 20.3 mW
     - chip-route-13, sign-off

The slice's figure takes ideal supplies at its TopMetal1 pins. The chip's
figure comes from run chip-route-3, which held the slice of run slice-route-4.

Clock latency
-------------

The timing models give the delay from the slice's clock pins to its registers
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, each a table over
the clock pin's transition. The chip's ``core_clk`` tree must be balanced to
these figures at the transition that it delivers to the pin, so that the
slice's registers are clocked with the spine's. The table below gives the
latency at the smallest transition of the tables.

.. list-table:: Clock latency in the views of run chip-route-13 (ns, earliest to latest register)
   :header-rows: 1

   * - Pin edge
     - Registers
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` rising
     - every ``core_clk`` register
     - 1.256 to 1.489
     - 0.820 to 0.972
     - 0.563 to 0.681
   * - ``rx_clk`` rising
     - rising-edge lane registers
     - 1.161 to 1.238
     - 0.727 to 0.772
     - 0.482 to 0.508
   * - ``rx_clk`` falling
     - falling-edge capture flops
     - 0.479 to 0.511
     - 0.297 to 0.317
     - 0.189 to 0.203

The rising-edge capture flops are delayed by the clock pad's edge difference,
which is why the two ``rx_clk`` rows lie about 0.7 ns apart at the slow corner.
The lane inputs are timed against the pin, so the chip need not balance
``rx_clk`` to the slice. The latency counts towards the specification's
insertion limit of 3.5 ns from the pad.

The latency arcs are written from the sign-off's extraction, at the clock
transitions of the tables and without the OCV derates. The slice's sign-off
drives every pin from an ``sg13g2_buf_4`` and applies 5% OCV, and it finds the
``core_clk`` port registers later than the views do, at a mean of 1.598 ns at
slow, 1.013 ns at typical and 0.685 ns at fast.

Timing at the boundary
----------------------

Every ``core_clk`` input of the slice is registered at its port, and every
output comes from a flop, so a path between the levels is flop to flop. The
slice's port budgets are in the design plan, section Slice port budgets. The
lane inputs are timed against the pin on both ``rx_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - Views
     - State
   * - ``func``
     - ``dbf_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``, written with
       ``test_mode`` and ``scan_en`` held low
     - read by the chip's sign-off in functional mode
   * - ``shift``
     - ``dbf_slice_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``, written from
       the shift constraints with ``rx_clk`` held low
     - written by ``make slice-views``, checked against flat timing, and read
       by the chip's sign-off in shift mode

Every output is timed to its pin on the slice's extracted wire, and the output
pins carry no capacitance of their own, since the delay and transition tables
already hold the slice's wire. The table's load is the chip's load on the pin.
This matters for ``scan_through``, whose buffer stands beside the lane pins and
drives about 1 mm of wire to the inner edge.

In functional mode ``scan_in`` reaches only scan data pins, so the chip
disables the views' ``scan_in`` arcs. ``scan_through`` is held low by
``test_mode`` in the functional constraints, but the timing models hold the
gate's ``test_mode`` input high, so the views keep the arc from ``rx_data[2]``
and the chip times it in shift mode. The shift views relate both ``scan_in``
pins and both ``scan_out`` pins to ``core_clk``, the inputs with setup and hold
arcs, so the chip's shift mode times every slice scan pin.

Inside the slice these paths are timed in its own shift mode. Its sign-off in
run chip-route-15 gives +0.737 ns of setup at ``scan_through`` at slow (1.06 ns
from ``rx_data[2]``) and +0.060 ns of hold at fast, the worst of the shift
mode.

Test
----

The slice has two scan chains, its ``core_clk`` flops (``scan_in[0]`` to
``scan_out[0]``, 934 flops) and its ``rx_clk`` flops (``scan_in[1]`` to
``scan_out[1]``, 85 flops). Both take their scan input on the rising edge. The
lane chain's first flop is followed by the falling-edge flops, and the first of
them holds the same bit half a cycle later, so the lane chain shifts in 84
cycles. The chip drives the chain inputs from the lane's own ``rx_data[1:0]``
pads and takes the outputs to the output lane of the slice's half of the die, as
the design plan's chip scan table gives.

Slice j also carries the input of spine chain j. Drive the spine chain's first
flop from the slice's ``scan_through`` pin and leave the net of pad
``rx_data<j>[2]`` to the slice's lane pin alone. Inside the slice an AND gate
with ``test_mode`` beside the lane pin passes the bit to ``scan_through``.

Checks on the slice at the chip level
-------------------------------------

The chip's sign-off (``signoff/chip.toml``) takes the slice as a hardened block
with its LEF, GDS and three timing models, and reads the slice's own sign-off
report. Run chip-route-13 stopped in the chip's repair stage and did not reach
the chip's sign-off, so the results below are those of the chip's sign-off in
run chip-route-3, which held the slice of run slice-route-4.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds the slice to
     - Result
   * - ``macros``
     - inside the die, on the manufacturing grid, overlapping nothing, supply
       pins reached by the grid, the LEF that the chip's layout was made with,
       and timing models and a simulation model with the pins of that LEF
     - pass
   * - ``lvs``
     - the slice's cells in the chip's GDS equal to the slice's own GDS, no
       fault at its edge, and its inside clean by its own sign-off
     - GDS and edge pass, inside open because that slice's sign-off was OPEN
   * - ``levels``
     - a slice sign-off that says PASS on the same GDS and RTL
     - open for the same reason
   * - ``slack``, ``clocks``
     - the slice timed through its models as given, with its clock pin listed
       as an offset because it leads by the slice's own insertion
     - open, on paths and clocks of the spine
   * - ``crossings``
     - ``rst_n`` into each slice and the lane pads into ``scan_in`` listed with
       their reasons
     - pass

The project's own checks (``make checks``, ``flow/checks.mk``) read the final
netlists and extracted parasitics of both levels' sign-off runs flat, so they
see what the models leave out. Run chip-route-13 did not reach these checks.
The results below are those of run checks-2, on the chip of run chip-route-3
and the slice of run slice-route-4, except the slice's utilization, which was
read from the slice of run chip-route-13 with the check's own script.

.. list-table::
   :header-rows: 1

   * - Check
     - What it measures
     - Result
   * - ``flat-timing``
     - setup at slow and hold at slow and fast, over all paths and over the
       paths that cross the slice's pins
     - across the pins, setup -1.454 ns at slow, from a slice status output
       into the SPI read register, and hold +0.102 and +0.003 ns
   * - ``clock-trees``
     - ``core_clk`` insertion and skew from the pad to every sink of both
       levels, and ``rx_clk`` insertion and skew per lane
     - ``core_clk`` 5.886 and 1.154 ns at slow, the skew over its 0.8 ns limit
       in the spine's tree, ``rx_clk`` at most 1.835 and 0.181 ns
   * - ``capture-skew``
     - the spread of each lane from its pads to the slice's capture flops, over
       bits, edges and corners
     - 1.470, 1.091, 1.418 and 1.080 ns on lanes 0 to 3, lanes 0 and 2 over the
       1.2 ns limit
   * - ``slice-utilization``
     - the slice's starting utilization, read from its database, against 56%
     - 55.79%

The chip floorplan check also holds each slice to its orientation, quadrant
and core edge, the channel to at most 40 um, the chip's TopMetal1 off the
slices with TopMetal2 straps across them, and each spine chain to its start at
the slice's ``scan_through`` pin. The scan shift simulation shifts both chains
of every slice inside the chip netlist, 12 of 12 chains in run sim-2.

These checks ran on the chips of runs chip-route-5 (on the slice of run
slice-route-5) and chip-route-6 (on the slice of run slice-route-6, which differs
only in its lane data nets) with the results in runs checks-3 and checks-4.
The build of run chip-route-13 holds no result of either check.
