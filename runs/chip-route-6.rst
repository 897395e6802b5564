chip-route-6: the chip from a clean checkout, with the repair stage on the routed wires
=======================================================================================

.. image:: chip-route-6/layout.png

Both levels were built with ``make signoff`` from a clean checkout with an
empty build folder, on the slice of run slice-route-6 (eight threads on eight
cores for the chip). The build started at commit ``a01b2b7``. Five faults of
the flow stopped it or spoiled its result on the way, and each fix was
committed and the build carried on from the stage that the fix changed, the
stages being redone where the content of their inputs changed. Its database and
sign-off are those of commit ``8f90939``. This is the first chip whose repair
stage on the extracted wires ran through to the final database.

Faults met and fixed
--------------------

- The timing-driven global placement stopped on an assertion in the timing
  engine in its second timing pass, once with the first pass's repair kept and
  once with it undone. The placer now reweights the nets once, at 64%
  overflow.

  .. code-block:: text

     stl_vector.h:1130: ... operator[](size_type) [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
      6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
     10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
     12# gpl::TimingBase::executeTimingDriven(bool)

- The 40 input lane nets were never kept from repair: ``get_nets`` matched
  none of their names, which hold escaped brackets (STA-0361 for each). They
  are now marked through the database.
- The clock stage could not read the slice's clock insertion from the views
  of the routed slice, which give it as a table over the clock pin's
  transition (FLW-0060). It is now interpolated at the transition at the
  slices' clock pins.
- The repair stage's last detailed routing left one Metal5 short between
  ``u_tap_aligner.middle_word[19]`` and a VSS stripe. A new stage
  (``route_fix.tcl``) routes again the nets that the router's report names.
- The first sign-off found 453 signal nets open (routing, LVS and parasitics
  failed on them). They were the clock leaf nets that the repair stage's leaf
  balancing made before ``global_route -start_incremental``, which the
  incremental router never routes. The router now starts before the
  balancing, and the routing repair stage remakes any net left without wires
  (on that database all 453 got their global routes).

The repair stage's legalization also moved 43,658 cells by 3.5 um on average,
which made 16,564 nets lose their wires and left global routing 293 edges over
capacity after repair. It now locks every cell that repair neither added nor
resized: 8,333 nets are routed again and 2 edges stay over capacity.

Placement to routing
--------------------

.. code-block:: text

   chip: setup wns -4.198 ns, tns -169.540 ns at the slow corner      (placed, ideal clocks, tx outputs)
   chip: cts slow setup -1.293 ns, hold 0.042 ns                      (-1.604 ns in run chip-route-5)
   chip: shift slow setup 16.294 ns, hold 0.057 ns
   Total          2817754        402007           14.27%             1 /  0 /  2
   chip: grt slow setup -6.678 ns, hold -0.519 ns                     (-9.247 ns, 107 edges over in chip-route-5)
   [INFO ANT-0002] Found 161 net violations.                          (after detailed routing, 0 router violations)
   [INFO ANT-0002] Found 15 net violations.                           (after one antenna round, 26 minutes in all)

Repair on the extracted wires
-----------------------------

.. code-block:: text

   chip: routed slow setup -4.133 ns, hold -0.416 ns
   chip: eco_leaf, 0 delay cells removed and 5066 added for the band 5.492 to 5.942 ns, leaves now 5.454 to 5.942 ns
       0* | ... |   -2.705 |  -43.9 |  -310.0 |  471 | u_spine.u_tap_aligner.oldest_first\[16\]$_DFF_P_/D
    final | ... |   -1.251 |  -19.7 |  -160.6 |  359 | u_spine.u_lane0.tx_data\[8\]$_DFF_PN0_/RESET_B
   [INFO RSZ-0032] Inserted 504 hold buffers.
   [INFO RSZ-0032] Inserted 591 hold buffers.                         (scan hops, -1.364 ns left at a tracker SCD)
   chip: 37282 unchanged cells locked for legalization
   chip: 8333 nets changed by repair
   Total          2415933         84796            3.51%             1 /  1 /  2
   chip: eco with 2 rounds of antenna repair                          (0 router violations, 0 antenna nets)

The repair's own estimate of -1.251 ns is far from the -6.106 ns of sign-off.
A net that the repair changes loses its extracted parasitics and is then timed
without wire (EST-0027), so the repair stops once its edits look sufficient,
and the long nets it buffered or resized keep slow edges. The scan-hop hold
repair in the functional mode also times hops between the SPI side's flops and
the core's, which only shift mode clocks alike, and so left -1.364 ns that it
could not repair.

Sign-off
--------

``signoff run signoff/chip.toml`` on the views and sign-off of run
slice-route-6:

.. code-block:: text

   OPEN  slack        setup -6.106 ns at slow, u_slice1/psum_i[1] to u_spine.u_beam_adder.port_i[21], 495 endpoints
                      (-0.471 ns, 1 endpoint at typical); hold -0.148 / -0.087 / -0.067 ns (slow, typ, fast);
                      shift hold -0.518 ns at slow, 111 endpoints
   OPEN  electrical   317 pins over the slew limit at slow (8.845 ns), 92 over capacitance (1,020 fF)
   OPEN  clocks       shift-mode port skew 1.650 ns at the SPI side's registers
   PASS  routing, drc, lvs, antenna (no net over), parasitics, grid, macros, power (238.4 mW), ir (VSS 1.878%,
         VDD 0.844%), gatesim (18 of 18), equiv, rtl, mutants, crossings and every constraint check
   SIGNOFF FAIL chip (not signed off): 26 passed; failed: antenna, record; open: slack, clocks, electrical

The antenna check failed only on the stale pending row chip:antenna, which is
removed. The record check fails because runs/signoff.csv holds the figures of
run chip-route-5; no run with ``--record`` was made on this chip.

.. list-table::
   :header-rows: 1

   * - Figure, slow unless named
     - chip-route-5 (before repair)
     - chip-route-6
   * - setup WNS, endpoints
     - -8.197 ns, 765
     - -6.106 ns, 495
   * - hold, slow / fast / shift
     - -0.185 / -0.253 / -0.379 ns
     - -0.148 / -0.067 / -0.518 ns
   * - slew, capacitance pins over
     - 651, 212
     - 317, 92
   * - antenna nets
     - 175
     - 0
   * - global-route overflow
     - 107 edges
     - 2 edges
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - power at typical
     - 232.4 mW
     - 238.4 mW

The first sign-off of this build, before the last two fixes, gave setup -3.789
ns and hold -0.875 ns, but with 453 nets open; its figures are not comparable.

Not run
-------

No sign-off with ``--record``. The global-route estimate was not compared with
the extraction on this database. The setup miss has not been read path by path
beyond the worst paths that sign-off names.

Hand-off
--------

``make handoff`` on this build reads back every view (chip layout, physical
and timing views in both modes at every corner, the slice's abstract, Liberty
and physical views) and writes the manifest, but fails its boundary
comparison of the slice views against flat timing:

.. code-block:: text

   flat_compare: FAIL u_slice2/rx_data[2] shift setup at slow: view 20.583 is 0.076 ns above flat 20.507
   flat_compare: FAIL u_slice0/scan_through shift setup at typ: view 19.894 is 0.059 ns above flat 19.835
   flat_compare: FAIL u_slice1/scan_through at fast is output constant flat and output data on the view
   flat_compare: 24 failures              (func)
   flat_compare: 16 failures              (shift)

Only the scan feed-through misses: its view is up to 76 ps optimistic in shift
mode against the 50 ps allowed, and in func mode flat timing holds its output
constant. It is listed as slice_views in signoff/pending.

Release runs
------------

``signoff run --release`` on this build:

.. code-block:: text

   SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL chip (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

With ``--release`` the pending rows do not count, so slack, clocks and
electrical fail rather than stay open. The record check compares with
runs/signoff.csv, which holds run chip-route-5's figures.
