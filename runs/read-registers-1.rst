Run read-registers-1: delay lines' read registers held beside their pins, judged at global routing
====================================================================================================

Each delay line's macro has its 32 output pins on one edge, and each output
pin has a 64 fF limit and some 5.5 ns of the 7.234 ns period at slow ahead
of its read register. On run chip-route-13's placement (that of run
chip-route-12) the placer put 24 of delay line 7's 32 read registers and 18
of delay line 4's beyond the macro, on the side away from its pins, and 5 of
delay line 0's; the other five memories have all their read registers on the
pin side. So those read bits cross the macro. Run chip-route-13's first
repair round gave delay line 7's outputs ``buf_8`` under their pins, whose
nets over the macro held its detailed routing from converging, and after
that round the worst ``core_clk`` path ran from delay line 4's ``A_DOUT[3]``
over 831 fF of wire to its read register (-1.270 ns).

Try
---

From run chip-route-13's scan database, on four threads (cores 11 to 14,
while the build ran on the others), the placement stage with one addition
(not committed): after the output lanes are moved, each sequential load of a
delay line's ``A_DOUT`` net is put at its pin's x, just outside the macro's
halo on the pin's side, and the stage's detailed placement legalizes them
(``chip: 256 delay line read registers moved beside their pins``). The tree,
shift hold and global routing stages then ran unchanged on the same four
threads.

Result
------

All 256 read registers ended within some 15 um of their pins (delay line
4's ``read_data[3]`` 14.6 um beside and 9.8 um below ``A_DOUT[3]``). The
stages' own reports, against run chip-route-13 on eleven threads (the
thread count changes the placer's and router's results a little, so the
columns are not a pure comparison):

====================================  ====================  ====================
Figure                                run chip-route-13     this try
====================================  ====================  ====================
Placement setup (wns, tns)            -4.053, -72.666 ns    -4.053, -72.671 ns
Placement ``core_clk`` worst          -0.096 ns             -0.096 ns
After the tree, ``core_clk`` worst    -0.324 ns             -0.576 ns
After the tree (tns)                  -15.099 ns            -16.446 ns
Global routing overflow               none                  none
Global routing wire length            3,387,398 um          3,472,891 um
``core_clk`` spine on global routes   3.117 to 4.337 ns     3.274 to 5.040 ns
Global routing setup (wns, tns)       -3.913, -354.052 ns   -4.913, -349.618 ns
====================================  ====================  ====================

The worst path on the global routes is now a moved read register driving
its loads unbuffered (delay line 4's ``read_data[10]``, 769 fF, a 3.513 ns
edge, then 7.150 ns through an ``a221oi_1`` into the tap aligner's
``middle[10]``), and the insertion delay grew by 0.7 ns and the wire by
2.5%. Run chip-route-13's own global routing has the same class of
path as its worst (tap aligner ``middle[19]``, -3.913 ns), which its eco
stage repairs. Judged at global routing the try is worse on the tree and on
the worst path and was not taken; what it gives after detailed routing and
the eco stage's repair was not run.
