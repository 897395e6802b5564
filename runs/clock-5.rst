Run clock-5: clock gates cloned beside their far registers, judged at global routing
=====================================================================================

Input: the placed database of run chip-route-12 (``3_place.odb``, the chip of
commit ``fa983cd``). The clock tree, shift hold and global routing stages ran
on it in copies of the working tree on two threads each (cores 11 to 14).
The code is ``clone_far_gates`` in ``flow/chip/clock_procs.tcl``, called by
``flow/chip/cts.tcl`` before the tree is built.

Cause
-----

Run clock-4 found that with the clock groups on, a tail of 71 leaves reached
6.6 ns on the global routes: the tracker's output registers ``read_base``,
which sit beside their delay lines in the column, clocked by their beam's
clock gate in the north band 900 um away. A list of every clock gate's
registers on the same placement showed that this is common: each tracker
entry gate clocks 224 registers spread over up to 1 mm (164 to 172 of them
more than 300 um from it), the eight output gates 67 registers each with 11
to 28 far, and three delay lines' address gates stand 250 to 874 um from all
eight of their registers. The tree under such a gate starts at the gate and
needs far-load chains to reach the registers, so its leaves come late and the
balancing delays the rest of the tree up to them.

Change tried
------------

Each clock gate's registers are split by k-means into the fewest groups (at
most six) whose pins lie within 150 um of their centre. The group nearest the
gate stays on it; every other group whose centre lies more than 250 um from
the gate gets a clone of the gate at that centre, with its clock, enable and
test-enable pins on the gate's nets. On this placement that gave 80 clones
(five for each tracker entry gate, two or three for most output gates, and
some for the beam adder's ports, the broadcast and the Kalman engine's
capture gates). In the third variant a gate whose nearest group also lies
farther than 250 um moves to that group's centre: the delay lines' address
gates 0, 4 and 6 (773, 251 and 395 um) and delay line 2's step-size gate
(270 um).

A clone keeps the logic as it was. To check this before a build, one output
gate of run chip-route-12's final database was cloned with its loads moved
to the clone, and ``signoff run --only equiv`` on that database passed (6 of
6 items; registers' clocks and edges proved equal to the synthesised
netlist).

Results (slow)
--------------

==========================================  ==================  ==================  ==================  ==================  ==================
Figure                                      run chip-route-12   clones, one tree    groups (run         clones and groups   clones, groups,
                                                                                    clock-4)                                gates moved
==========================================  ==================  ==================  ==================  ==================  ==================
Far-load buffers                            533                 269                 (not read)          5                   0
Delay cells: groups, clock gates, leaves    0, 762, 2,240       0, 1,571, 2,117     94, 387, 1,730      39, 173, 745        42, 80, 625
``core_clk`` spine after the tree stage     4.799 to 5.313 ns   4.724 to 5.216 ns   3.885 to 4.404 ns   2.866 to 3.422 ns   2.847 to 3.413 ns
Worst ``core_clk`` setup after the tree     -0.575 ns           -0.397 ns           -0.459 ns           -0.363 ns           -0.324 ns
stage
Setup after the tree stage (wns, tns)       (not read)          -1.543, -36.4 ns    -1.545, -33.3 ns    -0.363, -16.8 ns    -0.324, -15.1 ns
``core_clk`` spine on the global routes     5.654 to 7.259 ns   5.622 to 7.104 ns   4.207 to 6.599 ns   3.202 to 4.823 ns   3.117 to 4.337 ns
Skew on the global routes                   1.605 ns            1.482 ns            2.392 ns            1.621 ns            1.220 ns
Global routing overflow (edges)             67                  23                  51                  0                   0
Setup on the global routes (wns, tns)       -5.777, -538.5 ns   -7.120, -518.4 ns   -6.164, -442.8 ns   -4.506, -356.2 ns   -3.913, -354.1 ns
Hold on the global routes, fast             (not read)          -3.444 ns           -2.410 ns           -1.769 ns           -1.955 ns
==========================================  ==================  ==================  ==================  ==================  ==================

The worst setup after the tree stage in every clone variant is a tracker step
into an output register (``g_output[k].steer_x[14]``); the worst on the global
routes is the lane 0 reset's recovery (``tx_data[*]/RESET_B``) in the first
two columns, and ``u_tap_aligner.middle[19]`` in the last, all before the
repair stages. The worst setup of -1.543 ns after the tree in the second
column is the lane 0 reset's recovery as well.

With the clones alone, the one H-tree still sets the latest leaf (5.18 ns
before balancing, as in run chip-route-12); the clones then stand early and
need more delay cells. With the groups as well, the latest group's leaf is
3.14 ns before balancing. On the global routes of the fourth column the
latest ten leaves (4.14 to 4.82 ns) were the registers of the delay lines'
address gates 0, 2, 4 and 6, each reached over 700 to 900 um of far-load
chain from a gate that the placer had put beside its enable logic; with
those gates moved, the latest leaf on the global routes is 4.34 ns.

Decision
--------

Taken: the clones and the moves (``gate_reach`` 250 um, ``gate_radius`` 150
um, ``gate_groups`` 6 in ``flow/chip/cts.tcl``), with the clock groups on
(``clock_groups`` 8, ``clock_reach`` 400 um in ``flow/chip/settings.tcl``).
The clean build of run chip-route-13 uses them.
