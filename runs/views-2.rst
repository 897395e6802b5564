Slice views of run slice-route-5 with the scan feed-through
==========================================================

The swept slice views of run views-1 were taken out of main again, because the
slice had meanwhile gained ``scan_through`` (``rx_data[2]`` through
``u_scan_through_gate`` with ``test_mode``), and the model joiner stopped on
that arc. This run brings the views back, writes them from the signed-off
slice of run slice-route-5 and compares them with flat timing. Every session
ran pinned to two cores with one thread, and each corner of each mode was
written in a session of its own.

The joiner and its load index
-----------------------------

The first model written from ``build/slice6`` stopped in the join:

.. code-block:: text

   [ERROR FLW-0025] scan_through combinational cell_rise has loads 0.00100,0.18720,0.31200,0.51840,0.86400,1.44000,2.40000, not 0.00100,0.02340,0.03900,0.06480,0.10800,0.18000,0.30000

``write_timing_model`` gives each output a load index that follows the drive
of its last cell. The feed-through ends in an ``sg13g2_buf_8``, whose index
reaches 2.4 pF, and the flop outputs end in small buffers that reach 0.3 pF.
The joiner took the first table's index for the whole model. It now writes a
pair of templates for every load index it meets (``slice_delay_N`` over the
clock transition, ``slice_path_N`` over the data transition), and each table
names the one of its own index. It checks instead that every table keeps its
index across the 35 models of the sweep, and stops if one does not. The join
lives in ``flow/slice/join_models.tcl``, which the model script sources. The
sweep keeps the slack data in ``checks.tcl``, so a sweep left behind by a
failed join can be joined again with tclsh.

The derate share of ``rx_data[2]``
----------------------------------

The first comparison with flat timing failed on ``rx_data[2]`` of every slice,
up to 0.122 ns optimistic at slow. The model script moves each setup and hold
check by the share that the derates take from its input's slack. That slack
was read over every path from the pin, and ``rx_data[2]`` now reaches
``scan_through`` as well, on a path from ``rx_clk`` into the ``core_clk``
output delay. Its slack came from that path, and the capture checks missed
their own derates. The slack readings now set a false path to every output
inside the model's session, after all models of the sweep are written, so the
share comes from the register checks alone. A data transition step at 0.5 ns
was added as well, since the chip of run chip-route-3 drives that pin with
0.67 ns (the other lane pins get about 0.2 ns).

.. list-table:: Most optimistic ``rx_data[2]`` check of the func views against flat timing, over the four slices (ns)
   :header-rows: 1

   * - Corner
     - Check
     - Before
     - False path to outputs
     - And the 0.5 ns step
   * - slow
     - setup
     - +0.122
     - +0.051
     - +0.045
   * - slow
     - hold
     - +0.084
     - -0.019
     - -0.015
   * - typical
     - setup
     - +0.076
     - not run
     - +0.032
   * - fast
     - setup
     - +0.047
     - not run
     - +0.022

Building the views
------------------

``SLICE_VIEWS_ONLY=1`` takes the views of a finished slice without its flow.
The database and GDS are then named by absolute path, which no flow rule
matches, and the stamps, logs and reports of the view steps go into the views
folder, so that the slice build is only read. The views were built with:

.. code-block:: text

   make -j2 slice-views SLICE_VIEWS_ONLY=1 SLICE_BUILD=build/slice6 SLICE_SIGNOFF=build/signoff/slice6 \
     SLICE_VIEW_SOURCE=6_final SLICE_VIEWS=build/views2-s6 SLICE_CPUS=12-13 NUM_CORES=2

.. code-block:: text

   slice: wrote build/views2-s6/dbf_slice.lef, 144 signal pins, 92 with gate area, 144 with diffusion area
   slice: timing_model func slow took 61 s
   slice: timing_model shift fast took 54 s
   check: pass  func slow model has an arc into every output
   check: pass  shift slow model has an arc into every output
   check: pass  func clock-to-output falls from slow to fast (2.2113, 1.39587, 0.95118 ns)
   check: pass  shift clock-to-output falls from slow to fast (2.39309, 1.46487, 0.95114 ns)
   check: slice views pass

Each func model has 602 tables, each shift model 582, over 5 clock and 7 data
transitions and 2 load indexes. The view check now reads the shift models too,
and fails any output without an arc in a mode's model. All six models have the
arc from ``rx_data[2]`` to ``scan_through``, which in the func models rests on
``u_scan_through_gate/B`` held at 1 for the model session. OpenSTA notes that
hold with ``STA-1521``, since ``test_mode`` propagates 0 to the same pin.

The same scripts wrote the views of the placed slice, as CI writes them
(``SLICE_VIEW_SOURCE=3_place``), once with ``SLICE_VIEWS_ONLY=1`` into
``build/views2-place`` and once through the flow's own rules, in
``build/views2-ci`` with the placed database of ``build/slice6`` copied in and
held by ``make -o``. The view check passed both times. ``make -n test`` reads
the changed rules without an error. The rest of ``make test`` (bench, mutants,
coverage, the placement of both levels) was not run, since this change does
not reach it.

Chip early sign-off
-------------------

.. code-block:: text

   signoff run signoff/chip.toml --early build/chip8/3_place.odb -D slice_views=build/views2-s6 --out build/signoff/views2-early

   PASS  constrained  19 of 19 items passed, 35 s
   PASS  exceptions   3 of 3 items passed, 35 s
   PASS  sdc          27 of 27 items passed, 36 s
   SIGNOFF PARTIAL chip (not signed off): 4 passed; not applicable: placement; ...

Its report lists ``build/views2-s6/dbf_slice_{slow,typ,fast}.lib`` among its
inputs. The placed chip of ``build/chip8`` has the current RTL, with
``scan_through`` joined to the spine.

Views against flat timing
-------------------------

No chip of the current RTL is routed yet, so the comparison used the chip of
run chip-route-3, as run views-1 did, with its sign-off netlist and
parasitics (``build/signoff/chip``). That chip is older RTL. Its slices still
connect ``psum_beam``, and its spine takes the scan inputs from the lane pads.
A copy of its netlist in ``build/views2-flat`` drops the four ``psum_beam``
connections (nets without loads and without parasitics) and ties each
``scan_through`` to a net of its own with no load. The slices are the sign-off
netlist and parasitics of ``build/signoff/slice6``. The scripts are
``scripts/flat_boundary.tcl`` and ``scripts/flat_compare.tcl`` with a limit of
50 ps. Because ``scan_through`` has no load in this chip, its arc is listed as
unconnected and is not compared.

.. list-table:: Most optimistic view against flat timing at the slice pins (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - func
     - slow
     - +0.045 (``u_slice0/rx_data[2]``)
     - +0.001
     - +0.022 (``u_slice3/rx_data[4]``)
     - +0.028 (``u_slice3/stat_lane_locked``)
   * - func
     - typical
     - +0.032 (``u_slice1/rx_data[6]``)
     - +0.003
     - +0.017
     - +0.014
   * - func
     - fast
     - +0.024 (``u_slice0/rx_data[5]``)
     - +0.009
     - +0.014
     - +0.008
   * - shift
     - slow
     - -0.055
     - +0.010
     - -0.067
     - +0.028
   * - shift
     - typical
     - -0.031
     - +0.009
     - -0.040
     - +0.014
   * - shift
     - fast
     - -0.022
     - +0.010
     - -0.024
     - +0.008

.. code-block:: text

   flat_compare: the func views are within 0.05 ns of flat timing at slow, typ, fast
   flat_compare: the shift views are within 0.05 ns of flat timing at slow, typ, fast
   flat_compare: func  slow  setup  out of the slice worst u_slice0/stat_write_position[2]    flat -1.386 view -1.388
   flat_compare: func  fast  hold   into the slice   worst u_slice1/ctrl_lane_reset           flat 0.031 view -0.011

The worst boundary path is still the setup miss from ``stat_write_position[2]``
into the SPI read register, now -1.386 ns flat and -1.388 ns on the view. At
the fast corner the view gives -0.011 ns of hold at ``ctrl_lane_reset``, where
flat timing gives +0.031 ns. That is pessimism, which the comparison allows,
but a chip timed on these views will show it as a hold miss.

Shift views in the chip's sign-off
----------------------------------

The chip's shift mode still reads the func views. A ``[[macro]]`` entry gives
one Liberty file for each corner (``lib`` is keyed by corner role or name), and
a ``[[mode]]`` entry has only its name, constraints, variables and corners, so
a mode cannot choose a macro's Liberty. A second set of corners for the shift
mode is not available either, since corner names follow the kit's Liberty
files and the corners check holds them to what they claim. In the func views
``scan_en`` and ``test_mode`` are held low, so the chip's shift mode times the
slices' ``scan_in`` checks and lane chain outputs only as the func model gives
them. ``scan_through`` is timed in both modes, since the model keeps its arc.

The smallest route is one view a corner that holds both modes' arcs. The shift
arcs would carry ``when : "test_mode & scan_en"`` and the func arcs
``when : "!test_mode"``, so that the chip's case analysis on those pads would
select the arcs of its mode. The joiner would merge the two models of a
corner, and the view check would compare each mode's arcs with the model of
that mode. It must first be shown that OpenSTA drops an arc whose condition
is false under case analysis. None of this is built yet.

Hand-off trial
--------------

``make handoff`` takes every source as a make variable. The trial ran with:

.. code-block:: text

   make handoff HANDOFF_DIR=build/handoff2 HANDOFF_SLICE_BUILD=build/slice6 HANDOFF_SLICE_SIGNOFF=build/signoff/slice6 \
     HANDOFF_CHIP_BUILD=build/chip5n HANDOFF_CHIP_SIGNOFF=build/signoff/chip HANDOFF_CPUS=12-13

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slice physical netlist, abstract, view check
     - pass
     - 34,382 instances as in the database; the abstract's 146 pins equal the routed ports
   * - slice timing read-back, func and shift
     - pass
     - the slice's own constraints reach paths in both modes
   * - chip layout read-back
     - FAIL
     - the chip's GDS holds the slice of run slice-route-4, whose shapes differ from the slice6 GDS
   * - chip physical and timing read-back, six sessions
     - FAIL
     - ``instance u_slice0 port psum_beam not found``: the chip netlist is older RTL
   * - boundary timing, func and shift
     - FAIL
     - the same link failure leaves no tables
   * - manifest
     - pass
     - every source is the file that its run judged (the GDS of ``build/chip5n`` equals that of ``build/chip``)

The manifest records the chip's sign-off run as FAIL and its committed inputs
as other than the checkout's (``constraints/chip_func.sdc``, the chip, slice
and spine RTL). The chip read-back can pass only on a chip routed from the
current RTL.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - model join
     - the sweep of the first failed model, with one load of ``scan_through`` changed in the model at 0.4 and 1.5 ns (its ``checks.tcl`` written for the test, since the old script left none)
     - ``join_models: FAIL scan_through combinational cell_rise has loads ... at 0.4 and 1.5 ns, ... in the first model``, no Liberty file written
   * - view check, arc into every output
     - the func slow model in ``build/slice6/views``, written before the model held the feed-through open
     - ``check: FAIL  func slow model has an arc into every output (1 without: scan_through)``

Not checked
-----------

- The ``scan_through`` arc was not compared with flat timing, because no
  routed chip connects it yet.
- The hand-off SDC files and the chip's views were not read back on a chip of
  the current RTL.
- The chip's sign-off was not run on these views, only its early run.
- The placed-slice views were checked but not compared with flat timing.
