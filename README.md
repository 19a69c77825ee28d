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

Release 3.1 is release 3.0 with one change of function, ECO 2, made in the metal and
via masks alone on release 3.0's routed database with nine spare cells: the memories
are cleared after every self-test that has selected them, a test that `presetn`
ends included. Its base layers, pins, pin order, outline and abstract are release
3.0's. `make signoff` on a clean checkout, with the locked limits beside it, rebuilt
release 3.0 and signed it off as before, then applied ECO 2 and gave SIGNOFF PASS for
both grades of release 3.1 (`demod150-eco2`, `demod-eco2`), in the three modes, with
the `[frozen]` check of base layers, pins, pin order and outline, the patched
testbench and the project's own checks (run 038, on 6c5b179 with its last part on
fdf0fea, which renewed runs/signoff.csv). Release 3.1 is commit 51084d2. The
release run on a clean checkout of it, with the locked limits beside it, rebuilt and
signed off release 3.0 and then release 3.1 with the release bars, the lock, frozen
and record checks, nothing open (run 039), and every view of 3.1 but the timing
summaries byte for byte. Release 3.0 (6139b3d, runs 035 and 036) stays released as
it is. The figures below come from runs 035 and 038; the commits after 51084d2
change documents only.

| target | limit | 3.1 at 6.667 ns | 3.1 at 7.5 ns | 3.0 at 6.667 ns | 3.0 at 7.5 ns |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 5% OCV, three modes | >= 0 | +0.196 ns (038) | +1.029 ns (038) | +0.196 ns (035) | +1.029 ns (035) |
| hold at fast, three modes | >= 0 | +0.076 ns (038) | same layout | +0.076 ns (035) | same layout |
| `tracker_loop` at slow, sign-off's parasitics | > 0 | +0.572 ns (038) | +1.405 ns (038) | +0.572 ns (035) | +1.405 ns (035) |
| capture removal at fast | >= 0 | +0.157 ns (038) | same layout | +0.157 ns (035) | same layout |
| power at the workload, typical corner | <= 110 mW at 6.667 ns | 107.80 mW (038); 108.8 to 109.6 mW with the glitch estimate | 96.10 mW (038) | 107.79 mW (035) | 96.09 mW (035) |
| static IR drop per rail | <= 3% | 0.145% VDD, 0.122% VSS (038) | 0.129%, 0.109% (038) | 0.145%, 0.122% (035) | 0.129%, 0.109% (035) |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 (038) | same layout | 2,594,469 um2 (035) | same layout |
| six sensors bit for bit with the model, throughput | match; 1000 and 125 per kcycle | match; 1000, 125 (038) | match (038) | match; 1000, 125 (035) | match (035) |
| memories cleared after every self-test | every way a test ends | 8 tests, clear-hold wrapper over 12 runs (038) | same tests (038) | not after `presetn` alone | same |
| lines and branches covered | >= 90% | 99.9%, 98.6% (038) | 99.9%, 98.6% (038) | 99.9%, 98.6% (035) | same |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (038) | 29 of 30, 19 of 20 (038) | 29 of 30, 18 of 20 (035) | same |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (038) | same layout | 0, clean, 0, 0 (035) | same layout |
| base layers, pins, pin order, outline | release 3.0's | 0 changes, 0 cells moved (038) | same layout | the reference | |
| masks changed, no layer below Metal1 | metal and via only | Metal2 to Metal5, Via1 to Via4 (038) | same layout | | |
| spare splices within reach | 300 um | 9 spares, farthest 228 um (037, 038) | same layout | 35 groups, 1,106 cells (035) | same layout |
| top level at 150 MHz: placement, supply, routing, port timing | pass | setup +0.323 ns slow, hold +0.154 ns fast (038) | not run | setup +0.323, hold +0.154 (035) | not run |

Closed: the sign-off of release 3.1 at its targets and outline in both grades and
three modes, as a metal-only change on release 3.0, with its hand-off views and the
top-level run of its abstract at 150 MHz; software no longer writes `CMD.CLEAR` after
a self-test that `presetn` ended.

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
- Two mutants survive in release 3.1 (run 038), within the bars: the second idle
  cycle of the self-test's drain (a start is accepted only with the core stopped, so
  no sample enters after the take) and the reset of the self-test's first-fail flag
  (cleared at every start before use). Release 3.0's third, the reset of
  `u_ctrl.cfg_ack`, is caught by the new tests. Two planted faults of the owed clear
  are caught by the clear-hold wrapper alone, not by the bench, and the traffic
  before a test with the frame count going on through the owed clear is not run.
- The sign-off bench's twelve runs take 55 s in release 3.1, over its 40 s advice.
- The top-level run merged no top GDS, ran no drop analysis or clock tree of its
  own, and checks the reset pins' removal in capture from the figures in the
  integration notes (Resets). The flow does not repair that removal.
- Spare registers are untimed until a change clocks them, and spare gates' faults
  are untestable until used. A 300 um splice fits only paths with about 0.6 ns of
  slack in the CIC, CORDIC, normalizer, combiner and unwrapper regions. The trial of a
  metal-only change fails `rebuilt` on the spares' list, as a real change would
  renew it, and its muxes took scan loads into chains 1, 2 and 8 (run 030, on
  release 2.2).
- The memory clear runs read one clear or two from polled `STATUS.CLEARING`, and the
  case of both resets with `INIT` written between their ends is not run. The random
  start of the CORDIC range check starts from unknowns.
- The proofs that changed units equal the units they replaced are unit-level, with
  matched power-up values. Release 3.1's change of the core control is proved on the
  whole routed netlist against the patched RTL, and the unit proofs stand for
  release 3.0's RTL.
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
unknowns-after-reset, random-start, CORDIC range and four-period checks. Release
3.1's configurations add their lock, design and bench with coverage and mutants on
the patched copies. It took 20 minutes with an empty HOME on clean clones of
6c5b179 (1,119 s, beside the sign-off run 038) and 51084d2 (1,182 s, beside the
release run).

| target | result |
|---|---|
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, the SDC of each mode and grade, pin order, spares' list and timing summary |
| `make signoff` | every result from a clean checkout, then the whole sign-off of both grades, the project's own checks, the top-level run and the hand-off timing summaries; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make mbist-test` | the self-test alone on the testbench's own SRAM models, which the planted memory faults patch |
| `make mbist-window`, `make stream-window` | the power windows of the self-test and of the streaming workload, as sign-off configurations |
| `make bench-periods` | every testbench run at 7.5, 6.667, 7.1 and 6.666 ns, with a planted fault |
| `make top` | the top-level run of the abstract, in build/top |
| `make eco2`, `make eco2-views` | release 3.1: the patched RTL's copies and synthesis, then ECO 2 on release 3.0's routed database in build/eco2, and its views |
| `make signoff-eco2` | release 3.1's own checks (spare claims, traced chains, scan shift, unknowns, clear-hold wrapper, layer comparison, four periods, top-level run) and the sign-off of both grades; `make signoff` ends with it |
| `make eco2-equivalence`, `make eco2-clear-hold` | the routed change against the patched RTL, and every bench run in a wrapper that fails on a clear write under a set select chain |
| `make update-eco2-spares-list`, `make update-eco2-layers` | release 3.1's spares' list and changed-layer table, committed under eco/ |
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
