Run kalman-1: the Kalman filter's setup paths, read and a placement region tried
===============================================================================

Run chip-route-10's final database missed setup by 1.462 ns at slow, worst
from the Kalman filter's ``y_select[7]`` into ``k1[0]``. Its database was lost
with its machine, so the paths were read again on run chip-route-11's
detailed-routed database (``5_2_route``, the same placement and clock tree:
run chip-route-11 reproduces run chip-route-10's figures up to detailed
routing), with its slow extraction, in OpenROAD with the flow's own
``open_chip`` and constraints. The script was not committed; it ran
``report_checks -to`` the Kalman's ``k0`` and ``k1`` registers and took the
spread of each block's cells from the database.

The worst paths
---------------

::

    Startpoint: u_spine.u_control.u_kalman.p11[3]$_DFFE_PN0P_
    Endpoint: u_spine.u_control.u_kalman.k1[0]$_DFFE_PN0P_
    ...
      5.728 ^ u_spine.u_control.u_kalman.p11[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     13.421   data arrival time
     -1.615   slack (VIOLATED)

    Endpoint: u_spine.u_control.u_kalman.k0[0]$_DFFE_PN0P_
      4.890  12.124   clock network delay (propagated)
     -1.680   slack (VIOLATED)

Read stage by stage:

- The launching register sits behind the Kalman's predict clock gate, which
  the tree's leaf balancing put behind a chain of 14 ``buf_2`` delay cells
  (``gate_delay_26_*``): it is clocked at 5.728 ns, the capturing ``k0`` and
  ``k1`` registers at 4.890 ns. 0.838 ns of the miss is that skew. The eco
  stage's leaf balancing, which brings every leaf into one band on the
  extracted wires (5.474 to 6.034 ns in run chip-route-10), takes most of it
  away; that is why the miss after the repair stages is smaller.
- The data path is 7.69 ns long against a period of 7.234 ns: the operand
  select, then a carry chain of about 40 ``nand2`` and ``nand3`` stages, with
  ten placement buffers (``place*``, ``buf_2`` and ``buf_4``, 0.13 to 0.35 ns
  each) between them on nets of one load.
- The Kalman's 548 cells are spread over 846 x 491 um (x 363 to 1209 um,
  y 1792 to 2283 um; 10 to 90% of them over 523 x 284 um), along its memory,
  which is 785 um wide and sits at x 363 to 1147 um, y 1792 to 1911 um, with
  its 64 data bits along that width. The carry chain follows the data bits
  across the memory's width, so each stage of it carries a long wire.

The cause is the placement of the filter's arithmetic along its memory's
width, with a launch clock made late by the gate's delay chain.

A placement region for the filter
---------------------------------

Two ways to keep the filter's cells in one box above the middle of its
memory were tried on run chip-route-11's floorplan (``2_4_pdn``), on one
thread, with the flow's global placement script and an INCLUSIVE region
(``odb::dbRegion_create``, ``odb::dbGroup_create``, 548 cells):

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - region of 300 x 230 um, then of 400 x 250 um, made before the
       timing-driven global placement
     - the placer's timing-driven repair stopped both times:
       ``[CRITICAL RSZ-2008] buffering pin _32177_/Y: wire step options
       empty``; ``_32177_`` drives the spine's core reset (2,992 loads,
       the filter's registers among them)
   * - the stock global placement first, then the region (400 x 250 um) and
       ``global_placement -incremental``
     - 304 of the 548 cells end inside the box; the placement stage then
       stopped on ``[ERROR DPL-0017] cannot place instance
       u_spine.u_control.u_kalman.rate_delta[16]$_DFFE_PN0N_``
   * - the same with the box moved clear of the memory's halo (y 1960 to
       2240 um)
     - stopped by hand before it ended
       (not judged)

No placement change was committed. What the reading leaves for the next
build: the core reset driven by a tree of its own ahead of placement (so that
a region does not stop the placer's repair), or the filter's cells placed
inside a region by the placer from the start with the reset's buffering left
to the placement stage; and the predict gate's delay chain, which the eco
stage balances only after routing.
