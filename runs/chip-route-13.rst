Run chip-route-13: a clean build with the clock tree in groups and clock gate clones
=====================================================================================

Build: ``make signoff SLICE_CPUS=0-10 CHIP_CPUS=0-10 SIGNOFF_JOBS=11
CHECKS_CPUS=0-10 SIM_CPU=10 SIGNOFF_FLAGS="-j 11 --record"`` in a clean
checkout with an empty build folder, on eleven threads (cores 0 to 10). It
started at commit ``3072c6d``. The checkout was brought forward before each
stage that a later commit changed had run: to ``49a7347`` (the clock gate
clones and groups) before the chip's first stage, to ``3390c65`` (the moved
gates) with the build stopped in its global routing and started again from
its placement, and to ``5ca964a`` (the repair stage's rounds) during
detailed routing. Each stage's stamp holds the md5 of its inputs, and every
stage that ran did so on the inputs of commit ``e3d6e42``, so the build is
that of a clean checkout of it.

The build was stopped in the repair stage's first round, whose detailed
routing had not converged (see "The repair stage's first round"). Commit
``010f2b9`` keeps the incremental route of detoured nets that cross a
memory; the first round was run again with it (see "The repair stage with
memory-crossing nets kept"), and ``make signoff`` went on from the second
round in the same checkout, brought forward to ``010f2b9``. That commit
changes only the repair and hold stages' inputs, so every stage ran on the
inputs of ``010f2b9``. The build was stopped again in the hold stage, and
round 3's database and the repair stage's were taken through sign-off by
hand (the last two sections).

Slice
-----

The slice's sign-off says SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable), in both modes, on the slice
built from RTL in this run. Its timing views were written from that
sign-off's extraction, one corner and mode a session.

Chip stage times
----------------

========================  ==============  ========================
Stage                     this run (s)    run chip-route-12 (s)
========================  ==============  ========================
synthesis                 33              50
placement                 361             379
clock tree                682             1,162
global routing            790             1,295
detailed routing          1,937           4,480
eco                       1,326           3,916
========================  ==============  ========================

Figures by stage
----------------

The stages' own reports (slow, ``core_clk`` group unless noted). The
placement is that of run chip-route-12 (setup -4.053 ns, -72.666 ns in all,
lane ports in, in both), and the tree and global routing stages give the
figures of run clock-5's last column.

==================================  ======================  ======================
Figure                              run chip-route-12       this run
==================================  ======================  ======================
After the tree, ``core_clk``        -0.575 ns               -0.324 ns (tracker
worst endpoint                                              ``g_output[7]``)
After the tree (wns, tns)           -0.791, -73.145 ns      -0.324, -15.099 ns
``core_clk`` spine after the tree   4.799 to 5.313 ns       2.847 to 3.413 ns
Global routing overflow             67 edges                none
Routed, extracted, ``core_clk``     -5.470 ns (delay line   -2.446 ns (tap aligner
worst endpoint                      4's address gate)       ``middle[25]``)
Routed, extracted (wns, tns)        -5.470, -273.012 ns     -3.593, -128.207 ns
``core_clk`` spine, routed          5.103 to 6.474 ns       2.844 to 3.982 ns
Eco stage's leaf balancing          3 removed, 6,127        0 removed, 4,788
(delay cells)                       added; leaves 5.818 to  added; leaves 3.522 to
                                    6.322 ns                3.982 ns
Nets changed by the eco stage's     10,009                  6,296
repair
After the eco stage, extracted,     -4.045 ns (beam adder)  -0.910 ns (beam adder
``core_clk`` worst endpoint                                 ``beam_sample[24]``)
After the eco stage, extracted      -5.063, -331.487 ns     -3.628, -124.573 ns
(wns, tns)
==================================  ======================  ======================

The worst setup figures outside ``core_clk`` in these reports are the output
lanes' pins (``tx_data0[7]``, ``tx_frame[1]``). These sessions load the slow
and fast corners together, and the forwarded clocks' latency then mixes them;
sign-off times each corner alone, and the lane cells are kept from repair.

Detailed routing ended with no violation, and so did the eco stage's routing.
The routed ``core_clk`` insertion is 3.982 ns against the 6.0 ns limit
(6.322 ns in run chip-route-12 after its eco stage), with skew 0.533 ns after
the eco stage's balancing.

The repair stage's first round
------------------------------

The round gave 17 gates a ``buf_8`` for a slow edge, changed 569 nets, and
routed 70 detoured nets again (101 detoured, 70 of them critical or changed;
guides 198,497 um before and 71,914 um after; 25 nets in run
chip-route-12's first round). Its incremental global routing left 2
overflowed edges. The detailed router's violations by iteration were:

::

    3728 854 714 384 348 308 286 283 269 269 252 237 219 214 214 214 214
    549 528 527 417 403 400

all of them on Metal4, Metal5 and TopMetal1 (at iteration 22: Metal4 30
spacing and 114 shorts, Metal5 55 and 57, TopMetal1 98 and 44), with each
iteration taking two to four minutes. Run chip-route-12's first round was
down to 52 violations at iteration 16 and to none at iteration 41. At the
rate of its last iterations the round could have needed three more hours
(the router stops at iteration 64), so the build was stopped there, about an
hour and a half into the round.

Where the violations lie
------------------------

A probe ran the first round again from the eco stage's database on the same
eleven threads, with the detailed router stopped after iteration 6; it gave
the same counts (3728, 854, 714, 384, ...) and 286 violations at the end:
144 shorts on Metal4, 73 and 35 spacing violations on Metal5 and Metal4, 23
on TopMetal1, and a few more shorts. 212 of them are against ``VDD`` or
``VSS``, and 256 lie in the 400 by 200 um window at x 1,200 to 1,600 um, y
1,500 to 1,700 um, over delay line 7's macro and the channel south of it.
Every one of the 39 signal nets in them has pins on both sides of a delay
line's macro, within its width: mostly delay line 7's read data, whose
macro (R0, y 1,595 to 1,714 um) has its pins on its south edge while the
placer put its read registers north of it (``read_data[12]`` at y 1,730 um).
The round's limit mending put 26 ``buf_8`` below such memory outputs (3 um
under the pin, legalized into the channel at y 1,546 to 1,580 um), so each
of those nets now runs from the channel over the macro to its register, on
the layers where the macro's supply pins and its Metal5 grid lie.

A second probe ran the same round with each memory output's buffer put just
outside the macro's edge on the side of its loads' centre (north of delay
line 7), instead of under the pin. Its router's violations by iteration were
3630 779 657 328 308 263 258 257 253 253 253 252 229 (229 at iteration 12
against 237 before), still mostly Metal4 shorts; the change alone does not
let the round converge and was not taken. The nets that cross a delay
line's macro, and the placement of the delay lines' read registers on the
far side of their macros' pins, are where the next change goes.

The repair stage with memory-crossing nets kept
-----------------------------------------------

Commit ``010f2b9`` leaves out of the detour routing every net with pins on
two opposite sides of a delay line's or the tracker's macro, within its
width or height. Such a net keeps the route that the incremental router gave
it. The first round was run again with it from the eco stage's database, by
the stage's script started at round 1, on the same eleven threads (cores 0
to 10), and then extracted by the same script. The round and its extraction
were taken into the build folder and marked with the stage's input stamp,
which ``md5sum`` of the stage's inputs in the checkout gave, so ``make``
went on from round 2 as a build stopped after round 1 does.

::

    chip: repair_1, 13 buffers over a limit made buf_16, 54 gates given a buf_8, 0 slice or pad outputs given a buf_16, 21 memory inputs given a repeater
    chip: repair_1, 17 gates on paths under the setup margin given a buf_8 for a slow edge
    chip: repair_1, 101 detoured nets, 94 of them across a memory and kept, 5 others critical or changed
    chip: repair_1, 5 critical detoured nets routed again, guides 13932 um before and 1246 um after

The test also takes nets whose pins lie far beyond the memory, so it keeps
most of the column's detoured nets. The detailed router's violations by
iteration were

::

    4483 602 510 160 111 98 80 74 74 61 61 53 53 53 53 53 105 46 27 27
    8 8 8 11 8 8 5 5 5 5 0

and the round took 34 minutes (the stopped round had run 90 minutes to
iteration 22). Rounds 2 and 3 ran in the build itself:

==========================  ================  ================  ================
Round                       1                 2                 3
==========================  ================  ================  ================
Buffers made ``buf_16``     13                3                 0
Gates given a ``buf_8``     54 and 17 slow    3 and 3 slow      1 and 3 slow
Memory inputs given a       21                5                 1
repeater
Nets changed                569               207               188
Detoured nets (kept as      101 (94)          88 (86)           87 (85)
crossing a memory)
Detailed routing            30 iterations,    8 iterations,     5 iterations,
                            0 violations      0 violations      0 violations
``core_clk`` worst on the   -1.270 ns (delay  -0.505 ns (beam
round's extraction          line 4's          adder
                            ``read_data[3]``) ``beam_sample
                                              [31]``)
==========================  ================  ================  ================

After round 1 the worst path runs from delay line 4's ``A_DOUT[3]`` through
a ``buf_8`` that drives 831 fF to a ``buf_16``: a read bit whose register
lies beyond the macro, on a net that keeps its detour. Round 2's repair
took it off the worst paths. The other groups' worst figures in these
reports (the output lanes' pins at -2.8 ns) are those of the corner mixing
described above.

The last round's antenna repair put in 239 diodes and routed 238 nets
again; the detailed router then went from 11,015 violations to 5 at
iteration 37 and stayed there to iteration 64. The 5 are shorts to ``VSS``
on Metal5 at delay line 7's south edge (y 1,598 to 1,617 um), on nets that
cross the macro (the tap aligner's ``newest_word[18]``, a hold cell's net,
delay line 0's address gate enable, delay line 7's ``read_data[23]``). The
stage's next antenna round put in 10 diodes and routed 18 nets again, and
its router ended at iteration 64 too. No antenna was left after it. The
stage took 9,059 s in this invocation (rounds 2 and 3 with their
extractions). Its own extraction after round 3 puts ``core_clk`` at -0.409
ns (the beam adder's ``beam_sample[31]``) and hold at slow at +0.099 ns.

The hold stage followed. Its functional pass found hold at fast at -0.016
ns, changed 30 nets, kept 66 of 68 detoured nets as crossing a memory, and
its router reached 2 violations at iteration 5 and held them to iteration
40 and beyond. At about two minutes an iteration the stage could not end in
time for a sign-off in this run, so the build was stopped there. Its repair
stage is saved, so ``make signoff`` in the same checkout, on the flow of
``010f2b9``, goes on from the hold stage.

The third round signed off by hand
----------------------------------

Round 3's routed database before its antenna rounds
(``repair_3_detailed``, no router violation) was taken, in a folder of its
own, through the final stage, the GDS by the commands of ``make``'s GDS
stage (547 s), and ``signoff run signoff/chip.toml`` with ``-j 4`` on cores
11 to 14, with the slice views and slice sign-off of this build. It has no
antenna repair and no hold stage, so its antenna and shift-mode hold misses
are expected; the rest is a sign-off of this build's repair::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: antenna, record; open: slack, electrical; not applicable: frozen, rebuilt, faults
    slack setup/func/slow_1p08V_125C fail -0.37719 ns (at least 0), u_spine.u_beam_adder.port_i[23]$_DFF_P_/Q to u_spine.u_beam_adder.beam_sample[31]$_DFF_P_/D; 146 of 5805 endpoints miss, by 17.48 ns in all
    slack hold/shift/fast_1p32V_m40C fail -0.045229 ns (at least 0), u_spine.g_line[4].u_line.read_address[2]$_DFF_P_/Q to u_spine.g_line[2].u_line.u_memory.read_data[17]$_DFF_P_/SCD; 2 of 10608 endpoints miss, by 0.06954 ns in all
    electrical fanout/func/slow_1p08V_125C fail 1 pins over; worst core_clock_pad_buffer12871/X 11 (at most 8)
    antenna nets fail 213 nets break an antenna rule

DRC (2,421 s), LVS, routing, clocks, IR drop and power pass. The fanout
miss is new with the clock groups: the ``buf_16`` behind the ``core_clk``
pad drives the eight groups' first buffers, both output lanes' dividers and
the slices' branch, 11 loads against the Liberty limit of 8, at every corner
in both modes. ``record`` fails because the run was not recorded.

================================  ======================  ======================
Figure (sign-off, slow unless     run chip-route-12,      this run, round 3
noted)                            three rounds            before its antennas
================================  ======================  ======================
Setup, func                       -0.589 ns, 276 eps      -0.377 ns, 146 eps
                                  (-56.53 ns in all)      (-17.48 ns in all)
Setup at typical, fast            +0.807, +0.992 ns       +0.813, +0.994 ns
Hold, func (slow, fast)           +0.080, +0.049 ns       +0.139, +0.049 ns
Hold, shift (fast)                +0.030 ns               -0.045 ns, 2 eps
Slew, capacitance pins over       1, 0                    0, 0
Fanout pins over                  0                       1 (the clock pad's
                                                          buffer)
Antennas                          pass                    213 nets
IR drop, power at typical         1.911%, 242.2 mW        1.800%, 223.3 mW
================================  ======================  ======================

The worst path is the beam adder's carry logic, from the port register
``port_i[23]`` through its ``xor2_1`` and ``xnor2_1`` gates into
``beam_sample[31]``. The tracker's output registers (``read_base``,
``steer_x``), which held run chip-route-12's worst path, are among the other
misses.
The layout picture of this final database is ``chip-route-13/layout.png``.

The repair stage's database signed off by hand
----------------------------------------------

The repair stage's saved database (``5_4_repair``, round 3 with its two
antenna rounds and 8 router violations, shorts to ``VSS`` at delay line 7)
was taken, in a folder of its own on cores 0 to 10, through the routing
repair stage (6 nets with violations routed again, no violation at iteration
5), the final stage, the GDS (689 s) and ``signoff run signoff/chip.toml
-j 11``, with the hold stage skipped::

    SIGNOFF FAIL chip (not signed off): 28 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, faults
    slack setup/func/slow_1p08V_125C fail -0.40944 ns (at least 0), u_spine.u_beam_adder.port_i[23]$_DFF_P_/Q to u_spine.u_beam_adder.beam_sample[31]$_DFF_P_/D; 146 of 5806 endpoints miss, by 15.21 ns in all
    slack hold/func/fast_1p32V_m40C fail -0.016189 ns (at least 0), u_spine.g_line[4].u_line.read_address[4]$_DFF_P_/Q to u_spine.g_line[4].u_line.u_memory.u_macro/A_ADDR[4]; 1 of 5778 endpoints miss
    slack hold/shift/fast_1p32V_m40C fail -0.04071 ns (at least 0), u_spine.g_line[4].u_line.read_address[2]$_DFF_P_/Q to u_spine.g_line[2].u_line.u_memory.read_data[17]$_DFF_P_/SCD; 3 of 10608 endpoints miss, by 0.07676 ns in all
    electrical slew/func/slow_1p08V_125C fail 3 pins over; worst u_spine.u_tap_aligner.tap0[18]$_DFF_P_/D 2.858 ns (at most 2.507), antenna_repair_3_0_237/A 2.858 ns (at most 2.507)
    electrical capacitance/func/slow_1p08V_125C fail 2 pins over; worst place5604/X 304.1 fF (at most 300), _30715_/Y 303 fF (at most 300)
    electrical fanout/func/slow_1p08V_125C fail 1 pins over; worst core_clock_pad_buffer12871/X 11 (at most 8)

Antennas, DRC, LVS, routing, clocks, IR drop (1.796%) and power (222.9 mW)
pass. The hold misses are those that the skipped hold stage repairs (its
functional pass found the same -0.016 ns). Against round 3 before them, the
antenna rounds and the routing repair cost 0.032 ns of setup and brought
three slew pins (the worst two on a net that got a diode) and two
capacitance pins within 5 fF of the limit. This is
the most complete database of the run; the figures of the round before its
antenna rounds stay the best setup.
