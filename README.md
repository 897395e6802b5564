# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-12/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The design is **not signed off**. The slice says SIGNOFF PASS in both modes,
with the release bars too. The chip misses setup by 0.589 ns at slow and has
one pin over its slew limit, and both misses stand in `signoff/pending` with
their causes and the attempts made on them. Every other sign-off check of
the chip passes on its best database (run chip-route-12).

| Level | Run | Commit | Sign-off |
|---|---|---|---|
| Slice | chip-route-13 | `010f2b9` | SIGNOFF PASS, both modes; 30 checks pass with the release bars |
| Chip, best figures | chip-route-12, three repair rounds | `8d82b45` (flow), RTL of `fa983cd` | SIGNOFF FAIL: 27 pass; slack and electrical open; `levels` and `record` fail because the slice's sign-off predated the Kalman adder change and the run was not recorded |
| Chip, latest build | chip-route-13 | `010f2b9` | not reached; the build is in its repair stage's last round |

Closed on the chip (run chip-route-12 unless noted):

- Routing, DRC, antennas and LVS are clean, and so are the clock, IR drop
  and power checks (242.2 mW at typical).
- Hold passes in both modes at every corner, and no pin is over its
  capacitance limit.
- Global routing has no overflow with the clock tree built in eight groups
  from the pad and clock gates cloned beside far registers (runs clock-5,
  chip-route-13). That tree lowered the routed `core_clk` insertion from
  6.474 to 3.982 ns, and `core_clk` setup after the eco stage from -4.045
  to -0.910 ns on the stage's own extraction (run chip-route-13).

Open (each stands in `signoff/pending`):

- `chip:slack`: setup -0.589 ns at slow on 276 endpoints (-56.53 ns in all),
  worst in the tracker's step into a beam's output register.
- `chip:electrical`: delay line 3's `A_MEN` at 1.033 ns against its 0.595 ns
  slew limit at slow.
- `flat_timing` and `capture_skew`: the own checks were not run on run
  chip-route-12's database.
- `shift_views`: the chip's shift-mode sign-off reads the slice's func views,
  since `signoff` gives a macro one Liberty file per corner in every mode (a
  tool limit). The hand-off's comparison of the shift views against flat
  timing stands in for it.

Run chip-route-13 is the clean build that should replace these figures. Its
first repair round did not converge in detailed routing (nets across delay
line 7 routed alone over the macro's supply grid), so detoured nets that
cross a memory now keep their incremental routes, and the round then ended
clean at iteration 30. After its second round the repair stage's own
extraction puts `core_clk` at -0.505 ns (the beam adder). The last round's
antenna repair leaves five shorts to `VSS` on Metal5 over delay line 7, so
each of its detailed routes runs all 64 iterations. The record is
[runs/chip-route-13.rst](runs/chip-route-13.rst).

## Release

Release 1.0 is the build of commit `8f90939` (run chip-route-6). **It is not
signed off.** `signoff run --release` gave SIGNOFF PASS for the slice and
SIGNOFF FAIL for the chip (27 checks pass; slack, clocks, electrical and
record fail). `make handoff` built the hand-off folder from that build and
failed only its boundary comparison of the slice views. With the slice views
timed at their output pins (run views-3), every check of `make handoff` on
that build passes. The chip figures of the table below are newer than that
release and each names its run.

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

Figures come from the runs named. The slice's are those of run chip-route-13
(a clean `make signoff` of commit `010f2b9`). The chip's sign-off figures are
those of run chip-route-12 with three repair rounds (the flow of commit
`8d82b45` on the RTL of `fa983cd`), the best chip so far; rows that name run
chip-route-11 (a clean build of commit `e25a6c3`) come from the last chip
on which the own checks and simulations ran. Timing is at the slow corner
(1.08 V, 125 C) for setup and at slow and fast for hold, with 5% OCV and
extracted parasitics unless the row says otherwise. Sign-off limits are in
`signoff/*.limits.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per beam | at least 7.68 MSPS | 7.68 MSPS | testbench workload (`make bench`) |
| Output throughput, all beams | at least 30.72 MSPS | 61.44 MSPS | testbench workload |
| Latency, alignment read to last output word | at most 60 cycles | 44 cycles | testbench workload |
| Testbench runs | all pass | 9 of 9 | `make bench`, chip and slice |
| Mutants caught, chip (all, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants` |
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (26, 17 with the chip testbench alone) | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice sign-off | SIGNOFF PASS | PASS, both modes; PASS with the release bars | runs/chip-route-13 |
| Slice setup, hold (slow, fast) | 0 | +0.020 ns, +0.124 / +0.013 ns | runs/chip-route-13, sign-off |
| Slice shift setup, hold | 0 | +0.702 ns, +0.045 ns | runs/chip-route-13, sign-off |
| Slice DRC, LVS, antennas | clean | 0 markers, clean, clean | runs/chip-route-13, sign-off |
| Slice metal density, Metal1 to Metal5 | chip windows over the slice pass | 35.6, 36.1, 36.6, 37.3, 35.6% | runs/slice-route-5 |
| Slice IR drop | at most 1.0% (slice share) | 0.096% | runs/chip-route-13, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.4% | runs/slice-place-1, runs/slice-route-3 |
| Slice cells | plan 16,000, at most 32,000 | 14,070 placed (11,317 logic) | runs/chip-route-13, sign-off |
| Chip sign-off | SIGNOFF PASS | FAIL: 27 checks pass; slack, electrical open; `levels` and `record` fail (the slice's sign-off predated the Kalman adder change; the run was not recorded) | runs/chip-route-12 |
| Chip setup, `core_clk` | 0 | -0.589 ns (276 endpoints, -56.53 ns in all); +0.807 ns at typical, +0.992 ns at fast | runs/chip-route-12, sign-off |
| Chip hold (slow, fast; shift) | 0 | +0.080 / +0.049 ns; shift +0.080 / +0.030 ns | runs/chip-route-12, sign-off |
| Chip slew, capacitance | no pin over | 1, 0 pins over at slow | runs/chip-route-12, sign-off |
| Chip output setup, hold | 0 | +1.721 ns (spi_miso), +3.112 ns | runs/chip-route-12, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 0.316 ns | runs/chip-route-11, sign-off |
| Chip global-route overflow | 0 | none | runs/chip-route-13 |
| Chip routing, antennas | no violation | 0, 0 | runs/chip-route-12, sign-off |
| Chip DRC, LVS | clean | 0 markers, clean (the slice's inside passed by its own sign-off) | runs/chip-route-12, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.911%; 242.2 mW at typical | runs/chip-route-12, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-11 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | +0.472 ns (inside the spine -1.515 ns) | runs/chip-route-11, own checks |
| Slice views against flat timing | within 50 ps | within 36 ps (setup), 49 ps (hold), both modes | runs/views-3 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/chip-route-11, own checks |
| Capture skew per lane | at most 1.2 ns | 1.209, 1.154, 1.169, 1.118 ns (lanes 0 to 3) | runs/chip-route-11, own checks |
| Output lane skew | at most 1.0 ns | 0.533, 0.578 ns (lanes 0, 1) | runs/chip-route-11, own checks |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 5.760 ns, 0.603 ns (slow); 3.680, 0.340 ns (typical); 2.561, 0.274 ns (fast) | runs/chip-route-11, own checks |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.728 ns, 0.131 ns (worst lane, slow) | runs/chip-route-11, own checks |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/chip-route-11, simulation |
| Four-state reset | no unknown control output | pass | runs/chip-route-11, simulation |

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
It runs outside CI. In run chip-route-13, on eleven threads, the slice with
its sign-off and views took about 40 minutes, and the chip's stages through
the eco stage 1.5 hours (placement 6 minutes, clock tree 11, global routing 13,
detailed routing 32, eco 22). Each repair round took 12 to 35 minutes before
its antenna repair, and each antenna round of the last repair round runs up
to 64 router iterations (about 40 minutes) while the router holds a few
shorts. The chip's sign-off took 46 minutes in run chip-route-12, most of it
DRC.

`make handoff` collects the views of the sign-off databases (chip GDS,
netlists and SPEF; slice LEF, GDS, netlist and Liberty models of both modes;
constraints; a manifest) under `build/handoff` and reads each one back.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
