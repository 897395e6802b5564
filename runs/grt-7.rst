grt-7: global routing of the placed chip of run chip-route-6, by router setting
===============================================================================

The chip of run chip-route-6 missed setup by 6.106 ns at slow. Its worst
paths were a few dozen long nets: a partial sum from ``u_slice1`` into the
beam adder carried 1.15 pF and had an 8.2 ns edge, although its pins lie
about 630 um apart. Its routed wire was 5.4 mm long, and 144 nets of the final
database were more than 2.5 times as long as their pins' spread (0.27 m of
extra wire). The routed database before the repair stage already had 88 such
nets, so the detours come from global routing.

Global routing was run again on the database of the tree stage of that run,
once per setting, each on three threads, with nothing else changed. The
detour count compares each net's global-route length with the spread of its
pins (over 300 um and over 2.5 times the spread plus 50 um).

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow (edges)
     - Wire (m)
     - Detoured nets, extra wire
     - Worst setup estimate (ns)
   * - as in chip-route-6 (adjustments 0.3, 0.25, 0.1)
     - 2
     - 3.669
     - 127, 0.20 m
     - -6.678
   * - and ``-critical_nets_percentage 10``
     - 2
     - 3.669
     - 127, 0.20 m
     - -6.678
   * - and ``-resistance_aware``
     - 2
     - 3.671
     - 127, 0.20 m
     - -4.169
   * - resistance-aware, no extra iterations
     - 26,654
     - 3.089
     - 0
     - -4.003
   * - resistance-aware, 10 extra iterations
     - 132
     - 3.428
     - 60, 0.03 m
     - -4.130
   * - resistance-aware, adjustments 0.15, 0.1, 0.05
     - 0
     - 3.310
     - 48, 0.03 m
     - -4.024
   * - resistance-aware, adjustments 0.15, 0.1, 0.1, 0.1, 0.3 (TopMetal1)
     - 0
     - 3.374
     - 60, 0.05 m
     - -4.024
   * - adjustments 0.15, 0.1, 0.1, 0.1, 0.1, not resistance-aware
     - 0
     - 3.434
     - 64, 0.06 m
     - -4.859
   * - CUGR (``-use_cugr``)
     - 9,576
     - 3.444
     - not measured
     - not measured

The router clears its overflow with its extra iterations by sending nets of
the column around the slices' outlines. Without them the same nets route
straight, 0.58 m shorter, but 26,654 edges over capacity. Keeping less room
on Metal2 and Metal3 gives the router enough capacity to clear the overflow
with half as many detours. Resistance-aware layer assignment moves the long
nets to the upper layers and takes 2.5 ns off the worst estimate. The
critical-net setting changed nothing on its own or with it.

Two resistance-aware settings were routed in detail in run chip-route-7 (eight
threads), the one with 0.05 on Metal4 and above and then the one with 0.3 on
TopMetal1. Both converged slowly and were stopped: the first after 12
iterations and 55 minutes with 611 violations, the second after 9 iterations
with 986, where the same router had had 83 violations after five iterations
without the resistance-aware assignment. Most were Metal4 shorts, with
spacing on Metal5 and TopMetal1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1103.                  (second setting, iteration 7)
   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
   Metal Spacing       21      0    117    134      0    131
   Short               37     49    499     45      3     67

The flow now keeps the lower room on Metal2 and Metal3 without the
resistance-aware assignment (the last row; ``flow/chip/routing.tcl``,
``flow/chip/global_route.tcl``). Its worst estimate at the tree's database is
the reset recovery of the first output lane's registers, which sign-off found
with room on the routed chip of run chip-route-6.

Not measured: why the resistance-aware routes break the detailed router on
Metal4 (the router's own report is written only when it ends), and the CUGR
run's timing, since its overflow ruled it out.
