Integration notes
=================

The slice is hardened once and placed four times at the chip level. This page
tells you what the chip needs from it and what it must give back.

Slice views
-----------

``make slice-views`` writes the slice's abstract and timing views to
``build/slice/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dbf_slice.lef``
     - outline 712.80 x 695.52 um, pins, obstructions on Metal1 to Metal5, supply pins ``VDD`` and ``VSS`` on TopMetal1, antenna areas of every input
   * - ``dbf_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - functional Liberty model per corner, each written in its own session from the functional constraints without a driving cell, as tables over the clock and data transitions at the pins
   * - ``dbf_slice_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the same from the shift constraints, with ``rx_clk`` held low as the chip holds it in shift

``make signoff`` writes the views from the routed and extracted slice
(``SLICE_VIEW_SOURCE=6_final``), and they then carry the slice's own clock
trees: ``core_clk`` reaches the slice's flops 1.42 to 1.64 ns after its pin at
the slow corner (run slice-route-3), and the chip tree must be balanced to that
latency. CI writes them from the placed slice (``SLICE_VIEW_SOURCE=3_place``),
without clock latency, because routing the slice takes ten minutes. Pass
``SLICE_VIEW_SOURCE=6_final`` to every chip target that should read the routed
views, since with the default, make rewrites them from the placed slice.

To write the views of a finished slice build without running its flow, name
the build, its sign-off run and a folder of your own, and set
``SLICE_VIEWS_ONLY=1``. The build is then only read:

.. code-block:: text

   make slice-views SLICE_VIEWS_ONLY=1 SLICE_VIEW_SOURCE=6_final SLICE_BUILD=build/slice6 \
     SLICE_SIGNOFF=build/signoff/slice6 SLICE_VIEWS=build/slice6-views

The chip's sign-off reads the views named by its ``slice_views`` variable
(``signoff run signoff/chip.toml -D slice_views=...``). It reads the functional
models in both of its modes, because a macro has one Liberty file for each
corner. The shift models serve the boundary comparison and the hand-off.

Placement
---------

Instantiate ``dbf_slice`` with no parameter override, since the hardened block
is built at its default ``NUM_BEAMS``. Place slice 0 in R0 at the south-west,
slice 1 in MX at the north-west, slice 2 in MY at the south-east and slice 3 in
R180 at the north-east. The lane pins are on the slice's west edge and the
spine pins run down its east edge from the north-east corner, so mirroring puts
all four spine groups around the die centre. The channel between the two slices
of one side is at most 40 um. Tie ``ctrl_slice_row`` of slice s to s. The
slice's ports are listed in the design plan, section Hierarchy and internal
interfaces.

The slice's GDS carries its own metal fill on Metal1 to Metal5, drawn up to
35% in every 40 um tile and at least 1 um inside the outline, so the chip's
density windows over a slice pass with no chip fill inside the slice outline.
Keep the chip's fill out of the slices.

Power
-----

The slice's grid ends on TopMetal1 straps, which are its supply pins. Join them
from the chip's TopMetal2 grid by a macro grid with vias only, and keep the
chip's own TopMetal1 off the slices. The static IR drop is shared as 2.0% at the
chip level and 1.0% inside the slice.

Timing at the boundary
----------------------

Every ``core_clk`` input of the slice is registered at its port, and every
output comes from a flop, so a path between the levels is flop to flop. The
slice's port budgets are in the design plan, section Slice port budgets. The
lane inputs are timed against the pin on both ``rx_clk`` edges. ``scan_in``
reaches only scan data pins, so the chip disables its arcs in functional mode.
``scan_through`` is held low by ``test_mode`` in the functional constraints,
but the timing models hold the gate's ``test_mode`` input high, so both modes'
views keep the arc from ``rx_data[2]`` and the chip times it in shift mode.
Inside the slice the path is timed in the slice's shift mode, with the budget
of the other shift outputs.

Test
----

The slice has two scan chains, its ``core_clk`` flops (``scan_in[0]`` to
``scan_out[0]``) and its ``rx_clk`` flops (``scan_in[1]`` to ``scan_out[1]``).
Both take their scan input on the rising edge. The lane chain's first flop is
followed by the falling-edge flops, and the first of them holds the same bit
half a cycle later, so the lane chain shifts in one cycle fewer than it has
flops. The chip drives the chain inputs from the lane's own ``rx_data[1:0]``
pads and takes the outputs to the output lane of the slice's half of the die, as
the design plan's chip scan table gives.

Slice j also carries the input of spine chain j. Drive the spine chain's first
flop from the slice's ``scan_through`` pin, which sits on the spine edge below
``scan_en``, and leave the net of pad ``rx_data<j>[2]`` to the slice's lane pin
alone. Inside the slice an AND gate with ``test_mode`` beside the lane pin
passes the bit to ``scan_through``.
