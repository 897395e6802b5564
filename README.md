# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-5/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The design is **not signed off**. The slice says SIGNOFF PASS in both modes
(run slice-route-5). The chip is routed on the current RTL and slice (run
chip-route-5, build commit `1b6ad58`) and its sign-off is recorded, but it was
judged before the repair stage on the routed wires could run, and it misses
timing, slew, capacitance, antennas and clock skew. The chip figures below come
from that run unless a row names another.

Closed:

- The chip routes again. The repair stage's 1,000 um wire length limit crowded
  the column's centre, and detailed routing did not converge (736 violations
  after 100 minutes, run chip-route-4). Without the limit global routing
  leaves 107 edges over capacity and detailed routing ends clean in 28 minutes
  (run chip-route-5).
- The global-route estimate was compared with the sign-off extraction on the
  same chip: -9.247 against -8.197 ns of setup, and 7.247 against 6.315 ns of
  `core_clk` insertion at slow (run chip-route-5). It is pessimistic by about
  1 ns.
- The chip's sign-off passes routing, grid, macros, power, IR drop, gate
  simulation (18 of 18), equivalence, the RTL and mutant checks, crossings and
  every constraint check on the current RTL. Scan shift through all 12 chains
  and the four-state reset pass on its netlist (run checks-3).
- The slice's timing views, written again from the signed-off slice, keep the
  `scan_through` arc in both modes and agree with flat timing within 45 ps
  (func) and 28 ps (shift) at every slice pin and corner (run views-2). `make
  handoff` builds the hand-off folder and reads back every slice view.
- The routing stage keeps its database before the antenna rounds, and an
  output lane net now takes its diode (the first routing of run chip-route-5
  stopped on ODB-0373 there and saved nothing).
- The design review's statuses, the pad positions of the 2771 um die, the SPI
  write latency and the slice's integration notes are brought up to date.
- Carried over from earlier runs: the `spi_cs_n` bound of 47.2338 ns, the scan
  feed-through in each slice, the slice's 35% metal fill, the testbench's
  power-up, the reset test matrix and every own check seen to fail on a bad
  input (run checks-fail-1).

Open:

- Chip timing before repair (run chip-route-5): setup -8.197 ns at slow into
  the tap aligner (765 endpoints), hold -0.185 / -0.253 ns at slow and fast
  from the tracker into a line's read address, shift-mode hold -0.379 ns, 651
  slew and 212 capacitance misses on the column's long nets and the broadcast
  registers (1.53 pF). The repair stage on the extracted wires, which is part
  of `make chip-final`, has not run on this chip.
- 175 antenna nets: the chip was judged before its first antenna round.
- `core_clk` insertion 6.315 ns and skew 1.138 ns at slow (limits 6.0 and
  0.8 ns), before the repair stage's leaf balancing (run checks-3).
- Capture skew misses on all four lanes (1.215 to 1.274 ns against 1.2 ns).
  The latest capture is always behind the `sg13g2_buf_1` that the slice's
  setup repair put ahead of bits 2, 5 and 6 (design review, finding 14).
- Flat setup across the slice boundary -0.414 ns into the SPI read register,
  flat hold -0.088 ns from the slices' partial sums into the beam adder.
- Shift-mode port skew 1.517 ns against 1.2 ns at the SPI side's registers.
- The chip's shift-mode sign-off reads the slice's func views, since the
  configuration gives a macro one Liberty file for each corner in every mode.

Every open item stands in `signoff/pending` with its figure, cause and the
attempts made on it.

## Release

No release is recorded yet. Release 1.0 waits for the repair stage on the
routed chip and a sign-off of its result; its figures will come from one `make
signoff` on a clean checkout and `signoff run --release` at each level.

## RTL freeze

The RTL was frozen at commit `c736e19`. Since then two changes were made for
reasons that reports gave: `psum_beam` was removed from the slice, and the
slice passes its lane's bit 2 to the spine's scan chain (commit `3e9a162`). After freeze an
RTL change needs a reason from a report, a review finding or a failing test.
The die outline frozen with it is 2771 x 2771 um, with a 2041.92 x 2044.98 um
core (run chip-route-2).

## Targets and results

Figures come from the runs named: the slice's of run slice-route-5 on commit `9de602f`, the chip's of runs chip-route-5 and checks-3 on commit `1b6ad58` (the current RTL and slice). Timing is at the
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
| Chip sign-off | SIGNOFF PASS | FAIL: 23 checks pass; antenna, slack, clocks, electrical open | runs/chip-route-5, before the repair stage |
| Chip setup, `core_clk` | 0 | -8.197 ns (765 endpoints) | runs/chip-route-5, sign-off |
| Chip hold (slow, fast; shift) | 0 | -0.185 / -0.253 ns; -0.379 ns | runs/chip-route-5, sign-off |
| Chip slew, capacitance | no pin over | 651, 212 pins over at slow | runs/chip-route-5, sign-off |
| Chip output setup, hold | 0 | +1.690 ns (spi_miso), +3.113 ns | runs/chip-route-5, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 1.517 ns at slow, with the listed offsets | runs/chip-route-5, sign-off |
| Chip global-route overflow | 0 | 107 edges | runs/chip-route-5 |
| Chip routing, antennas | no violation | 0 router violations; 175 antenna nets (no antenna round) | runs/chip-route-5, sign-off |
| Chip DRC, LVS | clean | clean, clean (the slice's inside passed by its own sign-off) | runs/chip-route-5, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.876% (VSS), 0.840% (VDD); 232.4 mW at typical | runs/chip-route-5, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-5 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | -0.414 ns | runs/checks-3 |
| Slice views against flat timing | within 50 ps | within 45 ps (func), 28 ps (shift) | runs/views-2 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/checks-3 |
| Capture skew per lane | at most 1.2 ns | 1.274, 1.237, 1.254, 1.215 ns (lanes 0 to 3) | runs/checks-3 |
| Output lane skew | at most 1.0 ns | 0.493, 0.692 ns (lanes 0, 1) | runs/checks-3 |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 6.315 ns, 1.138 ns (slow) | runs/checks-3 |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.767 ns, 0.129 ns (worst lane, slow) | runs/checks-3 |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/checks-3 |
| Four-state reset | no unknown control output | pass | runs/checks-3 |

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

`make handoff` collects the views of the sign-off databases (chip GDS,
netlists and SPEF; slice LEF, GDS, netlist and Liberty models of both modes;
constraints; a manifest) under `build/handoff` and reads each one back.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
