Run chip-route-9: a clean build with the tracker step changed
==============================================================

Build: ``make signoff`` in a fresh clone of commit ``97c78ef``, carried to
commit ``a81c648`` before the chip's synthesis began (the tracker step, and
the repair stage's buffering of weak drivers) and to ``4b64775`` before the
second repair stage began (memory outputs). Every chip stage ran from
synthesis on eight threads (cores 4 to 11). The slice's stages were reused
from release 1.0's build, whose stamps matched its inputs; the slice's
``signoff run`` ran again in this build and gave SIGNOFF PASS. The clock
tree stage and the first repair stage ran with the leaf balancing of
``a81c648`` (before runs clock-1 and its naming fix).

The build first stopped after the route fix, while its GDS was being
written. Round 1's routed database (``5_4_repair_1``, two DRC markers left
for the route fix) and round 2's were judged first by ``signoff run
signoff/chip.toml --only slack,electrical,clocks,parasitics`` in folders of
their own (below). The build was then carried on from its own stamps:
``make chip-signoff`` wrote the GDS and ran the whole sign-off (section "Full
sign-off"), and ``make -k slice-final-check checks sim`` ran the own checks
and simulations on it. For that, the clone's ``clock_procs.tcl`` and
``repair.tcl`` were set back to their content at ``a81c648``, the content
that the build's stamps record, so that no stage ran again; the second
repair stage had in fact run with ``repair.tcl`` of ``4b64775``. The
layout picture is of the final database.

Stage times: synthesis 18 s, placement 204 s, clock tree 730 s, global
routing 589 s, detailed routing 3,518 s, first repair stage 5,861 s (8,106
delay cells added by its leaf balancing, then two antenna rounds).

================================  ===================  ====================
Figure (slow unless noted)        run repair-1         this run, repair
                                  (chip-route-7 db)    round 1
================================  ===================  ====================
Setup, func                       -1.096 ns, 394 eps   -4.559 ns, 558 eps
                                                       (TNS -710 ns)
Worst setup start                 tracker ``run``      beam adder
                                                       ``port_i[29]``
Recovery                          passes               -0.026 ns, 3 eps
Hold, func (slow/typ/fast)        -0.108/-0.114/       -0.102/-0.029/
                                  -0.126 ns            -0.012 ns
Hold, shift (slow)                -0.751 ns, 9 eps     -0.699 ns, 62 eps
Slew, capacitance pins over       138, 40              19, 10
Clocks check                      pass                 fail: clock pin slew
                                                       172 ps against 150 ps
                                                       at typical (20 pins)
================================  ===================  ====================

Start points of the 561 failing endpoints (an OpenROAD session on the
sign-off extraction at slow, one path per endpoint): the tracker's head
registers ``g_head[b].value`` (298, worst -4.085 ns) and ``g_head[b].rate``
(166, -1.879 ns), the beam adder's ``port_i`` (14, -4.559 ns), the Kalman
filter's ``rate_delta`` (11, -1.602 ns), delay-line outputs (5, -1.044 ns),
the sequencer's ``slot_cycle`` (4) and the core reset (3, recovery). The
tracker's ``run`` starts none: the change of the step took it off every
path.

What the worst paths show:

- The tracker's head registers are launched at 7.274 ns of clock latency,
  behind their clock gates, 1.085 ns after the 6.189 ns clock latency that
  sign-off reports, and
  the step's arithmetic runs through weak gates on long wires: the head
  register's output drives 140 fF with a 0.886 ns edge and an ``o21ai_1``
  75 fF with a 1.140 ns edge. The placement of the step's logic and the
  gated clock's balance set this figure, not the step's logic depth.
- ``port_i[29]`` drives 573.8 fF with a 3.611 ns edge into the beam adder;
  the path was already the worst after the first repair stage (-4.838 ns as
  the flow timed it). The second round buffered 8 gates and resized 2
  buffers; whether this driver was among them was not checked.
- The core reset still reaches the tracker's output registers through
  ``buf_1`` repeaters (``place5763`` to ``place5765``), although placement
  repair now has buf_1 as don't-use. Their origin in the flow has not been
  traced.
- The first repair stage's leaf balancing padded every leaf up to the
  tracker's late gated leaves (run clock-1).

Round 2
-------

The second round's database (``5_4_repair_2``, the stage's output) was judged
the same way when the round ended:

================================  ====================  ====================
Figure (slow unless noted)        round 1               round 2
================================  ====================  ====================
Setup, func                       -4.559 ns, 558 eps    -3.436 ns, 579 eps
Worst setup path                  beam adder            tracker
                                  ``port_i[29]``        ``g_head[1].rate[1]``
                                                        into ``g_output[0]
                                                        .doppler[14]``
Hold, func (slow/typ/fast)        -0.102/-0.029/        -0.128/-0.075/
                                  -0.012 ns             -0.033 ns (Farrow
                                                        result into lane 1)
Hold, shift (slow)                -0.699 ns, 62 eps     -0.720 ns, 67 eps
Slew, capacitance pins over       19, 10                9, 4
Clock pin slew at typical         172 ps, 20 pins       183 ps, 15 pins
================================  ====================  ====================

The beam adder's path is no longer the worst; the tracker's head registers,
launched late behind their clock gates, are.

Full sign-off
-------------

The route fix rerouted the nets of the second round's router markers
(shorts to supply stripes on Metal5 and between signal nets on TopMetal1,
beside delay lines 6 and 7) and ended with none (``DRT-0199 Number of violations = 0``). ``signoff run`` on the
final database and GDS:

::

    SIGNOFF FAIL chip (not signed off): 25 passed; failed: routing, drc, clocks; open: slack, electrical

- routing: ``rules/Metal_Spacing/TopMetal1: 3 ... net18419 and
  u_spine.g_line[7].u_line.u_memory.macro_read_data[18] at 1434.280
  1678.000 um``; DRC: ``TM1.b: Min. TopMetal1 space or notch: 1.64 um`` at
  (1434.28, 1680.00), the same place. Both nets were among those that the
  route fix rerouted, and the router's own last check found no violation
  there; a jog of ``net18419`` on TopMetal1 runs 0.28 um from the other net's
  TopMetal1 wire.
- clocks: ``slew/func/typ_1p20V_25C 183.02 ps (at most 150),
  u_spine.u_lane1.transport[8]$_SDFFE_PN0P_/CLK; 15 of 4847 pins over``.
  The pins are the sinks of leaves driven by the last ``buf_2`` of a delay
  chain: ``leaf_delay_1_311`` drives 93 fF over 300 um with a 0.306 ns edge
  at slow.
- slack: setup ``-3.4357 ns ... g_head[1].rate[1]$_DFF_PN0_/Q to
  ...g_output[0].doppler[14]$_DFF_PN0_/D; 579 of 5725 endpoints miss, by
  597.1 ns in all`` at slow; typical passes (+0.793 ns). Hold ``-0.12753 ns``
  (slow), ``-0.075481`` (typical), ``-0.032523`` (fast), the Farrow result
  into ``u_lane1.transport[8]``; shift hold ``-0.7204 ns`` at slow, from
  ``u_output_feed.delayed_result[32]`` into the same register's scan input,
  67 endpoints.
- electrical: 9 slew and 4 capacitance pins over at slow: a slice output
  (``u_slice2/stat_write_position[0]``, 558 fF, 3.613 ns edge at its load),
  the ``rst_n`` pad's core-side output (563.8 fF), a repair ``buf_2`` driving
  the ``A_DIN[0]`` pins of delay lines 0 to 3 (197 fF; 0.577 ns at typical
  against 0.476), and delay-line read registers at 302 and 309.5 fF against
  300.
- Passed: LVS, antennas, parasitics, grid, macros, IR drop (VSS 1.953%, VDD
  0.878%, at most 2%), power (249.6 mW at typical), gate simulation,
  equivalence, RTL, mutants (26 of 30), crossings, constraints, goals and
  levels (the slice's sign-off says PASS).

In the clock tree, the worst setup path is launched at 6.311 ns and the
worst shift hold path captured at 7.343 ns at slow: behind the lane-1 transport
registers stand 13 delay cells (four of the clock tree stage, nine of the
first repair stage's balancing), and the worst setup path passes a hold
buffer (``hold29630``, ``dlygate4sd3_1``, 1.225 ns) on the head register's
output.

Own checks (``make -k slice-final-check checks sim``):

=====================================  ==========================  ==========
Check                                  Figure                      Result
=====================================  ==========================  ==========
Flat timing, setup inside the spine    -3.436 ns                   fail
Flat setup across the slice boundary   +0.216 ns                   pass
Flat hold, slow and fast               -0.128, -0.033 ns           fail
Flat hold across the boundary          +0.132, +0.109 ns           pass
``core_clk`` insertion (slow/typ/fast)  7.266, 4.768, 3.354 ns      fail at
                                                                   slow
``core_clk`` skew (slow/typ/fast)      1.431, 1.056, 0.833 ns      fail
``rx_clk`` insertion, skew             within 3.5 and 0.5 ns       pass
Capture skew, lanes 0 to 3             1.202, 1.154, 1.170,        fail on
                                       1.113 ns                    lane 0
Output lane skew, lanes 0 and 1        0.514, 0.590 ns             pass
Slice starting utilization             55.79%                      pass
Latency                                44 cycles                   pass
Scan shift                             12 of 12 chains             pass
Four-state reset                       control outputs known       pass
=====================================  ==========================  ==========

Global routing ended with 26 overflowed edges (Metal3 12, Metal5 10).

Against run chip-route-7, this build halves setup (-3.436 against -6.917 ns)
and leaves 9 and 4 pins over slew and capacitance (194 and 51). It loses
the clock tree: insertion 7.266 ns and skew 1.431 ns at slow, against 5.723
and 0.542 ns, which is the first repair stage's balancing padding every leaf
up to the tracker's late gated leaves (run clock-1, fixed for the next
build). Hold at slow, core_clk skew and capture skew on lane 0 follow from
it.
