# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-9/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The design is **not signed off**. Release 1.0 is recorded below from the best
routed chip of its build, with its open items.

The latest chip (run chip-route-9) is a clean build of the current RTL and of
the flow at commit `a81c648` (its second repair stage at `4b64775`), with the
slice of the same build, which says SIGNOFF PASS in both modes. It went to GDS
and the full sign-off, the own checks and the simulations. Its sign-off says
SIGNOFF FAIL: 25 checks pass, routing, DRC and clocks fail, and slack and
electrical are open. The figures below come from run chip-route-9 unless a
row names another run.

Closed:

- Setup at slow is halved against run chip-route-7 (-3.436 ns, -6.917 ns
  before), and setup passes at typical (+0.793 ns). The tracker's `run` starts
  no failing path (run tracker-1 changed the step).
- 9 slew and 4 capacitance pins over at slow (194 and 51 before): the repair
  stage now works on the extraction of the first repair's routes and mends
  weak drivers and memory pins.
- Setup and hold across the slice boundary pass in flat timing (+0.216 ns;
  +0.132 and +0.109 ns).
- LVS, antennas, parasitics, grid, macros, power (249.6 mW at typical), IR
  drop (VSS 1.953%, VDD 0.878% of the 2% chip share), gate simulation,
  equivalence, the RTL and mutant checks, crossings and every constraint check
  pass on the chip. Output setup and hold, recovery and removal, shift-mode
  setup and port skew, `rx_clk` insertion and skew, output lane skew, latency,
  scan shift through all 12 chains and the four-state reset pass.
- The slice's timing views time every output at its pin on the extracted
  wire, and `make handoff` passes every check, its boundary comparison
  included (run views-3, on the release build).
- Carried over from earlier runs: the `spi_cs_n` bound of 47.2338 ns, the scan
  feed-through in each slice, the slice's 35% metal fill, the reset test
  matrix, and every own check seen to fail on a bad input (run
  checks-fail-1).

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- Chip setup -3.436 ns at slow (579 endpoints), from the tracker's head
  registers into its output registers. The head registers are launched late
  behind their clock gates, the path runs through weak gates on long wires,
  and a hold buffer (1.225 ns) sits on it.
- `core_clk` insertion 7.266 ns and skew 1.431 ns at slow (5.723 and 0.542 ns
  in run chip-route-7): the first repair stage's leaf balancing padded every
  leaf up to the tracker's late gated leaves with 8,106 delay cells. The
  balancing now shortens the chains ahead of late clock gates (run clock-1:
  6.082 ns on the same routed database).
- Capture skew on lane 0 is 1.202 ns against 1.2 ns (1.143 ns in run
  chip-route-7); it moves with the routing of the lane nets from the pads.
- Hold -0.128 ns at slow and -0.033 ns at fast, from the Farrow result into
  the second output lane's transport register, whose clock comes through 13
  delay cells; shift-mode hold -0.720 ns at slow into the same register.
- Clock pin slew 183 ps at typical against 150 ps (15 pins): the last buf_2
  of a delay chain drives a leaf's sinks. The flow now makes such drivers
  stronger while a leaf's clock pins see more than 0.200 ns at slow; a third
  repair round with it on this run's database passed the clocks check
  (145.25 ps, run repair-3).
- One TopMetal1 spacing marker (TM1.b, and the router check's three) between
  two nets that the route fix rerouted beside delay line 7: they kept their
  old guides. The route fix now makes such nets anew with guides below
  TopMetal1, and on the same database the routing check then passes (run
  route-fix-1; DRC not yet run on it).
- The remaining slew and capacitance pins are a slice output, the `rst_n`
  pad, a repair buffer on four delay lines' `A_DIN[0]`, and two read
  registers at 302 and 309.5 fF against 300 fF. The repair stage now buffers
  slice and pad outputs (2 slew and 1 capacitance pins over after the third
  round of run repair-3).
- The chip's shift-mode sign-off reads the slice's func views, since the
  configuration gives a macro one Liberty file for each corner in every mode
  (row `shift_views`, a tool limit). The hand-off's comparison of the shift
  views against flat timing stands in for it.

Run chip-route-10, a clean build with those changes (its machine was
replaced before its GDS and full sign-off, and its databases went with it),
was judged
after its eco stage by a partial sign-off (slack, electrical, clocks and
parasitics) and the own clock-tree and capture-skew checks: `core_clk`
insertion 5.749 ns and skew 0.595 ns at slow (pass), clock pin slew 112.46 ps
at typical (pass), functional hold passes at every corner, shift hold
-0.032 ns at fast, setup -3.227 ns (275 endpoints), capture skew on lane 0
1.207 ns; the slew and capacitance misses of its eco stage (236 and 66 pins)
are left for the second repair stage. After that stage's first round:
setup -2.181 ns (193 endpoints), functional hold -0.054 ns at fast on one
endpoint, shift hold -0.054 ns at fast, 16 slew and 4 capacitance pins over,
`core_clk` insertion 5.766 ns and skew 0.601 ns at slow, capture skew on lane
0 1.209 ns. After the second round: setup -1.462 ns (220 endpoints),
functional hold passing at every corner, shift hold -0.041 ns at fast, 8 slew
and 2 capacitance pins over.

The changes made after run chip-route-9's build (the clock-gate chain
shortening, the stronger leaf drivers, the buffering of slice and pad
outputs, delay cells taken off without merging routed nets, the route fix's
nets made anew) have not yet gone through a full build with its sign-off.

Run chip-route-11 is a clean build of commit `e25a6c3` on the new machine.
Its slice says SIGNOFF PASS (29 checks) and reproduces its committed
figures; its chip repeats run chip-route-10's figures exactly up to
detailed routing and its eco stage's leaf balancing, but each stage takes
1.3 to 1.8 times as long here, and the build had not passed its second
repair stage when its results were recorded, so the chip has no new
sign-off. Run kalman-1 read the worst setup paths on its routed database:
a launch clock made late by the Kalman filter's predict-gate delay chain,
and a carry chain placed along the filter's 785 um wide memory.

## Release

Release 1.0 is the build of commit `8f90939` (repository files as of commit
`b3eb7a1`, which changes only the pending list): one `make signoff` from a
clean checkout with an empty build folder, started at commit `a01b2b7` and
carried to `8f90939` through the flow fixes that run chip-route-6 lists, each
stage redone where the content of its inputs changed. **It is not signed off.**
`signoff run --release` gives SIGNOFF PASS for the slice and SIGNOFF FAIL for
the chip (27 checks pass; slack, clocks, electrical and record fail), whose
misses run chip-route-6 lists. `make handoff` builds the hand-off folder from
this build and fails only its boundary comparison of the slice views. With the
slice views timed at their output pins (run views-3), every check of
`make handoff` on this build passes. The table below gives the latest runs'
figures, each with its run; release 1.0's chip figures are those of run
chip-route-6.

## RTL freeze

The RTL was frozen at commit `c736e19`. Since then three changes were made for
reasons that reports gave: `psum_beam` was removed from the slice, the
slice passes its lane's bit 2 to the spine's scan chain (commit `3e9a162`),
and the tracker's `run` selects the stepped or held outcome after the adders
instead of masking the rate ahead of them (same function, proven; run repair-1
found `run` at the head of 375 of 394 setup misses). After freeze an
RTL change needs a reason from a report, a review finding or a failing test.
The die outline frozen with it is 2771 x 2771 um, with a 2041.92 x 2044.98 um
core (run chip-route-2).

## Targets and results

Figures come from the runs named: the slice's of run slice-route-6 on commit
`a01b2b7`, built by one `make signoff` from a clean checkout, and the chip's of
run chip-route-9 (a clean build of commit `a81c648`, its second repair stage
at `4b64775`), with its own checks and simulations. Rows that name runs
chip-route-6 or checks-4 are from release 1.0's build (commit `8f90939`).
Timing is at the slow corner (1.08 V, 125 C) for setup and at slow and fast
for hold, with 5% OCV and extracted parasitics unless the row says otherwise.
Sign-off limits are in `signoff/*.limits.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per beam | at least 7.68 MSPS | 7.68 MSPS | testbench workload (`make bench`) |
| Output throughput, all beams | at least 30.72 MSPS | 61.44 MSPS | testbench workload |
| Latency, alignment read to last output word | at most 60 cycles | 44 cycles | testbench workload |
| Testbench runs | all pass | 9 of 9 | `make bench`, chip and slice |
| Mutants caught, chip (all, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants` |
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (26, 17 with the chip testbench alone) | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice sign-off | SIGNOFF PASS | PASS, both modes | runs/slice-route-6 |
| Slice setup, hold (slow, fast) | 0 | +0.020 ns, +0.124 / +0.013 ns | runs/slice-route-6, sign-off |
| Slice shift setup, hold | 0 | +15.402 ns, +0.045 ns | runs/slice-route-6, sign-off |
| Slice DRC, LVS, antennas | clean | 0 markers, clean, clean | runs/slice-route-6, sign-off |
| Slice metal density, Metal1 to Metal5 | chip windows over the slice pass | 35.6, 36.1, 36.6, 37.3, 35.6% | runs/slice-route-5 |
| Slice IR drop | at most 1.0% (slice share) | 0.096% | runs/slice-route-6, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.4% | runs/slice-place-1, runs/slice-route-3 |
| Slice cells | plan 16,000, at most 32,000 | 14,040 placed (11,344 logic) | runs/slice-route-3 |
| Chip sign-off | SIGNOFF PASS | FAIL: 25 checks pass; routing, DRC, clocks fail; slack, electrical open | runs/chip-route-9 |
| Chip setup, `core_clk` | 0 | -3.436 ns (579 endpoints); +0.793 ns at typical | runs/chip-route-9, sign-off |
| Chip hold (slow, fast; shift) | 0 | -0.128 / -0.033 ns; -0.720 ns | runs/chip-route-9, sign-off |
| Chip slew, capacitance | no pin over | 9, 4 pins over at slow | runs/chip-route-9, sign-off |
| Chip output setup, hold | 0 | +1.579 ns (spi_miso), +3.201 ns | runs/chip-route-9, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 0.198 ns | runs/chip-route-9, sign-off |
| Chip global-route overflow | 0 | 26 edges (Metal3 12, Metal5 10) | runs/chip-route-9 |
| Chip routing, antennas | no violation | 3 TopMetal1 spacing markers at one place, 0 | runs/chip-route-9, sign-off |
| Chip DRC, LVS | clean | 1 marker (TM1.b), clean (the slice's inside passed by its own sign-off) | runs/chip-route-9, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.953% (VSS), 0.878% (VDD); 249.6 mW at typical | runs/chip-route-9, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-9 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | +0.216 ns (inside the spine -3.436 ns) | runs/chip-route-9, own checks |
| Slice views against flat timing | within 50 ps | within 36 ps (setup), 49 ps (hold), both modes | runs/views-3 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/chip-route-9, own checks |
| Capture skew per lane | at most 1.2 ns | 1.202, 1.154, 1.170, 1.113 ns (lanes 0 to 3) | runs/chip-route-9, own checks |
| Output lane skew | at most 1.0 ns | 0.514, 0.590 ns (lanes 0, 1) | runs/chip-route-9, own checks |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 7.266 ns, 1.431 ns (slow); 1.056 ns (typical), 0.833 ns (fast) | runs/chip-route-9, own checks |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.746 ns, 0.131 ns (worst lane, slow) | runs/chip-route-9, own checks |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/chip-route-9, simulation |
| Four-state reset | no unknown control output | pass | runs/chip-route-9, simulation |

## Required tools

The checks need the tools installed on the project's machines: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs a level off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Every output goes to `build/`.

## Test command

    make test

This regenerates the vectors and compares them with the committed ones, proves
the RTL changes made after the freeze equal to the frozen RTL, runs the
testbench, mutants and coverage through `signoff` at both levels, builds the
slice and the chip through placement with their floorplan and scan checks, and
runs `signoff --early` on both placed levels. CI runs it at every landing.

    make signoff

This rebuilds both levels from a clean checkout to GDS, runs `signoff run` on
the slice and then the chip, and then the project's own checks (`make checks`:
flat timing, clock trees, capture skew, output lane skew, slice utilization,
latency), the routed slice's floorplan and scan check (`make
slice-final-check`) and simulations (`make sim`: scan shift, four-state reset).
It takes more than five hours (run chip-route-9: the chip's detailed routing
59 minutes, its first repair stage 98, the first round of its second repair
stage 71) and runs outside CI.

`make handoff` collects the views of the sign-off databases (chip GDS,
netlists and SPEF; slice LEF, GDS, netlist and Liberty models of both modes;
constraints; a manifest) under `build/handoff` and reads each one back.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
