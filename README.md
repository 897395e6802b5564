# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Placed chip](runs/chip-place-1/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. It stands at the trial netlist: full-size RTL
at `NUM_BEAMS` = 8, the reference model and its vectors, the chip testbench
with mutants and coverage, constraints for both modes and levels, and the flow
of both levels through placement at 138.24 MHz. Clock trees, routing, GDS,
the slice's final views and every sign-off check after placement are open.
The open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs named, on commit `cb79270` (RTL unchanged since
`d351767`). Placed timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 3%
setup uncertainty and ideal clocks, so it is an estimate until the clock trees
and routing exist. Sign-off limits are in `signoff/*.limits.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per beam | at least 7.68 MSPS | 7.68 MSPS | testbench workload (`make bench`) |
| Output throughput, all beams | at least 30.72 MSPS | 61.44 MSPS | testbench workload |
| Latency, alignment read to last output word | at most 60 cycles | 44 cycles | testbench workload |
| Testbench runs | all pass | 8 of 8 | `make bench`, chip and slice |
| Mutants caught, chip (all, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants` |
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice setup slack, placed | about -0.36 ns (trial), 0 at sign-off | +0.07 ns | runs/slice-place-1 |
| Chip `core_clk` setup slack, placed | about -0.36 ns (trial), 0 at sign-off | -0.051 ns | runs/chip-place-2 |
| Chip `spi_cs_n` crossing, placed | 0 | -34.054 ns (open) | runs/chip-place-2 |
| Chip `tx_data` outputs, placed | 0 | -4.547 ns (open, forwarded clock ideal) | runs/chip-place-2 |
| Hold, slow and fast | 0 | not run (no clock tree) | |
| Slice starting utilization | 56% | 55.9% | runs/slice-place-1 |
| Slice cells | plan 16,000, at most 32,000 | 12,283 with scan | runs/slice-place-1 |
| Spine cells | plan 14,000, at most 28,000 | 20,798 | runs/chip-place-1 |
| Slice outline, die | | 712.80 x 695.52 um, 2650 x 2650 um | runs/slice-place-1, runs/chip-place-1 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Capture skew per lane | at most 1.2 ns | not measured | |
| Output lane skew | at most 1.0 ns | not measured | |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | not measured | |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | not measured | |
| Static IR drop per rail | at most 3% (2.0% chip, 1.0% slice) | not measured | |
| Early sign-off, slice and chip | SIGNOFF PARTIAL, no failure | PARTIAL, no failure | `make early` |

Open: clock trees, hold, routing, GDS with pad ring and seal ring, the slice's
routed views, every full `signoff run`, and the project's own scripts for
capture skew, lane skew, clock insertion, flat timing, scan shift and the
four-state reset simulation. The chip mutants sit exactly at the bar of 26 of
30. Of the four survivors, three change no output, and the fourth (the reset
synchronizer's `test_mode` bypass in a lane domain) cannot be reached from the
pins without behaviour that the specification does not fix.

## Required tools

The checks need the tools installed on the project's machines: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs a level off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, ImageMagick, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Every output goes to `build/`.

## Test command

    make test

This regenerates the vectors and compares them with the committed ones, runs the
testbench, mutants and coverage through `signoff` at both levels, builds the
slice and the chip through placement with their floorplan checks, and runs
`signoff --early` on both placed levels. CI runs it at every landing.

Other targets: `make slice-place`, `make slice-views`, `make chip-place`,
`make vectors`, and `make help`.
