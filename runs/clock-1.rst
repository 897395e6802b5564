Run clock-1: leaf balancing with the chains ahead of clock gates
================================================================

Input: the routed chip of the clean build of commit ``a81c648`` (run
chip-route-9) before its first repair stage, ``5_2_route.odb`` with the
extraction that ``extract_corners`` wrote for it, slow and fast loaded. The
same balancing procedure as the first repair stage (``rebalance_leaves
extracted``) ran once as committed and once with the change below, each
followed by ``report_clock_trees``. Nothing was routed after the balancing:
the nets it changed are timed without their wire.

Before balancing, the latest leaves were the tracker's output registers
behind their clock gates (``g_output[b].u_gate``), up to 6.597 ns at slow,
against 6.08 ns for the latest leaf with no delay cells of the flow ahead of
it. The clock tree stage had put five to seven delay cells ahead of each of
these gates to balance the gated branches on estimated wires; routed, the
branches' far-sink repeaters made them the latest. The balancing treated a
leaf with no chain of its own as free, so it took 6.597 ns as its ceiling and
padded every other leaf up to the band below it.

=================================  ======================  ======================
Figure (slow)                      as committed            gate chains shortened
=================================  ======================  ======================
Ceiling of the band                6.597 ns                6.082 ns
Delay cells removed                0                       29 (24 ahead of
                                                           6 clock gates)
Delay cells added                  8,106                   1,706
``core_clk`` insertion             6.593 ns                6.082 ns
=================================  ======================  ======================

The first column is what the build's own first repair stage reported
(``chip: eco_leaf, 0 delay cells removed and 8106 added for the band 6.147 to
6.597 ns``); the second is this run.

Change (``flow/chip/clock_procs.tcl``): a leaf behind a clock gate whose
chain the flow built is no longer free; a gate's chain loses what its latest
leaf is over the ceiling, and the leaves behind it are counted that much
earlier before the early leaves are padded. It takes effect in the clock
tree stage and the first repair stage of the next build.

Left open: 6.082 ns is still over the 6.0 ns limit. The latest free leaves
are the far-sink branches of delay line 2's address gate and the beam
adder's port gates (6.0 to 6.08 ns), and the slices' clock pins reach their
registers at 6.0 ns. Clock nets route to about twice their estimate (see the
chip's wire settings), so the tree is built short and balanced after
routing; shortening those late branches is the next step.

The incremental global router could not be started on this database in the
test session (GRT-0703, no routing segment at a pin position), although the
build's own first repair stage started it on the same file; the test
therefore ran without it.

Where the clock nets ran
------------------------

The wires of the same database, read per layer (``openroad -python`` over
each net's wire paths): the 5,402 clock nets run 344,155 um against 277,178
um of half-perimeter (1.24 times), but 85.9% of that length is on Metal2 and
Metal3, whose resistance per um is 2.3 to 4 times that of Metal4 and Metal5.

==========  ===========  ============
Layer       clock nets   signal nets
==========  ===========  ============
Metal2      39.1%        30.9%
Metal3      46.8%        40.4%
Metal4      9.1%         17.7%
Metal5      5.0%         10.2%
TopMetal1   0.0%         0.9%
==========  ===========  ============

The longest detour is a slice clock net, ``slice_clock_net_1``: 3,049 um
routed for 496 um of half-perimeter. The flow sets no routing layers for
clock nets, so the router gives them the same lower layers as signals. Giving
the clock nets Metal4 and Metal5, with an estimate on those layers' figures,
is the next change to try for the tree's insertion; it changes the clock tree
stage, so it needs a new build.
