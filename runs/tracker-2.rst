Run tracker-2: the tracker's output registers kept beside its step, judged at placement
=====================================================================================

Run chip-route-11's sign-off has 187 of its 223 setup misses in the tracker,
from its head registers through the step into the eight beams' output
registers (worst -1.325 ns into ``g_output[2].read_base``). Read on that
sign-off's netlist and slow extraction with ideal clocks, the path is 7.42 ns
of data against 6.32 ns required; its last net is one ``buf_16``
(``fanout21528``) driving 807 fF to the eight beams' ``read_base`` registers,
with 1.691 ns of slew and 0.893 ns of wire at the far one. The placer put
each beam's ``read_base`` and ``mu`` registers beside its delay line (y
1,035 to 1,262 um for beams 0, 1, 2, 4 and 6), while the step sits at y
1,800 to 2,090 um. Those registers feed the delay lines' ``line_mu`` and
read address registers over a path of wire alone, which has a whole cycle.

Try
---

On the floorplan of run kalman-2 (the committed RTL and flow), on two
threads, with the flow's global placement script and, for this try only
(not committed): an INCLUSIVE region of 350 x 300 um (x 1,100 to 1,450 um,
y 1,750 to 2,050 um, beside the step and the broadcast) holding the 544
cells of the eight ``g_output`` banks during the timing-driven global
placement, the core reset net kept from the placer's repair
(``set_dont_touch``, since a region had stopped that repair with RSZ-2008
in run kalman-1), and the region and its group destroyed again before the
database is written, so that the later stages see no region. The scan and
placement stages then ran unchanged, except for the scan stitching's check
of the output lane gate, which the placer had sized up (``sg13g2_nor2b_2``,
FLW-0042; since accepted by the committed flow).

The figures come from the same uncommitted script as run kalman-2 (slow,
placement estimate, lane ports left out).

====================================  ======================  ======================
Figure (slow, placement estimate)     run kalman-2            this try
====================================  ======================  ======================
``read_base`` registers, beams 0      y 1,035 to 1,262 um     y 1,750 to 1,806 um
to 7                                  (five of eight)         (all eight)
Tracker failing endpoints             none (``g_output``      86, worst -0.778 ns
                                      +0.076 ns)              (``g_output``, and
                                                              ``g_entry`` -0.658 ns)
Delay lines' ``line_mu``              +6.304 ns               +6.177 ns
Placement stage's own report, after   -4.053, -72.666 ns      -4.053, -102.907 ns
its repair (wns, tns; lane ports in)
Timing-driven placement's worst       -1.86 ns                -362 ns
slack (its own line)
====================================  ======================  ======================

The registers moved beside the step, and the paths from them to the delay
lines kept over 6 ns of slack. But the tracker's own paths got worse at
placement: the region crowded the step's logic, and with the core reset net
unbuffered during the timing-driven placement its recovery paths (-362 ns)
took the placer's net weights. Not taken.

What the reading leaves: at placement the step's paths into the output
registers pass (+0.076 ns), and they miss by up to 1.3 ns only once routed,
on a net that the estimate does not see at its routed load. The next try
is at the net itself: a buffer tree, or one register per beam group, for the
step's result, planned before placement, or the estimate correlated on this
class of net.
