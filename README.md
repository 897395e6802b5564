# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-11/layout.png)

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

The latest chip (run chip-route-11) is a clean build of commit `e25a6c3`,
whose flow equals that of commit `56858c1` but for the chip's thread count;
the build was stopped in its repair stage after the first of two rounds,
and the second round was run from that round's saved database by the same
script started at round 2. The slice of the same build says SIGNOFF
PASS in both modes. The chip went to GDS and the full sign-off, the own
checks and the simulations. Its sign-off says SIGNOFF FAIL: 25 checks pass,
and routing, DRC and clocks fail only because their pending rows had nothing
left to cover (the rows are removed); slack and electrical are open. The
figures below come from run chip-route-11 unless a row names another run.

Closed:

- Routing (0 violations), DRC (0 markers), antennas and LVS are clean on the
  chip.
- Clocks: clock pin slew 112.46 ps at typical (183 ps in run chip-route-9), and the own
  clock-tree check passes at every corner: `core_clk` insertion 5.760 ns and
  skew 0.603 ns at slow (7.266 and 1.431 ns in run chip-route-9).
- Functional hold passes at every corner (+0.145, +0.098, +0.050 ns); flat
  timing across the slice boundary passes (+0.472 ns setup; +0.224 and
  +0.057 ns hold).
- Setup at slow is -1.515 ns (223 endpoints), against -3.436 ns (579) in run
  chip-route-9; setup passes at typical and fast.
- Grid, macros, power (232.5 mW at typical), IR drop (VSS 1.862%, VDD 0.835%
  of the 2% chip share), gate simulation, equivalence, the RTL and mutant
  checks, crossings and every constraint check pass on the chip. Output setup
  and hold, recovery and removal, shift-mode setup and port skew, `rx_clk`
  insertion and skew, output lane skew, latency and utilization pass.
- Carried over from earlier runs: the `spi_cs_n` bound of 47.2338 ns, the scan
  feed-through in each slice, the slice's 35% metal fill, the reset test
  matrix, every own check seen to fail on a bad input (run checks-fail-1),
  and the slice's timing views within 50 ps of flat timing (run views-3).

Open (each stands in `signoff/pending` with its figure, cause and attempts):

- Chip setup -1.515 ns at slow (223 endpoints, -86.49 ns in all). 187 are in
  the tracker: the step's result reaches the eight beams' output registers
  over one net of 807 fF, since the placer put each beam's registers beside
  its delay line, up to 700 um from the step; a region holding them beside the
  step and a register for the step's result were judged before routing and
  not taken (runs tracker-2, tracker-3). 11 are in the Kalman engine,
  whose adder was mapped as a ripple carry chain; since this build the adder
  is a carry-select adder, proven equal to the frozen one (run kalman-2:
  -1.176 to -0.096 ns at placement). 12 are in the beam adder. Run
  detour-1 traced the tracker's net and the slowest repeaters to detours
  left by the eco stage's incremental global route, and the beam adder's
  misses to two `xor2_1` driving long wires; the repair stage's new passes
  took setup to -1.163 ns in one round on this build's database (run
  chip-eco-1, signed off with the beam adder off the worst paths).
- Shift-mode hold -0.023 and -0.039 ns at typical and fast on 2 and 4 scan
  inputs. The flow now repairs shift hold on the routed wires in a stage of
  its own, and in run chip-eco-1 shift hold passes at every corner (+0.044
  ns at fast).
- 12 slew pins (worst 2.794 ns against 2.507 ns) and 2 capacitance pins
  (730.3 fF against 600 fF at a repair buffer; 314.2 fF against 300 fF at a
  delay line's read register) at slow. In run chip-eco-1: no slew pin and
  one capacitance pin over (71.21 fF against 64 fF at a delay line's output).
- Capture skew on lane 0 is 1.209 ns against 1.2 ns; it moves with the routing
  of the lane nets from the pads. In run chip-eco-1 every lane passes (lane 0
  1.161 ns), with the lane nets unchanged.
- The chip's shift-mode sign-off reads the slice's func views, since the
  configuration gives a macro one Liberty file for each corner in every mode
  (row `shift_views`, a tool limit; tried again with signoff 1.6d in runs
  views-4 to views-7). The hand-off's comparison of the shift views against flat timing
  stands in for it.

Since run chip-route-11's build, the Kalman engine's adder is a carry-select
adder (run kalman-2), the routing and eco stages leave every antenna to the
repair stage's last round (about an hour and a half of a build), and the
chip's scan stitching accepts an output gate that the placer sized up.

Run detour-1 read where run chip-route-11's slow edges come from: the eco
stage's incremental global route left 151 nets on detours of up to 5 mm
(52 after the first detailed route), among them the tracker's 807 fF net
(4.3 mm of wire for pins 926 um apart) and a repeater 181 um from its load
driving 3.9 mm; and the beam adder's two `xor2_1`, which repair can neither
size nor buffer on extracted wires, drive their long wires alone. Each round
of the repair stage now gives gates with slow edges on paths under the setup
margin a `buf_8`, and routes the detoured nets on such paths again through
the incremental router with no congestion iterations; a new stage after it
repairs functional and then shift-mode hold on the last extraction. One such
round on run chip-route-11's repaired database took setup from -1.515 to
-1.163 ns (-98.9 to -50.7 ns in all), against -1.481 ns for one more round
of the old stage, and broke hold at slow (-0.179 ns), which the new hold
stage repairs.

Run chip-eco-1 took run chip-route-11's routed chip (commit `e25a6c3`'s
netlist) through one round of the new repair stage, the new hold stage, the
routing repair, final and GDS stages, and `signoff run`, each started by
hand on the database before it. Its sign-off gives setup -1.163 ns at slow on
162 endpoints (-48.56 ns in all; -1.515 ns, 223 and -86.49 ns in run
chip-route-11), worst in the Kalman engine's ripple carry chain that commit
`fa983cd` has since replaced; hold passing in both modes at every corner
(shift +0.044 ns at fast); no slew pin over its limit (12 before); and one
capacitance pin over (delay line 7's `A_DOUT[7]`, 71.21 fF against 64 fF).
Routing, DRC, antennas and LVS are clean, and power is 232.4 mW. Its own
checks all pass but flat timing, whose miss is that setup miss; capture skew
passes on every lane (lane 0 1.161 ns).
These are the best chip figures so far; the table below keeps run
chip-route-11's, whose own checks and simulations were run in full. The
new passes have not yet been through a clean build.

Run chip-route-12 builds the chip of commit `fa983cd` (the carry-select
adder and the antenna change) on run chip-route-11's slice. Its repair stage
ran again with the new passes, and the build was carried on by hand through
round 2's antenna rounds, the hold stage of commit `08f0c34` (which also
routes again the detoured nets that a round changes), the routing repair,
final and GDS stages, and `signoff run`. Its sign-off gives setup -0.695 ns
at slow on 332 endpoints (-86.91 ns in all), worst in the tracker's step into
a beam's output register; hold -0.104 ns at fast in both modes on one path
into delay line 2's address; 5 slew pins (delay lines' `A_MEN`) and 2
capacitance pins; routing, DRC, antennas and LVS clean; power 242.2 mW. Its
`levels` check fails only because the slice's sign-off predates the Kalman
change, and its own checks were not run. A third repair round on the same
build, with the hold stage after it, took setup to -0.589 ns (276
endpoints, -56.53 ns in all), hold to passing in both modes, and the limits
to one slew pin (delay line 3's `A_MEN`) and no capacitance pin; its full
sign-off has routing, DRC, antennas and LVS clean; the repair stage now runs three rounds. These
are the best figures on the current RTL; the README's table keeps run
chip-route-11's, a clean build whose own checks were run.

Run chip-route-13 is a clean `make signoff` with the clock tree of run
clock-5 (commit `e3d6e42`'s inputs at every stage). Its slice says SIGNOFF
PASS in both modes on the current RTL. The chip gives global routing with no
overflow (67 edges in run chip-route-12), detailed routing with no violation
in 1,937 s (4,480 s), the routed `core_clk` insertion 3.982 ns (6.474 ns),
and `core_clk` setup after the eco stage -0.910 ns on the stage's own
extraction (-4.045 ns in run chip-route-12, which its three repair rounds
took to -0.589 ns at sign-off). The build was stopped in the repair stage's
first round, whose detailed routing still held 400 violations on Metal4 to
TopMetal1 at its 22nd iteration; its repair, hold, GDS and sign-off stages
have not run, so none of its figures is a sign-off figure.

Run clock-4 traced the clock tree's 5.2 ns insertion to one H-tree rooted in
the middle of the spine, whose latest leaf is reached through 30 buffers by
way of the north band. Splitting the spine's clock pins into eight groups,
each fed by its own branch from the pad, lowered the insertion after the
tree stage to 4.40 ns, but left the tracker's gated output registers late on
the global routes, 900 um from their clock gate. Run clock-5 gives each clock
gate a clone beside each far group of its registers (80 clones) and moves a
gate that stands far from all of its registers (4 gates). With the groups,
on run chip-route-12's placement, the insertion after the tree stage is
3.413 ns (5.313 ns before) with a quarter of the balancing cells, setup after
the tree -0.324 ns (-0.575 ns), and on the global routes the insertion is
4.337 ns (7.259 ns), the skew 1.220 ns (1.605 ns) and the overflow none (67
edges). The
flow now builds the tree so.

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
run chip-route-11 (a clean build of commit `e25a6c3`, its second repair round
carried on by hand from the first round's database), with its own checks and
simulations. Rows that name runs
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
| Chip sign-off | SIGNOFF PASS | FAIL: 25 checks pass; routing, DRC, clocks fail only on their stale pending rows (removed); slack, electrical open | runs/chip-route-11 |
| Chip setup, `core_clk` | 0 | -1.515 ns (223 endpoints, -86.49 ns in all); +0.808 ns at typical, +0.991 ns at fast | runs/chip-route-11, sign-off |
| Chip hold (slow, fast; shift) | 0 | +0.145 / +0.050 ns; shift -0.023 ns at typical, -0.039 ns at fast | runs/chip-route-11, sign-off |
| Chip slew, capacitance | no pin over | 12, 2 pins over at slow | runs/chip-route-11, sign-off |
| Chip output setup, hold | 0 | +1.604 ns (spi_miso), +3.180 ns | runs/chip-route-11, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 0.316 ns | runs/chip-route-11, sign-off |
| Chip global-route overflow | 0 | 2 edges | runs/chip-route-11 |
| Chip routing, antennas | no violation | 0, 0 | runs/chip-route-11, sign-off |
| Chip DRC, LVS | clean | 0 markers, clean (the slice's inside passed by its own sign-off) | runs/chip-route-11, sign-off |
| Chip IR drop, power | at most 2.0% (chip share) | 1.862% (VSS), 0.835% (VDD); 232.5 mW at typical | runs/chip-route-11, sign-off |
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
It took over six hours with its sign-off in run chip-route-11 (the slice and
its views 44 minutes, the chip's detailed routing 1.7 hours on eight threads,
its eco stage 1.6 hours, its second repair stage about an hour, the GDS 10
minutes and the chip's sign-off 45 minutes) and runs outside CI. The chip's
stages now take fourteen threads, and the antennas are left to the last
repair round; no full build has yet been timed with both.

`make handoff` collects the views of the sign-off databases (chip GDS,
netlists and SPEF; slice LEF, GDS, netlist and Liberty models of both modes;
constraints; a manifest) under `build/handoff` and reads each one back.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
