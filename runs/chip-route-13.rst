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
routing had not converged (see the last section); the sections below give
what it reached.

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
