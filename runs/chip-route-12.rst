Run chip-route-12: the chip with the carry-select Kalman adder and antennas left to the last repair round
========================================================================================================

Build: ``make chip-signoff SLICE_VIEW_SOURCE=6_final SLICE_CPUS=0-10
CHIP_CPUS=0-10 SIGNOFF_FLAGS="-j 11 --record"`` in a clone of commit
``fa983cd`` (the carry-select Kalman adder of run kalman-2 and the antenna
change of ``f74a307``), with the slice build of run chip-route-11 copied into
its build folder. ``make`` wrote the slice's timing views again from that
slice's sign-off extraction; they are byte for byte those of run
chip-route-11, and the slice was not rebuilt. The chip ran from synthesis on
eleven threads (cores 0 to 10).

Stage times
-----------

========================  ==============  =====================================
Stage                     this run (s)    run chip-route-11 (s)
========================  ==============  =====================================
synthesis                 50              (not listed)
placement                 379             343 (eight threads)
clock tree                1,162           1,127 (eight threads)
global routing            1,295           755 (eight threads)
detailed routing          4,480           6,071 (eight threads; with one
                                          antenna round of 40 minutes)
========================  ==============  =====================================

Figures by stage
----------------

The stages' own reports (slow, ``core_clk`` group unless noted):

==================================  ======================  ======================
Figure                              run chip-route-11       this run
==================================  ======================  ======================
After placement (wns, tns; lane     -6.680, -81.055 ns      -4.053, -72.666 ns
ports in)
After the tree, ``core_clk``        -1.442 ns (Kalman       -0.575 ns (tracker
worst endpoint                      ``k0[0]``)              ``g_output[4]``)
After the tree (wns, tns)           -1.442, -81.040 ns      -0.791, -73.145 ns
Global routing overflow             2 edges                 67 edges (Metal5 36,
                                                            Metal3 14, Metal4 11)
Routed, extracted, ``core_clk``     -2.456 ns (tap aligner) -5.470 ns (delay line
worst endpoint                                              4's address gate)
Routed, extracted (wns, tns)        -4.334, -199.267 ns     -5.470, -273.012 ns
Eco stage's leaf balancing          26 removed, 1,548       3 removed, 6,127
(delay cells)                       added; leaves 5.474 to  added; leaves 5.818 to
                                    6.034 ns                6.322 ns
Nets changed by the eco stage's     4,094                   10,009
repair
==================================  ======================  ======================

The Kalman engine no longer holds the worst path after the tree. The routed
database's worst path is new: ``_31671_`` (``nand3_1``) drives the enable of
delay line 4's address clock gate over 601 fF, with an 8.09 ns edge, behind
an ``inv_1`` driving 217 fF; both nets were left so by the stages before
routing. The eco stage's leaf balancing could not pull the latest leaves in
as run chip-route-11's did (3 delay cells removed against 26), so its band
ends at 6.322 ns, over the 6.0 ns insertion limit, and it added four times
as many delay cells, which made its routing longer.

After the eco stage
-------------------

The eco stage took 3,916 s (no antenna rounds). Its database (``5_3_eco``)
was judged by ``signoff run`` on a copy of ``signoff/chip.toml`` whose
``files.odb`` names it (not committed), with ``--only
slack,electrical,clocks,parasitics -j 4``, in a folder of its own, on cores
11 to 14 while the repair stage ran on the others:

::

    PASS  parasitics   3 of 3 items passed, 134 s
    FAIL  electrical   7 of 19 items passed, 134 s
    FAIL  slack        29 of 36 items passed, 134 s
    PASS  clocks       10 of 10 items passed, 232 s
    fail setup/func/slow_1p08V_125C: -4.045 ns (at least 0), u_spine.u_beam_adder.port_q[0]$_DFF_P_/Q to u_spine.u_beam_adder.beam_sample[14]$_DFF_P_/D; 372 of 5725 endpoints miss, by 158.7 ns in all
    fail hold/func/fast_1p32V_m40C: -0.51797 ns (at least 0), u_slice1/psum_i[9] to u_spine.u_beam_adder.port_i[29]$_DFF_P_/D; 50 of 5698 endpoints miss, by 2.368 ns in all
    fail slew/func/slow_1p08V_125C: 193 pins over; worst _30218_/B 8.119 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 77 pins over; worst place6954/X 1175 fF (at most 600)

================================  ======================  ======================
Figure (slow unless noted)        run chip-route-10,      this run, after the
                                  after the eco stage     eco stage
================================  ======================  ======================
Setup, func                       -3.227 ns, 275 eps      -4.045 ns, 372 eps
                                  (-148.2 ns in all)      (-158.7 ns in all)
Hold, func (worst corner)         passes                  -0.518 ns at fast, 50
                                                          eps
Hold, shift (worst corner)        -0.032 ns at fast       -0.518 ns at fast, 95
                                                          eps
Slew, capacitance pins over       236, 66                 193, 77
Clock pin slew at typical         112.46 ps (pass)        126.16 ps (pass)
``core_clk`` mean arrival         5.749 ns (own check,    5.803 ns (the
                                  insertion)              sign-off's figure)
================================  ======================  ======================

The eco stage's own repairs are timed without their wires, so its slew and
capacitance misses are left for the repair stage, as in the runs before. The
setup and hold misses after this stage are larger than run chip-route-10's,
with the four times larger leaf balancing and the unrepaired enable net
above; the repair stage, which reads the extraction of these routes, was
running when this record was written, and the route fix, the GDS and the
full sign-off of this build were not reached. Its stage databases are kept
in its build folder, from which ``make`` goes on with the repair stage.

The repair stage with the new passes
------------------------------------

The repair stage was started again at commit ``9bebca0`` of its clone
(``fa983cd`` with the repair-stage changes of ``05f5446`` and ``a01b0e0``;
run detour-1), on the same eleven threads, from the eco stage's database.

================================  ======================  ======================
Figure (the stage's own           after the eco stage     after round 1
extraction, slow)
================================  ======================  ======================
Setup (wns, tns; lane ports       -5.063, -331.487 ns     -3.628, -108.665 ns
out)
Worst ``core_clk`` endpoint       beam adder              delay line 2's
                                  ``beam_sample[14]``     ``A_WEN``
                                  (-4.045 ns)
Hold at slow, fast                -0.623, -3.734 ns       -0.124, -0.086 ns
                                  (lane ports in)
================================  ======================  ======================

Round 1 made 18 buffers over a limit ``buf_16``, gave 80 gates and 51 slow
gates a ``buf_8``, 3 slice or pad outputs a ``buf_16`` and 23 memory inputs a
repeater; 1,305 nets changed, and 25 of the 148 detoured nets were critical
and routed again (guides 73.8 mm to 16.3 mm). Its detailed routing took 61
minutes to reach 0 violations (7,551 after the first iteration). The worst
path after it runs from the write enable register of delay line 2 through a
hold delay cell that drives 977 fF with a 6.13 ns edge, behind a ``buf_8``
of the round driving 865 fF: nets of the round's own changes, routed anew by
the incremental router.

Round 2 stopped at its first repair on a segmentation fault in
``GlobalRouter::addDirtyNet``: round 1 had routed the detoured nets by a
global route of those nets alone, outside the incremental router, which left
the router's net table holding only them. Commit ``6a9a7f7`` routes them
through the incremental router instead (in the clone, ``5b7fc0f``). Round 2
was then run by hand from round 1's saved database and extraction, by the
stage's script started at round 2, on the same eleven threads (the stage's
stamp was written for the new script by hand, so that ``make`` goes on from
the stage after it). It gave 2 buffers ``buf_16``, 1 gate and 5 slow gates a
``buf_8``, 2 slice or pad outputs a ``buf_16``; 342 nets changed, and 1 of
116 detoured nets was critical (guides 6.2 to 1.1 mm, now by the incremental
router with no congestion iterations). Its detailed routing reached 0
violations in minutes; its antenna round then put 209 diodes in for the
antennas of every stage before it and rerouted 229 nets, and the detailed
router went from 14,407 violations to 145 in 80 minutes, when the build was
stopped to give its cores to run chip-eco-1. Round 2's database before its
antenna round (``repair_2_detailed``) and round 1's database and extraction
are kept in the build folder; the build was carried on from there, as
below.

Round 2's antennas, the hold stage and the sign-off
---------------------------------------------------

The build was carried on by hand from round 2's routed database before its
antenna rounds (``repair_2_detailed``), on eleven threads (cores 0 to 10):

1. the antenna rounds of ``route_in_detail`` with round 2's label, as the
   repair stage runs them (209 diodes and 229 nets routed again, then 9 and
   16; 3,697 s with the extraction), and the repair stage's tail unchanged;
2. the hold stage, routing repair and final stages of commit ``08f0c34``
   (whose hold stage also routes again the detoured nets that it changes),
   the GDS by the commands of ``make``'s GDS stage, and ``signoff run
   signoff/chip.toml`` in a clone of ``08f0c34`` (the RTL and constraints of
   ``fa983cd``) with ``chip_build`` set to the build folder, ``-j 11``.

The repair stage's own extraction after round 2 gives setup -4.481 ns in
all groups, of which ``core_clk`` -1.285 ns (delay line 0's ``A_ADDR[1]``:
its ``line_write`` register, an ``sdfrbpq_1``, drives 895 fF with a 5.6 ns
edge); the others are the output lanes' ports and the lane registers'
recovery in the flow's own session, which mixes the corners' divided-clock
latency (sign-off passes them). The hold stage's functional pass found 7
endpoints under the margin at fast, inserted 1 buffer and routed 21 detoured
nets again (guides 92.6 to 46.7 mm); its shift pass found 259 and inserted
37 buffers, and routed 5 again. Times: the hold stage 2,907 s, routing
repair 5 s (no violations, no open nets), final 15 s, GDS 641 s, sign-off
2,765 s.

::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: levels, record; open: slack, electrical; not applicable: frozen, rebuilt, faults
    fail setup/func/slow_1p08V_125C: -0.69507 ns (at least 0), u_spine.u_control.u_tracker.g_head[0].rate[1]$_DFF_PN0_/Q to u_spine.u_control.u_tracker.g_output[6].read_base[0]$_DFF_PN0_/D; 332 of 5725 endpoints miss, by 86.91 ns in all
    fail hold/func/slow_1p08V_125C: -0.024568 ns (at least 0), u_spine.u_sequencer.line_write_address[6]$_DFFE_PN0P_/Q to u_spine.g_line[2].u_line.u_memory.u_macro/A_ADDR[6]; 1 of 5698 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.10355 ns (at least 0), ... to u_spine.g_line[2].u_line.u_memory.u_macro/A_ADDR[6]; 2 of 5698 endpoints miss, by 0.1142 ns in all
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_spine.g_line[2].u_line.u_memory.u_macro/A_MEN 0.8933 ns (at most 0.5952), u_spine.g_line[3].u_line.u_memory.u_macro/A_MEN 0.7807 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place7608/X 626.7 fF (at most 600), u_spine.g_line[6].u_line.u_memory.read_data[22]$_DFF_P_/Q 307.6 fF (at most 300)
    fail dbf_slice: .../signoff/slice/report.json says PASS, but changed since: rtl/control/dbf_kalman.sv

The shift mode's hold misses are the same path (-0.025, -0.085 and -0.104
ns at slow, typical and fast). Routing, DRC, antennas, LVS, clocks, IR drop
and power (242.17 mW) pass. ``levels`` fails because the slice's sign-off
was that of run chip-route-11, from before the Kalman engine's change, which
lies outside the slice; ``record`` fails because the run was not recorded.
The own checks were not run on this build.

================================  ======================  ======================
Figure (sign-off, slow unless     run chip-eco-1          this run
noted)
================================  ======================  ======================
Setup, func                       -1.163 ns, 162 eps      -0.695 ns, 332 eps
                                  (-48.56 ns in all)      (-86.91 ns in all)
Hold, func and shift              passes                  -0.104 ns at fast, 2
                                                          eps (a delay line's
                                                          address)
Slew, capacitance pins over       0, 1                    5, 2
Power at typical                  232.39 mW               242.17 mW
================================  ======================  ======================

The worst setup path no longer runs through the Kalman engine: the tracker's
step into the beams' output registers (``read_base``) holds it, as it held
most misses of run chip-route-11. The slew misses are delay lines' ``A_MEN``
pins, whose enable nets the repair rounds left to long wires. The layout
picture of the final database is ``chip-route-12/layout.png``.

A third repair round
--------------------

In a copy of the build folder, the repair stage's round was run a third
time, by the stage's script of commit ``08f0c34`` started at round 3 from
round 2's database and extraction (``5_4_repair_2``), on four threads (cores
11 to 14); then the hold stage, routing repair and final stages of the same
commit on fourteen threads, and ``signoff run ... --only
slack,electrical,clocks,parasitics``, as a flow with three rounds would run
them. The round gave 4 buffers over a limit a ``buf_16``, 11 gates and 2
slow gates a ``buf_8``, and 4 memory inputs a repeater; 304 nets changed, and
9 of 143 detoured nets, critical or changed, were routed again (guides 26.0
to 11.8 mm). Its one antenna round put in 6 diodes. The round took 4,251 s
with its extraction; the hold stage's functional pass inserted 3 hold
buffers and its shift pass 32.

The round's own extraction (slow): ``core_clk`` setup -0.592 ns, hold -0.275
ns before the hold stage. The sign-off of the final database:

::

    OPEN  slack        35 of 36 items passed, 87 s
    OPEN  electrical   13 of 19 items passed, 87 s
    PASS  clocks       10 of 10 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 86 s
    fail setup/func/slow_1p08V_125C: -0.58876 ns (at least 0), u_spine.u_control.u_tracker.g_head[0].rate[1]$_DFF_PN0_/Q to u_spine.u_control.u_tracker.g_output[6].read_base[0]$_DFF_PN0_/D; 276 of 5725 endpoints miss, by 56.53 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_spine.g_line[3].u_line.u_memory.u_macro/A_MEN 1.033 ns (at most 0.5952)

The slew miss stands at every corner in both modes (0.641 ns against 0.476
at typical, 0.418 against 0.38 at fast). Hold passes in both modes at every
corner, and no pin is over capacitance.

================================  ======================  ======================
Figure (sign-off, slow unless     two rounds              three rounds
noted)
================================  ======================  ======================
Setup, func                       -0.695 ns, 332 eps      -0.589 ns, 276 eps
                                  (-86.91 ns in all)      (-56.53 ns in all)
Hold, func and shift              -0.104 ns at fast       passes
Slew, capacitance pins over       5, 2                    1, 0
================================  ======================  ======================

The repair stage now runs three rounds (``flow/chip/repair.tcl``).

The full sign-off of the three-round database followed (GDS by ``make``'s
GDS commands, ``signoff run signoff/chip.toml`` with ``-j 11``)::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: levels, record; open: slack, electrical; not applicable: frozen, rebuilt, faults

Its slack and electrical lines are those above; routing, DRC (2,429 s),
antennas, LVS, clocks, IR drop and power (242.2 mW) pass. ``levels`` and
``record`` fail for the reasons given for the two-round sign-off.
