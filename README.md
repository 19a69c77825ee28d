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

Release 4.0 is release 3.1's block in an outline a fifth smaller, for the next chip
of the family: the die is 1764.00 by 1175.58 um (2,073,723 um2, against a goal of
2,075,575 um2 and release 3.1's 2,594,469 um2). ECO 2 is folded into the RTL, so the
function is release 3.1's. The eight macros stand in five rows, the pins keep
release 3.1's edges and order at new places, and the monitor's keep-out keeps its
390.62 by 433.44 um. `make signoff` on a clean checkout of 12289ac, with the locked
limits beside it, gave SIGNOFF PASS for both grades (`demod150`, `demod`) in the
three modes, with the project's own checks and the top-level run passing (run 042,
which renewed runs/signoff.csv). Release 4.0 is commit 01496a3: the release run on a
clean checkout of it, with the locked limits beside it, signed off both grades with
the release bars, the lock and record checks and nothing open, and repeated every
view of run 042 but the timing summaries (run 043). The commits after 01496a3 change
documents only. Releases 3.0 and 3.1 stay released as they are and are rebuilt from
their own commits (doc/release.rst). The figures below come from runs 038 and 042,
and run 043 repeated release 4.0's.

| target | limit | 4.0 at 6.667 ns | 4.0 at 7.5 ns | 3.1 at 6.667 ns | 3.1 at 7.5 ns |
|---|---|---|---|---|---|
| die area | goal <= 2,075,575 um2 (locked <= 2,594,469) | 2,073,723 um2 (042) | same layout | 2,594,469 um2 (038) | same layout |
| cells in the area beside macros and keep-out | <= 60% final | 54.5% (042) | same layout | about 37% | same layout |
| monitor keep-out, 390.62 by 433.44 um | no cell, wire or grid shape | 0 (042) | same layout | 0 (038) | same layout |
| pin edges and order | release 3.1's | equal, at new places (042) | same layout | the reference | |
| setup at slow (1.08 V, 125 C), 5% OCV, three modes | >= 0 | +0.232 ns (042) | +1.065 ns (042) | +0.196 ns (038) | +1.029 ns (038) |
| hold at fast, three modes | >= 0 | +0.072 ns (042) | same layout | +0.076 ns (038) | same layout |
| `tracker_loop` at slow, sign-off's parasitics | > 0 | +0.269 ns (042) | +1.102 ns (042) | +0.572 ns (038) | +1.405 ns (038) |
| capture removal at fast | >= 0 | +0.135 ns (042) | same layout | +0.157 ns (038) | same layout |
| power at the workload, typical corner | <= 110 mW at 6.667 ns | 108.71 mW (042); 109.7 to 110.5 mW with the glitch estimate | 96.91 mW (042) | 107.80 mW (038) | 96.10 mW (038) |
| static IR drop per rail | <= 3% | 0.11% VDD, 0.18% VSS (042) | 0.10%, 0.16% (042) | 0.145%, 0.122% (038) | 0.129%, 0.109% (038) |
| six sensors bit for bit with the model, throughput | match; 1000 and 125 per kcycle | match; 1000, 125 (042) | match (042) | match; 1000, 125 (038) | match (038) |
| memories cleared after every self-test | every way a test ends | 8 tests, clear-hold wrapper over 12 runs (042) | same tests (042) | same (038) | same (038) |
| lines and branches covered | >= 90% | 99.9%, 98.6% (042) | 99.9%, 98.6% (042) | 99.9%, 98.6% (038) | same |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (042) | 29 of 30, 19 of 20 (042) | 29 of 30, 19 of 20 (038) | same |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (042) | same layout | 0, clean, 0, 0 (038) | same layout |
| spare registers within reach of a group | 300 um | 37 groups, farthest 281.1 um (042) | same layout | 35 groups (035) | same layout |
| top level at 150 MHz: placement, supply, routing, port timing | pass | setup +0.541 ns slow, hold +0.129 ns fast (042) | not run | setup +0.323, hold +0.154 (038) | not run |

Closed: release 4.0 signed off at its targets in an outline of at most 2,075,575 um2,
in both grades and three modes, with its hand-off views and the top-level run of its
abstract at 150 MHz; ECO 2 folded into the RTL, with its tests, the clear-hold
wrapper and its planted faults on the mainline.

Open, each with its reason in the integration notes (Open items):

- Power at the workload is 108.71 mW, 0.91 mW over release 3.1, since wires are
  longer where units straddle a macro pair. With the CORDIC's glitch estimate (1.0 to
  1.8 mW, record 025), which sign-off's power leaves out, the block would draw 109.7
  to 110.5 mW against the 110 mW limit.
- The tracker loop's margin at 150 MHz is +0.269 ns (release 3.1: +0.572 ns). Three
  routed layouts of the same RTL gave +0.316, +0.601 and +0.269 ns, so it moves with
  placement by about 0.3 ns (records 040 and 041).
- The 419 functional SRAM inputs and the logic in front of them are still not
  observed by scan, and the self-test does not reach them, since it uses the BIST
  inputs and the macro's own select. The self-test leaves out a read disturbed by a
  write through the other port in the same cycle, the failing bit, and retention.
- The datasheet does not show how the macro's BIST select is built. The design keeps
  the datasheet's quiet cycle before and after every change of `*_BIST_EN`, which an
  assertion in each wrapper holds, and relies on it.
- A start that meets a clear just begun in the core waits for it. Simulation never
  reaches that case, and the rule that names the lowest of several memories failing
  in one cycle is tested in the model alone.
- Two mutants survive (run 042), within the bars: the second idle cycle of the
  self-test's drain and the reset of the self-test's first-fail flag. Two planted
  faults of the owed clear are caught by the clear-hold wrapper alone, not by the
  bench, and the traffic before a test with the frame count going on through the owed
  clear is not run. The testbench is locked, so these stay.
- The sign-off bench's twelve runs take about 40 s, at its 40 s advice.
- The top-level run merged no top GDS, ran no drop analysis or clock tree of its
  own, and checks the reset pins' removal in capture from the figures in the
  integration notes (Resets). The flow does not repair that removal.
- Spare registers are untimed until a change clocks them, and spare gates' faults
  are untestable until used. The trial of a metal-only change (run 030, release 2.2)
  fails `rebuilt` on the spares' list, as a real change would renew it, and its muxes
  took scan loads into chains 1, 2 and 8.
- The memory clear runs read one clear or two from polled `STATUS.CLEARING`, and the
  case of both resets with `INIT` written between their ends is not run. The random
  start of the CORDIC range check starts from unknowns.
- The proofs that changed units equal the units they replaced are unit-level, with
  matched power-up values. The core control's netlist check starts from a core reset,
  since the owed flag has no partner in the older unit.
- The block ships without metal fill: the kit's density deck on 4.0's GDS finds 13
  of 37 rules unmet, all minimum densities (integration notes, Metal fill).

## Building

`make ci` is the test command, and `.ci/run` calls it. It checks the lock, the model
and the committed test cases, runs the testbench with coverage and mutants for both
grades and the planted faults (the memory faults included), the clear-hold wrapper
with its planted fault, the unit proofs with their planted faults, takes the block
through synthesis, floorplan, power grid, global placement, spares and scan stitching
with equivalence to the RTL and the early sign-off of both grades, checks the
floorplan and scan targets, and runs the unknowns-after-reset, random-start, CORDIC
range and four-period checks. It took 17 minutes (1,017 s) with an empty HOME on a clean
clone of 29497a9, whose tree differs from release 4.0's only in documents, beside
the release run, and 18 minutes (1,089 s) on 0b3268a alone.

| target | result |
|---|---|
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, the SDC of each mode and grade, pin order, spares' list and timing summary |
| `make signoff` | every result from a clean checkout, then the whole sign-off of both grades, the project's own checks, the top-level run and the hand-off timing summaries; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make mbist-test` | the self-test alone on the testbench's own SRAM models, which the planted memory faults patch |
| `make mbist-window`, `make stream-window` | the power windows of the self-test and of the streaming workload, as sign-off configurations |
| `make clear-hold`, `make test-clear-hold` | every bench run in a wrapper that fails on a clear write under a set select chain, and the same on the planted fault |
| `make bench-periods` | every testbench run at 7.5, 6.667, 7.1 and 6.666 ns, with a planted fault |
| `make top` | the top-level run of the abstract, in build/top |
| `make trial`, `make signoff-trial` | the metal-only ECO stage's trial change and its frozen sign-off |
| `make compare-layers OLD=GDS NEW=GDS`, `make final-chains` | checks of a metal-only change: the two GDS files layer by layer, which fails when a base layer differs (`LAYER_REPORT=FILE` writes a table of the changed layers), and the scan chains traced from the final database into final/chains.txt, for `make scan-shift SCAN_CHAINS=...` |
| `make update-pin-order`, `make update-feeds`, `make update-spares-list` | the pin order view, feed points and spares' list of the final layout, committed and held by sign-off |
| `make density`, `make macro-inputs`, `make reset-ports` | figures for the integration notes |

The build folder is build/. Stages are redone when the content of their inputs
changes, and doc/release.rst says how to rebuild each release from its own commit.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
