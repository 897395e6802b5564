Slice outputs timed at their pins, on the release build
=======================================================

``make handoff`` on the build of release 1.0 (commit ``8f90939``) failed its
boundary comparison of the slice views against flat timing, on the scan
feed-through of every slice:

.. code-block:: text

   flat_compare: FAIL u_slice2/rx_data[2] shift setup at slow: view 20.583 is 0.076 ns above flat 20.507
   flat_compare: FAIL u_slice0/scan_through shift setup at typ: view 19.894 is 0.059 ns above flat 19.835
   flat_compare: FAIL u_slice1/scan_through at fast is output constant flat and output data on the view
   flat_compare: 24 failures              (func)
   flat_compare: 16 failures              (shift)

This run found the cause, changed how the views time the slice's outputs and
how the comparison treats a pin that only the views time, and ran
``make handoff`` again on the same databases. The databases, extractions and
sign-off runs were those of the release. Every session ran on three cores with
one thread.

The feed-through stage by stage
-------------------------------

The worst path runs from pad ``rx_data2[2]`` through ``u_slice2`` into the
first flop of spine chain 2, falling, in shift mode at slow. Both sides read
``constraints/chip_shift.sdc`` with its 5% derates, and both end at the same
flop with the same capture clock (1.2 ns of uncertainty, 0.363 ns of setup).

.. list-table:: ``rx_data2[2]`` to ``scan_through`` of ``u_slice2``, shift, slow, falling (ns, pF)
   :header-rows: 1

   * - Stage
     - Flat
     - View
   * - load on the input pad (pins and wire)
     - 0.0025 + 0.0147
     - 0.0052 + 0.0120
   * - input pad delay
     - 0.8048
     - 0.8047
   * - transition at ``rx_data[2]``
     - 0.1455
     - 0.1454
   * - ``rx_data[2]`` to the buffer that drives ``scan_through``
     - 1.1461 (input cell 0.7524, gate 0.1697, buffer 0.2223)
     - 1.1456 (the arc's table at 0.1454 ns and 0.1449 pF, times 1.05)
   * - wire from that buffer to the spine's first buffer
     - 0.0536
     - 0.0005
   * - transition at the spine's first buffer
     - 0.1572
     - 0.1123
   * - spine's first buffer
     - 0.2446
     - 0.2226
   * - arrival at the chain's first flop
     - 23.0562
     - 22.9799

The input side agrees, and so does the arc up to the slice's buffer. The
whole 76 ps comes after it. ``write_timing_model`` times an output only up to
its driving cell, with the table's load lumped at that cell, and writes the
driver's net as the pin's capacitance (0.1365 pF for ``scan_through``). The
wire's resistance is lost. The feed-through buffer stands beside the lane pins
at (52, 293) um and drives 1 mm of wire to the pin at (712, 667) um on the
inner edge, so the view misses that wire's 50 ps and the slower edge that it
gives the spine's buffer (another 20 ps). The other outputs have at most
7 fF of wire inside the slice.

Two effects hide behind the arc's agreement. The lumped load makes the view's
buffer slower than the real one, which the extracted wire shields: in hold
timing the arc is 43 ps late against flat (0.9967 against 0.9537 ns, rising).
In setup timing flat is slower by about as much for a reason of its own: the
chip's ``test_mode`` net (1.58 pF, 4.9 ns edge at the gate) merges its
transition through the gate's held input into the gate's output (0.167 ns
against 0.075 ns from ``rx_data[2]``), which slows the buffer by about 50 ps.
``test_mode`` does not switch in shift mode, so that part is pessimism of flat
timing, and the views leave it out.

The fix
-------

A first try added only the wire from the driver to the pin, measured at each
load of the tables. Setup then passed, but the views became optimistic for
hold, since the lumped buffer stayed slow: ``scan_through`` by up to 67 ps and
``stat_write_position[0]``, a port on a long chip net, by 79 ps.

``flow/slice/timing_model.tcl`` now measures every output at its pin. For
each load of the output's tables, put outside the pin, it reads the arrival
and transition at the pin on the extracted wires, then lumps the same load at
the driver (``set_pi_model`` with no resistance) and reads the driver, as
``write_timing_model`` has it. The difference goes into ``checks.tcl`` beside
the sweep, and ``flow/slice/join_models.tcl`` adds it to each delay and
transition table of the output and writes the output pin with no capacitance,
since the tables now hold the slice's wire and the table's load is the chip's.
The input transitions move the difference by less than 1 ps.

.. code-block:: text

   slice: 52 outputs measured at their pins at 7 loads, the largest change scan_through with +0.1023 ns at the first load
   slice: wrote .../dbf_slice_shift_slow.lib from 6_final with sg13g2_stdcell_slow_1p08V_125C and RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C, 582 tables over 5 clock and 7 data transitions and 2 load indexes

The change is in the view-writing scripts only, so it changes the views that
the chip flow reads. The placed-slice views that CI writes
(``SLICE_VIEW_SOURCE=3_place``) were written once with it, for func at slow,
on the release's placed slice.

The func views and ``scan_through``
-----------------------------------

In func mode ``test_mode`` is low, so flat timing holds ``scan_through``
constant, while the func views keep its arc. That arc is needed, because the
chip's sign-off times its shift mode on the func views too (see below). A
view that times a path which flat timing holds constant can only add paths,
so it is pessimistic. ``scripts/flat_compare.tcl`` now lists such a pin once
per corner and does not count it as a miss. Any other difference of direction
or kind still fails, as does any view slack more than 50 ps above flat.

.. code-block:: text

   flat_compare: pessimistic u_slice1/scan_through at fast is constant flat and timed as data on the view
   flat_compare: the func views are within 0.05 ns of flat timing at slow, typ, fast, with 4 pins that flat timing holds constant timed as data on the views

Results
-------

.. code-block:: text

   make handoff HANDOFF_DIR=build/handoff HANDOFF_SLICE_BUILD=<release>/slice HANDOFF_SLICE_SIGNOFF=<release>/signoff/slice \
     HANDOFF_CHIP_BUILD=<release>/chip HANDOFF_CHIP_SIGNOFF=<release>/signoff/chip HANDOFF_CPUS=12-14

   flat_compare: the func views are within 0.05 ns of flat timing at slow, typ, fast, with 4 pins that flat timing holds constant timed as data on the views
   handoff: boundary-timing-func pass
   flat_compare: the shift views are within 0.05 ns of flat timing at slow, typ, fast
   handoff: boundary-timing-shift pass
   manifest: run .../signoff/chip (FAIL), committed inputs match 641609fbdbef

All 16 checks of ``make handoff`` passed. The table gives the most optimistic
pin of each check, view slack against flat slack.

.. list-table:: Most optimistic view against flat timing at the slice pins, over the four slices (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Before (release views)
     - After
   * - func
     - slow
     - setup
     - ``psum_i[12]`` 2.053 / 2.045 (+0.009)
     - ``rx_data[1]`` 0.687 / 0.680 (+0.007)
   * - func
     - slow
     - hold
     - ``rx_data[4]`` 1.422 / 1.393 (+0.029)
     - ``psum_q[12]`` 3.100 / 3.051 (+0.049)
   * - func
     - typical
     - setup
     - ``psum_i[3]`` 2.568 / 2.526 (+0.042)
     - ``psum_i[3]`` 2.558 / 2.526 (+0.032)
   * - func
     - typical
     - hold
     - ``rx_data[4]`` 1.622 / 1.598 (+0.024)
     - ``psum_q[12]`` 1.370 / 1.339 (+0.031)
   * - func
     - fast
     - setup
     - ``psum_i[3]`` 4.257 / 4.224 (+0.033)
     - ``psum_i[3]`` 4.244 / 4.224 (+0.020)
   * - func
     - fast
     - hold
     - ``rx_data[4]`` 1.749 / 1.731 (+0.018)
     - ``rx_data[4]`` 1.749 / 1.731 (+0.018)
   * - shift
     - slow
     - setup
     - ``rx_data[2]`` 20.583 / 20.507 (+0.076)
     - ``rx_data[2]`` 20.542 / 20.507 (+0.036)
   * - shift
     - slow
     - hold
     - ``psum_q[8]`` 0.926 / 0.899 (+0.027)
     - ``psum_q[12]`` 3.100 / 3.051 (+0.049)
   * - shift
     - typical
     - setup
     - ``scan_through`` 19.951 / 19.889 (+0.062)
     - ``psum_i[3]`` 34.341 / 34.309 (+0.032)
   * - shift
     - typical
     - hold
     - ``psum_q[12]`` 1.350 / 1.339 (+0.012)
     - ``psum_q[12]`` 1.370 / 1.339 (+0.031)
   * - shift
     - fast
     - setup
     - ``rx_data[2]`` 18.902 / 18.857 (+0.046)
     - ``psum_i[3]`` 36.027 / 36.007 (+0.020)
   * - shift
     - fast
     - hold
     - ``stat_lane_locked`` 0.331 / 0.325 (+0.006)
     - ``scan_through`` 6.553 / 6.536 (+0.017)

.. list-table:: ``scan_through``, worst slice, shift mode (view against flat, ns)
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow
     - +0.076
     - +0.036
     - -0.023
     - +0.014
   * - typical
     - +0.062
     - +0.019
     - -0.022
     - +0.015
   * - fast
     - +0.046
     - +0.005
     - -0.021
     - +0.017

The 36 ps left at slow is mostly the ``test_mode`` transition that flat timing
merges into the gate. The worst boundary paths stay where they were: func
setup -6.092 ns flat and -6.115 ns on the views (-6.106 ns on the release
views) at slow from ``u_slice1/psum_i[1]``, and hold +0.011 ns flat and
+0.014 ns on the views (+0.013 ns) at fast at ``u_slice1/stat_align_error``.

Bad inputs
----------

The comparison was run on a copy of the release's func tables with three
hand edits: ``u_slice0/rx_data[5]`` made constant on the typical view, the
typical view's setup slack of ``u_slice2/psum_i[3]`` raised from 5.734 to
5.790 ns, and ``u_slice3/scan_through`` made an input on the fast view.

.. code-block:: text

   flat_compare: FAIL u_slice0/rx_data[5] at typ is input data flat and input constant on the view
   flat_compare: FAIL u_slice2/psum_i[3] func setup at typ: view 5.79 is 0.061 ns above flat 5.729
   flat_compare: FAIL u_slice3/scan_through at fast is output constant flat and input data on the view
   flat_compare: 3 failures

It exited with 1. The other 11 cases of a pin that is constant flat and data
on the view were listed as pessimistic in the same run.

Shift views in the chip's sign-off
----------------------------------

The chip's sign-off cannot take a different Liberty file per mode for a macro.
Three ways were tried on ``signoff/chip.toml``, each on a copy that was not
committed:

.. list-table::
   :header-rows: 1

   * - Try
     - ``signoff validate``
     - ``signoff run --only timing`` (or ``slack``) on the release build
   * - ``lib`` paths with ``${slice_model}``, set to ``dbf_slice`` under
       ``[vars]`` and to ``dbf_slice_shift`` in the shift mode's ``vars``
     - valid
     - both modes read ``dbf_slice_{slow,typ,fast}.lib``; mode variables reach
       the SDC session, not the macro's paths
   * - a ``lib`` key ``"shift/slow"`` beside ``slow``, ``typical``, ``fast``
     - valid
     - ignored; the shift session at slow read ``dbf_slice_slow.lib``
   * - ``lib`` under ``[[mode]]``
     - ``SIGNOFF ERROR: unknown setting mode[].lib``
     - not run

A ``-D`` on the command line would change the path for both modes, and a
second set of corners must follow the kit's Liberty names, so neither serves.
``signoff/chip.toml`` is unchanged, and the chip's shift mode keeps reading the
func views, which is why they keep the ``scan_through`` arc.

``signoff run signoff/chip.toml --only slack`` on the release build with the
new views gives setup -6.115 ns at slow and -0.477 ns at typical, against
-6.106 and -0.471 ns with the release views, since the worst path leaves
``u_slice1/psum_i[1]`` onto a 1.3 pF net whose slice wire the views now
include. Hold is unchanged (-0.148 ns at slow, -0.518 ns in shift at slow).
The chip:slack row in signoff/pending still gives the release's figures.

Not checked
-----------

- The hold margin of ``u_slice3/psum_q[12]`` at slow is 1 ps. That pin's chip
  net carries 0.74 pF, two and a half times the last load of its tables
  (0.3 pF), so the chip extrapolates the view there and shields the long
  net in its own way. The release views were 19 ps optimistic on it. The chip's
  open capacitance misses on these nets are listed under chip:electrical.
- Flat timing keeps the ``test_mode`` merge at the feed-through gate (about
  50 ps at slow in setup). It was not taken out of ``scripts/flat_shift.sdc``.
- Only the slack check of the chip's sign-off ran on the new views.
  ``make slice-views``, the chip flow and CI were not run with them, and the
  placed-slice views were not compared with flat timing.
