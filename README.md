# demod: 3x3-coupler phase demodulator

`demod` is the phase demodulator of a fiber-optic sensor interrogator, hardened as one
flat macro in IHP SG13G2. Each core cycle it takes one sensor's three coupler outputs,
normalizes them with tracked offsets and gains, forms an I/Q pair, converts it to a
phase in a CORDIC of 18 iterations, unwraps the phase per sensor, decimates it by 8 in
a second-order CIC filter and streams the result out on AXI4-Stream. It serves up to
256 time-interleaved sensors, with per-sensor state in eight SRAM macros, which a
memory built-in self-test checks through their BIST ports. An APB port on its own
clock sets the tracking steps, the frame length and the enables, reads the counters,
and starts and reads the self-test. One layout serves two speed grades: it is built
and signed off with the core clock at 6.667 ns (150 MHz) and signed off again at
7.5 ns (133.33 MHz).

![Layout of the block](doc/layout.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the reviews of the plan and of each later change in
doc/design_review.rst, the notes for the chip's top level in doc/integration.rst and
the release notes, with every earlier release's figures, in doc/release.rst. Each run
that decided something has a record in runs/.

## Status

Release 3.0 adds the memory self-test to release 2.2, with the same ports, pin order,
outline, memories, spares plan and three modes (functional, scan shift and scan
capture). Its layout is signed off in both grades: `make signoff` on a clean checkout
of 75d8456, with the locked limits beside it, gave SIGNOFF PASS for the 150 MHz
configuration (`demod150`) and the 133 MHz one (`demod`), with the project's own
checks and the top-level run at 150 MHz (run 035, which renewed runs/signoff.csv).
Release 3.0 is commit 6139b3d. The release run on a clean checkout of it, with the
locked limits beside it, repeated every figure with the release bars, the lock check
and the record check, nothing open (run 036, 31 and 32 checks), and every view but
the timing summaries byte for byte. Release 2.2 (daa87e0, run 032) stays as it is.
The figures below come from commit 75d8456; later commits change documents only.

| target | limit | 3.0 at 6.667 ns | 3.0 at 7.5 ns | 2.2 at 6.667 ns | 2.2 at 7.5 ns |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 5% OCV, three modes | >= 0 | +0.196 ns (035) | +1.029 ns (035) | +0.295 ns (031) | +1.128 ns (031) |
| hold at fast, three modes | >= 0 | +0.076 ns (035) | same layout | +0.085 ns (031) | same layout |
| `tracker_loop` at slow, sign-off's parasitics | > 0 | +0.572 ns (035) | +1.405 ns (035) | +0.404 ns (031) | +1.237 ns (031) |
| capture removal at fast | >= 0 | +0.157 ns (035) | same layout | +0.121 ns (031) | same layout |
| power at the workload, typical corner | <= 110 mW at 6.667 ns | 107.79 mW (035); 108.8 to 109.6 mW with the glitch estimate | 96.09 mW (035) | 107.55 mW (031) | 95.88 mW (031) |
| power while the self-test runs, for information | | 62.55 mW (035's layout) | not run | no self-test | no self-test |
| static IR drop per rail | <= 3% | 0.145% VDD, 0.122% VSS (035) | 0.129%, 0.109% (035) | 0.183%, 0.110% (031) | 0.163%, 0.097% (031) |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 (035) | same layout | 2,594,469 um2 (031) | same layout |
| six sensors bit for bit with the model, throughput | match; 1000 and 125 per kcycle | match; 1000, 125 (035) | match; 1000, 125 (035) | match; 1000, 125 (031) | match; 1000, 125 (031) |
| self-test of every memory | pass; every planted memory fault caught | pass in 5,137 cycles; 4 of 4 faults named (035) | pass (035) | no self-test | no self-test |
| lines and branches covered | >= 90% | 99.9%, 98.6% (035) | 99.9%, 98.6% (035) | 99.8%, 98.6% (031) | same |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (035) | 29 of 30, 18 of 20 (035) | 28 of 30, 18 of 20 (031) | same |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (035) | same layout | 0, clean, 0, 0 (031) | same layout |
| pins and pin order | release 1.0's | equal (035) | same layout | equal (031) | same layout |
| placed cells, utilization | about 27,500; 53% at RTL freeze | 30,064, 53.4% (035) | same layout | 27,509, 51.0% (031) | same layout |
| spares within reach of every register | 300 um | 35 groups, 1,106 cells, farthest 280.4 um (035) | same layout | 37 groups, 1,158 cells, 283.0 um (031) | same layout |
| top level at 150 MHz: placement, supply, routing, port timing | pass | setup +0.323 ns slow, hold +0.154 ns fast (035) | not run | setup +0.651 ns, hold +0.149 ns (031) | not run |

Closed: the sign-off of the block at its targets and outline in both grades and
three modes, with the memory self-test and the spares, the hand-off views, and the
top-level run of the abstract at 150 MHz.

Open, each with its reason in the integration notes (Open items):

- The 419 functional SRAM inputs and the logic in front of them are still not
  observed by scan, and the self-test does not reach them, since it uses the BIST
  inputs and the macro's own select. The self-test leaves out a read disturbed by a
  write through the other port in the same cycle, the failing bit, and retention.
- The datasheet does not show how the macro's BIST select is built. The design keeps
  the datasheet's quiet cycle before and after every change of `*_BIST_EN`, which an
  assertion in each wrapper holds, and relies on it.
- A start that meets a clear just begun in the core waits for it. Simulation never
  reaches that case, since the two status crossings resolve in one order there, and
  the rule that names the lowest of several memories failing in one cycle is tested
  in the model alone.
- Three mutants survive, within the bars (run 035): the second idle cycle of the
  self-test's drain (a start is accepted only with the core stopped, so no sample
  enters after the take), the reset of the self-test's first-fail flag (cleared at
  every start before use), and the reset of `u_ctrl.cfg_ack` (its input holds the
  reset value through any reset of the specified length).
- The top-level run merged no top GDS, ran no drop analysis or clock tree of its
  own, and checks the reset pins' removal in capture from the figures in the
  integration notes (Resets). The flow does not repair that removal.
- Spare registers are untimed until a change clocks them, and spare gates' faults
  are untestable until used. A 300 um splice fits only paths with about 0.6 ns of
  slack in the CIC, CORDIC, normalizer, combiner and unwrapper regions. The trial of a
  metal-only change fails `rebuilt` on the spares' list, as a real change would
  renew it (run 030, on release 2.2).
- The memory clear runs read one clear or two from polled `STATUS.CLEARING`, and the
  case of both resets with `INIT` written between their ends is not run. The random
  start of the CORDIC range check starts from unknowns.
- The proofs that changed units equal the units they replaced are unit-level, with
  matched power-up values. The core control is unchanged in release 3.0, so its
  proofs against release 2.0's unit stand as they are.
- Sign-off's power leaves out glitches, about 1.0 to 1.8 mW for the CORDIC (record
  025). The block ships without metal fill: the kit's density deck on 3.0's GDS finds
  13 of 37 rules unmet, all minimum densities (integration notes, Metal fill).

## Building

`make ci` is the test command, and `.ci/run` calls it. It checks the lock, the model
and the committed test cases, runs the testbench with coverage and mutants for both
grades and the planted faults (the memory faults included), the unit proofs with
their planted faults, takes the block through synthesis, floorplan, power grid,
global placement, spares and scan stitching with equivalence to the RTL and the early
sign-off of both grades, checks the floorplan and scan targets, and runs the
unknowns-after-reset, random-start, CORDIC range and four-period checks. It took 15
minutes with an empty HOME on clean clones of 75d8456 (879 s, beside the release
run) and 4e5a53b (914 s).

| target | result |
|---|---|
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, the SDC of each mode and grade, pin order, spares' list and timing summary |
| `make signoff` | every result from a clean checkout, then the whole sign-off of both grades, the project's own checks, the top-level run and the hand-off timing summaries; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make mbist-test` | the self-test alone on the testbench's own SRAM models, which the planted memory faults patch |
| `make mbist-window`, `make stream-window` | the power windows of the self-test and of the streaming workload, as sign-off configurations |
| `make bench-periods` | every testbench run at 7.5, 6.667, 7.1 and 6.666 ns, with a planted fault |
| `make top` | the top-level run of the abstract, in build/top |
| `make trial`, `make signoff-trial` | the metal-only ECO stage's trial change and its frozen sign-off |
| `make compare-layers OLD=GDS NEW=GDS`, `make final-chains` | checks of a metal-only change: the two GDS files layer by layer, which fails when a base layer differs (`LAYER_REPORT=FILE` writes a table of the changed layers), and the scan chains traced from the final database into final/chains.txt, for `make scan-shift SCAN_CHAINS=...` |
| `make density`, `make macro-inputs`, `make reset-ports` | figures for the integration notes |

The build folder is build/. Stages are redone when the content of their inputs
changes, and doc/release.rst says how to rebuild each release from its own commit.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
