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
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL is frozen (see below).

Closed:

- The slice is routed, filled and streamed to GDS, with its abstract and its
  slow, typical and fast Liberty views written from the routed and extracted
  slice, one corner a session. Its lane chain now starts on a rising-edge
  flop, so that it takes the chip's shift inputs after they settle. Its
  `signoff run` in both modes passes every check but gate simulation (run
  slice-route-4).
- The chip is routed with 0 router violations, filled and streamed to GDS with
  its pad ring and seal ring (run chip-route-3). Its `signoff run` in both
  modes passes crossings, equivalence, gate simulation (18 of 18), power, IR
  drop, macro views, the netlist-to-RTL check, placement, grid, routing and
  the constraint checks, and the slice's cells in the chip GDS equal the
  slice's own GDS.
- Output lane skew (0.489 and 0.534 ns) and clock-pin slew now pass, and so do
  `core_clk` insertion and `rx_clk` insertion and skew (run checks-2).
- The scan chains are stitched at both levels: two in each slice and four in
  the spine, twelve at the chip from the rx data pads to the tx data pads in
  `test_mode`. The gate-level scan shift simulation passes through all twelve,
  and checks every flop of the chains with falling-edge flops; the four-state
  reset simulation passes (run sim-2).
- Testbench, mutants and coverage run in CI; coverage is above 90% of lines
  and branches.

Open:

- Chip timing: setup misses by 1.775 ns and hold by 0.543 ns at slow (0.279 ns
  at fast), with 267 slew and 101 capacitance misses. The cause is long nets in
  the spine column that repair after placement estimated under the limits,
  such as a delay line's read register driving 0.93 pF over 1,145 um. A repair
  stage on the extracted wires (`make chip-eco`) repaired 3,113 nets and
  routed them clean, but stopped in its antenna repair, so it is not yet part
  of the final database.
- Chip layout: 2 antenna nets, and the kit's density rules in four windows over
  the slices, whose own metal fill is too sparse there (see chip:drc in
  `signoff/pending`). LVS finds no open, short, port or device difference;
  its check of the slice's inside, and the levels check, wait for a slice
  sign-off that says PASS.
- Own checks: `core_clk` skew 1.154 ns at slow against 0.8 ns, capture skew on
  lanes 0 and 2 (1.470, 1.418 ns against 1.2 ns), and flat setup -1.454 ns
  across the slice boundary, into the SPI read register (run checks-2).
- The shift-mode port skew at the output lane 0 divider, clocked early on
  purpose so that its lane's registers fall in with the rest.
- Gate simulation of the slice: from the second random start, the SPI frame
  flops keep their random state because the simulator applies an asynchronous
  clear only at an edge, and their clear (`spi_cs_n` high) is held from time
  zero. Silicon holds them cleared. The row in `signoff/pending` starts with
  `tool:`, and the four-state simulation stands in.
- The `spi_cs_n` crossing into the core misses by about 34 ns, because the
  locked 40 ns SPI input delay counts inside the locked one-period crossing
  bound (see `signoff/pending`, chip:slack).

Every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen as of commit `c736e19`. The last change raised the lane
stall limit to three sample periods (design review row 12). After freeze an
RTL change needs a reason from a report, a review finding or a failing test.
The die outline frozen with it is 2771 x 2771 um, with a 2041.92 x 2044.98 um
core (run chip-route-2).

## Targets and results

Figures come from the runs named: the slice's on commit `65dfd21`, the chip's on commit `fb9d7ef` (RTL unchanged since `c736e19`). Timing is at the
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
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice setup, hold (slow, fast) | 0 | +0.050 ns, +0.118 / +0.016 ns | runs/slice-route-4, sign-off |
| Slice shift setup, hold | 0 | +15.50 ns, +0.062 ns | runs/slice-route-4, sign-off |
| Slice DRC, LVS, antennas | clean | 0 markers, clean, clean | runs/slice-route-4, sign-off |
| Slice IR drop | at most 1.0% (slice share) | 0.106% | runs/slice-route-4, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.4% | runs/slice-place-1, runs/slice-route-3 |
| Slice cells | plan 16,000, at most 32,000 | 14,040 placed (11,344 logic) | runs/slice-route-3 |
| Chip setup, `core_clk` | 0 | -1.775 ns (507 endpoints with the crossing) | runs/chip-route-3, sign-off |
| Chip setup, `spi_cs_n` crossing | 0 | -34.174 ns (locked input delay inside the crossing bound) | runs/chip-route-3, sign-off |
| Chip output setup | 0 | +1.852 ns | runs/chip-route-3, sign-off |
| Chip hold (slow, fast) | 0 | -0.543 / -0.279 ns | runs/chip-route-3, sign-off |
| Chip routing | no violation | 0 router violations, 2 antenna nets | runs/chip-route-3, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 0.62% (VSS), 143.9 mW at typical | runs/chip-route-3, sign-off |
| Chip DRC, LVS | clean | 10 density markers over the slices, other decks clean; LVS 24 of 25 items pass, no open or short (the slice's inside waits for a PASS of the slice) | runs/chip-route-3, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-3 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | -1.454 ns | runs/checks-2 |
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
