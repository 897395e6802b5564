Slice timing views against flat timing, shift views and the hand-off
====================================================================

Flat timing of run checks-2 (both routed netlists with their sign-off
parasitics) found -1.454 ns at the slow corner on the path from slice 0's
``stat_write_position[2]`` into the SPI read register
``u_spine.u_control.u_spi.read_hold[2]``. The chip's sign-off timing lists
+0.606 ns at the same register. Both figures were read again for this record.
The data are the routed slice of run slice-route-4 and its sign-off run, and
the routed chip of run chip-route-3 and its sign-off run. Every session ran on
one core and one thread.

The two figures belong to different paths
-----------------------------------------

The sign-off report lists the five worst paths of each path group. The +0.606
ns path starts at the SPI shift register on ``spi_sck`` and is bounded by the
crossing's ``set_max_delay`` of one core period, so it stands in the group
``path delay``. The slice path is a ``core_clk`` path, whose group is led by
the delay lines at -1.775 ns, and it is not printed. The sign-off's own table of
endpoints has both:

.. code-block:: text

   slack  max  setup  0.605808   u_spine.u_control.u_spi.read_hold[2]$_DFF_PN0_/D  u_spine.u_control.u_spi.shift_data[0]$_DFFE_PN0P_/Q
   slack  max  setup  -1.234509  u_spine.u_control.u_spi.read_hold[2]$_DFF_PN0_/D  u_slice0/stat_write_position[2]

So the view gave -1.234 ns where flat timing gives -1.454 ns. No exception of
the chip's, the slice's or the flat constraints touches this path, since it
runs from a ``core_clk`` flop to a ``core_clk`` flop. The 0.220 ns lies in the
slice's clock-to-output arc:

.. list-table:: Path into ``read_hold[2]`` at the slow corner (ns)
   :header-rows: 1

   * - Stage
     - Flat
     - View before
     - View after
   * - ``core_clk`` at the slice pin
     - 3.937
     - 3.929
     - 3.941
   * - slice pin to the SPI mux input, through the slice's clock tree, flop and output buffer into 0.598 pF
     - 5.421
     - 5.213
     - 5.420
   * - ``_28846_`` (``sg13g2_a22oi_1``) at a 3.8 ns input transition
     - 2.008
     - 2.003
     - 2.003
   * - four gates to the register
     - 1.493
     - 1.493
     - 1.493
   * - required time
     - 11.404
     - 11.404
     - 11.404
   * - slack
     - -1.454
     - -1.234
     - -1.453

Two causes make up the difference in the arc:

- The model was written with an ideal transition at the slice's clock pins,
  since the driving cell is left out of the model's constraints. The chip
  brings ``core_clk`` to the slice's pin with 0.30 ns at the slow corner (0.20
  ns at fast), which slows the slice's first clock buffer by 0.14 ns.
- The models of the final slice were timed on the flow's own extraction, which
  is nominal at every corner. Sign-off and flat timing use the corner
  extraction (maximum RC at slow, minimum at fast), which adds 0.07 ns here.

Derates are not a cause on this path. ``write_timing_model`` leaves them out,
and the chip derates the model's arc by 5% as it does its own cells (4.544 ns
from the table, 4.771 ns in the path).

The other boundary paths
------------------------

A script now times every signal pin of the four slices, flat and on the
views, per mode and corner, and compares the worst setup and hold slack
through each. On the views of the main branch, 80 comparisons exceeded the 50
ps allowed, with three more causes:

- Setup and hold checks into the slice were written with an ideal transition
  at the data pin as well, while the chip drives the broadcast buses with up to
  5.1 ns at the slow corner and the lane pads with 0.6 ns.
- The chip does not derate a model's setup and hold checks, so the 5% on the
  slice's own input paths and clock went missing (0.08 ns on a lane input).
- ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency`` in both
  levels. The model's check at the pin credits the slice's clock latency, and
  it covers only the rising edge, while the falling edge takes about 0.4 ns
  longer through the pad. The view was 1.648 ns optimistic.

Fix
---

The slice's timing model script now writes the model at 30 pairs of clock and
data transitions (0.02 to 0.8 ns on the clocks, 0.02 to 6 ns on the data) and
joins them into tables: clock-to-output over clock transition and load, and
each setup and hold check over both transitions. Each check is moved by what
the derates take from its input's slack. An input that the slice bounds with
``-ignore_clock_latency`` gets a check of its own delay and recovery on both
edges. The final slice's models are timed on its sign-off extraction of the
same corner. Inputs held by case analysis get no transition.

One trap of the tool was met on the way: a session's first
``write_timing_model`` after a slack query takes clock latencies about 50 ps
longer than one written before any query. The script writes all models before
it reads a slack.

The flat constraints needed no change. They carry the slice's exceptions
(lane clock mux, write position synchronizer, lane soft reset), and every pin
that is constrained flat is constrained on the views and the other way round.
A shift counterpart of them was added for the comparison of the shift views.

Boundary table
--------------

Worst slack through the slice pins in each direction, flat and on the views
(ns). Before is the model of the main branch, after the one of this run, both
written from the same database.

.. list-table:: Functional mode
   :header-rows: 1

   * - Corner
     - Check
     - Direction
     - Worst pin
     - Flat
     - View before
     - View after
   * - slow
     - setup
     - into the slice
     - ``u_slice0/rx_data[2]``
     - +0.276
     - +0.534
     - +0.287
   * - slow
     - setup
     - out of the slice
     - ``u_slice0/stat_write_position[2]``
     - -1.454
     - -1.234
     - -1.453
   * - slow
     - hold
     - into the slice
     - ``u_slice1/bcast_doppler[11]``
     - +0.517
     - +0.632
     - +0.435
   * - slow
     - hold
     - out of the slice
     - ``u_slice2/psum_q[17]``
     - +0.102
     - -0.040
     - +0.114
   * - fast
     - setup
     - into the slice
     - ``u_slice0/rx_data[2]``
     - +0.947
     - +1.047
     - +0.948
   * - fast
     - setup
     - out of the slice
     - ``u_slice0/stat_write_position[2]``
     - +4.127
     - +4.155
     - +4.127
   * - fast
     - hold
     - into the slice
     - ``u_slice1/ctrl_lane_reset``
     - +0.092
     - +0.131
     - +0.054
   * - fast
     - hold
     - out of the slice
     - ``u_slice2/psum_q[17]``
     - +0.003
     - -0.026
     - +0.004

The largest optimism of the views over flat timing, over all 548 data pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Before, into the slice
     - Before, out of the slice
     - After
   * - func
     - slow
     - +1.648 (``u_slice2/rst_n``)
     - +0.423 (``u_slice2/stat_align_error``)
     - +0.020 (``u_slice3/rx_data[4]``, hold)
   * - func
     - typical
     - +0.988 (``u_slice2/rst_n``)
     - +0.251 (``u_slice2/stat_align_error``)
     - +0.016 (``u_slice3/rx_data[4]``, hold)
   * - func
     - fast
     - +0.658 (``u_slice1/rst_n``)
     - +0.157 (``u_slice2/stat_align_error``)
     - +0.012 (``u_slice3/rx_data[4]``, hold)
   * - shift
     - slow, typical, fast
     - no shift view
     - no shift view
     - +0.017, +0.010, +0.010 (``u_slice2/stat_write_position[1]``, hold)

The -1.454 ns out of slice 0 is real, and the views now show it. The slice's
``stat_write_position`` outputs leave through ``sg13g2_buf_1``, sized for the
10 fF load of the slice's constraints, into 0.598 pF of chip wire to the SPI
read mux in the north band, with a 3.8 ns transition at the far end.

Shift views
-----------

The same script writes ``dbf_slice_shift_<corner>.lib`` from the shift
constraints, each corner in its own session. ``rx_clk`` is held low in the
model's session, as the chip holds the lane clock pads in shift. Its arcs are
all against ``core_clk`` (the scan clock), so the lane chain's ``scan_in[1]``
and ``scan_out[1]`` are timed at the chip. Flat and on these views, with the
chip's shift constraints, the boundary agrees within 17 ps at every corner.

Hand-off
--------

``make handoff`` (``HANDOFF_CPUS=14``) built ``build/handoff`` in 9 minutes and
ran its checks:

.. code-block:: text

   chip-layout-read pass
   chip-physical-read pass
   slice-physical-read pass
   chip-timing-read-func-slow pass
   chip-timing-read-func-typ pass
   chip-timing-read-func-fast pass
   chip-timing-read-shift-slow pass
   chip-timing-read-shift-typ pass
   chip-timing-read-shift-fast pass
   slice-timing-read-func pass
   slice-timing-read-shift pass
   slice-abstract pass
   slice-views pass
   boundary-timing-func pass
   boundary-timing-shift pass
   manifest FAIL

These runs were made with the slice's constraints of commit 53b54f9, on which
the routed data were built, and 61dd278ec441 below is that state of the
hand-off scripts. The slice has since gained the ``scan_through`` output, which
its constraints name, so its views can be written again only from a slice
routed with it.

The manifest fails on the data of these runs, correctly:

.. code-block:: text

   manifest: run build/signoff/slice (OPEN), committed inputs match 61dd278ec441
   manifest: run build/signoff/chip (FAIL), committed inputs differ from 61dd278ec441 in constraints/chip_func.sdc
   manifest: FAIL slice/dbf_slice.gds: build/slice/6_final.gds differs from the file that build/signoff/slice judged

The slice GDS was streamed again at 08:31, after the slice's sign-off run at
07:02. The chip's sign-off judged the newer one inside the chip GDS. The
chip's sign-off ran before the last change to ``chip_func.sdc``.

The chip read back on the new views gives, as the worst of the chip:

.. code-block:: text

   read_back: chip func at slow_1p08V_125C worst setup slack -1.775 ns
   read_back: chip func at slow_1p08V_125C worst hold slack -0.543 ns
   read_back: chip func at fast_1p32V_m40C worst hold slack -0.279 ns

Each check was seen to fail once on a bad input, made in
``build/views-bad`` from links to the hand-off files:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - layout read-back
     - the slice GDS given as the chip's
     - ``FAIL the chip has the one top cell dbf_chip (dbf_slice)``
   * - physical netlist read-back
     - one fill cell removed from the slice's netlist
     - ``FAIL ... places 34653 instances, the database 34654``
   * - timing read-back
     - ``stat_lane_locked`` renamed in the fast view
     - ``instance u_slice0 port stat_lane_locked not found``, ``FAIL link: 4 unexpected warnings``
   * - constraints read-back
     - a port ``status_*`` added to the slice's shift constraints
     - ``port 'status_*' not found``, ``FAIL constraints: 1 unexpected warnings``
   * - abstract against the routed slice
     - ``frame_start`` moved up by 0.42 um
     - ``FAIL pin shapes equal the routed ports' shapes (differ 1: frame_start)``
   * - boundary timing
     - the views of the main branch
     - 80 failures, such as ``u_slice2/rst_n`` 1.648 ns above flat
   * - manifest
     - the slice GDS of these runs
     - as above

Not checked
-----------

- The views carry no capacitance or transition limit on their outputs, so the
  chip's electrical checks do not see the slice's output buffers overloaded.
  ``output3170`` drives 0.598 pF against the kit's 0.3 pF default limit.
- The hand-off SDC files are the project's own, and each sources the sign-off
  helper (the slice's for ``at_mean_arrival``), so they read only where that
  helper is installed.
- The chip was not re-timed in its sign-off run on the new views. Its read-back
  above uses the same netlist, parasitics and constraints, in OpenSTA.
- The timing models of the placed slice, which CI writes, were written once at
  the fast corner in both modes and not compared with flat timing.
