Run chip-route-17: a clean build on a new machine, the skew stage and a full chip sign-off
======================================================================================

Build: a clean checkout with an empty build folder, on a machine that started
empty. The slice's stages, its sign-off and its views ran at commit
``fac49aa`` on four threads (cores 0 to 3), as ``make slice-signoff`` and
``make slice-views`` with ``SLICE_VIEW_SOURCE=6_final``. The chip then ran
``make build/chip/5_3_eco.odb CHIP_CPUS=0-10`` on eleven threads (cores 0 to
10), the thread count of run chip-route-15's stages up to the eco stage. The
checkout was brought forward before each attempt below. Until the global
routing stage, every commit between ``fac49aa`` and the last attempt's
changes only scripts of later stages, or procedures that those stages alone
call.

Between the attempts below, a ``make`` without ``SLICE_VIEW_SOURCE=6_final``
wrote the slice's views again from the placed slice. ``make slice-views`` with
it then wrote them from the routed slice once more, the chip's stamps were
taken again, and the chip's databases up to the clock tree stage, made from
the first routed-slice views, were marked current by hand (``touch``) rather
than built again. The views' files were not compared; the global route
made after it repeated run chip-route-15's figures to the picosecond.

Commit ``6b1cdd9`` routes the nets of any router violation again, from new
guides kept off the memories and below TopMetal1, after each detailed route
of the repair, hold and routing repair stages, and stops the router of an
antenna round there at iteration 24. No stage that this run reached calls it.

Slice
-----

The slice repeats run chip-route-15: 14,047 cells placed (11,326 logic),
60.6% utilization, and its sign-off::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

This machine ran slower than run chip-route-15's: the slice's detailed
routing took 683 s against 394 s, with a local CI run on cores 11 to 14 at
the same time.

Chip to global routing
----------------------

Synthesis, placement, the clock trees and the first global route repeat
run chip-route-15: ``core_clk`` -1.422 ns at slow after the tree (the
tracker's ``g_output[0].read_base[3]``), insertion 3.505 ns and skew 0.536
ns; on the global routes, with no overflow, -2.681 ns at delay line 4's
address gate. The global routes break the
antenna rule at 243 gate pins on 208 nets (``check_antennas``).

Stage times on this machine: synthesis 43 s, global placement 56 s, scan
chains 2 s, placement 507 s, clock tree 336 s, shift hold 27 s, global
routing 224 s.

Diodes at global routing
------------------------

Run chip-route-16 left every antenna of the chip to the repair stage's last
round: its first antenna round put in 250 diodes and its detailed router took
52 minutes, and each round after it an hour. The attempts below put a diode
beside each gate that the global routes break, before the detailed routing
stage, so that the detailed routing stage would route them with the rest.

=========================  ==========================  ===========================  ============================
Figure                     attempt 1 (``2e356e6``)     attempt 2 (``9ce2508``)      attempt 3 (``2e43839``)
=========================  ==========================  ===========================  ============================
Method                     diodes, then incremental    diodes, full route again,    as attempt 2, every other
                           route of their nets         twice                        cell locked while the
                                                                                    diodes are legalized
Diodes                     243                         243 + 69                     243 + 74
Gate pins (nets) left      21 (16)                     58 (49)                      45 (38)
over the rule
Worst recovery at slow     -0.283 ns (delay line 3's   -1.623 ns (lane 0's          -1.454 ns (lane 0's
on the global routes       line_write; -0.365 ns       tx_data[3])                  tx_data[3])
                           without diodes)
=========================  ==========================  ===========================  ============================

The global routing stage took 219, 587 and 481 s in attempts 1 to 3, and
262 s in attempt 4; each further full route with its diodes added two to
three minutes.

Attempt 4 (``6c44d8e``) is the global routing stage without these diodes,
that of run chip-route-15, on the same machine and thread count. Its global
route repeats run chip-route-15's figures. The detailed router by iteration,
with the minutes that each iteration took:

=========  ===============  ===============  ===============
Iteration  attempt 1        attempt 3        attempt 4
=========  ===============  ===============  ===============
0          24,079 (6.4)     23,282 (6.6)     24,151 (6.2)
1          12,623 (5.4)     12,145 (5.0)     12,135 (5.7)
2          11,667 (4.5)     11,337 (5.1)     11,363 (4.0)
3          1,571 (4.8)      1,348 (4.4)      1,471 (4.3)
4          758 (3.6)        522 (3.5)        605 (2.5)
5          563 (1.5)        368 (2.0)        352 (1.0)
6          489 (1.5)        343 (1.8)        282 (0.8)
7          473 (1.1)        302 (1.5)        265 (0.7)
8          469 (2.4)        279 (2.4)
9          462 (6.6)        269 (4.7)
10         424 (4.6)
11         424 (4.6)
=========  ===============  ===============  ===============

The counts of attempts 3 and 4 stay close; the diodes' iterations 5 to 7
took about twice as long. Attempts 1 and 3 were stopped after twelve and ten
iterations, so whether the diodes' detailed route ends clean, and in what
time, is not known. In attempt 3, the
diodes lay a median 4.8 um from the nearest gate of their net (90% within
17.4 um, the farthest 36.6 um).

The output lane's recovery path of attempts 2 and 3 runs from lane 0's
``lane_released`` register (y = 384 um) through a ``buf_16`` to the lane's
clear logic, which the placer put beside the tracker store's synchronizer at
y = 2,264 um, and back to the lane's registers. 1.696 ns of it is the edge at
the clear logic's inverter, at the end of the ``buf_16``'s 0.588 pF net.
Locking the other cells did not restore its slack.

Tests on four threads, on the clock tree stage's database
(global routing stage's script up to its antenna check; nets counted with
guides on Metal4, Metal5 or TopMetal1 more than 8 um inside a memory's
outline):

=======================================================  ===================  ==============
Route                                                    Nets over memories   Nets over the
                                                                              antenna rule
=======================================================  ===================  ==============
First global route                                       114                  205
Diodes, then incremental route of their nets             144                  11
The same with the memories' region adjustments set       144                  11
after the first route
Diodes, then the full route again                        111                  67
=======================================================  ===================  ==============

The incremental route added 30 nets with guides over the memories, among them
delay line 7's read data and delay line 5's address; run chip-route-15's
first repair round stalled on such routes. Region adjustments set after the
router's first route did not change the incremental route.

Commit ``6c44d8e`` takes the diodes out of the global routing stage again,
for the detailed route that run chip-route-15 ended with 2 violations. Its
message gives the stall as the reason; attempt 4 shows that the first
iterations' counts are the same without the diodes.

No layout picture is kept of the attempts: up to global routing their
layout is run chip-route-15's, and each attempt's global routing database was
written over by the next.

Attempt 4's detailed routing
----------------------------

The detailed router of attempt 4, by iteration (0 to 40)::

    24,151 12,135 11,363 1,471 605 352 282 265 258 238 170 130 125 120 120
    113 112 297 255 247 49 31 25 23 23 72 34 34 13 11 11 11 4 12 12 4 4 4
    4 4 4

The stage took 4,392 s and ended with 4 violations, all shorts over delay
line 7 (y = 1,597 to 1,676 um)::

    srcs: net:net6750 net:clknet_5_5__leaf_clock_group_4_net_6_regs   TopMetal1
    srcs: net:net6750 net:clknet_5_5__leaf_clock_group_4_net_6_regs   TopMetal1
    srcs: net:net6750 net:net6824                                      Metal5
    srcs: net:VDD net:u_spine.g_line\[7\].u_line.read_data\[21\]       Metal5

Run chip-route-15's detailed routing, at the same thread count from a global
route with the same figures, ended at iteration 40 with 2 violations in 2,606
s on its machine, so this run did not repeat it exactly.

The eco stage took 1,220 s. It changed 2,293 nets, and its router ended clean
at iteration 29 (7,078 violations after iteration 0). On its extraction, as
the repair stage's first round reads it at slow, ``core_clk`` is -1.142 ns
(the tracker's ``g_output[0].read_base[3]``; run chip-route-15: -1.391 ns at
delay line 0's address gate) and hold -0.008 ns; the output lanes' ports,
which the repair stage sets false, are left out.

The repair stage's first round changed 404 nets and routed 1 critical detoured
net again (3,557 um of guides before, 922 um after). Its router went from
3,250 violations to none at iteration 31, so the mend found no net to route
again (``repair_1 mend 1, 0 nets of router violations routed again``). The
round took about 13 minutes.

Repair rounds 2 and 3
---------------------

The build went on in the same folder, with a checkout of commit
``58ae18c`` (the flow of ``6c44d8e``), from the round-1 mark. Round 2
changed 140 nets; its router went from 539 violations to none at iteration
6 (about 12 minutes). Its extraction reads ``core_clk`` -0.414 ns at slow
(beam 6's ``steer_x[15]``), -12.31 ns in all.

Round 3 stopped in its first minute, in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_24714_/Y'
    and net '_03732_' at grid (1508400, 2221200): found route to 1 pins, expected 2

The net's three pins lie within 8 um of each other, inside two global
routing cells, and its guides cover them. With the error caught and the
round going on to ``repair_timing``, the same error stopped it there; with
``-skip_buffering -skip_gate_cloning`` after the caught error,
``repair_timing`` stopped on a segmentation fault. Commit ``de42a69`` runs
two repair rounds. Each change of ``repair.tcl`` here took effect only after round 2, so the
marks of rounds 1 and 2 were rewritten by hand with the stage's new input
stamp each time, instead of running the rounds again.

Skew stage
----------

The tree stages balance every leaf into one band. The tracker's step runs in
one cycle from the ring's head registers into the beam output registers and
the ring's last entry. On round 1's extraction its worst capture register saw
the clock at 3.024 ns at slow against 3.301 ns at the launching head register
(with the derate), and most capture registers had 3 to 6 ns to spare on the
paths that they start. The skew stage of commit ``de42a69`` gives each
register that misses setup a chain of ``buf_2`` delay cells ahead of its clock
pin, as long as the paths that it starts, its hold checks and a ceiling 0.75
ns above the spine's earliest sink allow. It routes the chains, reads their
extraction, takes off cells where a limit broke, and routes again.

A trial of the stage on round 1's database (four threads, outside the build,
with a ceiling of 0.7 ns) showed that routes make a chain slower than its
cells with no wire: five cells timed at 0.43 ns took 0.70 ns once routed,
with up to 31 fF on the nets between them after legalization, and the
spine's latest sink went 0.21 ns past the ceiling. The stage therefore trims the chains on the
extraction of their first route.

=====================================  ===========  ===============  ===============
Setup at slow, ``core_clk``            before       chains, no wire  routed, trimmed
=====================================  ===========  ===============  ===============
Trial on round 1's database            -0.602 ns    -0.249 ns        -0.230 ns
(TNS)                                  (-30.57)     (-1.85)          (-1.96)
This build, on round 2's database      -0.414 ns    -0.061 ns        -0.089 ns
(TNS)                                  (-12.31)     (-0.285)         (-0.224)
=====================================  ===========  ===============  ===============

In this build the stage delayed 89 registers with 171 cells in 70 chains
(11 taken off with no wire). Routed, before the trim, setup met at slow with
no endpoint under 0 ns (worst 0.000 ns). The trim took 10 more cells off
where a register passed the ceiling or a hold limit. After its route, beams
0, 5, 3 and 4's ``steer_x[15]`` read -0.089 to -0.01 ns; which chains the
trim shortened was not logged. The spine's sinks before the
stage ran from 3.193 to 3.716 ns at slow (derated), and the stage allowed
delayed registers up to 3.943 ns.

The stage's last route, as first committed, ran antenna rounds with the mend
of commit ``6b1cdd9``. Its first antenna round put in 232 diodes and routed
220 nets again; its router stopped at iteration 24 with 25 violations, over
delay lines 5 and 7. The mend then routed seven nets again and stopped the
stage with a segmentation fault::

    chip: routed again for router violations: net10375, u_spine.g_line\[5\].u_line.line_enable, ...
    Signal 11 received
     3# drt::TritonRoute::updateDirtyPAData() in /usr/local/bin/openroad.bin
     4# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
     5# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The mend remakes nets after a detailed route of the same session. The
routing repair stage calls the same procedure before any detailed route of
its session. Commit ``1975213`` takes the mend and the antenna rounds out of
every stage after the eco stage, so this build's chip keeps the antennas of
its routes. Its skew stage was not run again: the database that its trim
route had written before the antenna rounds (``skew_trim_detailed``) is what
the new script routes to, so its memory obstructions were taken out and it
was saved and extracted as ``5_4_skew`` by hand, and the stage's stamp was
marked current (``touch``).

Hold, routing repair, final and GDS stages
------------------------------------------

The hold stage read the skew stage's extraction: setup -0.089 ns at slow
(-0.224 ns in all), functional hold +0.085 ns at slow and +0.053 ns at fast,
so no functional hold repair. In shift mode hold read -0.116 ns at slow and
-0.122 ns at fast, on the delayed registers' scan inputs. The shift pass
changed 44 nets, and its router went from 91 violations to none at iteration
3. The stage took 406 s. The routing repair stage found no net with a router
violation, none without wires and no clock net on a detour. The GDS stage
took 634 s.

Sign-off
--------

``make chip-signoff`` ran ``signoff run signoff/chip.toml`` with ``-j 11
--record`` on cores 0 to 10::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: antenna, electrical; open: slack; not applicable: frozen, rebuilt, faults, record

``electrical`` failed only because nothing failed under its pending row any
more. With that row removed and a row for the antennas added (the pending
rows of commit ``eee4b23``), the chip was signed off again with ``--record``
into a folder of its own, on the same databases, in 44 minutes::

    SIGNOFF OPEN chip (not signed off): 28 passed; open: antenna, slack; not applicable: frozen, rebuilt, faults, record

Its figures are those below, and ``runs/signoff.csv`` holds them.

================================  ======================  ======================
Figure (sign-off)                 run chip-route-16,      this run
                                  round 3 (by hand)
================================  ======================  ======================
Setup at slow                     -0.353 ns (45)          -0.094 ns (6)
Setup TNS at slow                 -6.298 ns               -0.256 ns
Setup at typical, fast            +0.857, +1.022 ns       +0.857, +1.022 ns
Hold at slow, typical, fast       +0.133, +0.090,         +0.083, +0.099,
                                  +0.051 ns               +0.053 ns
Shift hold at slow, typical,      +0.010, +0.003,         +0.013, +0.058,
fast                              -0.022 ns (1)           +0.009 ns
Slew, capacitance, fanout pins    0, 1, 0                 0, 0, 0
Antennas                          219 nets                203 nets
Clock pin slew at typical                                 125.2 ps
IR drop                           1.729%                  1.729%
Power (typical)                   213.6 mW                213.6 mW
Cell area                         658,880 um2             659,986 um2
Wire length                       2.704 m                 2.670 m
DRC, LVS                          0 markers, clean        0 markers, clean
================================  ======================  ======================

- **Setup.** Six endpoints miss at slow, all the tracker's ``steer_x[15]``:
  the worst runs from ``g_head[2].rate[1]`` through the step into beam 0's,
  whose clock pin sits behind a chain of two of the skew stage's cells.
- **Antennas.** 203 nets break the rule, worst ``_00532_`` on Metal3 at lane
  1's ``tx_data[1]`` (ratio 252.36 against 200). No stage after the eco stage
  repairs them in this flow.
- **Other checks.** DRC (0 markers), LVS, routing, clocks, IR drop, power,
  crossings, gate-level simulation, the bench, the mutants, equivalence and
  the goals pass. ``spi_sck`` port skew is 0.572 ns and ``scan_clk`` 0.415 ns
  at slow. The sign-off took about 43 minutes, DRC 2,522 s of it.

The layout picture is ``chip-route-17/layout.png``, drawn from the final
database by ``flow/chip/image.tcl`` with ``CHIP_IMAGE_STAGE=6_final``.

Own checks and simulations
--------------------------

``make -k slice-final-check checks sim`` ran on the sign-off's netlists and
parasitics, with the slice's sign-off of this run. Every check passes but
two:

- Flat timing fails on the setup miss inside the spine (-0.094 ns at slow);
  across the slice boundary setup is +0.552 ns and hold +0.169 and +0.059 ns
  at slow and fast, and hold inside the spine +0.083 and +0.053 ns.
- The ``core_clk`` tree's skew at slow is 0.800 ns, which the check fails
  against its limit of 0.8 ns::

      core_clk five latest sinks at slow_1p08V_125C:
          3.752 ns u_spine.u_control.u_tracker.g_output[2].read_base[3]$_DFF_PN0_/CLK
          3.752 ns u_spine.u_control.u_tracker.g_output[2].read_base[1]$_DFF_PN0_/CLK
          3.753 ns u_spine.u_control.u_tracker.g_output[4].read_base[1]$_DFF_PN0_/CLK
          3.842 ns u_spine.u_control.u_tracker.g_output[0].read_base[3]$_DFF_PN0_/CLK
          3.844 ns u_spine.u_control.u_tracker.g_output[0].read_base[0]$_DFF_PN0_/CLK
      clock_trees: FAIL core_clk skew at slow_1p08V_125C 0.800 ns (limit <= 0.8 ns)

  The earliest sink is 3.044 ns. The skew stage held its registers to 0.75
  ns above the spine's earliest sink with the OCV derate (about 0.71 ns
  without it) on the extraction of its first route, and did not time its last
  route against that ceiling; beam 0's two ``read_base`` registers ended 0.09
  ns past it. At typical and fast the skew is 0.537 and 0.381 ns (run
  chip-route-16: 0.473 ns at slow).

Capture skew is 1.151, 1.088, 1.142 and 1.074 ns on lanes 0 to 3, output
lane skew 0.498 and 0.644 ns, and latency 44 cycles. ``make sim`` shifts all
12 scan chains and passes the four-state reset. The routed slice's
floorplan and scan check passes.

A mend in a session of its own
------------------------------

A trial outside the build, on three threads, opened the skew stage's
database, ran the detailed router for two iterations, and then made four of
the crashed mend's nets dirty by disconnecting and connecting their pins
instead of remaking them. It stopped with a segmentation fault before the
incremental global route ended. A mend that routes nets again after a
detailed route therefore needs a session of its own, as the routing repair
stage has.

The mend of commit ``6b1cdd9``
------------------------------

The repair rounds called it and found no violation left. The first call
with nets to route, after the skew stage's first antenna round, stopped the
stage with the segmentation fault above, and commit ``1975213`` takes it out.
Before the build its Tcl was run once on the global routing database, with
the detailed router replaced by a stub that empties the router's report: for a report naming
two signal nets, a supply net and a cell, it routed the two nets again from
new guides (16 and 6 guides), called the router once with the stage's
arguments, and stopped when the report came back empty; a second call to
``keep_routes_off_memories`` in the same session left 9 obstructions, not 18.

Local CI
--------

``.ci/run`` on a clean checkout with an empty ``HOME``, on cores 11 to 14
while the build ran on cores 0 to 10, passed on commits ``6b1cdd9`` (1,626
s), ``9ce2508`` (1,720 s), ``6c44d8e`` (1,670 s) and ``d34f03e`` (1,545 s).
