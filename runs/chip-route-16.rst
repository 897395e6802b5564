Run chip-route-16: the repair stage of the mended RTL, with new routes kept off the memories
===========================================================================================

Build: run chip-route-15's build folder, carried on from its eco stage's
database by ``make chip-signoff SLICE_VIEW_SOURCE=6_final CHIP_CPUS=0-13
SIGNOFF_FLAGS="-j 14 --record"``, on fourteen threads (cores 0 to 13). Every
stage up to and including the eco stage, and the slice with its views, is
run chip-route-15's: their stamps held, and no stage before the repair stage
ran again. The checkout was at commit ``4276109`` for the first attempt
below and at ``e8aeca3`` for the second. Both commits change only the
scripts of the repair, hold and routing repair stages.

The first attempt: Metal4 obstructed over the memories
------------------------------------------------------

Run chip-route-15's first repair round did not converge, with its
violations on delay line 7's memory: shorts on Metal4 to the supply pins
along its south band. A memory's Metal4 is not all obstruction. Its ``VDD!``
and ``VSS!`` pins run upright on Metal4 in gaps between the obstruction
stripes, over the lower 39 um of its outline, and the routers count those
gaps as room. The eco stage's routed database has no Metal4 wire over any
memory: a reading of its DEF found none over any of the nine memories.

Commit ``4276109`` puts a Metal4 obstruction over each memory's outline in
each routing stage after the eco stage, before its incremental global route,
and takes it out before the stage writes its database. The first round
changed the same 457 nets as before. Its detailed router::

    iteration   0 ... 9:  3374  843  923  588  572  562  552  547  546  544

At iteration 7, 480 of the 547 were on TopMetal1 (301 shorts, 179 spacing),
40 Metal4 shorts and 23 on Metal5. The router had moved from Metal4 to
TopMetal1 over the same memory. The round was stopped at iteration 10, 20
minutes in.

Why a net goes over a memory
----------------------------

The eco stage's full global route took the nets into delay lines 5 and 7
round delay line 7. The incremental global router did not always do so. On
the eco stage's database, the 275 nets into those two delay lines' inputs
were made anew and routed incrementally, on one thread:

- With the stage's own settings, one net (delay line 7's ``A_ADDR[1]``,
  from a wire buffer north of the memory) got guides over the memory on
  Metal5 and TopMetal1. The incremental router has no congestion
  iterations there, so its routes follow its capacity, and the capacity
  over a memory is not usable.
- With a global routing region adjustment of 1.0 on Metal4, Metal5 and
  TopMetal1 over each memory, 8 um inside its outline, none did.
  That is 26,957 um of guides for the 275 nets, against 26,410 um
  without the adjustment.

Commit ``e8aeca3`` adds the adjustment to the obstruction. Routes made before
a stage stay as they are, and the adjustments last only for the stage's
session.

The second attempt: the repair rounds
-------------------------------------

Each round reads the extraction of the round before. The ``core_clk``
figures are those of the round's own extraction at slow, before its repair.
The output lanes' ports are left out, since the repair stage sets them false,
and sign-off times them separately.

=========================  =================  =================  =================
Figure                     round 1            round 2            round 3
=========================  =================  =================  =================
``core_clk`` setup read    -1.391 ns          -0.615 ns          -0.449 ns
Hold at slow read          -0.043 ns          +0.051 ns          +0.133 ns
Buffers made ``buf_16``    2                  3                  0
Gates given a ``buf_8``    32 + 21 slow       0 + 3 slow         1 + 1 slow
Memory inputs repeated     36                 2                  0
Nets changed               457                137                85
Detoured nets (kept)       43 (38)            35 (35)            35 (35)
Router violations          3722 375 326 24    575 59 56 3 2 2    126 26 23 5 5 0
                           20 20 0            0
Round's time               7.5 minutes        6 minutes          4 minutes to its
                                                                 route
=========================  =================  =================  =================

The rounds now take minutes. With the memories left to Metal4 routes, run
chip-route-15's first round ran 45 minutes and did not converge. Round 2's worst
path was the tracker's ``g_output[0].read_base[0]``. Round 3's was
``g_output[6].steer_x[15]``.

Round 3's antenna rounds
------------------------

The last round mends the antennas of every stage before it, up to four
times. The first antenna round put in 250 diodes and routed 242 nets again,
and its detailed router went from 11,079 violations to none at iteration 22,
in 52 minutes. The second put in 19 diodes and routed 38 nets again; its
router went from 2,846 violations to 7 and stopped at its limit of 40
iterations, an hour later. All 7 lie over delay line 7, between y = 1,623
and 1,684 um:

- Metal5 shorts to the memory grid's ``VDD`` and ``VSS`` stripes.
- TopMetal1 shorts between signal nets.

The nets named are a clock leaf net (``clknet_5_16__leaf_clock_group_4_net_6_regs``),
delay line 5's ``line_enable`` and two repair buffers' nets. These are nets
of the earlier stages whose routes cross the memory. The detailed router
ripped them up and drew them again over the memory's grid.

The third antenna round put in 2 diodes and routed 15 nets again; its router
went from 1,074 violations to 12 at iteration 40. The fourth and last put
in 2 diodes and routed 16 nets again, and its router went from 1,036 to 17 at
iteration 40. All four rounds' remaining violations are of this kind, over
delay line 7. For about 50 minutes of the second and third rounds the stage
ran on eight cores (0 to 7, with the same fourteen threads) while the
sign-off below used the others. Round 3 took 3 hours 18 minutes, 4 minutes
of it to its route and the rest in its antenna rounds, and the whole stage 3
hours 33 minutes. One net was left over the antenna rule
(``u_lane0.transport[2]``'s scan input).

The stage's own extraction of round 3 reads ``core_clk`` -0.320 ns at slow
(beam 6's ``steer_x[15]``). The hold stage followed. Its functional pass
changed 12 nets, and its router went from 50 violations to 5 in 16
iterations. The build was then stopped, so that the repair stage's database
could be signed off by hand in the time left (below). The rounds' marks and
the repair stage's database stay in the build folder, so ``make`` in the same
checkout goes on from the hold stage.

Round 3 before its antenna rounds, signed off by hand
------------------------------------------------------

Round 3's routed database before its antenna rounds (``repair_3_detailed``,
no router violation) was taken through GDS and sign-off by hand, outside the
build folder. Each step ran on cores 8 to 14, with seven threads:

1. The nine Metal4 obstructions that the round's session made were taken out
   of the database. The stage takes them out before it writes a database,
   but this one is the copy that it keeps before the antenna rounds.
2. The routing repair stage's script ran on it, with the round's empty
   router report. It found no net with a violation, no net without wires and
   no clock net on a detour, and changed nothing.
3. The final stage's script and the GDS steps of ``flow/chip/chip.mk``
   (merge, the kit's metal fill, the front-end and dense fills) ran.
4. ``signoff run signoff/chip.toml`` ran with ``-j 7``. The whole took 2,364
   s, the GDS 440 s of it.

::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: antenna, record; open: slack, electrical; not applicable: frozen, rebuilt, faults

================================  ======================  ======================  ======================
Figure (sign-off)                 run chip-route-15,      run chip-route-13,      this run, round 3
                                  eco stage (by hand)     round 3 (by hand)       (by hand)
================================  ======================  ======================  ======================
RTL                               mended                  before the mend         mended
Setup at slow                     -1.391 ns (233)         -0.377 ns (146)         -0.353 ns (45)
Setup TNS at slow                 -117.2 ns               -17.48 ns               -6.298 ns
Setup at typical, fast            +0.857, +1.022 ns       passes                  +0.857, +1.022 ns
Hold at slow, typical, fast       -0.043, +0.036,         +0.139, ..., +0.049 ns  +0.133, +0.090,
                                  +0.017 ns                                       +0.051 ns
Shift hold at slow, typical,      -0.106, -0.018,         -0.045 ns at fast       +0.010, +0.003,
fast                              -0.020 ns                                       -0.022 ns (1)
Slew, capacitance, fanout pins    66, 28, 0               0, 0, 1                 0, 1, 0
Antennas                          214 nets                213 nets                219 nets
IR drop (VSS, VDD)                1.729%, 0.773%          1.800%                  1.729%, 0.773%
Power (typical)                   213.6 mW                223.3 mW                213.6 mW
Cell area                         655,715 um2                                     658,880 um2
Wire length                                                                       2.704 m
================================  ======================  ======================  ======================

- **Setup.** 45 of 5,822 endpoints miss at slow, all in the tracker.
  - The worst, -0.353 ns, runs from ``g_head[2].rate[1]`` through the step
    into beam 6's ``steer_x[15]``.
  - The next endpoints are beam 5's ``steer_x[15]``, ``g_output[0].read_base``
    and ``g_entry[6].value_in[95]``.
  - Its data takes 6.885 ns through 43 cells, 11 of them buffers.
  - Its launching clock pin sees the edge at 3.338 ns. The capture
    register, behind the beam's output clock gate, sees it at 3.064 ns, so
    the skew costs 0.274 ns.
- **Hold.** Functional hold passes at every corner. Shift hold misses by
  0.022 ns at fast on one scan input, ``u_farrow.d1_4[2]`` from
  ``d1_3[2]``. The hold stage, not run here, repairs shift hold.
- **Electrical.** No pin is over the slew or fanout limit. One pin is over
  capacitance at slow, delay line 0's ``read_data[18]`` register: 302.6 fF
  (303.7 fF in shift mode) against 300 fF.
- **Antennas.** They fail on 219 nets, since the database precedes the
  antenna rounds.
- **Record.** It fails: the run was not recorded, and the recorded chip
  figures are run chip-route-11's.
- **Other checks.** DRC (0 markers), LVS, routing, clocks, IR drop, power,
  crossings, gate-level simulation, the bench, the mutants and the goals
  pass. Clock pin slew is 125.4 ps at typical, ``spi_sck`` port skew 0.572
  ns and ``scan_clk`` 0.420 ns.

Own checks and simulations
--------------------------

``make checks`` ran on this sign-off's netlist and parasitics
(``CHECKS_CHIP_RUN``) with run chip-route-15's slice sign-off. Every check
passes but flat timing's setup inside the spine, which is the miss above
(-0.353 ns at slow). The figures:

- Flat timing across the slice boundary: setup +0.552 ns; hold +0.197 and
  +0.073 ns at slow and fast. Hold inside the spine: +0.133 and +0.051 ns.
- Capture skew: 1.151, 1.088, 1.151 and 1.079 ns on lanes 0 to 3.
- Output lane skew: 0.495 and 0.644 ns.
- ``core_clk``: insertion 3.509 ns and skew 0.473 ns at slow.
- Latency: 44 cycles.
- Slice utilization: 55.82%.

``make sim`` on this netlist and the slice's shifts all 12 scan chains and
passes the four-state reset.

``doc/measurements.rst`` is written from this sign-off and these checks by
``make measurements``. The layout picture of this final database is
``chip-route-16/layout.png``.

What this run decides
---------------------

- New routes of the stages after the eco stage stay off the memories.
  The region adjustments and the Metal4 obstruction made the repair rounds
  converge in minutes, where run chip-route-15's first round did not. Taken.
- The three repair rounds give the best chip yet, on the mended RTL: -0.353
  ns on 45 endpoints, with functional hold passing and one capacitance pin.
- The antenna rounds are now the long part of the repair stage: an hour and
  more each for a few dozen nets. Their router ripped up older routes over
  delay line 7 and drew them again across its grid. The stage sets the
  adjustments and the obstruction for its antenna rounds too. But the nets
  that the router rips up in its search and repair keep their old guides,
  and some of those run over the memory. This is open.
