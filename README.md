# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-15/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The design is **not signed off**. Commits `4908055` and `533d3b2` mend three
faults of the RTL: a lane clock stop that lost a sample, or cut one short,
could leave a lane locked one block position off; a lane whose first position
change after a stall was to 0 relocked a block late; and `rst_n` falling could
change the tracker store's enable, write enable and address between clock
edges. The testbench runs `lane_stops` and `lane_restarts` and the reset path
check (`make reset-paths`) fail on the RTL before the mend.

The layout of the mended RTL is run chip-route-15, a clean `make signoff` of
commit `f0f1da9`. Its slice says SIGNOFF PASS in both modes and with the
release bars. Its chip was stopped in the first repair round, whose detailed
routing did not converge (1,173 violations at iteration 26): the round gave
delay line 5's inputs repeaters beside their pins, and the nets from their
drivers, north of delay line 7, were routed straight over delay line 7's
memory and its supply pins. The eco stage's database, taken through the
routing repair stage's first route, GDS and sign-off by hand, is the chip of
the mended RTL: SIGNOFF FAIL with 27 checks passing, setup -1.391 ns at slow,
66 slew and 28 capacitance pins over, hold -0.043 ns (shift -0.106 ns) into
delay line 2's address pins, the misses that the repair and hold stages
are there to mend; antennas fail since it precedes the antenna round. DRC, LVS, clocks, IR drop
and power pass, and no pin is over the fanout limit.

The best chip figures remain those of run chip-route-13 round 3, on the RTL
before the mend (commit `010f2b9`), whose spine differs from the mended one
only in the tracker store's reset and access registers. The misses stand in
`signoff/pending` with their causes and the attempts made on them.

| Level | Run | Commit | Sign-off |
|---|---|---|---|
| Slice, mended RTL | chip-route-15 | `f0f1da9` | SIGNOFF PASS, both modes; 30 checks pass with the release bars |
| Chip, mended RTL | chip-route-15: the eco stage's database through the routing repair stage's first route (before its antenna round), GDS and sign-off by hand | `f0f1da9` (to the eco stage), `56443de` (routing repair, sign-off) | SIGNOFF FAIL: 27 pass; slack and electrical open; antenna fails (214 nets, no antenna round), `record` fails (not recorded). Setup -1.391 ns (233 endpoints), hold -0.043 ns at slow, shift hold -0.106 ns at slow, 66 slew and 28 capacitance pins over |
| Slice, RTL before the mend | chip-route-13 | `010f2b9` | SIGNOFF PASS, both modes; 30 checks pass with the release bars |
| Chip, best setup | chip-route-13 round 3: the third repair round's database before its antenna rounds, taken through GDS and sign-off by hand | `010f2b9` | SIGNOFF FAIL: 27 pass; slack and electrical open; antenna fails (no antenna repair), `record` fails (not recorded) |
| Chip, repair stage complete | chip-route-13: the repair stage's database with its antenna rounds, through routing repair, GDS and sign-off by hand, the hold stage skipped | `010f2b9` | SIGNOFF FAIL: 28 pass; slack and electrical open; `record` fails (not recorded). Setup -0.409 ns (146 endpoints), hold -0.016 and shift hold -0.041 ns at fast, 3 slew, 2 capacitance and 1 fanout pins over |
| Chip, last full flow | chip-route-12, three repair rounds | `8d82b45` (flow), RTL of `fa983cd` | SIGNOFF FAIL: 27 pass; slack and electrical open; `levels` and `record` fail (the slice's sign-off predated the Kalman adder change; not recorded) |

Run chip-route-13 is a clean `make signoff` with the clock tree built in
eight groups from the pad and clock gates cloned beside far registers (run
clock-5). It went through all three repair rounds and was stopped in the
hold stage, whose detailed routing held two violations. Its third round's
database before the antenna rounds gives the best chip so far:

- Setup -0.377 ns at slow on 146 endpoints (-17.48 ns in all), against
  -0.589 ns on 276 endpoints in run chip-route-12. The worst path is the
  beam adder's carry logic; typical and fast pass.
- Functional hold passes (+0.139 and +0.049 ns at slow and fast). Shift-mode
  hold misses by 0.045 ns at fast on 2 endpoints, which the skipped hold
  stage repairs.
- No pin is over the slew or capacitance limit. The `core_clk` pad's
  `buf_16` drives 11 loads against the Liberty limit of 8 (the eight clock
  groups, both output lane dividers and the slices' branch).
- DRC, LVS, routing, clocks, IR drop (1.800%) and power (223.3 mW at
  typical) pass. Antennas fail because this database precedes their repair
  (213 nets).
- The repair stage's full database, with its antenna rounds and the
  routing repair (by hand, with the hold stage skipped), gives setup -0.409
  ns with antennas, DRC and LVS clean, and 3 slew and 2 capacitance pins
  over, all within 0.36 ns and 5 fF of their limits. Its hold misses
  (-0.016 ns, shift -0.041 ns at fast) are those that the hold stage
  repairs.
- The own checks on round 3's database pass, except flat timing's setup
  inside the spine, which is the same miss: capture skew (lane 0 1.161 ns), output lane skew,
  clock trees (`core_clk` 3.915 ns insertion and 0.626 ns skew at slow),
  latency (44 cycles), slice utilization, and flat timing across the slice
  boundary (+0.486 ns setup).

Open (each stands in `signoff/pending`):

- `chip:slack`: setup -0.377 ns at slow at best, as above (run chip-route-13,
  RTL before the mend); -1.391 ns on the mended RTL's unrepaired chip (run
  chip-route-15), with hold misses at slow and in shift mode.
- `chip:electrical`: the fanout miss above in run chip-route-13, and on its
  repair stage's full database 3 slew and 2 capacitance pins. Run
  chip-route-15's unrepaired chip has no fanout miss but 66 slew and 28
  capacitance pins over. Run chip-route-12's full flow had one slew pin
  (delay line 3's `A_MEN`) and no fanout miss.
- `flat_timing`: the setup miss inside the spine.

The former tool row `shift_views` is closed: the chip's sign-off times its
shift mode on corners of its own, which read the slice's shift views (run
views-8). Sign-offs before that change read the slice's func views in shift
mode too.

Since run chip-route-13 the tree stage splits the pad buffer's loads between
two buffers, which clears the fanout miss at the tree stage (run clock-6).
Every stage's detailed route stops at iteration 40 and leaves the last few
violations to the routing repair stage, which also routes again any clock net
that a stage left on a detour (run chip-route-15). Next in the flow is the
repair stage's memory repeaters: one on the driver's side, or none where the
driver lies across a memory. The records are
[runs/chip-route-13.rst](runs/chip-route-13.rst),
[runs/chip-route-14.rst](runs/chip-route-14.rst) and
[runs/chip-route-15.rst](runs/chip-route-15.rst).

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
found `run` at the head of 375 of 394 setup misses). The lane monitor's stall
rule and the tracker store's reset were mended for failing tests (commits
`4908055` and `533d3b2`, design review rows 16 to 18). After freeze an
RTL change needs a reason from a report, a review finding or a failing test.
The die outline frozen with it is 2771 x 2771 um, with a 2041.92 x 2044.98 um
core (run chip-route-2).

## Targets and results

Figures come from the runs named. Both levels' are those of run chip-route-15
(a clean `make signoff` of commit `f0f1da9`, the mended RTL): the slice as
built, the chip from its eco stage's database taken through the routing
repair stage's first route, GDS, sign-off and the own checks by hand, before
the repair and hold stages, except where a row names another run. The routed
slice's floorplan and scan check and the simulations (`make sim`) ran on
them too. The best
chip figures so far, on the RTL before the mend, are those of run
chip-route-13 round 3 given above. Timing is at the slow corner (1.08 V, 125 C)
for setup and at slow and fast for hold, with 5% OCV and extracted parasitics
unless the row says otherwise. Sign-off limits are in `signoff/*.limits.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per beam | at least 7.68 MSPS | 7.68 MSPS | testbench workload (`make bench`) |
| Output throughput, all beams | at least 30.72 MSPS | 61.44 MSPS | testbench workload |
| Latency, alignment read to last output word | at most 60 cycles | 44 cycles | testbench workload |
| Testbench runs | all pass | 11 of 11 (chip), 10 of 10 (slice) | `make bench`, chip and slice |
| Mutants caught, chip (all, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants` |
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (28, 17 with the chip testbench alone) | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice sign-off | SIGNOFF PASS | PASS, both modes; PASS with the release bars | runs/chip-route-15 |
| Slice setup, hold (slow, fast) | 0 | +0.046 ns, +0.138 / +0.019 ns | runs/chip-route-15, sign-off |
| Slice shift setup, hold | 0 | +0.737 ns, +0.060 ns | runs/chip-route-15, sign-off |
| Slice DRC, LVS, antennas | clean | 0 markers, clean, clean | runs/chip-route-15, sign-off |
| Slice metal density, Metal1 to Metal5 | chip windows over the slice pass | 35.6, 36.1, 36.6, 37.3, 35.6% | runs/slice-route-5 |
| Slice IR drop | at most 1.0% (slice share) | 0.124% | runs/chip-route-15, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.6% | runs/slice-place-1, runs/chip-route-15 |
| Slice cells | plan 16,000, at most 32,000 | 14,047 placed (11,326 logic) | runs/chip-route-15, sign-off |
| Chip sign-off | SIGNOFF PASS | FAIL: 27 checks pass; slack, electrical open; antenna fails (214 nets, no antenna round yet); `record` fails (not recorded) | runs/chip-route-15 |
| Chip setup, `core_clk` | 0 | -1.391 ns (233 endpoints, -117.2 ns in all); +0.857 ns at typical, +1.022 ns at fast | runs/chip-route-15, sign-off |
| Chip hold (slow, fast; shift) | 0 | -0.043 ns (4 endpoints) / +0.017 ns; shift -0.106 ns at slow, -0.020 ns at fast (4 and 8 endpoints), before the repair and hold stages | runs/chip-route-15, sign-off |
| Chip slew, capacitance, fanout | no pin over | 66, 28, 0 at slow, before the repair stage | runs/chip-route-15, sign-off |
| Chip output setup, hold | 0 | +1.773 ns (spi_miso), +3.107 ns | runs/chip-route-15, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 0.418 ns | runs/chip-route-15, sign-off |
| Chip global-route overflow | 0 | none | runs/chip-route-15 |
| Chip routing, antennas | no violation | 0, 214 nets before the antenna round; 0, 0 in runs/chip-route-12 | runs/chip-route-15, sign-off |
| Chip DRC, LVS | clean | 0 markers, clean (the slice's inside passed by its own sign-off) | runs/chip-route-15, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.729% (VSS), 0.773% (VDD); 213.6 mW at typical | runs/chip-route-15, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-11 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | +0.371 ns (inside the spine -1.391 ns) | runs/chip-route-15, own checks |
| Slice views against flat timing | within 50 ps | within 36 ps (setup), 49 ps (hold), both modes | runs/views-3 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/chip-route-15, own checks |
| Capture skew per lane | at most 1.2 ns | 1.151, 1.088, 1.142, 1.074 ns (lanes 0 to 3) | runs/chip-route-15, own checks |
| Output lane skew | at most 1.0 ns | 0.494, 0.644 ns (lanes 0, 1) | runs/chip-route-15, own checks |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 3.528 ns, 0.496 ns (slow); 2.252, 0.329 ns (typical); 1.545, 0.251 ns (fast) | runs/chip-route-15, own checks |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.781 ns, 0.172 ns (worst lane, slow) | runs/chip-route-15, own checks |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/chip-route-15, simulation |
| Four-state reset | no unknown control output | pass | runs/chip-route-15, simulation |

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
runs `signoff --early` on both placed levels, the chip's after writing the
slice's shift views from the placed slice. CI runs it at every landing.
It also traces the chip's RTL in functional mode (`make reset-paths`) and fails
if `rst_n` reaches the tracker store's enable, write enable or address pins
through logic or an asynchronous clear, without passing a clock edge.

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
