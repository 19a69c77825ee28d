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

The block is signed off within the outline fixed at RTL freeze, in two releases, and
the mainline after them is signed off as well.

| | commit | function | layout | signed off by |
|---|---|---|---|---|
| release 1.0 | 9ec7d9e | as first specified | fresh | run 010, `--release` |
| release 1.1 | a2cebb2 | memory clear after a core reset writes the programmed `INIT` | release 1.0's with a functional ECO | run 013, `--release` |
| mainline | 6ad9157 | release 1.1's | fresh, with release 1.1's pins and pin order | run 016, not a release |

The mainline is not a release. Its RTL, model and testbench carry release 1.1's
function, which release 1.1 had as a patch and an ECO on release 1.0's routed
database. Its layout is a new one in the same outline, with the pins placed from
release 1.1's pin order, and `make signoff` from a clean checkout of
6ad9157 gave SIGNOFF PASS with the project's own checks (run 016, which
renewed runs/signoff.csv). Run 017 repeated it on a clean clone of 304711c with the
record check passing (31 checks passed) and every view but the timing summary byte for
byte as in run 016. Its figures differ from release 1.1's where a fresh
layout differs from an ECO on an older one, and run record 014 gives the causes.
Releases 1.0 and 1.1 are rebuilt from their own commits, as doc/release.rst says,
with every view but the timing summary byte for byte.

Since release 1.1 the testbench no longer assumes one pair of clock periods: its
windows follow from the two periods by the rule of the interface description
(Memory clear after a core reset), and `make bench-periods` runs all twelve runs at 7.5, 6.667 and
7.1 ns on the mainline RTL, where they pass, and with release 1.0's clear as a
planted fault, which fails at each period (run 015). The RTL's assertions are
qualified by reset, and `make random-start` runs the testbench from eight random
start states with them on.

The project's own checks passed on the mainline layout in run 016: the scan shift
simulation through all nine chains, the unknowns-after-reset simulation, the
random-start run, the CORDIC range check, the `tracker_loop` slack, the floorplan and
keep-out check, the GDS check, the pin order check and the top-level run of the
abstract. What is closed is the sign-off of the block at its targets and outline in
both releases and on the mainline, the hand-off views and their checks, and the
top-level run of each abstract. What is open is the list below.

The RTL was frozen at commit dcb9e69. It has changed three times since: commit
9a338e2 narrowed the CORDIC's x and y registers to the widths that the specification
derives, release 1.1's change was folded in, and the assertions were qualified by
reset (no change to the netlist). The outline is the one fixed at the freeze: core
1953.12 x 1300.32 um (2,539,681 um2), die 1972.32 x 1315.44 um (2,594,469 um2). The
block is one flat level, so flat timing is the sign-off's own timing of it.

Open items:

- The SRAMs cannot be tested from the chip. Their BIST ports are tied off (2,004 tied
  inputs in all), the macros are outside the chains with their enables held off in
  test mode, and no mode captures through them, so the logic in front of their 419
  functional inputs is not observed by scan. This is beyond the block's two modes.
- Capture with `test_mode` at 1 and `scan_en` at 0 is not a signed-off mode. Only the
  layout flow timed it, with the test pins free.
- Four mutants survive, within the bars (2 of the 30 drawn over all modules and 2 of
  the 20 in control logic, runs 008, 011 and 016): removed resets on
  `u_regs.u_snap_ack_sync.meta`, `u_ctrl.cfg_ack` and `u_cic.read_valid`, whose inputs
  hold the reset value through any reset of the specified length, and `!queue_head`
  stuck at 1 in the comb queue's second slot, which three-cycle service never fills.
  We found no test from the specification that tells them apart.
- The top-level run merged no top GDS, so the kit's DRC, antenna and LVS decks were
  not run on the top, and it has no drop analysis or clock tree. The reset ports have
  no hold arcs in the Liberty views, so their hold is unchecked at a top.
- The testbench's runs for the memory clear read one clear or two from polled
  `STATUS.CLEARING`, so a restart in the first eight cycles of a sweep looks like one
  clear, and the case of both resets with `INIT` written between their ends is stated
  in the interface description but not run.
- The checks at 6.667 and 7.1 ns run the testbench on the RTL. Gate simulation and
  mutants at 6.667 ns were run once on a copy of the design description (run 015),
  and sign-off and CI run them at 7.5 ns only.
- The simulator starts the random-start run of the CORDIC range check from unknowns,
  not from random values (found by a probe).
- The mainline has 26,297 placed cells, 4% under the planned 27,500, because its
  fresh clock tree is smaller than release 1.0's (run 014). No logic was added.
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off, taking the macros as black boxes, does not count. The layout keeps the
  macros apart, so nothing is flagged now. No run has checked metal density.

| target | limit | release 1.0 | release 1.1 | mainline |
|---|---|---|---|---|
| setup at slow (1.08 V, 125 C) with 5% OCV, both modes | >= 0 | +0.295 ns (008) | +0.296 ns (011) | +0.252 ns (016) |
| hold at slow and fast, both modes | >= 0 | +0.050 ns fast, +0.223 ns slow (008) | +0.051 ns fast, +0.224 ns slow (011) | +0.060 ns fast, +0.218 ns slow (016) |
| `tracker_loop` group slack at slow, sign-off's parasitics | > 0 | +0.469 ns (008) | +0.469 ns (011) | +0.391 ns (016) |
| static IR drop per rail, fed at 150 um strap crossings | <= 3% | 0.137% VSS, 0.123% VDD (008) | 0.137% VSS (011) | 0.146% VDD, 0.118% VSS (016) |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 (008) | 2,594,469 um2 (011) | 2,594,469 um2 (016) |
| testbench at six sensors, bit for bit with the model | match | 250 of 250 words (008) | 250 of 250 words (011) | 250 of 250 words (016) |
| accepted samples, outputs per 1,000 cycles | >= 1000, >= 125 | 1000, 125 (008) | 1000, 125 (011) | 1000, 125 (016) |
| lines and branches covered | >= 90% | 99.8%, 98.5% (008) | 99.8%, 98.5% (011) | 99.8%, 98.6% (016) |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (008) | 28 of 30, 18 of 20 (011) | 28 of 30, 18 of 20 (016) |
| testbench at 7.5, 6.667 and 7.1 ns | every run passes | | | 12 of 12 at each (015) |
| utilization, keep-out included | 53% at RTL freeze | 52.8% (008) | 52.9% (011) | 52.6% (016) |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (008) | 0, clean, 0, 0 (011) | 0, clean, 0, 0 (016) |
| pins and pin order | release 1.0's | | equal (011) | equal (016) |
| placed cells | about 27,500 | 27,461 (008) | 27,502 (011) | 26,297 (016) |
| power at the workload, typical corner | | 107.9 mW (008) | 107.9 mW (011) | 107.6 mW (016) |
| top level: placement, supply, routing, port timing | pass | setup +0.947 ns slow, hold +0.038 ns fast (009) | setup +0.947 ns slow, hold +0.038 ns fast (011) | setup +1.312 ns slow, hold +0.079 ns fast (016) |

## Building

`make ci` is the test command, and `.ci/run` calls it. It runs the model's own checks,
checks that the committed test cases match the model, runs the testbench, coverage,
mutants and planted faults through sign-off, and takes the block through synthesis,
floorplan, power grid, global placement and scan stitching, with equivalence of that
netlist to the RTL, the early sign-off of the constraints, the floorplan and scan
target check, the unknowns-after-reset simulation, the random-start run, the CORDIC
range check and the testbench at three core periods. It takes about 6 minutes.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | the synthesized netlist |
| `make place`, `make route`, `make final` | the layout stages, each from the one before |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order and the flow's timing summary |
| `make composition` | the final layout's placed cells by class |
| `make top` | the top-level run of the abstract, in build/top |
| `make bench-periods` | every testbench run at 7.5, 6.667 and 7.1 ns, on the RTL and with release 1.0's clear planted; `make bench-period PERIOD=ns` runs one period |
| `make random-start` | the testbench from eight random start states with the RTL's assertions on |
| `make unit-size` | the CORDIC and a normalizer slice synthesized alone, for the size estimate |
| `make doc-picture` | the README's picture of the final layout |
| `make signoff` | every result from a clean checkout, then the whole sign-off, the project's own checks and the hand-off timing summary from sign-off's reports |

`make signoff SIGNOFF_RUN=NNN` names the run in the timing summary, and
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. doc/release.rst lists what each
release contains and how to rebuild it from its own commit.

The build folder is build/. Stages are redone when the content of their inputs
changes.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
