# demod: 3x3-coupler phase demodulator

`demod` is the phase demodulator of a fiber-optic sensor interrogator, hardened as one
flat macro in IHP SG13G2 at 7.5 ns (133.33 MHz). Each core cycle it takes one
sensor's three coupler outputs, normalizes them with tracked offsets and gains, forms
an I/Q pair, converts it to a phase in an 18-stage CORDIC, unwraps the phase per
sensor, decimates it by 8 in a second-order CIC filter and streams the result out on
AXI4-Stream. It serves up to 256 time-interleaved sensors, with per-sensor state in
eight SRAM macros. An APB port on its own clock sets the tracking steps, the frame
length and the enables, and reads the counters.

![Layout of the block](doc/layout.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the review of the plan in doc/design_review.rst, the notes for the
chip's top level in doc/integration.rst and the release notes in doc/release.rst. Each
layout run that decided something has a record in runs/.

## Status

The block is signed off within the outline fixed at RTL freeze, in two releases.

Release 1.1 is commit a2cebb2, and release 1.0 is commit 9ec7d9e. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of a2cebb2 (run 013) gave SIGNOFF PASS for
both with the release bars and nothing open (31 and 32 checks passed, the record
check among them), with the figures of run 011 and every view of both releases but
the timing summaries byte for byte as in run 011.

Release 1.1 is release 1.0 with one functional ECO: after a core reset the memory
clear now waits for the first register image and writes the programmed `OFFSET_INIT`
and `GAIN_INIT`, where release 1.0 wrote the reset values to the first sensors. The
change is a patch (eco/eco1.patch) to a copy of release 1.0's RTL, model and
testbench, and a scripted stage (flow/demod/eco1.tcl) on release 1.0's routed
database, with its own sign-off configuration (signoff/demod-eco1.toml, a `[frozen]`
table and goals on the ECO's figures). `make signoff` on a clean clone of commit
d4d139f (run 011) rebuilt release 1.0 and the ECO and gave SIGNOFF PASS for both (30
and 31 checks passed), and runs/signoff.csv gained the ECO's figures from it. The ECO added 41
cells and moved, removed or resized none, rerouted 119 nets, and left the pins, the
outline, the clock tree but for the new flop's clock pin, the abstract and the pin
order as they were. The three new testbench runs fail on release 1.0's RTL and pass
on the patched RTL (`make eco1-contrast`).

For release 1.0, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of 9ec7d9e
(run 010) gave SIGNOFF PASS with the release bars and nothing open (31 checks
passed, the record check among them). It repeated the figures of run 008, and every
hand-off view but the timing summary came out byte for byte as in run 008. `make`
still rebuilds it byte for byte: run 011 gave the GDS checksum of the release notes.
doc/release.rst lists both releases' views with their sizes and checksums, how to
rebuild them, and the known limits.

The project's own checks passed on both layouts in run 011: the scan shift
simulation through all nine chains, the unknowns-after-reset simulation, the CORDIC
range check, the `tracker_loop` slack, the floorplan and keep-out check, the GDS check,
the pin order check and the top-level run of the abstract. What is closed is the
sign-off of the block at its targets and outline in both releases, the hand-off views
and their checks, and the top-level run of each release's abstract. What is open is
the list below.

The RTL was frozen at commit dcb9e69. It has changed once since, in commit 9a338e2:
the CORDIC's x and y registers were narrowed to the widths that the specification
derives, since no input in range could set their top bit. Release 1.0's RTL stays as
it is, and release 1.1's change to it is the ECO's patch. The outline is the one
fixed at the freeze: core 1953.12 x 1300.32 um (2,539,681 um2), die 1972.32 x 1315.44
um (2,594,469 um2). The block is one flat level, so flat timing is the sign-off's own
timing of it.

Open items:

- The SRAMs cannot be tested from the chip. Their BIST ports are tied off (2,004 tied
  inputs in all), the macros are outside the chains with their enables held off in
  test mode, and no mode captures through them, so the logic in front of their 419
  functional inputs is not observed by scan. This is beyond the block's two modes.
- Capture with `test_mode` at 1 and `scan_en` at 0 is not a signed-off mode. Only the
  layout flow timed it, with the test pins free.
- Four mutants survive, within the bars (2 of the 30 drawn over all modules and 2 of
  the 20 in control logic, runs 008 and 011, the same in both releases): removed
  resets on `u_regs.u_snap_ack_sync.meta`, `u_ctrl.cfg_ack` and `u_cic.read_valid`,
  whose inputs hold the reset value through any reset of the specified length, and `!queue_head` stuck at 1 in the comb queue's
  second slot, which three-cycle service never fills. We found no test from the
  specification that tells them apart.
- The top-level run merged no top GDS, so the kit's DRC, antenna and LVS decks were
  not run on the top, and it has no drop analysis or clock tree. The reset ports have
  no hold arcs in the Liberty views, so their hold is unchecked at a top.
- The ECO's new testbench runs read one clear or two from polled `STATUS.CLEARING`,
  so a restart in the first eight cycles of a sweep looks like one clear, and the case
  of both resets with `INIT` written between their ends is stated in the interface
  description but not run (run 011).
- The ECO stage holds the SRAM tie cells through its repair and fails if their count
  moves. On the routed database a probe saw repair leave them alone even without the
  hold, so the parting that placement and global route repair showed was not seen
  again there (run 011).
- Two weaknesses found by probes: the normalizer's RTL assertions are not qualified by
  reset and fire before the first reset from a random start state in a build with
  assertions on, and the simulator starts the random-start run of the CORDIC range
  check from unknowns, not from random values.
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off, taking the macros as black boxes, does not count. The layout keeps the
  macros apart, so nothing is flagged now.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| setup at slow (1.08 V, 125 C) with 5% OCV, both modes | >= 0 | +0.295 ns (008) | +0.296 ns (011) |
| hold at slow and fast, both modes | >= 0 | +0.050 ns fast, +0.223 ns slow (008) | +0.051 ns fast, +0.224 ns slow (011) |
| `tracker_loop` group slack at slow, sign-off's parasitics | > 0 | +0.469 ns (008) | +0.469 ns (011) |
| static IR drop per rail, fed at 150 um strap crossings | <= 3% | 0.137% VSS, 0.123% VDD (008) | 0.137% VSS (011) |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 (008) | 2,594,469 um2 (011) |
| testbench at six sensors, bit for bit with the model | match | 250 of 250 words (008) | 250 of 250 words (011) |
| accepted samples, outputs per 1,000 cycles | >= 1000, >= 125 | 1000, 125 (008) | 1000, 125 (011) |
| lines and branches covered | >= 90% | 99.8%, 98.5% (008) | 99.8%, 98.5% (011) |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (008) | 28 of 30, 18 of 20 (011) |
| utilization, keep-out included | 53% at RTL freeze | 52.8% (008) | 52.9% (011) |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (008) | 0, clean, 0, 0 (011) |
| ECO: cells added, removed, moved; nets rerouted | 41, 0, 0; 125 at most | | 41, 0, 0; 119 (011) |
| placed cells | about 27,500 | 27,461 (008) | 27,502 (011) |
| power at the workload, typical corner | | 107.9 mW (008) | 107.9 mW (011) |
| top level: placement, supply, routing, port timing | pass | setup +0.947 ns slow, hold +0.038 ns fast (009) | setup +0.947 ns slow, hold +0.038 ns fast (011) |

## Building

`make ci` is the test command, and `.ci/run` calls it. It runs the model's own checks,
checks that the committed test cases match the model, runs the testbench, coverage and
mutants through sign-off, and takes the block through synthesis, floorplan, power grid,
global placement and scan stitching, with equivalence of that netlist to the RTL, the
early sign-off of the constraints, the floorplan and scan target check, the
unknowns-after-reset simulation and the CORDIC range check. For the ECO it runs the
patched model's checks, the testbench, coverage and mutants on the patched RTL, and
the new runs against both RTLs. It takes about 6 minutes.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | the synthesized netlist |
| `make place`, `make route`, `make final` | the layout stages, each from the one before |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order and the flow's timing summary |
| `make composition` | the final layout's placed cells by class |
| `make top` | the top-level run of the abstract, in build/top |
| `make eco1-source`, `make eco1-synth` | the patched copy in build/eco1/src, with its test cases, and its synthesis |
| `make eco1`, `make eco1-views` | the ECO stage on release 1.0's routed database, then its final stage and views in build/eco1 |
| `make eco1-checks`, `make eco1-contrast` | the project's checks on the ECO layout, and the new testbench runs on both RTLs |
| `make unit-size` | the CORDIC and a normalizer slice synthesized alone, for the size estimate |
| `make signoff` | every result of both releases from a clean checkout, then the whole sign-off of each, the project's own checks and the hand-off timing summaries from sign-off's reports |

`make signoff SIGNOFF_RUN=NNN` names the run in the timing summary, and
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. doc/release.rst lists what each
release contains and how to rebuild it.

The build folder is build/. Stages are redone when the content of their inputs
changes.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
