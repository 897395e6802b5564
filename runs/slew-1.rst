Run slew-1: a tighter slew target for the placement stage's repair, judged after the tree
========================================================================================

Read on run chip-route-11's sign-off (netlist and slow extraction, in
OpenSTA with the chip's constraints and ``set_max_transition`` lowered for
the count only, by a script that was not committed), 2,018 pins see more
than 1.0 ns of slew at slow, 994 more than 1.25 ns, 558 more than 1.5 ns and
97 more than 2.0 ns, against the 2.507 ns limit. The beam adder's worst path
(-1.515 ns) is one of them: the register ``port_i[29]`` drives 157 fF, and
two ``xor2_1`` after it drive 88.7 and 138.5 fF with 1.16 and 1.82 ns edges,
3.1 ns of its 6.8 ns.

Try
---

The placement stage's ``repair_design`` given ``-slew_margin 50
-cap_margin 20`` (``flow/chip/place.tcl``, in a clone, not committed), so
that it buffers nets whose estimated slew passes half the limit. The chip
was rebuilt from its scan stage on four threads with the committed flow
otherwise, on run chip-route-12's floorplan and global placement, and
compared with run chip-route-12's own placement and clock-tree stages (the
placement stage repeats exactly at other thread counts: run kalman-2 on
three threads and run chip-route-12 on eleven printed the same figures).

=====================================  ======================  ======================
Figure (slow, the stages' own          run chip-route-12       slew margin 50,
reports)                                                       capacitance margin 20
=====================================  ======================  ======================
Placement repair: slew misses found,   79; 1,088 in 149 nets   297; 1,387 in 281 nets
buffers inserted
Design area after placement            3,012,335 um2           3,020,229 um2
Setup after placement (wns, tns;       -4.053, -72.666 ns      -3.830, -75.454 ns
lane ports in)
Setup after the tree (wns, tns)        -0.575, -73.145 ns      -0.607, -92.339 ns
Worst ``core_clk`` endpoint after      tracker                 tracker
the tree                               ``g_output[4].steer_x`` ``g_output[2].mu[7]``
Design area after the tree             3,147,538 um2           3,154,047 um2
=====================================  ======================  ======================

The margin buffered 300 more nets at placement, and after the tree the
chip was no better (total -92.3 against -73.1 ns). Not taken. The slow edges
of the routed chip come from nets whose routed load the placement estimate
does not see, and the next try is on the routed database, where the repair
stage's ``repair_design`` sees the extracted wires but times each buffer it
adds with none (EST-0027).
