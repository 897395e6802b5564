Run chip-route-9: a clean build with the tracker step changed, to the first repair round
========================================================================================

Build: ``make signoff`` in a fresh clone of commit ``97c78ef``, carried to
commit ``a81c648`` before the chip's synthesis began (the tracker step, and
the repair stage's buffering of weak drivers) and to ``4b64775`` before the
second repair stage began (memory outputs). Every chip stage ran from
synthesis on eight threads (cores 4 to 11). The slice's stages were reused
from release 1.0's build, whose stamps matched its inputs; the slice's
``signoff run`` ran again in this build and gave SIGNOFF PASS. The clock
tree stage and the first repair stage ran with the leaf balancing of
``a81c648`` (before runs clock-1 and its naming fix).

The build had not reached the final stage when this record was written: the second
repair stage's first round ended after 71 minutes, and its second round was
still running at the landing. Round 1's routed database (``5_4_repair_1``,
two DRC markers left for the route fix) was judged by ``signoff run
signoff/chip.toml --only slack,electrical,clocks,parasitics`` in a folder of
its own. The layout picture is of that database.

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

Not run: the route fix, the final stage, GDS, DRC, LVS, the own checks and
the simulations of this build.
