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

The block is signed off within the outline fixed at RTL freeze. `make signoff` on a
clean clone of commit 2d9393d (run 008) rebuilt every result and gave SIGNOFF PASS
with the outline goal among the passed items (30 checks passed; frozen, levels,
faults and record not applicable), and runs/signoff.csv was renewed from it. Its
figures are those of the table below. The project's own checks passed on the same layout: the scan
shift simulation through all nine chains, the unknowns-after-reset simulation, the
CORDIC range check, the `tracker_loop` slack, the floorplan and keep-out check, the
GDS check, the pin order check and the top-level run of the abstract (run 009).

Release 1.0 is commit 9ec7d9e. `make signoff SIGNOFF_FLAGS=--release` on a clean clone
of it (run 010) gave SIGNOFF PASS with the release bars and nothing open (31 checks
passed, the record check among them). It repeated the figures of run 008, and every
hand-off view but the timing summary, which names its run, came out byte for byte as
in run 008. doc/release.rst lists the views with their sizes
and checksums, how to rebuild them, and the known limits. What is closed is the
sign-off of the block at its targets and outline, the hand-off views and their checks,
and the top-level run of the abstract. What is open is the list below.

The RTL was frozen at commit dcb9e69. It has changed once since, in commit 9a338e2:
the CORDIC's x and y registers were narrowed to the widths that the specification
derives, since no input in range could set their top bit. The outline is the one
fixed at the freeze: core 1953.12 x 1300.32 um (2,539,681 um2), die 1972.32 x 1315.44
um (2,594,469 um2). The block is one flat level, so flat timing is the sign-off's own
timing of it.

Open items:

- The block has 27,461 placed cells against the plan's 31,000, 11% under, mostly
  because neighbouring SRAM pins now share tie cells. `CORDIC_ITERATIONS` is at 18,
  the top of its range, and no logic is added to reach a size.
- The SRAMs cannot be tested from the chip. Their BIST ports are tied off (2,004 tied
  inputs in all), the macros are outside the chains with their enables held off in
  test mode, and no mode captures through them, so the logic in front of their 419
  functional inputs is not observed by scan. This is beyond the block's two modes.
- Capture with `test_mode` at 1 and `scan_en` at 0 is not a signed-off mode. Only the
  layout flow timed it, with the test pins free.
- Four mutants survive, within the bars (2 of the 30 drawn over all modules and 2 of
  the 20 in control logic, run 008): removed resets on `u_regs.u_snap_ack_sync.meta`,
  `u_ctrl.cfg_ack` and `u_cic.read_valid`, whose inputs hold the reset value through
  any reset of the specified length, and `!queue_head` stuck at 1 in the comb queue's
  second slot, which three-cycle service never fills. We found no test from the
  specification that tells them apart.
- The top-level run merged no top GDS, so the kit's DRC, antenna and LVS decks were
  not run on the top, and it has no drop analysis or clock tree. The reset ports have
  no hold arcs in the Liberty views, so their hold is unchecked at a top.
- The ECO stage is scripted but was only exercised as a no-op, since no violation was
  left. Its timing repair would again give each SRAM input its own tie cell, so an
  ECO round must share them again after its repair.
- Two weaknesses found by probes: the normalizer's RTL assertions are not qualified by
  reset and fire before the first reset from a random start state in a build with
  assertions on, and the simulator starts the random-start run of the CORDIC range
  check from unknowns, not from random values.
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off, taking the macros as black boxes, does not count. The layout keeps the
  macros apart, so nothing is flagged now.

| target | limit | measured | run |
|---|---|---|---|
| setup at slow (1.08 V, 125 C) with 5% OCV, both modes | >= 0 | +0.295 ns | 008 |
| hold at slow and fast, both modes | >= 0 | +0.050 ns (fast), +0.223 ns (slow) | 008 |
| `tracker_loop` group slack at slow | > 0 | +0.469 ns (sign-off's parasitics; +0.386 ns on the flow's) | 008 |
| static IR drop per rail, fed at 150 um strap crossings | <= 3% | 0.137% (VSS), 0.123% (VDD) | 008 |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 | 008 |
| testbench at six sensors, bit for bit with the model | match | 250 of 250 words, counters equal | bench, 008 |
| accepted samples per 1,000 cycles, 256 sensors | >= 1000 | 1000 | bench, 008 |
| outputs per 1,000 cycles | >= 125 | 125 | bench, 008 |
| lines and branches covered | >= 90% | 99.8%, 98.5% | 008 |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 008 |
| utilization at RTL freeze, keep-out included | 53% | 53.0% planned, 52.8% signed off | 008 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 008 |
| placed cells | about 31,000 | 27,461 | 008 |
| power at the workload, typical corner | | 107.9 mW | 008 |
| top level: placement, supply, routing, port timing | pass | pass; setup +0.947 ns slow, hold +0.038 ns fast | 009 |

## Building

`make ci` is the test command, and `.ci/run` calls it. It runs the model's own checks,
checks that the committed test cases match the model, runs the testbench, coverage and
mutants through sign-off, and takes the block through synthesis, floorplan, power grid,
global placement and scan stitching, with equivalence of that netlist to the RTL, the
early sign-off of the constraints, the floorplan and scan target check, the
unknowns-after-reset simulation and the CORDIC range check.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | the synthesized netlist |
| `make place`, `make route`, `make final` | the layout stages, each from the one before |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order and the flow's timing summary |
| `make composition` | the final layout's placed cells by class |
| `make top` | the top-level run of the abstract, in build/top |
| `make signoff` | every result from a clean checkout, then the whole sign-off, the project's own checks and the hand-off timing summary from sign-off's reports |

`make signoff SIGNOFF_RUN=NNN` names the run in the timing summary, and
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. doc/release.rst lists what release 1.0
contains and how to rebuild it.

The build folder is build/. Stages are redone when the content of their inputs
changes.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
