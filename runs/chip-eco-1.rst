Run chip-eco-1: run chip-route-11's routed chip after one round of the new repair stage and the hold stage
==========================================================================================================

A scripted repair on the routed database of run chip-route-11 (a clean
build of commit ``e25a6c3``), with the stages of this flow that run
chip-route-11 did not have:

1. one more round of the repair stage of commit ``a01b0e0`` (the buf_8 for
   slow gates and the rerouting of critical detoured nets; run detour-1),
   started from run chip-route-11's repaired database and its extraction, on
   four threads. Its antenna repair stopped on a diode name that the earlier
   round of that database had already used (the round ran under the same
   label), so the routed database before it was taken on; the stage after it
   repairs antennas again;
2. the hold stage of commit ``a0fa4f7`` (``flow/chip/shift_repair.tcl``):
   functional hold on that round's extraction, on four threads, then shift
   hold, on ten;
3. the routing repair and final stages of the same commit, the GDS by the
   commands of ``make``'s GDS stage, and ``signoff run signoff/chip.toml``
   in a clone of ``e25a6c3`` (the RTL and constraints of run chip-route-11)
   with ``chip_build`` set to this run's folder.

None of the scripts was changed for the run; the steps were started by hand,
each on the database that the one before it wrote.

The repair round and the hold stage
-----------------------------------

=======================================  ======================  ======================
Figure (the stages' own extraction,      run chip-route-11       after the round
slow unless noted)
=======================================  ======================  ======================
Setup (wns, tns)                         -1.515, -98.915 ns      -1.163, -50.715 ns
Hold, functional, at slow and fast       +0.145, +0.050 ns       -0.179, -0.088 ns
Hold, shift, at slow and fast            -0.039 ns at fast (its  +0.006, -0.037 ns
                                         sign-off)
=======================================  ======================  ======================

The hold stage's functional pass found 6 endpoints under the 0.05 ns margin
and inserted 2 hold buffers, routed to 0 violations with one antenna round (2
diodes). Its shift pass found 124 endpoints under the margin and inserted 36
hold buffers, routed to 0 violations with no antenna repair. The detailed
router's tail on the functional pass's four nets was long on four threads
(one violation held for about half an hour); on ten threads the shift pass
routed in about ten minutes. The routing repair stage found no violations
and no open nets.

Sign-off
--------

``signoff run signoff/chip.toml -D chip_build=... -D slice_views=...
-D slice_signoff=... --out ... -j 10 --record`` in the clone of ``e25a6c3``,
on ten threads. That clone's pending list is ``e25a6c3``'s, which still held
the row ``chip:clocks``, so the clocks check reports that row as having
nothing left to cover. The timing and electrical checks:

::

    PASS  parasitics   3 of 3 items passed, 172 s
    OPEN  electrical   17 of 19 items passed, 180 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_spine.g_line[7].u_line.u_memory.u_macro/A_DOUT[7] 71.21 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_spine.g_line[7].u_line.u_memory.u_macro/A_DOUT[7] 71.21 fF (at most 64)
    OPEN  slack        35 of 36 items passed, 184 s
            fail setup/func/slow_1p08V_125C: -1.163 ns (at least 0), u_spine.u_control.u_kalman.y_select[7]$_DFF_PN0_/Q to u_spine.u_control.u_kalman.k1[0]$_DFFE_PN0P_/D; 162 of 5727 endpoints miss, by 48.56 ns in all
    PASS  corners      12 of 12 items passed, 193 s
    FAIL  clocks       10 of 11 items passed, 270 s
            fail pending/*: nothing fails under the pending row chip:clocks: remove the row

====================================  ======================  ======================
Figure (sign-off)                     run chip-route-11       this run
====================================  ======================  ======================
Setup at slow                         -1.515 ns, 223 eps,     -1.163 ns, 162 eps,
                                      -86.49 ns in all        -48.56 ns in all
Worst setup path                      beam adder              Kalman engine
                                      ``beam_sample[29]``     ``k1[0]`` (the ripple
                                                              adder that commit
                                                              ``fa983cd`` replaced)
Setup at typical, fast                +0.808, +0.991 ns       +0.813, +0.993 ns
Hold, functional (slow, typ, fast)    +0.145, +0.098, +0.050  +0.140, +0.098, +0.044
Hold, shift (slow, typ, fast)         passes at slow;         +0.138, +0.093, +0.044
                                      -0.023, -0.039 ns
Slew pins over the limit (slow)       12                      0
Capacitance pins over the limit       2                       1 (delay line 7's
                                                              ``A_DOUT[7]``, 71.21
                                                              fF against 64 fF)
====================================  ======================  ======================

(The hold figures are the worst slacks in the sign-off's hold reports of
each mode and corner.) Shift-mode hold and slew close, and setup improves
by 0.35 ns and 38 ns in all. The worst path is now the Kalman engine's ripple
carry chain, which main's RTL has replaced since (run kalman-2); this run
keeps run chip-route-11's netlist.

The rest of the sign-off, and its verdict in that clone:

::

    PASS  gatesim      18 of 18 items passed, 416 s
    PASS  power        8 of 8 items passed, 450 s
    FAIL  routing      4 of 5 items passed, 552 s
            fail pending/*: nothing fails under the pending row chip:routing: remove the row
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  ir           2 of 2 items passed, 702 s
    PASS  rtl          6 of 6 items passed, 943 s
    PASS  lvs          24 of 24 items passed, 1515 s
    FAIL  drc          3 of 4 items passed, 2462 s
            fail pending/*: nothing fails under the pending row chip:drc: remove the row
    SIGNOFF FAIL chip (not signed off): 25 passed; failed: routing, drc, clocks; open: slack, electrical; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=7.2907e+05 wire_length_um=3.052e+06 power_mw=232.39 period_ns=7.2338 setup_slack_ns=-1.163 hold_slack_ns=0.043761 ...

Routing, DRC and clocks fail only on rows of that clone's older pending list
that no longer cover any miss (main removed them after run chip-route-11):
routing, DRC, antennas and LVS are clean. Slack and electrical stay open.

Own checks
----------

``make -k checks`` in the clone of ``e25a6c3``, with ``CHECKS_CHIP_RUN`` set
to this run's sign-off folder and run chip-route-11's slice sign-off, on one
core:

::

    flat_timing: FAIL setup WNS at slow_1p08V_125C -1.163 ns (limit >= 0.0 ns)
    flat_timing: PASS setup WNS across the slice boundary at slow_1p08V_125C 0.481 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS at slow_1p08V_125C 0.140 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS at fast_1p32V_m40C 0.044 ns (limit >= 0.0 ns)
    clock_trees: PASS core_clk insertion at slow_1p08V_125C 5.754 ns (limit <= 6.0 ns)
    clock_trees: PASS core_clk skew at slow_1p08V_125C 0.593 ns (limit <= 0.8 ns)
    capture_skew: PASS lane0 spread 1.161 ns over 108 times (limit <= 1.2 ns)
    capture_skew: PASS lane1 spread 1.154 ns over 108 times (limit <= 1.2 ns)
    capture_skew: PASS lane2 spread 1.170 ns over 108 times (limit <= 1.2 ns)
    capture_skew: PASS lane3 spread 1.118 ns over 108 times (limit <= 1.2 ns)
    output_lane_skew: PASS lane0 spread 0.529 ns over 81 times (limit <= 1.0 ns)
    output_lane_skew: PASS lane1 spread 0.579 ns over 81 times (limit <= 1.0 ns)
    latency: PASS alignment-buffer read to output pins 44 core_clk cycles (limit <= 60)

Every own check passes but flat timing, whose only miss is the setup miss
above, inside the spine. Capture skew on lane 0 passes (1.161 ns, against
1.209 ns in run chip-route-11); the lane nets were not changed by this run,
so the gain comes from their neighbours' wires and is not a fix of its cause.
The simulations of ``make sim`` were not run on this run; the sign-off's gate
simulation passed.
