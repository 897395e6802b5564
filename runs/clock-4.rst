Run clock-4: the spine's clock pins in groups fed from the pad, judged at global routing
=======================================================================================

Input: the placed database of run chip-route-12 (``3_place.odb``, the chip of
commit ``fa983cd``). The clock tree, shift hold and global routing stages ran
on it in clones of commit ``08f0c34`` on two to four threads (cores 11 to
14), with the changes below. The code is in ``flow/chip/cts.tcl`` and
``flow/chip/clock_procs.tcl``; the setting ``clock_groups`` turns it on, and
it stays off (0) in the flow.

Cause
-----

A probe session built the tree of ``flow/chip/cts.tcl`` on that placement
and stopped before any leaf balancing, then listed the latest leaves and
walked up from one sink of each to the pad. The latest leaf (5.184 ns), a
read register of delay line 4 at the column's south end, is reached through
30 buffers: the pad's buffer feeds a chain up the column to the tree
builder's root at the middle of the spine's outline (y = 1,274 um), the
H-tree's levels then climb into the north band's east half (y = 1,960 um)
and wander there, and the leaf comes back down the column through four
repeaters. The tree builder roots one H-tree for all 1,382 spine registers,
whose outline spans the column and the north band. Each of its long
segments also gets a ``buf_8`` of the far-load pass a few microns ahead of
the next H-tree buffer (``clock_reach`` of 150 um), about 0.11 ns each.
Only 17 of 1,135 leaves came after 4.5 ns; the balancing then delays
everything else up to them (762 cells ahead of clock gates, 2,240 ahead of
leaves).

Change tried
------------

Every clock pin on the pad's net (registers, clock gates, memories and clock
inverters; 1,451 pins) is split into eight groups by k-means on their places.
Each group gets a branch of ``buf_16`` repeaters every 280 um from the pad to
its centre, and the tree builder builds a tree under each branch's end. The
tree builder also takes the branches' first repeaters as the sinks of a root
tree of its own; once the trees stand, those repeaters move to the pad's
buffer and that root tree's buffers are removed. Before the leaf balancing,
delay cells ahead of each early branch bring the group's latest leaf to the
latest group's. The far-load reach rises to 400 um, so that the branches'
280 um hops and the H-trees' segments get no repeater of their own.

Three probes led to this form: with only the registers grouped and the
branches left on the tree builder's root tree, the root tree's zigzag put the
latest leaf at 6.76 ns; with the branches taken off that tree during the
build, the tree builder left the groups' nets unbuilt (136 to 308 pins on
one net); with the registers grouped and the branches moved after the build,
the clock gates and memories still hung on the old root tree (latest 4.45 ns).

Results (slow)
--------------

==========================================  ==================  ==================  ==================
Figure                                      run chip-route-12   eight groups        eight groups, clock
                                                                                    estimate x 2.16
==========================================  ==================  ==================  ==================
Latest leaf before balancing                5.184 ns            3.894 ns            4.938 ns
Delay cells: groups, clock gates, leaves    0, 762, 2,240       94, 387, 1,730      129, 609, 2,689
``core_clk`` spine after the tree stage     4.799 to 5.313 ns   3.885 to 4.404 ns   5.627 to 6.547 ns
Worst ``core_clk`` setup after the tree     -0.575 ns           -0.459 ns           (not read)
stage
``core_clk`` spine on the global routes     5.654 to 7.259 ns   4.207 to 6.599 ns   5.248 to 7.184 ns
Skew on the global routes                   1.605 ns            2.392 ns            1.936 ns
Global routing overflow (edges)             67                  51                  66
Setup on the global routes (wns, tns;       -5.777, -538.5 ns   -6.164, -442.8 ns   -4.895, -737.2 ns
all groups)
==========================================  ==================  ==================  ==================

The third column also built the tree on the clock nets' routed figure of
run rc-1 (``set_wire_rc -clock -resistance 3.0E-03 -capacitance
3.128E-04``): the tree is then balanced higher and spreads as widely on the
global routes, and that estimate is not taken.

On the global routes 955 of the eight groups' 1,032 leaves lie between 4.25
and 5.25 ns, and a tail of 71 leaves reaches 6.599 ns. A
probe on the global routes walked up from the latest: they are the tracker's
output registers ``g_output[k].read_base``, which the placer put beside
their delay lines in the column, clocked by their beam's clock gate in the
north band 900 um away; each of the three ``buf_8`` repeaters of that
far-load chain takes 0.34 to 0.44 ns on the global routes against 0.12 to
0.16 ns on the placement estimate. The eco stage balances the leaves on the
extracted wires up to the latest, so that tail would lift the routed
insertion past the 6.0 ns limit, as in run chip-route-12 (leaves to 6.322
ns).

Decision
--------

Not taken into the flow yet: ``clock_groups`` is 0 and ``clock_reach`` stays
150 um, and a probe with the code in place and the groups off gave the same
tree as run chip-route-12 (533 far-load buffers, latest leaf 5.184 ns). The
groups lower the tree's insertion by 0.9 ns, its balancing cells by a
quarter, and the global routing overflow; what stands between them and a
build is the tail of the tracker's gated output registers. A clone of each
beam's output clock gate placed beside its far registers would remove the
far-load chain; it was not tried.
