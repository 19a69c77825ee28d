# demod: 3x3-coupler phase demodulator

`demod` is the phase demodulator of a fiber-optic sensor interrogator, hardened as one
flat macro in IHP SG13G2. One layout serves two speed grades: it is built and signed
off with the core clock at 6.667 ns (150 MHz) and signed off again at 7.5 ns
(133.33 MHz). Each core cycle it takes one sensor's three coupler outputs, normalizes
them with tracked offsets and gains, forms an I/Q pair, converts it to a phase in an
18-stage CORDIC, unwraps the phase per sensor, decimates it by 8 in a second-order CIC
filter and streams the result out on AXI4-Stream. It serves up to 256 time-interleaved
sensors, with per-sensor state in eight SRAM macros. An APB port on its own clock sets
the tracking steps, the frame length and the enables, and reads the counters.

![Layout of the block](doc/layout.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the review of the plan in doc/design_review.rst, the notes for the
chip's top level in doc/integration.rst and the release notes in doc/release.rst. Each
layout run that decided something has a record in runs/.

## Status

The block is signed off at both speed grades on one layout, within the outline fixed
at RTL freeze, and that layout is release 2.0, commit 029659f. `make signoff` on a
clean checkout of 85f70df gave SIGNOFF PASS for the 150 MHz configuration (`demod150`,
29 checks) and for the 133 MHz one (`demod`, 30 checks), with the project's own checks
and the top-level run at 150 MHz (run 020, which renewed runs/signoff.csv for both).
The release run on a clean checkout of 029659f repeated it with the release bars and
the record check, nothing open (run 021, 30 and 31 checks), and every view but the
timing summaries byte for byte. The figures below name their runs.

| | commit | function | layout | signed off by |
|---|---|---|---|---|
| release 1.0 | 9ec7d9e | as first specified | fresh, 133 MHz | run 010, `--release` |
| release 1.1 | a2cebb2 | memory clear after a core reset writes the programmed `INIT` | release 1.0's with a functional ECO | run 013, `--release` |
| mainline at 133 MHz | 6ad9157 | release 1.1's | fresh, with release 1.1's pins and pin order | runs 016 and 017 |
| release 2.0 | 029659f | release 1.1's | fresh, same outline, pins and pin order, 150 and 133 MHz | run 021, `--release` (run 020 before it) |

Releases 1.0 and 1.1 are rebuilt from their own commits, as doc/release.rst says,
with every view but the timing summary byte for byte.

For 150 MHz the specification (Timing at 150 MHz) lists every class of path with its
slack at 7.5 ns (run 016) and in a first layout at 6.667 ns (run 018), which failed
only on the comb SRAM's write word. The comb memory now keeps the last two `i2'`
values instead of the comb delays, so its write word comes from registers (run 019).
`make cic-equivalence` proves the changed unit equal to the mainline's at every output,
unbounded. The plan had its own review (doc/design_review.rst, rows S1 to S8). The
constraints take the core period by grade, and the views hold a functional SDC and a
timing summary for each grade.

The RTL was frozen at commit dcb9e69. It has changed four times since: commit 9a338e2
narrowed the CORDIC's x and y registers to the widths that the specification derives,
release 1.1's change was folded in, the assertions were qualified by reset (no change
to the netlist), and the comb storage changed for 150 MHz (commit bf07e7e). The
outline is the one fixed at the freeze: core 1953.12 x 1300.32 um (2,539,681 um2), die
1972.32 x 1315.44 um (2,594,469 um2). The block is one flat level, so flat timing is
the sign-off's own timing of it.

What is closed is the sign-off of the block at its targets and outline in both grades,
the hand-off views and their checks, and the top-level run of the abstract at 150 MHz.
What is open is the list below.

Open items:

- The SRAMs cannot be tested from the chip. Their BIST ports are tied off (2,004 tied
  inputs in all), the macros are outside the chains with their enables held off in
  test mode, and no mode captures through them, so the logic in front of their 419
  functional inputs is not observed by scan. This is beyond the block's two modes.
- Capture with `test_mode` at 1 and `scan_en` at 0 is not a signed-off mode. Only the
  layout flow timed it, with the test pins free (-0.061 ns at 150 MHz on `test_mode`
  as data into the macros' enables, a pin that is static in capture, run 020).
- Four mutants survive, within the bars (2 of the 30 drawn over all modules and 2 of
  the 20 in control logic, in both grades, run 020): removed resets on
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
- The simulator starts the random-start run of the CORDIC range check from unknowns,
  not from random values (found by a probe).
- The proof that the new CIC unit equals the mainline's (`make cic-equivalence`)
  takes the memories' read data as free inputs mapped between the two encodings, and
  assumes that both units start from corresponding power-up values. It proves the
  unit, not the block.
- The block ships without metal fill, and the top fills it. The kit's density deck,
  run once on the 150 MHz layout's GDS for information, finds the minimum densities of
  every metal and of Activ unmet (run 020, integration notes, Metal fill).
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off, taking the macros as black boxes, does not count. The layout keeps the
  macros apart, so nothing is flagged now.

| target | limit | release 1.1 (7.5 ns) | mainline 1.1 function (7.5 ns) | release 2.0 at 6.667 ns | release 2.0 at 7.5 ns |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C) with 5% OCV, both modes | >= 0 | +0.296 ns (011) | +0.252 ns (016) | +0.226 ns (020) | +1.059 ns (020) |
| hold at slow and fast, both modes | >= 0 | +0.051 ns fast, +0.224 ns slow (011) | +0.060 ns fast, +0.218 ns slow (016) | +0.066 ns fast, +0.226 ns slow (020) | +0.066 ns fast, +0.226 ns slow (020) |
| `tracker_loop` group slack at slow, sign-off's parasitics | > 0 | +0.469 ns (011) | +0.391 ns (016) | +0.226 ns (020) | +1.059 ns (020) |
| static IR drop per rail, fed at 150 um strap crossings | <= 3% | 0.137% VSS (011) | 0.146% VDD, 0.118% VSS (016) | 0.126% VDD, 0.121% VSS (020) | 0.112% VDD, 0.108% VSS (020) |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 (011) | 2,594,469 um2 (016) | 2,594,469 um2 (020) | 2,594,469 um2 (020) |
| testbench at six sensors, bit for bit with the model | match | 250 of 250 words (011) | 250 of 250 words (016) | 250 of 250 words (020) | 250 of 250 words (020) |
| accepted samples, outputs per 1,000 cycles | >= 1000, >= 125 | 1000, 125 (011) | 1000, 125 (016) | 1000, 125 (020) | 1000, 125 (020) |
| lines and branches covered | >= 90% | 99.8%, 98.5% (011) | 99.8%, 98.6% (016) | 99.8%, 98.6% (020) | 99.8%, 98.6% (020) |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (011) | 28 of 30, 18 of 20 (016) | 28 of 30, 18 of 20 (020) | 28 of 30, 18 of 20 (020) |
| testbench on the RTL at other core periods | every run passes | | 12 of 12 at 7.5, 6.667, 7.1 ns (015) | 12 of 12 at 7.5, 6.667, 7.1, 6.666 ns (020) | same run |
| utilization, keep-out included | 53% at RTL freeze | 52.9% (011) | 52.6% (016) | 53.0% (020) | same layout |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (011) | 0, clean, 0, 0 (016) | 0, clean, 0, 0 (020) | 0, clean, 0, 0 (020) |
| pins and pin order | release 1.0's | equal (011) | equal (016) | equal (020) | same layout |
| placed cells | about 27,500 | 27,502 (011) | 26,297 (016) | 27,078 (020) | same layout |
| power at the workload, typical corner | | 107.9 mW (011) | 107.6 mW (016) | 120.4 mW (020) | 107.3 mW (020) |
| top level: placement, supply, routing, port timing | pass | setup +0.947 ns slow, hold +0.038 ns fast (011) | setup +1.312 ns slow, hold +0.079 ns fast (016) | setup +0.610 ns slow, hold +0.083 ns fast (020) | not run |

## Building

`make ci` is the test command, and `.ci/run` calls it. It runs the model's own checks,
checks that the committed test cases match the model, runs the testbench, coverage and
mutants through sign-off for both grades (at 6.667 and 7.5 ns) and the planted faults,
proves the CIC unit equal to the mainline's, and takes the block through synthesis,
floorplan, power grid, global placement and scan stitching, with equivalence of that
netlist to the RTL, the early sign-off of both grades, the floorplan and scan target
check, the unknowns-after-reset simulation, the random-start run, the CORDIC range
check and the testbench at four core periods. It took 7.5 minutes (451 s) on a clean
clone of 029659f with an empty HOME.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | the synthesized netlist |
| `make place`, `make route`, `make final` | the layout stages, each from the one before |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC of each mode and grade, pin order and the flow's timing summary |
| `make composition` | the final layout's placed cells by class |
| `make top` | the top-level run of the abstract, in build/top |
| `make bench-periods` | every testbench run at 7.5, 6.667, 7.1 and 6.666 ns, on the RTL and with release 1.0's clear planted; `make bench-period PERIOD=ns` runs one period |
| `make cic-equivalence` | the proof that the CIC unit equals the mainline unit; `make test-cic-equivalence` shows it fails on a planted fault |
| `make density` | the kit's density deck on the final GDS, for the top's information |
| `make random-start` | the testbench from eight random start states with the RTL's assertions on |
| `make unit-size` | the CORDIC and a normalizer slice synthesized alone, for the size estimate |
| `make doc-picture` | the README's picture of the final layout |
| `make signoff` | every result from a clean checkout, then the whole sign-off of both grades, the project's own checks and the hand-off timing summary of each grade from sign-off's reports |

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
