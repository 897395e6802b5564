Run chip-route-10: a clean build with the clock-gate chains shortened
=====================================================================

Build: ``make signoff`` in a fresh clone of commit ``4508b29`` with an empty
chip build folder (the slice's build and sign-off copied from run
chip-route-9's build), on eight threads (cores 4 to 11). The slice's sign-off
ran again and passed; its new extraction changed the slice's timing models'
stamps, so the chip ran from synthesis. The clock tree stage ran with the
leaf balancing of ``4508b29``: chains named as delay cells, and the chains
ahead of late clock gates shortened (run clock-1). The eco stage ran with
``clock_procs.tcl``, ``eco.tcl`` and ``repair.tcl`` of commit ``d5aa776``
(stronger leaf drivers, buffered slice and pad outputs, run repair-3; delay
cells taken off without merging routed nets, below), and the route fix with
``route_fix.tcl`` of commit ``78d5c49`` (run route-fix-1).

Stage times: synthesis 20 s, placement 242 s, clock tree 870 s, global
routing 497 s (2 overflowed edges, 26 in run chip-route-9), detailed routing
3,374 s (one antenna round of 187 diodes; no violation left).

================================  ===================  ===================
Clock tree, ``core_clk`` at slow   run chip-route-9     this run
(as the flow times it)
================================  ===================  ===================
After the clock tree stage        not recorded here    spine 4.829 to 5.288
(placement parasitics)                                 ns, skew 0.459 ns
After detailed routing            not recorded here    spine 5.210 to 6.562
(extracted)                                            ns, skew 1.352 ns
================================  ===================  ===================

The eco stage stopped
---------------------

The eco stage stopped at its leaf balancing:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 28 GRT-0703

A session on the routed database that took the balancing's delay cells off
one at a time stopped at the first cell ahead of a clock gate
(``gate_delay_10_0``, its output net with two loads). ``remove_buffers``
merges a cell's two nets with their wires; with the incremental global
router started, the merged wire reaches no pin of the removed net. Run
chip-route-9's balancing took no cell off, since its chains were not
recognized as delay cells (run clock-1), so it never met this.

Fix (commit ``d5aa776``): ``remove_delay_cells`` moves a cell's loads to its
input net and deletes the cell and its output net; the repair window's end
destroys the changed net's wire and routes it again. On this build's routed
database the balancing then took off 26 cells (22 ahead of 7 clock gates),
added 1,548, brought the leaves to 5.474 to 6.034 ns, and the repair window
closed without error:

::

    chip: eco_leaf, 26 delay cells removed (22 ahead of 7 clock gates) and 1548 added for the band 5.584 to 6.034 ns, leaves now 5.474 to 6.034 ns
    chip: eco, 1 sizes added to leaf drivers for clock pin slews over 0.200 ns; worst clock pin slew 0.201 ns before, 0.166 ns after

(The first repair stage of run chip-route-9 added 8,106 cells.)

The build was carried on by hand from the eco stage with the stage commands
of ``flow/chip/chip.mk`` (``make`` would have run the clock tree stage again,
since its stamp holds ``clock_procs.tcl``), on ten threads (cores 2 to 11).

After the eco stage
-------------------

The eco stage took 3,587 s (three antenna rounds of 57, 11 and 2 diodes).
Its database (``5_3_eco``) was judged by ``signoff run signoff/chip.toml
--only slack,electrical,clocks,parasitics`` in a folder of its own, and the
own checks ``make clock-trees capture-skew`` ran on that sign-off's netlist
and extraction:

================================  ======================  ======================
Figure (slow unless noted)        run chip-route-9,       this run, after the
                                  final                   eco stage
================================  ======================  ======================
``core_clk`` insertion, skew      7.266, 1.431 ns         5.749, 0.595 ns (pass)
(own check)                       (fail)
``core_clk`` skew, typ and fast   1.056, 0.833 ns         0.339, 0.263 ns
Clock pin slew at typical         183.02 ps, 15 pins      112.46 ps, 0 pins
                                  over (fail)             over (pass)
Setup, func                       -3.436 ns, 579 eps      -3.227 ns, 275 eps
                                                          (-148.2 ns in all)
Worst setup path                  tracker head into       beam adder
                                  its outputs             ``port_i[28]`` into
                                                          ``beam_sample[29]``
Hold, func (slow/typ/fast)        -0.128/-0.075/-0.033    passes at every corner
                                  ns
Hold, shift                       -0.720 ns at slow, 67   -0.007 ns at typical,
                                  eps                     -0.032 ns at fast,
                                                          3 eps; passes at slow
Slew, capacitance pins over       9, 4 (final)            236, 66 (before the
                                                          second repair stage)
Capture skew, lanes 0 to 3        1.202, 1.154, 1.170,    1.207, 1.123, 1.170,
                                  1.113 ns                1.072 ns
================================  ======================  ======================

The clock tree now passes the own check at every corner, and the clocks
sign-off check passes. The slew and capacitance misses are the eco stage's
own repairs, timed without their wires; the second repair stage reads their
extraction. Capture skew on lane 0 misses by 7 ps.

After the first round of the second repair stage
------------------------------------------------

Round 1 (``5_4_repair_1``) was judged the same way:

::

    chip: repair_1, 2 sizes added to leaf drivers for clock pin slews over 0.200 ns; worst clock pin slew 0.580 ns before, 0.194 ns after
    chip: repair_1, 17 buffers over a limit made buf_16, 64 gates given a buf_8, 15 slice or pad outputs given a buf_16, 58 memory inputs given a repeater

================================  ======================  ======================
Figure (slow unless noted)        after the eco stage     after round 1
================================  ======================  ======================
Setup, func                       -3.227 ns, 275 eps      -2.181 ns, 193 eps
                                                          (-82.7 ns in all)
Worst setup path                  beam adder              tracker
                                  ``port_i[28]``          ``g_head[0].value[1]``
                                                          into ``g_output[0]
                                                          .read_base[5]``
Hold, func                        passes                  -0.054 ns at fast, 1
                                                          endpoint (delay line
                                                          6's ``A_ADDR[3]``)
Hold, shift (slow/typ/fast)       passes/-0.007/-0.032    -0.003/-0.028/-0.054
                                  ns                      ns
Slew, capacitance pins over       236, 66                 16, 4
Clock pin slew at typical         112.46 ps (pass)        112.46 ps (pass)
``core_clk`` insertion, skew      5.749, 0.595 ns         5.766, 0.601 ns
(own check)
Capture skew, lanes 0 to 3        1.207, 1.123, 1.170,    1.209, 1.154, 1.169,
                                  1.072 ns                1.118 ns
================================  ======================  ======================

The remaining slew misses are the tracker's output registers' inputs
(``g_output[3].read_base[5]/D`` at 2.974 ns against 2.507 ns); the
capacitance misses are two repair buffers (``fanout22398`` and
``wire22406``, 780.8 and 774.1 fF against 600 fF).

After the second round
----------------------

The repair stage took 2,558 s for its two rounds. Round 2's database
(``5_4_repair_2``, the stage's output) was judged the same way:

================================  ======================  ======================
Figure (slow unless noted)        after round 1           after round 2
================================  ======================  ======================
Setup, func                       -2.181 ns, 193 eps      -1.462 ns, 220 eps
                                                          (-84.5 ns in all)
Worst setup path                  tracker head into its   Kalman filter
                                  outputs                 ``y_select[7]`` into
                                                          ``k1[0]``
Hold, func                        -0.054 ns at fast       passes at every corner
Hold, shift (typ/fast)            -0.028/-0.054 ns        -0.024/-0.041 ns
Slew, capacitance pins over       16, 4                   8, 2
================================  ======================  ======================

The slew misses are within 70 ps of 2.507 ns (``_30457_/A`` at 2.575 ns),
and the capacitance misses a delay line's ``A_DOUT[2]`` at 67.48 fF against
64 fF and a read register at 301.4 fF against 300 fF.

The route fix found no router violation and no unrouted net (2 s).
