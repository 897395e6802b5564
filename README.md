# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-16/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The design is **not signed off**. The slice of the present RTL is signed off;
its chip is not, and the items below stay open.

The present RTL's slice is run chip-route-15, a clean `make signoff` of commit
`f0f1da9`. It says SIGNOFF PASS in both modes and with the release bars.
Run chip-route-17 built it again from a clean checkout of commit `fac49aa`
on a new machine, with the same sign-off figures.

The present RTL's chip is run chip-route-16. That build carried run
chip-route-15's build on from its eco stage, with the stages after it keeping
their new routes off the memories (commits `4276109` and `e8aeca3`).

- In run chip-route-15 the first repair round's detailed routing did not
  converge. Routes went over delay line 7's memory, across its supply pins
  and grid.
- In run chip-route-16 the three repair rounds routed clean in 4 to 8 minutes
  each.
- The last round's four antenna rounds took about an hour each. Their router
  ripped up older routes over delay line 7 and drew them again across its
  grid, and three of them stopped at the router's limit of 40 iterations.
  The hold stage had started when the build was stopped, so a full sign-off
  has not run.

Round 3's routed database before its antenna rounds, taken through the
routing repair stage's script, GDS and sign-off by hand, is the best chip
so far: SIGNOFF FAIL with 27 checks passing.

- Setup -0.353 ns at slow on 45 endpoints (-6.298 ns in all), all in the
  tracker. Typical and fast pass.
- Functional hold passes at every corner. Shift hold misses by 0.022 ns at
  fast on one scan input, which the hold stage repairs.
- No pin is over the slew or fanout limit, and one is 2.6 fF over
  capacitance.
- Antennas fail on 219 nets, since the database precedes their repair.
- DRC, LVS, clocks, IR drop (1.729%) and power (213.6 mW) pass.

| Level | Run | Commit | Sign-off |
|---|---|---|---|
| Slice, present RTL | chip-route-15; chip-route-17 repeats it | `f0f1da9`; `fac49aa` | SIGNOFF PASS, both modes; 30 checks pass with the release bars (chip-route-15) |
| Chip, present RTL, best | chip-route-16: the third repair round's database before its antenna rounds, through the routing repair stage's script, GDS and sign-off by hand | `f0f1da9` (to the eco stage), `e8aeca3` (repair rounds, sign-off) | SIGNOFF FAIL: 27 pass; slack and electrical open; antenna fails (219 nets, before the antenna rounds), `record` fails (not recorded). Setup -0.353 ns (45 endpoints), shift hold -0.022 ns at fast (1 endpoint), 1 capacitance pin over |
| Chip, present RTL, eco stage | chip-route-15: the eco stage's database through the routing repair stage's first route, GDS and sign-off by hand | `f0f1da9`, `56443de` | SIGNOFF FAIL: 27 pass; setup -1.391 ns (233 endpoints), 66 slew and 28 capacitance pins over, antenna fails (214 nets) |
| Slice, RTL before commits `4908055` and `533d3b2` | chip-route-13 | `010f2b9` | SIGNOFF PASS, both modes; 30 checks pass with the release bars |
| Chip, RTL before commits `4908055` and `533d3b2`, repair stage complete | chip-route-13: the repair stage's database with its antenna rounds, through routing repair, GDS and sign-off by hand, the hold stage skipped | `010f2b9` | SIGNOFF FAIL: 28 pass; slack and electrical open; `record` fails (not recorded). Setup -0.409 ns (146 endpoints), hold -0.016 and shift hold -0.041 ns at fast, 3 slew, 2 capacitance and 1 fanout pins over |
| Chip, last full flow | chip-route-12, three repair rounds | `8d82b45` (flow), RTL of `fa983cd` | SIGNOFF FAIL: 27 pass; slack and electrical open; `levels` and `record` fail (the slice's sign-off predated the Kalman adder change; not recorded) |

The own checks on run chip-route-16's sign-off pass except for flat timing's
setup inside the spine, which is the same miss. They give capture skew of at
most 1.151 ns, output lane skew of at most 0.644 ns, `core_clk` insertion
3.509 ns with 0.473 ns of skew at slow, 44 cycles of latency, and +0.552 ns
of setup across the slice boundary. `make sim` on its netlists shifts all 12
scan chains and passes the four-state reset.

Open (each stands in `signoff/pending`):

- `chip:slack`: setup -0.353 ns at slow on the present RTL (run
  chip-route-16, before the antenna rounds and the hold stage). Shift hold
  misses by 0.022 ns at fast.
- `chip:electrical`: one capacitance pin (302.6 fF against 300 fF) in run
  chip-route-16.
- `flat_timing`: the setup miss inside the spine.

The former tool row `shift_views` is closed: the chip's sign-off times its
shift mode on corners of its own, which read the slice's shift views (run
views-8).

Run chip-route-16's build folder did not survive its machine. Run
chip-route-17 is a clean build of the present RTL on a new machine, on eleven
threads. It was in the repair stage's second round when these figures were
taken:

- Diodes beside the gates that the global routes break (243 pins on 208
  nets), put in ahead of detailed routing, were tried three ways and taken
  out again (commit `6c44d8e`). In the last attempt the detailed router's
  counts stayed close to those of the route without them for ten
  iterations (269 against 238 violations at iteration 9), at up to twice the
  time an iteration. No attempt ran to its end.
- The global routing stage of run chip-route-15 then repeated its figures.
  Its detailed routing ended at iteration 40 with 4 violations, shorts over
  delay line 7, in 4,392 s (run chip-route-15: 2 violations in 2,606 s).
- The eco stage's router ended clean. On its extraction `core_clk` reads
  -1.142 ns at slow (run chip-route-15: -1.391 ns).
- The repair stage's first round routed clean at iteration 31, in about 13
  minutes.

No figure of the chip rows above comes from run chip-route-17.

Commit `6b1cdd9` changes the repair, hold and routing repair stages. After
each detailed route they route the nets of any router violation again, from
new guides kept off the memories and below TopMetal1. An antenna round's
router stops at iteration 24. This is the routing repair stage's method for
its own nets, now a procedure. A check of its Tcl on the global routing
database, with the detailed router stubbed, ran. In a build only the repair
stage's first round has called it, with no violation left to mend.

Next in the flow are the repair stage's antenna rounds, whose detailed
routing took an hour or more for a few dozen nets in run chip-route-16. Then
the hold stage and a full sign-off on the present RTL. The records are
[runs/chip-route-15.rst](runs/chip-route-15.rst),
[runs/chip-route-16.rst](runs/chip-route-16.rst) and
[runs/chip-route-17.rst](runs/chip-route-17.rst). Run chip-route-13 records
the best chip of the RTL before commits `4908055` and `533d3b2`, and run
chip-route-14 the present RTL's first build, whose chip was lost with its
build folder.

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

Figures come from the runs named. The slice's are those of run chip-route-15
(a clean `make signoff` of commit `f0f1da9`, the present RTL), which run
chip-route-17 repeated at commit `fac49aa`. The chip's are
those of run chip-route-16: run chip-route-15's build carried on through the
three repair rounds at commit `e8aeca3`, with the third round's database
before its antenna rounds taken through the routing repair stage's script,
GDS, sign-off, the own checks and `make sim` by hand, except where a row
names another run. Timing is at the slow corner (1.08 V, 125 C) for setup and
at slow and fast for hold, with 5% OCV and extracted parasitics unless the
row says otherwise. Sign-off limits are in `signoff/*.limits.toml`.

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
| Chip sign-off | SIGNOFF PASS | FAIL: 27 checks pass; slack, electrical open; antenna fails (219 nets, before the antenna rounds); `record` fails (not recorded) | runs/chip-route-16 |
| Chip setup, `core_clk` | 0 | -0.353 ns (45 endpoints, -6.298 ns in all); +0.857 ns at typical, +1.022 ns at fast | runs/chip-route-16, sign-off |
| Chip hold (slow, fast; shift) | 0 | +0.133 ns / +0.051 ns; shift +0.010 ns at slow, -0.022 ns at fast (1 endpoint), before the hold stage | runs/chip-route-16, sign-off |
| Chip slew, capacitance, fanout | no pin over | 0, 1 (302.6 fF against 300 fF), 0 at slow | runs/chip-route-16, sign-off |
| Chip output setup, hold | 0 | +1.772 ns (spi_miso), +3.107 ns | runs/chip-route-16, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 0.420 ns | runs/chip-route-16, sign-off |
| Chip global-route overflow | 0 | none | runs/chip-route-15 (to the eco stage) |
| Chip routing, antennas | no violation | 0, 219 nets before the antenna rounds; 0, 0 in runs/chip-route-12 | runs/chip-route-16, sign-off |
| Chip DRC, LVS | clean | 0 markers, clean (the slice's inside passed by its own sign-off) | runs/chip-route-16, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.729% (VSS), 0.773% (VDD); 213.6 mW at typical | runs/chip-route-16, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-11 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | +0.552 ns (inside the spine -0.353 ns) | runs/chip-route-16, own checks |
| Slice views against flat timing | within 50 ps | within 36 ps (setup), 49 ps (hold), both modes | runs/views-3 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/chip-route-16, own checks |
| Capture skew per lane | at most 1.2 ns | 1.151, 1.088, 1.151, 1.079 ns (lanes 0 to 3) | runs/chip-route-16, own checks |
| Output lane skew | at most 1.0 ns | 0.495, 0.644 ns (lanes 0, 1) | runs/chip-route-16, own checks |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 3.509 ns, 0.473 ns (slow); 2.240, 0.317 ns (typical); 1.542, 0.248 ns (fast) | runs/chip-route-16, own checks |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.788 ns, 0.172 ns (worst lane, slow) | runs/chip-route-16, own checks |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/chip-route-16, simulation |
| Four-state reset | no unknown control output | pass | runs/chip-route-16, simulation |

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
detailed routing 32, eco 22). In run chip-route-16, on fourteen threads, each
repair round took 4 to 8 minutes to its route, and each antenna round of the
last repair round about an hour (up to 40 router iterations). The chip's
sign-off took 46 minutes in run chip-route-12, most of it DRC.

`make handoff` collects the views of the sign-off databases (chip GDS,
netlists and SPEF; slice LEF, GDS, netlist and Liberty models of both modes;
constraints; a manifest) under `build/handoff` and reads each one back.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
