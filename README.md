# Rajang-DBF

Rajang-DBF is a 16-element, 8-beam delay-Doppler tracking receive beamformer
for rail and non-terrestrial radio units, built as a full chip in IHP SG13G2 at
138.24 MHz. Four identical hardened slices, one per receive lane, capture their
lane's four elements, weight them for every beam and send partial beam sums to
a flat spine. The spine adds the partial sums, holds each beam in its own delay
line, interpolates the tracked fractional delay with a cubic Farrow filter and
sends the beams out on two lanes. A tracker keeps four two-state Kalman filters
per beam, stepped every sample and corrected once per slot over SPI.

![Routed chip](runs/chip-route-18/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), with the port and register
behaviour in [doc/interface.rst](doc/interface.rst), the pad order in
[doc/pad_order.rst](doc/pad_order.rst), the slice's hand-off to the chip in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are
recorded in [runs/](runs/README.rst), and the measured figures are in
[doc/measurements.rst](doc/measurements.rst).

## Status

The slice of the present flow is signed off; the chip of the present flow is
not built. Run chip-route-20 built the slice at commit `2a67871` in a build
folder started empty, and its sign-off says SIGNOFF PASS in both modes
([runs/chip-route-20.rst](runs/chip-route-20.rst)); its views and own
checks ran at commit `d866bb0`. A probe of the chip took the present chip
flow to detailed routing on the views of an earlier slice of the same run;
no chip of the present flow has been routed to the end, streamed to GDS or
signed off.

The last chip that says SIGNOFF PASS is run chip-route-18, at commit
`7b48be4`. Its GDS carries both faults listed under Known issues, which its
sign-off did not show.

What the present flow does about them:

- The slice's placement stage keeps a diode's width free beside each gate
  on an input port's net, puts a diode there and holds both in place
  (FIRM); the clock tree stage keeps repair off those nets, and global
  routing gives any later gate on an input net its own diode (99 gates,
  each with a diode at most 1.92 um away, run chip-route-20).
- The slice's abstract gives a pin diffusion area only where its net's
  wires inside the slice stay on the pin's layer and below, and 0 where
  they climb above it or the net is not routed (30 of 144 signal pins).
- The chip puts a diode before detailed routing only beside each gate that
  a slice drives; the memory inputs and the other gates are left to the
  antenna stage, which reads the detailed routes. The chip's two core rings
  stand 5.0 um apart.
- Own checks in `make checks`: `make antenna-gds` (antennas on the GDS of
  each level, the macros' insides included, a driver or diode counted only
  from the metal that joins it), `make antenna-pins-slice` (the same on the
  slice's GDS with the chip's wire drawn on each input pin, on its layer
  and every layer above, and a chip gate where the abstract claims
  diffusion) and `make tm2-wide-space` (the kit's rule TM2.bR). Each is seen
  to fail on a bad input (`make negative`); `make antenna-pins-slice` also
  fails on the slice of the flow of commit `7fc8bef` (14 gate polygons and
  30 pins, run chip-route-20).

## Known issues

- Antennas on the chip's GDS. On the GDS of commit `cd7f39a` (run
  chip-route-18's flow), with the metal and gates inside the macros counted
  and a driver or diode counted only from the metal that joins it, three
  slice input nets are over the limit of 200: `u_slice3/bcast_doppler[3]`
  466 on Metal4, `u_slice1/bcast_doppler[2]` 433 on Metal4,
  `u_slice0/bcast_doppler[3]` 338 on Metal4. The sign-off's antenna check
  and the router's see the slices through their abstracts and show none.
  The signed-off slice of the present flow passes `make antenna-pins-slice`
  and `make antenna-gds-slice` (run chip-route-20), but `make
  antenna-gds-chip` has not run on a chip of the present flow, since none
  is built, so the fault stays open at the chip.
- chip:drc:rule/TM2.bR: 2 markers, 'Min. space beside a line wider than 5.0
  um, over a run of more than 50.0 um, is 5.0 um', at (1383.84, 343.38) and
  (1383.84, 2427.36) in dbf_chip, on the GDS of commit `cd7f39a`: the north
  and south core ring pairs, 16 um wide and 3.0 um apart. The sign-off's DRC
  shows none, and the kit's deck, run through its run_drc.py, gives no
  marker on two such lines. The present flow's power grid has the rings
  5.0 um apart, and `make tm2-wide-space` gives 0 markers on run
  chip-route-19's power grid stage and probe GDS. The chip that says
  SIGNOFF PASS (run chip-route-18) still has the two markers.
- No chip of the present flow is finished. The probe of run chip-route-20
  (the present chip flow on the views of that run's first slice, eight
  threads) had 251 router violations after iteration 9 of 40 of detailed
  routing when the run was recorded, against 325 in run chip-route-19 and
  238 in run chip-route-17's converged attempt at the same iteration; it
  was not taken further in that run. Its later stages, its GDS, `make
  antenna-gds-chip` and `make tm2-wide-space` on it, and its sign-off have
  not run.
- The chip probe's worst setup on the global routes is -5.340 ns at delay
  line 0's address clock gate (run chip-route-20), against -2.957 ns in run
  chip-route-19 and -2.681 ns in run chip-route-17; the path was not read.

The present RTL's chip of run chip-route-18 is described below. It carries on run
chip-route-17's build folder from its skew stage, which ran the chip's stages
to the eco stage at commit `6c44d8e` and the repair rounds and the skew stage
at commit `de42a69` (the skew stage's end done by hand as commit `1975213`
has it). The trim, hold, antenna and routing repair stages then ran at
commit `048f188`, and the close, final and GDS stages, `signoff run
--record`, the own checks and `make sim` at commit `7b48be4`, in a copy of
the build folder. Commit `582bf31` after it changes only comments of the
antenna and routing repair stages. The stages up to the skew stage were not
run again. Their inputs changed only in comments and in code that they do not
run (commit `7877ac5` took out code that no stage calls, and commit
`048f188` changed the antenna rounds, which they call with no round), and
their databases were marked current by hand. [runs/chip-route-18.rst](runs/chip-route-18.rst)
records each step.

- The trim stage takes delay cells off the clock path of any register that
  sees the clock more than 0.75 ns after the spine's earliest sink, and of
  any register that starts a path within the setup margin, as far as the
  registers behind the cell allow. It took setup at slow from -0.089 to
  +0.011 ns on its extraction and the spine's latest sink from 3.842 to
  3.751 ns after the pad.
- The antenna stage, in a session of its own, gives every gate over the
  antenna rule a diode and routes the changed nets again in detail within
  their own guides. Six rounds took 232 gate pins to none. Routed through
  the incremental global router instead, the same nets went on detours (a
  net of 10.2 mm, setup -2.491 ns).
- The close stage makes stronger the drivers of pins at the slew and load
  limits, resizes or swaps pins on paths that miss setup, and repairs hold
  in both modes on the routed wires.
- Sign-off: setup +0.016 ns at slow (+0.857 and +1.022 ns at typical and
  fast); hold +0.138, +0.091 and +0.053 ns at slow, typical and fast, and
  +0.071, +0.055 and +0.009 ns in shift mode; no pin over the slew,
  capacitance or fanout limit; no net over the antenna rule; DRC (0
  markers), LVS, IR drop (1.729%), power (213.6 mW), clocks and the
  testbench on the sign-off netlist pass.

| Level | Run | Commit | Sign-off |
|---|---|---|---|
| Slice, present RTL | chip-route-15; chip-route-17 repeats it | `f0f1da9`; `fac49aa` | SIGNOFF PASS, both modes; 30 checks pass with the release bars (chip-route-15) |
| Chip, present RTL | chip-route-18: run chip-route-17's skew stage database through the trim, hold, antenna, routing repair and close stages, `signoff run --record` | `de42a69` (to the skew stage), `048f188` (trim to routing repair), `7b48be4` (close stage to sign-off) | SIGNOFF PASS: 30 checks pass. Setup +0.016 ns, hold met in both modes, no electrical pin over, no antenna net |
| Chip, present RTL, earlier forms of the close stage | chip-route-18: the same database with the close stage of commits `048f188` and `9d2b4bf` | `048f188`; `9d2b4bf` | SIGNOFF FAIL: 28 pass; slack (shift hold -0.055 ns at slow) and electrical (3 slew pins, 1 load pin) fail. SIGNOFF FAIL: 29 pass; electrical fails (3 slew pins at 2.561 ns against 2.507 ns) |
| Chip, present RTL, before the trim stage | chip-route-17: full flow with the skew stage, `signoff run --record` | `6c44d8e` (to the eco stage), `de42a69` (repair rounds, skew stage), `0931025` (hold stage to sign-off) | SIGNOFF OPEN: 28 pass; antenna and slack open. Setup -0.094 ns (6 endpoints), hold met in both modes, no electrical pin over, 203 antenna nets |
| Slice, RTL before commits `4908055` and `533d3b2` | chip-route-13 | `010f2b9` | SIGNOFF PASS, both modes; 30 checks pass with the release bars |

The own checks on run chip-route-18's sign-off pass. Flat timing reads
setup +0.016 ns at slow inside the spine and +0.552 ns across the slice
boundary, hold +0.138 and +0.053 ns at slow and fast inside the spine and
+0.146 and +0.053 ns across the boundary. The `core_clk` tree's skew is
0.726 ns at slow (insertion 3.767 ns), 0.513 ns at typical and 0.381 ns at
fast. Capture skew is at most 1.151 ns, output lane skew at most 0.643 ns,
latency 44 cycles. `make sim` on the sign-off netlists shifts all 12 scan
chains and passes the four-state reset.

Nothing stands in `signoff/pending`. Not done: `signoff run --release` on
this build, and a clean rebuild of the chip from synthesis at commit
`7b48be4` (about seven hours on this machine), which would repeat the stages
up to the skew stage in one build rather than take them from run
chip-route-17.

The build's records are [runs/chip-route-18.rst](runs/chip-route-18.rst)
and [runs/chip-route-17.rst](runs/chip-route-17.rst), with
[runs/chip-route-16.rst](runs/chip-route-16.rst) and
[runs/chip-route-15.rst](runs/chip-route-15.rst) before them. Run
chip-route-13 records the best chip of the RTL before commits `4908055` and
`533d3b2`, and run chip-route-14 the present RTL's first build, whose chip
was lost with its build folder.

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

Figures come from the runs named. The slice's are those of run chip-route-20
(the slice of commit `2a67871`, with its views and own checks at commit
`d866bb0`, signed off), except where a row names run chip-route-15 (a clean
`make signoff` of commit `f0f1da9`, before the diodes). The chip's are those of run
chip-route-18: run chip-route-17's build to its skew stage (the chip's stages
to the eco stage at commit `6c44d8e`, the repair rounds and the skew stage at
commit `de42a69`), the trim, hold, antenna and routing repair stages at commit
`048f188`, and the close, final and GDS stages, `signoff run --record`, the
own checks and `make sim` at commit `7b48be4`, except where a row names
another run. Timing is at the slow corner (1.08 V, 125 C) for setup and at
slow and fast for hold, with 5% OCV and extracted parasitics unless the row
says otherwise. Sign-off limits are in `signoff/*.limits.toml`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput per beam | at least 7.68 MSPS | 7.68 MSPS | testbench workload (`make bench`) |
| Output throughput, all beams | at least 30.72 MSPS | 61.44 MSPS | testbench workload |
| Latency, alignment read to last output word | at most 60 cycles | 44 cycles | testbench workload |
| Testbench runs | all pass | 11 of 11 (chip), 10 of 10 (slice) | `make bench`, chip and slice |
| Mutants caught, chip (all, control) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants` |
| Mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (28, 17 with the chip testbench alone) | `make mutants` |
| Coverage, lines and branches | 90% | 99.0%, 98.7% | `make coverage` |
| Slice sign-off | SIGNOFF PASS | PASS, both modes | runs/chip-route-20 |
| Slice setup, hold (slow, fast) | 0 | +0.047 ns, +0.151 / +0.028 ns | runs/chip-route-20, sign-off |
| Slice shift setup, hold | 0 | +0.707 ns, +0.075 ns | runs/chip-route-20, sign-off |
| Slice DRC, LVS, antennas | clean | pass, clean, clean | runs/chip-route-20, sign-off |
| Slice antennas on the GDS, a diode counted from the metal that joins it | no gate over | 0 markers | runs/chip-route-20, `make antenna-gds-slice` |
| Slice antennas with the chip's wire drawn on each input pin | no gate over, no pin with claimed diffusion over | 0 markers (92 pins drawn, 76 with diffusion in the abstract) | runs/chip-route-20, `make antenna-pins-slice` |
| Slice metal density, Metal1 to Metal5 | chip windows over the slice pass | 35.6, 36.1, 36.6, 37.3, 35.6% | runs/slice-route-5 |
| Slice IR drop | at most 1.0% (slice share) | 0.108% | runs/chip-route-20, sign-off |
| Slice starting, final utilization | 56% | 55.9%, 60.6% | runs/slice-place-1, runs/chip-route-15 |
| Slice cells | plan 16,000, at most 32,000 | 14,093 placed with 156 antenna cells (11,326 logic) | runs/chip-route-20, sign-off |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass | runs/chip-route-18 |
| Chip setup, `core_clk` | 0 | +0.016 ns; +0.857 ns at typical, +1.022 ns at fast | runs/chip-route-18, sign-off |
| Chip hold (slow, fast; shift) | 0 | +0.138 ns / +0.053 ns; shift +0.071 ns / +0.009 ns | runs/chip-route-18, sign-off |
| Chip slew, capacitance, fanout | no pin over | none over, every corner, both modes | runs/chip-route-18, sign-off |
| Chip output setup, hold | 0 | +1.748 ns (spi_miso), +3.099 ns | runs/chip-route-18, sign-off |
| Chip shift-mode port skew | at most 1.2 ns | 0.413 ns (scan_clk, slow) | runs/chip-route-18, sign-off |
| Chip global-route overflow | 0 | none | runs/chip-route-15 (to the eco stage) |
| Chip routing, antennas | no violation | 0, 0 (antenna stage: 248 diodes in six rounds) | runs/chip-route-18, sign-off |
| Chip DRC, LVS | clean | 0 markers, clean (the slice's inside passed by its own sign-off) | runs/chip-route-18, sign-off |
| Chip antennas on the GDS, a diode counted from the metal that joins it | no gate over | 3 nets over, 338 to 466 on Metal4 (Known issues); not run on the present flow, whose chip is not built | GDS of commit `cd7f39a` |
| Chip TopMetal2 space beside wide lines (TM2.bR) | 5.0 um | 2 markers, rings 3.0 um apart (Known issues); present flow: 0 markers on the power grid stage's GDS and on the probe's GDS | GDS of commit `cd7f39a`; runs/chip-route-19, `make tm2-wide-space` |
| Chip IR drop, power | at most 2.0% (chip share) | 1.729%; 213.6 mW at typical | runs/chip-route-18, sign-off |
| Spine cells | plan 14,000, at most 28,000 | 20,798 at placement | runs/chip-place-1 |
| Die, core | square, core-limited | 2771 x 2771 um, 2041.92 x 2044.98 um | runs/chip-route-11 |
| Channel between slices | at most 40 um | 18.9 um | chip floorplan check |
| Flat setup across the slice boundary | 0 | +0.552 ns (inside the spine +0.016 ns) | runs/chip-route-18, own checks |
| Slice views against flat timing | within 50 ps | within 36 ps (setup), 49 ps (hold), both modes | runs/views-3 |
| Latency, own check | at most 60 cycles | 44 cycles | runs/chip-route-18, own checks |
| Capture skew per lane | at most 1.2 ns | 1.151, 1.088, 1.142, 1.074 ns (lanes 0 to 3) | runs/chip-route-18, own checks |
| Output lane skew | at most 1.0 ns | 0.485, 0.643 ns (lanes 0, 1) | runs/chip-route-18, own checks |
| `core_clk` insertion, skew | at most 6.0 ns, 0.8 ns | 3.767 ns, 0.726 ns (slow); 2.439, 0.513 ns (typical); 1.677, 0.381 ns (fast) | runs/chip-route-18, own checks |
| `rx_clk` insertion, skew | at most 3.5 ns, 0.5 ns | 1.781 ns, 0.172 ns (worst lane, slow) | runs/chip-route-18, own checks |
| Scan shift, 12 chains | all shift | 12 of 12 | runs/chip-route-18, simulation |
| Four-state reset | no unknown control output | pass | runs/chip-route-18, simulation |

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
latency, antennas on both levels' GDS with the macros' insides, antennas
at the slice's input pins with the chip's wire drawn on them, TopMetal2
space beside wide lines on the chip's GDS), the routed slice's floorplan and scan check (`make
slice-final-check`) and simulations (`make sim`: scan shift, four-state reset).
It runs outside CI. In run chip-route-17, on eleven threads, the slice with
its sign-off and views took about 45 minutes, and the chip's stages through
the eco stage about 2.5 hours (placement 8 minutes, clock tree 6, global
routing 4, detailed routing 73, eco 20). Each repair round took 12 to 13
minutes, the skew stage about 15 to its last route, the hold stage 7 and the
GDS 11. The chip's sign-off took 43 minutes, most of it DRC. In run
chip-route-18 the trim stage took about 7 minutes, the hold stage 7, the
antenna stage 37 and the close stage 15 (on ten threads).

`make handoff` collects the views of the sign-off databases (chip GDS,
netlists and SPEF; slice LEF, GDS, netlist and Liberty models of both modes;
constraints; a manifest) under `build/handoff` and reads each one back.

Other targets: `make slice-final`, `make slice-views`, `make chip-place`,
`make chip-final`, `make vectors`, and `make help`.
