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
doc/interface.rst, the review of the plan in doc/design_review.rst and the notes for
the chip's top level in doc/integration.rst. Each layout run that decided something
has a record in runs/.

## Status

The block is signed off. `make signoff` on a clean clone of commit f8b709c rebuilt
every result and gave SIGNOFF PASS (31 checks passed, the record check among them;
frozen, levels and faults not applicable). Its figures equal those of run 006, which
was recorded in runs/signoff.csv from the same layout built at commit 4db31d4, and
they are the figures of the table below. The project's own checks passed on the same
layout: the scan shift simulation through all
nine chains, the unknowns-after-reset simulation, the `tracker_loop` slack, the
floorplan and keep-out check on the final layout, and the GDS check.

The RTL is frozen at commit dcb9e69. The outline was fixed then from its stitched scan
netlist at 53% utilization: core 1953.12 x 1300.32 um (2,539,681 um2), die 1972.32 x
1315.44 um (2,594,469 um2). The block is one flat level, so flat timing is the
sign-off's own timing of it.

Open items:

- The block has 28,750 placed cells against the plan's 31,000. `CORDIC_ITERATIONS` is
  at 18, the top of its range, and no logic is added to reach a size.
- Five mutants survive, within the bars (3 of the 30 drawn over all modules and 2 of
  the 20 in control logic): a removed reset on the first stage of a synchronizer and
  on two registers whose input holds its reset value through any reset of the
  specified length, bit 19 of a CORDIC x register, which the specified input range
  never sets, and a select of the comb queue's second slot, which three-cycle service
  never fills. We found no test from the specification that tells them apart. A sixth
  survivor of run 006, a reset synchronizer that released one edge early, is now
  caught by the testbench.
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off, taking the macros as black boxes, does not count. The layout keeps the
  macros apart, so nothing is flagged now.

| target | limit | measured | run |
|---|---|---|---|
| setup at slow (1.08 V, 125 C) with 5% OCV, both modes | >= 0 | +0.414 ns | 006 |
| hold at slow and fast, both modes | >= 0 | +0.050 ns (fast), +0.234 ns (slow) | 006 |
| `tracker_loop` group slack at slow | > 0 | +0.460 ns (own check, flow extraction) | 006 |
| static IR drop per rail, fed at 150 um strap crossings | <= 3% | 0.121% | 006 |
| testbench at six sensors, bit for bit with the model | match | 250 of 250 words, counters equal | bench, 006 |
| accepted samples per 1,000 cycles, 256 sensors | >= 1000 | 1000 | bench, 006 |
| outputs per 1,000 cycles | >= 125 | 125 | bench, 006 |
| lines and branches covered | >= 90% | 99.8%, 98.5% | 006 |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function check at 0bdcec2 |
| utilization at RTL freeze, keep-out included | 53% | 53.0% planned, 53.4% signed off | 006 |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 006 |
| placed cells | about 31,000 | 28,750 | 006 |
| power at the workload, typical corner | | 107.9 mW | 006 |

## Building

`make ci` is the test command, and `.ci/run` calls it. It runs the model's own checks,
checks that the committed test cases match the model, runs the testbench, coverage and
mutants through sign-off, and takes the block through synthesis, floorplan, power grid,
global placement and scan stitching, with equivalence of that netlist to the RTL, the
early sign-off of the constraints and the floorplan and scan target check.

| target | result |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make synth` | the synthesized netlist |
| `make place`, `make route`, `make final` | the layout stages, each from the one before |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC and pin order |
| `make signoff` | every result from a clean checkout, then the whole sign-off and the project's own checks |

The build folder is build/. Stages are redone when the content of their inputs
changes.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
