# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-7/layout.png)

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

The latest chip (run chip-route-7) reuses the placement and clock tree of
release 1.0, is routed again with less room kept on Metal2 and Metal3, and
goes through the changed repair stage. Its database and sign-off are those of
commit `2bddaf9`; the slice is that of run slice-route-6 and says SIGNOFF PASS
in both modes. The chip is DRC and LVS clean, free of antenna violations and
routing violations, and passes 27 of its sign-off checks. Its clocks check
failed only on a pending row whose miss is now closed, and which is removed;
it misses setup, some hold, slew and capacitance. The figures below come from runs
chip-route-7 and checks-5 unless a row names another run.

Closed:

- `core_clk` skew passes at every corner (0.542 ns at slow, 1.234 ns before):
  the repair stage now brings the slices' branch into the spine's band after
  balancing the leaves. Insertion is 5.723 ns at slow.
- Capture skew passes on all four lanes (1.066 to 1.143 ns, lane 0 at 1.220 ns
  before).
- Shift-mode port skew passes: delay cells ahead of the test input of the SPI
  side's clock mux clock its flops with the core in shift mode, so the SPI
  side's shift hold passes too.
- Setup across the slice boundary passes in flat timing (+0.263 ns, -6.092 ns
  before). The global router no longer sends the column's nets around the
  slices' outlines (64 detoured nets, 127 before, no overflow), so the partial
  sums into the beam adder have short wires.
- Functional hold passes at slow and misses by at most 13 ps at fast.
- The slice's timing views time every output at its pin on the extracted
  wire, and `make handoff` passes every check, its boundary comparison
  included (run views-3, on the release build).
- DRC, LVS, routing, antennas, parasitics, grid, macros, power (235.2 mW at
  typical), IR drop, gate simulation, equivalence, the RTL and mutant checks,
  crossings and every constraint check pass on the chip, and the run renewed
  the chip's figures in runs/signoff.csv.
- Carried over from earlier runs: the `spi_cs_n` bound of 47.2338 ns, the scan
  feed-through in each slice, the slice's 35% metal fill, the reset test
  matrix, scan shift through all 12 chains and the four-state reset (run
  checks-4), and every own check seen to fail on a bad input (run
  checks-fail-1).

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- Chip setup -6.917 ns at slow (435 endpoints, -1.552 ns at typical), all
  inside the spine. The worst are repeaters that the repair stage put on nets
  it had changed: such a net loses its extracted parasitics and is timed with
  no wire, so the repair picks the smallest buffer, and 194 slew and 51
  capacitance misses remain. Estimating changed nets from placement stopped
  the repair on a router error (GRT-0703).
- Shift-mode hold -0.755 ns at slow on the scan hop from the first output
  lane's divider into the tap aligner, which this run's shift repair left out.
- Hold -0.007 and -0.013 ns at typical and fast in the tracker's shift between
  entries.
- The chip's shift-mode sign-off reads the slice's func views, since the
  configuration gives a macro one Liberty file for each corner in every mode
  (row `shift_views`, a tool limit). The hand-off's comparison of the shift
  views against flat timing stands in for it.

Since run chip-route-7 the flow has a second repair stage (`5_4_repair`) that
reads the extraction of the first repair's routes and repairs again in two
rounds, buffering weak drivers, memory inputs and memory outputs over their
limits, and the scan-hop hold repair takes only hops between registers. The
tracker's step was changed so that `run` selects after the adders (run
tracker-1: `run` had started 375 of the 394 setup misses of run repair-1).
No full build of the current flow has been signed off: the figures in the
table are still those of run chip-route-7. Partial sign-offs since then
(slack, electrical, clocks and parasitics only):

- run repair-1 (one round of the second repair stage on run chip-route-7's
  database): setup -1.096 ns, 138 slew and 40 capacitance pins over;
- run chip-route-9 (a clean build of commit `a81c648`, its second repair stage
  at `4b64775`, judged after the first
  round of the second repair stage; the build did not reach its final stage
  before this record): setup -4.559 ns (558 endpoints: the beam adder's
  `port_i[29]` driving 573.8 fF, and the tracker's head registers launched
  at 7.274 ns behind their clock gates), 19 slew and 10 capacitance pins
  over, and clock pin slew over its limit at typical; after the second
  round, setup -3.436 ns (579 endpoints, worst from the tracker's head
  registers), 9 slew and 4 capacitance pins over. Its first repair stage
  padded the clock leaves up to the tracker's late gated leaves with 8,106
  delay cells (6.593 ns insertion as the flow timed it); the balancing now
  shortens the chains ahead of late clock gates (run clock-1: 6.082 ns on the
  same database, not yet routed).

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
runs chip-route-7 and checks-5 on commit `2bddaf9`, which reuse that build's
chip placement and clock tree. Rows that name runs chip-route-6 or checks-4 are
from release 1.0's build (commit `8f90939`). Timing is at the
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
| Slice sign-off | SIGNOFF PASS | PASS, both modes | runs/slice-route-6 |
| Slice setup, hold (slow, fast) | 0 | +0.020 ns, +0.124 / +0.013 ns | runs/slice-route-6, sign-off |
| Slice shift setup, hold | 0 | +15.402 ns, +0.045 ns | runs/slice-route-6, sign-off |
| Slice DRC, LVS, antennas | clean | 0 markers, clean, clean | runs/slice-route-6, sign-off |
| Slice metal density, Metal1 to Metal5 | chip windows over the slice pass | 35.6, 36.1, 36.6, 37.3, 35.6% | runs/slice-route-5 |
| Slice IR drop | at most 1.0% (slice share) | 0.096% | runs/slice-route-6, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.4% | runs/slice-place-1, runs/slice-route-3 |
| Slice cells | plan 16,000, at most 32,000 | 14,040 placed (11,344 logic) | runs/slice-route-3 |
| Chip sign-off | SIGNOFF PASS | FAIL: 27 checks pass; slack, electrical open; clocks failed on a stale pending row | runs/chip-route-7 |
| Chip setup, `core_clk` | 0 | -6.917 ns (435 endpoints); -1.552 ns at typical | runs/chip-route-7, sign-off |
| Chip hold (slow, fast; shift) | 0 | +0.005 / -0.013 ns; -0.755 ns | runs/chip-route-7, sign-off |
| Chip slew, capacitance | no pin over | 194, 51 pins over at slow | runs/chip-route-7, sign-off |
| Chip output setup, hold | 0 | +1.500 ns (spi_miso), +3.169 ns | runs/chip-route-7, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | passes | runs/chip-route-7, sign-off |
| Chip global-route overflow | 0 | 0 edges | runs/chip-route-7 |
| Chip routing, antennas | no violation | 0, 0 | runs/chip-route-7, sign-off |
| Chip DRC, LVS | clean | clean, clean (the slice's inside passed by its own sign-off) | runs/chip-route-7, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.857% (VSS), 0.834% (VDD); 235.2 mW at typical | runs/chip-route-7, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-7 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | +0.263 ns (inside the spine -6.917 ns) | runs/checks-5 |
| Slice views against flat timing | within 50 ps | within 36 ps (setup), 49 ps (hold), both modes | runs/views-3 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/checks-4 |
| Capture skew per lane | at most 1.2 ns | 1.143, 1.094, 1.121, 1.066 ns (lanes 0 to 3) | runs/checks-5 |
| Output lane skew | at most 1.0 ns | 0.521, 0.614 ns (lanes 0, 1) | runs/checks-5 |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 5.723 ns, 0.542 ns (slow); 0.316 ns (typical), 0.208 ns (fast) | runs/checks-5 |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.729 ns, 0.130 ns (worst lane, slow) | runs/checks-5 |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/checks-4 |
| Four-state reset | no unknown control output | pass | runs/checks-4 |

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
