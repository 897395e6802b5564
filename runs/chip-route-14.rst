Run chip-route-14: a clean build of the mended lane monitor and tracker store reset
==================================================================================

Build: ``make signoff SLICE_CPUS=0-10 CHIP_CPUS=0-10 SIGNOFF_JOBS=11
CHECKS_CPUS=0-10 SIM_CPU=10 SIGNOFF_FLAGS="-j 11 --record"`` in a clean
checkout of commit ``533d3b2`` with an empty build folder, on eleven threads
(cores 0 to 10). The checkout was brought forward to ``a713e60`` during the
chip's detailed routing. The commits between change only the testbench, the
reference model, its vectors and documents, which no flow stage reads, so
every stage ran on the inputs of ``533d3b2``.

A first build of commit ``4908055``, with the stall limit of 27, was stopped
in the chip's detailed routing once the limit was found to miss a lane
restart that merges a cut-short sample with the next (commit ``533d3b2``).
Its figures decide nothing and are not given.

Slice
-----

The slice's stages took 14.5 minutes (detailed routing 612 s) and its six
timing views 10 minutes, one corner and mode a session. Its sign-off, run
again on the same layout with the testbench of ``a713e60`` (cores 11 to 14,
``-j 4``), says::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ======================  ======================
Figure (sign-off)                 run chip-route-13       this run
================================  ======================  ======================
Setup, func (slow)                +0.020 ns               +0.046 ns
Hold, func (slow, fast)           +0.124, +0.013 ns       +0.138, +0.019 ns
Setup, hold, shift (slow, fast)   +0.702, +0.045 ns       +0.737, +0.060 ns
Cells placed (logic)              14,070 (11,317)         14,047 (11,326)
Final utilization                 60.4%                   60.6%
IR drop                           0.096%                  0.124%
DRC                               0 markers               0 markers
================================  ======================  ======================

The slice's testbench runs on the RTL and its netlists include ``lane_stops``
and ``lane_restarts``.

Chip stage times
----------------

========================  ==============  ========================
Stage                     this run (s)    run chip-route-13 (s)
========================  ==============  ========================
synthesis                 36              33
placement                 440             361
clock tree                267             682
global routing            178             790
========================  ==============  ========================

Figures by stage
----------------

The stages' own reports (slow, ``core_clk`` unless noted). These sessions
load the slow and fast corners together, so the output lane ports' figures
mix the corners' latencies and are left out.

==================================  ======================  ======================
Figure                              run chip-route-13       this run
==================================  ======================  ======================
After the tree, ``core_clk``        -0.324 ns (tracker      -1.422 ns (tracker
worst endpoint                      ``g_output[7]``)        ``g_output[0]
                                                            .read_base[3]``)
Tree insertion, skew                3.413 ns, 0.566 ns      3.505 ns, 0.536 ns
Global routing overflow             none                    none
Global routes, ``core_clk`` worst   -3.913 ns               -2.681 ns (delay line
                                                            4's address gate)
Insertion on the global routes      4.337 ns                4.190 ns
==================================  ======================  ======================

Detailed routing and after
--------------------------

The detailed routing stage took 3,886 s. Its router ended at iteration 64
with two violations, which is why every stage's detailed route now stops at
iteration 40 (the routing repair stage routes the last violations' nets
again).

The run ended in the eco stage, when its machine was shut down. Its build
folder did not survive, so no chip figure after global routing comes from it,
and nothing of it was signed off but the slice. Run chip-route-15 builds the
same RTL again from a clean checkout.
