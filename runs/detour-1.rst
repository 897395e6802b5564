Run detour-1: detoured routes under the worst paths of the routed chip, and their repair
========================================================================================

Run chip-route-11 signed off with setup at -1.515 ns on 223 endpoints, 12
slew and 2 capacitance misses, and 994 pins with edges over 1.25 ns at slow.
This run read where those slow edges come from, on the database that the
repair stage of run chip-route-11 left (``5_4_repair_2``, with that stage's
own extraction, which gives the sign-off's -1.515 ns), and tried repairs of
the causes found. The reading and trial scripts were not committed; the
repairs taken are in ``flow/chip/repair.tcl`` and
``flow/chip/shift_repair.tcl``.

What the slow stages are
------------------------

On the 223 failing endpoints' worst paths, 15 nets have a wire delay over
0.15 ns or an edge over 0.6 ns at a load: 10 are driven by a ``buf_16``,
2 by ``xor2_1``, and one each by ``buf_8``, ``nand3_1`` and ``a21oi_1``.
OpenROAD's ``report_net`` and ``report_wire_length`` on some of them:

========================  ============  ==========  ========  ===============================
Driver                    Pin span      Wire C      Edge at   Routed length
                          (um)          (pF)        load (ns)
========================  ============  ==========  ========  ===============================
``wire10593`` (buf_16),   181           0.690       1.503     392 um after detailed routing;
repeater, 1 load                                              3,918 um after the repair stage
``fanout21528``           926           0.789       1.719     4,305 um
(buf_16), tracker step
result, 8 output banks
``_19475_`` (xor2_1),     176           0.130       1.824     575 um
beam adder
``_19447_`` (xor2_1),     290           0.080       1.164     327 um
beam adder
========================  ============  ==========  ========  ===============================

The repeater's net crosses delay line 0 between two pair strips. After the
first detailed routing it went round the macro through the column's side
channel in 392 um; after the eco stage its global route guides ran 4,399 um
(51 guide boxes) and the detailed route followed them. Counting every signal
net whose guides (the longer side of each guide box, summed) exceed three
times its pin span plus 300 um:

==============================  ================  =======================
Database of run chip-route-11   Detoured nets     Guides beyond pin span
==============================  ================  =======================
after detailed routing          52                107 mm
after the eco stage             135               339 mm
after the repair stage          151               358 mm
==============================  ================  =======================

The eco stage's incremental global route, which took 3,814 nets anew among
the routes already there, sent most of them round the full pair strips. The
two ``xor2_1`` are not detoured: the kit has no stronger XOR, and repair on
the extracted wires does not buffer (EST-0027), so they drive their wire
alone.

Tries on the repaired database
------------------------------

Each try started from the same database, on seven threads; the guide-only
tries on four and three.

=================================================  ===================  =====================================
Try                                                Router               Result
=================================================  ===================  =====================================
none (run chip-route-11's repair stage)            --                   setup -1.515, -98.915 ns
control: one more round of the committed repair    0 violations         setup -1.481, -77.057 ns
stage (212 nets changed)
the 151 detoured nets routed globally alone, the   --                   104 of them taken (names with
router's default congestion iterations, guides                          brackets were not matched); guides
only                                                                    438 mm against 440 mm: the router
                                                                        sends them round again
the same with no congestion iterations, guides     --                   guides 208 mm, the 104 no longer
only                                                                    detoured
all 151, no congestion iterations, routed in       5,171, 3,098, 3,113, guides 115 mm against 440 mm;
detail                                             2,978, 2,933         stopped after five iterations
                                                   violations
only the 13 detoured nets on paths under the       165 violations,      setup -1.506, -83.497 ns; tracker
setup margin, no congestion iterations             0 after iteration 9  worst -1.33 to -0.99 ns; their
                                                                        guides 37.9 mm to 6.4 mm
=================================================  ===================  =====================================

Routing every detoured net on its shortest global route puts 115 mm of wire
into the full pair strips at once, and the detailed router did not settle.
The 13 on failing paths routed clean and took the tracker's worst endpoint
from -1.33 to -0.99 ns; the beam adder's path (-1.506 ns) is not on a
detoured net. A pass that gives a buf_8 to each logic gate or flop driving
an edge over 0.6 ns on a path under the setup margin found 13 gates on the
same database, the two ``xor2_1`` among them.

One round of the repair stage with both passes
----------------------------------------------

The committed repair stage with both passes (the buf_8 for slow gates before
its repair, the rerouting of critical detoured nets after it), run as one
more round on the same database on four threads: 15 gates were given a
buf_8, 148 nets were detoured and 14 of them critical, and their guides went
from 46.9 to 9.0 mm. The detailed router needed 46 minutes to reach 2
violations (1,140 after its first iteration); the round's antenna repair then
stopped on a name that the earlier repair round of this database had already
given a diode (the round ran under that round's label, which a build never
does), so the routed database before the antenna repair was extracted and
timed by hand with the stage's own procedures.

====================================  ======================  ======================  ======================
Figure (the stage's own extraction)   before                  control round           round with both passes
====================================  ======================  ======================  ======================
Setup at slow (wns, tns)              -1.515, -98.915 ns      -1.481, -77.057 ns      -1.163, -50.715 ns
Worst ``core_clk`` endpoint           beam adder              Kalman ``k1[0]``        Kalman ``k1[0]``
                                      ``beam_sample[29]``
Hold at slow, fast                    +0.145, +0.050 ns       +0.144, +0.047 ns       -0.179, -0.088 ns
====================================  ======================  ======================  ======================

Setup gained 0.35 ns and half its total, and the beam adder left the worst
paths. Hold broke: the worst, sequencer into delay line 1's ``A_ADDR[6]``
at slow (-0.179 ns), runs through nets that the round routed again after its
hold repair, and they got faster. So the stage after the repair stage repairs
functional hold on the last round's extraction as well as shift hold.

Taken
-----

- Each round of the repair stage gives such gates a buf_8, then, after its
  legalization and incremental global route, routes again on its shortest
  global route each detoured net that lies on a path under the setup margin
  or holds a pin over a limit.
- A stage after the repair stage repairs functional hold and then shift hold
  on the repair stage's last extraction, routing each mode's buffers. The
  shift pass, run alone on the control's database,
  found 127 endpoints under the 0.05 ns margin (worst -0.039 ns at fast),
  inserted 134 hold buffers, and routed them to 0 violations from 168 with no
  antenna repair, in about ten minutes.

Run chip-route-12 takes both, from its eco stage.
