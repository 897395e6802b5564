# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-3/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The design is **not signed off**. The chip on the current RTL and flow has been
judged only up to global routing this session; every sign-off figure of the
chip below comes from run chip-route-3 (commit `fb9d7ef`), which was built on
the RTL and slice before the changes listed here.

Closed:

- The bound of `spi_cs_n` into the core's chip-select synchronizer counts its
  40 ns SPI input delay and then one core period (47.2338 ns), as the limits now
  give it, so the crossing no longer misses.
- The slice's `psum_beam` output is removed. The spine knows each beam's slot
  from its own sequencer and never read it, so its flops served no function at
  the chip and its mutants could not be seen.
- The spine's scan chains now take their inputs through the slices (a
  `scan_through` port at each slice's spine-facing edge), so each lane pad
  drives only its slice. The plan and the pad order say so, and an independent
  review of the changed plan is in the design review (findings 13 to 15).
- The slice's metal fill now reaches 35% in every tile on Metal1 to Metal5, for
  the chip's density windows over the slices (commit `6f5286d`).
- The slice says **SIGNOFF PASS** in both modes (run slice-route-5): setup
  +0.031 ns at slow, hold +0.016 ns at fast, DRC and LVS clean, gate
  simulation 16 of 16.
- The testbench's power-up applies the SPI side's clear from any start state,
  so the slice's gate simulation passes (16 of 16) and its `tool:` row is gone.
- The reset test matrix is complete (tests/cases/README.rst), every request
  collision has its outcome and check in doc/interface.rst, and the mutants no
  test can see are written up with their arguments.
- Every own check is seen to fail on a bad input (`make negative`, run
  checks-fail-1), and doc/measurements.rst is generated from the sign-off data
  (`make measurements`).
- The chip's wire estimate is set from the extraction of the routed chip (run
  rc-1), repair limits wire length to 1,000 um, and the repair stage on the
  routed and extracted wires, with its clock leaf balancing and diode-based
  antenna repair, is part of `make chip-final`. The chip's clock tree after the
  tree stage has 0.606 ns of skew and 5.581 ns of insertion (run chip-grt-5).
- The chip floorplan check holds the pad ring unbroken from corner to corner; it
  finds no gap on the current ring.
- The slice's timing views of run slice-route-5 keep the `scan_through` arc in
  both modes and agree with flat timing within 45 ps (func) and 28 ps (shift)
  at every slice pin and corner, on the chip of run chip-route-3, and the
  chip's early sign-off passes with them (run views-2).

Open:

- No routed chip on the current RTL. At global route the 500 um repair limit
  overflowed 7,660 edges (run chip-grt-4) and the 1,000 um limit 383 (run
  chip-grt-5), in the column's centre. The global-route timing estimate there
  (-13.9 ns, a 7.8 ns clock) has not been compared with an extraction yet.
- Chip timing (run chip-route-3): setup -1.775 ns, hold -0.543 ns at slow, 267
  slew and 101 capacitance misses, on long column nets; 2 antenna nets.
- Chip density and LVS of the slice's inside wait for a chip built on the
  slice with the new fill; the levels check waits for a chip sign-off on the
  signed-off slice.
- Own checks on run chip-route-3: `core_clk` skew 1.154 ns, capture skew on
  lanes 0 and 2, flat setup -1.454 ns from a slice status output whose
  `sg13g2_buf_1` drives 0.6 pF of chip wire (-1.386 ns flat and -1.388 ns on
  the views with the slice of run slice-route-5, run views-2).
- `make handoff` reads back every slice view; the chip's read-back waits for a
  chip routed on the current RTL (run views-2). The chip's shift-mode sign-off
  reads the slice's func views, since the configuration gives a macro one
  Liberty file for each corner in every mode.
- Shift-mode port skew 1.216 ns against 1.2 ns at slow, set by the SPI side's
  registers, after the registers clocked early on purpose were listed as
  offsets.

Every open item stands in `signoff/pending` with its figure, cause and the
attempts made on it.

## RTL freeze

The RTL was frozen at commit `c736e19`. Since then two changes were made for
reasons that reports gave: `psum_beam` was removed from the slice, and the
slice passes its lane's bit 2 to the spine's scan chain (commit `3e9a162`). After freeze an
RTL change needs a reason from a report, a review finding or a failing test.
The die outline frozen with it is 2771 x 2771 um, with a 2041.92 x 2044.98 um
core (run chip-route-2).

## Targets and results

Figures come from the runs named: the slice's of run slice-route-5 on commit `9de602f`, the chip's on commit `fb9d7ef` (RTL of `c736e19`, slice of run slice-route-4). Timing is at the
slow corner (1.08 V, 125 C) for setup and at slow and fast for hold, with 5%
OCV and extracted parasitics unless the row says otherwise. Sign-off limits are
in `signoff/*.limits.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per beam | at least 7.68 MSPS | 7.68 MSPS | testbench workload (`make bench`) |
| Output throughput, all beams | at least 30.72 MSPS | 61.44 MSPS | testbench workload |
| Latency, alignment read to last output word | at most 60 cycles | 44 cycles | testbench workload |
| Testbench runs | all pass | 9 of 9 | `make bench`, chip and slice |
| Mutants caught, chip (all, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants` |
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (26, 17 with the chip testbench alone) | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice sign-off | SIGNOFF PASS | PASS, both modes | runs/slice-route-5 |
| Slice setup, hold (slow, fast) | 0 | +0.031 ns, +0.134 / +0.016 ns | runs/slice-route-5, sign-off |
| Slice shift setup, hold | 0 | +0.611 ns (at scan_through), +0.047 ns | runs/slice-route-5, sign-off |
| Slice DRC, LVS, antennas | clean | 0 markers, clean, clean | runs/slice-route-5, sign-off |
| Slice metal density, Metal1 to Metal5 | chip windows over the slice pass | 35.6, 36.1, 36.6, 37.3, 35.6% | runs/slice-route-5 |
| Slice IR drop | at most 1.0% (slice share) | 0.096% | runs/slice-route-5, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.4% | runs/slice-place-1, runs/slice-route-3 |
| Slice cells | plan 16,000, at most 32,000 | 14,040 placed (11,344 logic) | runs/slice-route-3 |
| Chip setup, `core_clk` | 0 | -1.775 ns (507 endpoints) | runs/chip-route-3, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 1.216 ns at slow, with the listed offsets | runs/chip-route-3, clocks judged at commit `201bc11` |
| Chip global-route overflow, current flow | 0 | 383 edges | runs/chip-grt-5 |
| Chip output setup | 0 | +1.852 ns | runs/chip-route-3, sign-off |
| Chip hold (slow, fast) | 0 | -0.543 / -0.279 ns | runs/chip-route-3, sign-off |
| Chip routing | no violation | 0 router violations, 2 antenna nets | runs/chip-route-3, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 0.62% (VSS), 143.9 mW at typical | runs/chip-route-3, sign-off |
| Chip DRC, LVS | clean | 10 density markers over the slices, other decks clean; LVS 24 of 25 items pass, no open or short (the slice's inside waits for a PASS of the slice) | runs/chip-route-3, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-3 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | -1.454 ns | runs/checks-2 |
| Slice views against flat timing | within 50 ps | within 45 ps (func), 28 ps (shift) | runs/views-2 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/checks-2 |
| Capture skew per lane | at most 1.2 ns | 1.470, 1.091, 1.418, 1.080 ns (lanes 0 to 3) | runs/checks-2 |
| Output lane skew | at most 1.0 ns | 0.489, 0.534 ns (lanes 0, 1) | runs/checks-2 |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 5.886 ns, 1.154 ns (slow) | runs/checks-2 |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.835 ns, 0.181 ns (worst lane, slow) | runs/checks-2 |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/sim-2 |
| Four-state reset | no unknown control output | pass | runs/sim-2 |

## Required tools

The checks need the tools installed on the project's machines: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs a level off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Every output goes to `build/`.

## Test command

    make test

This regenerates the vectors and compares them with the committed ones, runs the
testbench, mutants and coverage through `signoff` at both levels, builds the
slice and the chip through placement with their floorplan and scan checks, and
runs `signoff --early` on both placed levels. CI runs it at every landing.

    make signoff

This rebuilds both levels from a clean checkout to GDS, runs `signoff run` on
the slice and then the chip, and then the project's own checks (`make checks`:
flat timing, clock trees, capture skew, output lane skew, slice utilization,
latency) and simulations (`make sim`: scan shift, four-state reset). It takes
well over an hour and runs outside CI.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
