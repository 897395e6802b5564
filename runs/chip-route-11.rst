Run chip-route-11: a clean build of both levels on a new machine
================================================================

Build: ``make signoff SLICE_CPUS=0-3 CHIP_CPUS=4-11 SIGNOFF_FLAGS=--record``
in a fresh clone of commit ``e25a6c3`` with an empty build folder, on a
machine that had replaced the one of run chip-route-10 (whose build folder
went with it). The slice ran on four threads, the chip on eight, as
``flow/slice/slice.mk`` and ``flow/chip/chip.mk`` pin them.

The slice
---------

The slice went to GDS in about 16.5 minutes (detailed routing 683 s) and its
full sign-off says:

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are unchanged by the run's ``--record``:
the slice reproduces its committed figures (setup, hold, power 20.3 mW, die
495,766.656 um2 within the 495,767 um2 goal). ``make slice-views`` then wrote
the slice's views, one corner and mode to a session.

The chip, up to detailed routing
--------------------------------

=======================  ==============  =====================
Stage (eight threads)    this run (s)    run chip-route-10 (s)
=======================  ==============  =====================
placement                343             242
clock tree               1,127           870
global routing           755             497
detailed routing         6,071           3,374
=======================  ==============  =====================

Every figure that the stages print up to detailed routing equals run
chip-route-10's: ``core_clk`` after the tree 4.829 to 5.288 ns (skew
0.459 ns), 2 overflowed edges in global routing, 187 antenna diodes in
detailed routing's one round, and, on the routed wires, the eco stage's leaf
balancing with 26 delay cells taken off and 1,548 added. The flow repeats
exactly at a fixed thread count; only the times differ, by 1.3 to 1.8 times
on this machine.

From the eco stage on
---------------------

To leave time for the sign-off, ``make`` was stopped (by its process ids)
while detailed routing ran, and the stages from the eco stage on were run by
hand with the stage commands of ``flow/chip/chip.mk`` on fourteen threads
(cores 0 to 13). The eco stage ran its three antenna rounds (57, 11 and 2
diodes, as in run chip-route-10).

The eco stage took 5,717 s on fourteen threads (3,587 s on ten in run
chip-route-10). The second repair stage's first round then printed the same
lines as run chip-route-10's first round:

::

    chip: repair_1, 2 sizes added to leaf drivers for clock pin slews over 0.200 ns; worst clock pin slew 0.580 ns before, 0.194 ns after
    chip: repair_1, 17 buffers over a limit made buf_16, 64 gates given a buf_8, 15 slice or pad outputs given a buf_16, 58 memory inputs given a repeater

Its first round's antenna rounds added 19 and then 1 diode. The stage
(its second round not yet started) was still running when the first record of
this run was written, and the route fix, the final database, the GDS and
the sign-off had not been reached then. They were reached later, as below.

The second repair round, the GDS and the sign-off
-------------------------------------------------

The build was stopped during the repair stage, after its first round had
written its database (``5_4_repair_1``) and that database's
extraction. The stage's second round was run from there by a copy of
``flow/chip/repair.tcl`` that opens ``5_4_repair_1`` and starts its loop at
round 2 (three changed lines, not committed), on twelve threads (cores 0 to
11); then the route fix, the final database and the GDS with the stage
commands of ``flow/chip/chip.mk``, and the chip's sign-off
(``signoff run signoff/chip.toml ... -j 12 --record``). Times: the second
round 16 minutes, the route fix 4 s, the final database 13 s, the GDS 618 s,
the sign-off 45 minutes.

The second round's own report on its extraction (the flow's session, slow):
setup -1.515 ns (-98.9 ns in all), hold +0.145 ns at slow and +0.050 ns at
fast; 4 buffers over a limit made ``buf_16``; one antenna diode. The route fix
found no router violation and no unrouted net.

The sign-off::

    SIGNOFF FAIL chip (not signed off): 25 passed; failed: routing, drc, clocks; open: slack, electrical; not applicable: frozen, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row chip:clocks: remove the row
    fail pending/*: nothing fails under the pending row chip:routing: remove the row
    fail pending/*: nothing fails under the pending row chip:drc: remove the row
    fail setup/func/slow_1p08V_125C: -1.5154 ns (at least 0), u_spine.u_beam_adder.port_i[29]$_DFF_P_/Q to u_spine.u_beam_adder.beam_sample[29]$_DFF_P_/D; 223 of 5727 endpoints miss, by 86.49 ns in all
    fail hold/shift/typ_1p20V_25C: -0.023309 ns (at least 0), ... to u_spine.u_beam_adder.port_q[3]$_DFF_P_/SCD; 2 of 10528 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.039065 ns (at least 0), ... to u_spine.u_control.u_tracker.g_output[6].mu[8]$_DFF_PN0_/SCD; 4 of 10528 endpoints miss
    fail slew/func/slow_1p08V_125C: 12 pins over; worst _30975_/A 2.794 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire22673/X 730.3 fF (at most 600), u_spine.g_line[4].u_line.u_memory.read_data[11]$_DFF_P_/Q 314.2 fF (at most 300)

The three failing checks fail only on their pending rows: routing, DRC
(0 markers) and clocks pass on this build, and their rows are removed. Slack
and electrical stay open.

================================  ======================  ======================
Figure (slow unless noted)        run chip-route-9,       this run, full
                                  full sign-off           sign-off
================================  ======================  ======================
Setup, func                       -3.436 ns, 579 eps      -1.515 ns, 223 eps
                                  (-597.1 ns in all)      (-86.49 ns in all)
Setup at typical, fast            +0.793 ns, pass         +0.808, +0.991 ns
Hold, func (slow/typ/fast)        -0.128/-0.075/-0.033    +0.145/+0.098/+0.050 ns
                                  ns
Hold, shift (slow/typ/fast)       -0.720 ns at slow       +0.006/-0.023/-0.039 ns
                                                          (0, 2, 4 eps)
Slew, capacitance pins over       9, 4                    12, 2
Clock pin slew at typical         183.02 ps (fail)        112.46 ps (pass)
Routing check                     3 TopMetal1 markers     0 violations (pass)
DRC                               1 marker (TM1.b)        0 markers (pass)
Antennas, LVS                     pass                    pass
IR drop VSS, VDD                  1.953%, 0.878%          1.862%, 0.835%
Power at typical (workload)       249.6 mW                232.5 mW
Cell area                         809,734 um2             726,388 um2
================================  ======================  ======================

Where the setup misses are (the sign-off's slow func timing, by block of
endpoint): 187 in the tracker, from its head registers through the step
into the eight beams' output registers (worst -1.325 ns, ``g_head[0].value``
into ``g_output[2].read_base``), 12 in the beam adder (-1.515 ns), 11 in the
Kalman engine (-1.467 ns), 9 into delay line 6 and 3 into delay line 4. The
tracker's worst path, read on the sign-off's netlist and slow extraction
with ideal clocks, is 7.42 ns of data against 6.32 ns required: the step's
result ends on one ``buf_16`` (``fanout21528``) driving 807 fF to the eight
beams' ``read_base`` registers, 1.691 ns of slew and 0.893 ns of wire at the
far one, and the register's setup time grows to 0.694 ns with that slew. The
placer put each beam's ``read_base`` register beside its delay line (y 1,088
to 1,814 um) and the step at y 1,800 to 2,090 um.

The layout picture of the final database is ``chip-route-11/layout.png``.

Own checks and simulations
--------------------------

``make -k slice-final-check checks sim`` on the sign-off's netlists and
extractions (``SIM_SLICE_NETLIST`` and ``SIM_CHIP_NETLIST`` set to the
sign-offs' ``layout/final.v``):

::

    flat_timing: FAIL setup WNS at slow_1p08V_125C -1.515 ns (limit >= 0.0 ns)
    flat_timing: PASS setup WNS across the slice boundary at slow_1p08V_125C 0.472 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS at slow_1p08V_125C 0.145 ns (limit >= 0.0 ns)
    flat_timing: PASS hold WNS at fast_1p32V_m40C 0.047 ns (limit >= 0.0 ns)
    clock_trees: PASS core_clk insertion at slow_1p08V_125C 5.760 ns (limit <= 6.0 ns)
    clock_trees: PASS core_clk skew at slow_1p08V_125C 0.603 ns (limit <= 0.8 ns)
    clock_trees: PASS core_clk skew at typ_1p20V_25C 0.340 ns (limit <= 0.8 ns)
    clock_trees: PASS core_clk skew at fast_1p32V_m40C 0.274 ns (limit <= 0.8 ns)
    capture_skew: FAIL lane0 spread 1.209 ns over 108 times (limit <= 1.2 ns)
    capture_skew: PASS lane1 spread 1.154 ns over 108 times (limit <= 1.2 ns)
    capture_skew: PASS lane2 spread 1.169 ns over 108 times (limit <= 1.2 ns)
    capture_skew: PASS lane3 spread 1.118 ns over 108 times (limit <= 1.2 ns)
    output_lane_skew: PASS lane0 spread 0.533 ns over 81 times (limit <= 1.0 ns)
    output_lane_skew: PASS lane1 spread 0.578 ns over 81 times (limit <= 1.0 ns)
    latency: PASS alignment-buffer read to output pins 44 core_clk cycles (limit <= 60)
    scan_shift: PASS, all 12 chains
    four_state: PASS, control outputs and control state known from the minimum reset length on

The slice's floorplan and scan check and its utilization pass; every
``rx_clk`` tree passes (worst 1.728 ns insertion and 0.131 ns skew at slow).
The clock-tree check passes at every corner, and its pending row
(``clock_trees``) is removed; flat timing fails only inside the spine, on the
misses of chip:slack. ``doc/measurements.rst`` is written again from this
run (``make measurements``).

Build time
----------

A full build from a clean checkout took 4.7 hours to the start of the
second repair stage on this machine (the slice and its views 44 minutes, the
chip to detailed routing 40 minutes, detailed routing 1.7 hours, the eco
stage 1.6 hours on fourteen threads). With the second repair stage (43
minutes in run chip-route-10, and longer here), the GDS and the sign-off
(about half an hour in run chip-route-9), a build with its sign-off would
take over six hours. Its stage databases are kept in the build folder, from
which ``make`` redoes only the stages whose inputs changed, but that folder is lost when the machine is replaced.

Change after this run: the chip's stages now take one thread for each core
of ``CHIP_CPUS``, fourteen by default (``flow/chip/chip.mk``), since they run
after the slice's and left seven cores idle for the rest of the build. The
eco stage took 5,717 s on fourteen threads and printed the same figures as on
ten in run chip-route-10. Not yet in a build from placement.

Change after this run: the routing and eco stages no longer mend antennas;
the repair stage's last round mends them all (up to four rounds). In this
build the antenna rounds of the routing and eco stages took about 40 and 55
minutes.
