Run tracker-1: where the setup misses of run repair-1 start
============================================================

Input: the routed chip of run repair-1 (one round of the second repair stage
on the database of run chip-route-7) and the sign-off extraction at slow of
that run. An OpenROAD session with the chip's functional constraints listed
every endpoint with negative setup slack at slow, one path each, by start and
end register.

Start points of the 394 failing endpoints (worst -1.096 ns):

=============================================  =========
Start point                                    Endpoints
=============================================  =========
``u_control.u_tracker.run``                    375
``u_beam_adder.port_i[22]``                    9
``u_beam_adder.port_q[21]``                    6
``u_control.u_kalman.value_delta[2]``          2
``u_control.u_kalman.multiply_p01``            1
a delay line's ``A_DOUT[19]``                  1
=============================================  =========

The tracker's endpoints were the beams' ``mu`` (80), ``steer_x`` (78),
``read_base`` (64), ``steer_y`` (56), ``value_in`` (47), ``doppler`` (34)
and ``delay_limit`` (8) registers. ``run`` changes once per block, but the
step masked every rate with it (``run ? rate : 0``), so it stood at the head
of each of the four carry chains of the step and of the clamp behind the
delay's chain. No other tracker register starts a failing path.

The step alone, synthesized as the chip flow maps it (Kogge-Stone carry
units, ABC's area script, slow corner) and timed with ideal wires:

===========================================  ==========  ==========
Path (slow, no wires)                        before      after
===========================================  ==========  ==========
``run`` to ``read_base``                     4.22 ns     1.42 ns
``value`` to ``read_base``                   3.78 ns     3.31 ns
slowest ``next_value`` bit                   4.36 ns     3.30 ns
area of the step                             10,062 um2  11,923 um2
===========================================  ==========  ==========

ABC's speed script gave 4.50 ns for the first path and the area script
without its delay relaxation 4.59 ns, so the mapping was not the cause.

Fix (RTL, listed in the plan's RTL freeze section): the step forms each
outcome with the rate and without it, and ``run`` selects after the adders.
``make equiv`` proves the new step equal to the frozen one by SAT over their
miter, and fails on a copy in which a phase ignores ``run``.

The beam adder's nine endpoints from ``port_i[22]`` (-0.850 ns) run through
an ``xor2_1`` that drives 127 fF with a 1.640 ns edge, a net that the first
repair changed and the second could not buffer. The second repair stage now
gives such a weak driver a ``buf_8`` at its output (``mend_limits``); on this
database one pass changed 12 buffers and 21 gates and added 85 memory-input
repeaters.
