Run kalman-2: the Kalman engine's adder made a carry-select adder, judged at placement
======================================================================================

Run kalman-1 found the worst setup path of the routed chip in the Kalman
engine: from the operand select (``y_select``) through the 36-bit adder into
the gain bits ``k0`` and ``k1``, 7.69 ns against the 7.234 ns period. Two
ways were judged at placement, each against run chip-route-11's placed
database (``3_place``, the same RTL and flow but for the change).

The figures come from a script that was not committed: it opens a placed
database with the flow's ``open_chip`` and constraints, estimates the wires
from placement (``estimate_parasitics -placement``) at the slow corner, and
lists the failing endpoints by block with ``find_timing_paths``. Clocks are
ideal at placement, so the output lane ports (``tx_data*``, ``tx_frame``) and
the slices' lane inputs fail in every database and are left out below; the
clock tree closes them.

The cause
---------

The path at placement in run chip-route-11 (slow, ideal clocks):

::

    Startpoint: u_spine.u_control.u_kalman.y_select[6]$_DFF_PN0_
    Endpoint: u_spine.u_control.u_kalman.k1[0]$_DFFE_PN0P_
         0.350 v y_select[6]/Q
         ... four buf_8 and buf_16 placement buffers, then 44 stages of
             nand2, nand3 and nand4, with 12 buf_2 and buf_4 between them
         7.836 ^ u_spine.u_control.u_kalman.k1[0]$_DFFE_PN0P_/D
        -1.156   slack (VIOLATED)

Yosys maps the sum to a Brent-Kung adder, but ABC's mapping (the flow's
area script, ``map -B 0.9``, which takes no delay target: the netlist came
out the same with ``ABC_CLOCK_PERIOD_IN_PS`` at 5,000 ps in place of 7,233.8)
turned it into a ripple carry chain. The chain then runs along the engine's
memory, whose 64 data bits span 785 um.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Result at placement
   * - A placement region for the engine's 548 cells (400 x 280 um above the
       middle of its memory), made before the timing-driven global
       placement, with the core reset net (2,992 loads) kept from the
       placer's repair by ``set_dont_touch`` so that RSZ-2008 (run kalman-1)
       does not stop it
     - Global placement passed. The placement stage's total negative slack
       before its repair was -773.56 ns (-485.89 ns in run chip-route-11);
       the stage then stopped in ``check_placement -verbose`` with
       ``vector::_M_range_check: __n (which is 494) >= this->size() (which is
       268)``, an error inside the tool with the region in place. Not taken.
   * - The adder written as a carry-select adder of three 12-bit parts
       (``rtl/control/dbf_kalman.sv``), each upper part added for both
       carries in and selected by the carry out of the part below; the
       function is unchanged, proven register by register against the
       frozen engine (``make equiv``, which also fails on a copy whose upper
       part takes the wrong carry)
     - Taken; see below.

The carry-select adder at placement
-----------------------------------

The chip was synthesized and placed again from the changed RTL with the
committed flow, on three threads, with run chip-route-11's slice views.

====================================  ======================  ======================
Figure (slow, placement estimate)     run chip-route-11       carry-select adder
====================================  ======================  ======================
Kalman ``k0``, ``k1`` worst slack     -1.176, -1.156 ns       -0.096, -0.084 ns
Kalman accumulator worst slack        -0.392 ns               +0.335 ns
Failing endpoints inside the spine    Kalman 7, tracker 13    Kalman 2
(lane ports left out)                 (-0.088 ns)
Placement stage's own report, after   -6.680, -81.055 ns      -4.053, -72.666 ns
its repair (wns, tns; lane ports in)
Design area after placement           3,013,465 um2           3,012,335 um2
====================================  ======================  ======================

The engine's worst path now ends at ``k1_limit``, at -0.096 ns before the
clock tree and the repair stages. The change is in the RTL for the next
build; it has not yet been routed or signed off.
