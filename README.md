# demod: 3x3-coupler phase demodulator

`demod` is the phase demodulator of a fiber-optic sensor interrogator, hardened as one
flat macro in IHP SG13G2. One layout serves two speed grades: it is built and signed
off with the core clock at 6.667 ns (150 MHz) and signed off again at 7.5 ns
(133.33 MHz). Each core cycle it takes one sensor's three coupler outputs, normalizes
them with tracked offsets and gains, forms an I/Q pair, converts it to a phase in a
CORDIC of 18 iterations, unwraps the phase per sensor, decimates it by 8 in a second-order CIC
filter and streams the result out on AXI4-Stream. It serves up to 256 time-interleaved
sensors, with per-sensor state in eight SRAM macros. An APB port on its own clock sets
the tracking steps, the frame length and the enables, and reads the counters.

![Layout of the block](doc/layout.png)

The specification is in doc/specification.rst, the ports and registers in
doc/interface.rst, the review of the plan in doc/design_review.rst, the notes for the
chip's top level in doc/integration.rst and the release notes in doc/release.rst. Each
layout run that decided something has a record in runs/.

## Status

The block is signed off at both speed grades and in three modes (functional, scan
shift and scan capture) on one layout, within the outline fixed at RTL freeze, and
that layout is release 2.2. Release 2.2 is release 2.1 with 1,158 spare cells in its
base layers for later metal-only changes, and with the capture mode of full scan
signed off, with the same function, ports, pin order, outline and memories, and
release 2.1's synthesized netlist byte for byte. `make signoff` on a clean checkout
of 265ab67, with the locked limits beside it, gave SIGNOFF PASS for the 150 MHz
configuration (`demod150`, 30 checks) and for the 133 MHz one (`demod`, 31 checks),
with the project's own checks and the top-level run at 150 MHz (run 031, which renewed
runs/signoff.csv for both). A trial of a metal-only change of ECO 1's size, made by
the flow's metal-only ECO stage on a copy of the routed database, passed sign-off's
frozen check with the base layers, pins, pin order and outline unchanged (run 030).
Release 2.2 is commit daa87e0. The release run on a clean checkout of it, with the
locked limits beside it, repeated every figure with the release bars, the lock check
and the record check, nothing open (run 032, 31 and 32 checks), and every view but
the timing summaries byte for byte. The figures below name their runs and come from
commit 265ab67; later commits change documents, tools logs, tests of the project's own
checks and CI only.

| | commit | function | layout | signed off by |
|---|---|---|---|---|
| release 1.0 | 9ec7d9e | as first specified | fresh, 133 MHz | run 010, `--release` |
| release 1.1 | a2cebb2 | memory clear after a core reset writes the programmed `INIT` | release 1.0's with a functional ECO | run 013, `--release` |
| mainline at 133 MHz | 6ad9157 | release 1.1's | fresh, with release 1.1's pins and pin order | runs 016 and 017 |
| release 2.0 | 029659f | release 1.1's | fresh, same outline, pins and pin order, 150 and 133 MHz | run 021, `--release` (run 020 before it) |
| release 2.1 | f956eeb | release 1.1's, output nine cycles earlier | fresh, same outline, pins and pin order, 150 and 133 MHz, recovered power | run 027, `--release` (run 026 before it) |
| release 2.2 | daa87e0 | release 2.1's | fresh, same outline, pins and pin order, with spare cells; func, shift and capture | run 032, `--release` (run 031 before it) |

Releases 1.0, 1.1, 2.0 and 2.1 are rebuilt from their own commits, as doc/release.rst
says, with every view but the timing summaries byte for byte. Release 2.0's and 2.1's
commits fail the lock check against today's locked limits, which gained the power
goal and then the capture mode, and they stay judged by their own runs.

The spare-cell plan is in the specification (Spare cells): what a change needs, the
kits (a register on each clock behind its own clock gate, twelve gates of the block's
mix, two drivers, two delay cells, two diodes and ties), the regions, the 300 um reach
from every register, the anchored groups at the two INIT registers where ECO 1 was
made, how a change reaches a spare, the slack that a change may spend, the rule for a
metal-only change, and the cost: 0.29 mW at 150 MHz with the larger clock tree, 0.60%
of the core. The plan and the capture mode's constraints had their own review
(doc/design_review.rst, rows Q1 to Q13). The capture mode needed no change of the test
controls: on release 2.1's layout every check passed in it (run 028).

The power plan of release 2.1 is in the specification (Budgets, Power). The CORDIC
holds two iterations in each register stage, the three normalizer slices share one
control, the event counters take their clock only on their events, and the clock tree
is built from its sinks (runs 022 and 023). The normalizer, the core control and the
CORDIC are proved equal to release 2.0's units by the open proof tool, and the core
control also by the equivalence checker, which cannot relate the other two units'
registers (tools/logs). The glitch power that sign-off's zero-delay figure leaves out
is estimated for the CORDIC at 1.0 to 1.8 mW over the workload (record 025).

The RTL was frozen at commit dcb9e69. It has changed five times since: commit 9a338e2
narrowed the CORDIC's x and y registers to the widths that the specification derives,
release 1.1's change was folded in, the assertions were qualified by reset (no change
to the netlist), the comb storage changed for 150 MHz (commit bf07e7e), and the power
changes removed 1,072 flops (commit 02a8ed7). Release 2.2 changed no RTL. The outline
is the one fixed at the freeze: core 1953.12 x 1300.32 um (2,539,681 um2), die
1972.32 x 1315.44 um (2,594,469 um2). The block is one flat level, so flat timing is
the sign-off's own timing of it.

What is closed is the sign-off of the block at its targets and outline in both grades
and three modes, the spares and their trial, the hand-off views and their checks, and
the top-level run of the abstract at 150 MHz. What is open is the list below.

Open items:

- The SRAMs cannot be tested from the chip. Their BIST ports are tied off (2,004 tied
  inputs in all), the macros are outside the chains with their enables held off in
  test mode, and no mode captures through them, so the logic in front of their 419
  functional inputs is not observed by scan.
- Four mutants survive, within the bars (2 of the 30 drawn over all modules and 2 of
  the 20 in control logic, in both grades, run 031, the same as in release 2.0): removed resets on
  `u_regs.u_snap_ack_sync.meta`, `u_ctrl.cfg_ack` and `u_cic.read_valid`, whose inputs
  hold the reset value through any reset of the specified length, and `!queue_head`
  stuck at 1 in the comb queue's second slot, which three-cycle service never fills.
  We found no test from the specification that tells them apart.
- The top-level run merged no top GDS, so the kit's DRC, antenna and LVS decks were
  not run on the top, and it has no drop analysis or clock tree. The reset ports have
  no removal arcs in the Liberty views, so a top checks their removal in capture from
  the integration notes' figures (Resets).
- The layout flow does not repair removal on the reset pins. Capture's removal margin
  (+0.121 ns at fast, run 031) is sign-off's alone.
- The spare registers' recovery and removal are untimed until a change clocks them,
  and the spare gates' faults are untestable until used. In the regions of the CIC,
  the CORDIC, the normalizer slices, the combiner and the unwrapper, a 300 um splice
  fits only paths with about 0.6 ns of slack, so a change on their worst paths needs
  new base layers (specification, Spare cells).
- The trial's sign-off fails one check, `rebuilt`, on the spares' list: the change
  uses 32 `mux2`, a register, its clock gate and a high tie, so its list differs from
  the committed release list in 34 lines, as a real change would renew it (run 030).
  The trial is no release, and the check stays failing in its record.
- The testbench's runs for the memory clear read one clear or two from polled
  `STATUS.CLEARING`, so a restart in the first eight cycles of a sweep looks like one
  clear, and the case of both resets with `INIT` written between their ends is stated
  in the interface description but not run.
- The simulator starts the random-start run of the CORDIC range check from unknowns,
  not from random values (found by a probe).
- The proofs that changed units equal the units they replaced (`make
  cic-equivalence`, `make norm-equivalence`, `make counter-equivalence`, `make
  cordic-equivalence`, `make counter-netlist-equivalence`) take the memories' read
  data as free inputs, assume that both units start from corresponding power-up
  values, and prove the units, not the block. The counter proofs hold with `scan_en`
  low, since in shift every counter gate opens, and take the reset's release as
  settled at the clock edge, which sign-off's removal check covers.
- Sign-off's power figure leaves out glitches. The CORDIC's stages of two iterations
  add about 1.0 to 1.8 mW of them at 150 MHz by a timing-annotated simulation of the
  unit alone (record 025), which keeps the block under the limit (108.6 to 109.4 mW).
- The block ships without metal fill, and the top fills it. The kit's density deck on
  release 2.2's GDS finds the minimum densities of every metal and of Activ unmet
  (13 of 37 rules, the layout of run 031, integration notes, Metal fill).
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off, taking the macros as black boxes, does not count. The layout keeps the
  macros apart, so nothing is flagged now.

| target | limit | release 2.0 at 6.667 ns | release 2.0 at 7.5 ns | release 2.1 at 6.667 ns | release 2.1 at 7.5 ns | release 2.2 at 6.667 ns | release 2.2 at 7.5 ns |
|---|---|---|---|---|---| --- | --- |
| setup at slow (1.08 V, 125 C) with 5% OCV, both modes | >= 0 | +0.226 ns (020) | +1.059 ns (020) | +0.273 ns (026) | +1.106 ns (026) | +0.295 ns (031) | +1.128 ns (031) |
| hold at slow and fast, both modes | >= 0 | +0.066 ns fast, +0.242 ns slow (020) | same layout | +0.071 ns fast, +0.251 ns slow (026) | same layout | +0.085 ns fast, +0.286 ns slow (031) | same layout |
| `tracker_loop` group slack at slow, sign-off's parasitics | > 0 | +0.226 ns (020) | +1.059 ns (020) | +0.472 ns (026) | +1.305 ns (026) | +0.404 ns (031) | +1.237 ns (031) |
| power at the workload, typical corner | <= 110 mW at 6.667 ns | 120.4 mW (020) | 107.3 mW (020) | 107.2 mW (026) | 95.6 mW (026) | 107.55 mW (031); 108.6 to 109.4 mW with the glitch estimate | 95.88 mW (031) |
| power over the streaming window, for information |  | 130.9 mW (020's layout) | 116.4 mW (020's layout) | 117.2 mW (026's layout) | 104.3 mW (026's layout) | 117.56 mW (031's layout) | 104.55 mW (031's layout) |
| static IR drop per rail, fed at 150 um strap crossings | <= 3% | 0.126% VDD, 0.121% VSS (020) | 0.112%, 0.108% (020) | 0.145% VDD, 0.148% VSS (026) | 0.129%, 0.132% (026) | 0.183% VDD, 0.110% VSS (031) | 0.163%, 0.097% (031) |
| die area, outline fixed at RTL freeze | <= 2,594,469 um2 | 2,594,469 um2 (020) | same layout | 2,594,469 um2 (026) | same layout | 2,594,469 um2 (031) | same layout |
| testbench at six sensors, bit for bit with the model | match | 250 of 250 words (020) | 250 of 250 words (020) | 250 of 250 words (026) | 250 of 250 words (026) | 250 of 250 words (031) | 250 of 250 words (031) |
| accepted samples, outputs per 1,000 cycles | >= 1000, >= 125 | 1000, 125 (020) | 1000, 125 (020) | 1000, 125 (026) | 1000, 125 (026) | 1000, 125 (031) | 1000, 125 (031) |
| lines and branches covered | >= 90% | 99.8%, 98.6% (020) | 99.8%, 98.6% (020) | 99.8%, 98.6% (026) | 99.8%, 98.6% (026) | 99.8%, 98.6% (031) | 99.8%, 98.6% (031) |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (020) | 28 of 30, 18 of 20 (020) | 28 of 30, 18 of 20 (026) | 28 of 30, 18 of 20 (026) | 28 of 30, 18 of 20 (031) | 28 of 30, 18 of 20 (031) |
| testbench on the RTL at other core periods | every run passes | 12 of 12 at 7.5, 6.667, 7.1, 6.666 ns (020) | same run | 12 of 12 at 7.5, 6.667, 7.1, 6.666 ns (026) | same run | 12 of 12 at 7.5, 6.667, 7.1, 6.666 ns (031) | same run |
| changed units equal to the released ones | proved | CIC (`make cic-equivalence`) | same | normalizer, core control, CORDIC (`make norm-equivalence`, `make counter-equivalence`, `make cordic-equivalence`, the last after the release) | same | no RTL change; core control also by the equivalence checker (`make counter-netlist-equivalence`) | same |
| utilization, keep-out included | 53% at RTL freeze | 53.0% (020) | same layout | 50.1% (026) | same layout | 51.0% (031) | same layout |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 (020) | 0, clean, 0, 0 (020) | 0, clean, 0, 0 (026) | 0, clean, 0, 0 (026) | 0, clean, 0, 0 (031) | 0, clean, 0, 0 (031) |
| pins and pin order | release 1.0's | equal (020) | same layout | equal (026) | same layout | equal (031) | same layout |
| placed cells | about 27,500 | 27,078 (020) | same layout | 25,385 (026) | same layout | 27,509, of them 1,158 spares (031) | same layout |
| top level: placement, supply, routing, port timing | pass | setup +0.610 ns slow, hold +0.083 ns fast (020) | not run | setup +0.491 ns slow, hold +0.135 ns fast (026) | not run | setup +0.651 ns slow, hold +0.149 ns fast (031) | not run |
| capture mode (`test_mode` 1, `scan_en` 0): setup at slow, hold and removal at fast | >= 0 | not a mode | not a mode | not a mode | not a mode | setup +25.576 ns, hold +0.085 ns, removal +0.121 ns (031) | same (031) |
| spare cells: every register within reach of its region's group, kits, ties | 300 um, ECO 1 in the control region | none | none | none | none | 37 groups, 1,158 cells, farthest 283.0 um, INIT buses 183.4 and 228.4 um, ties at most 8 (031) | same layout |
| metal-only trial of ECO 1's size: frozen base layers, pins, pin order, outline | unchanged, signed off | not run | not run | not run | not run | frozen 4 of 4, equivalence, timing, antenna, DRC, LVS pass; the spares' list differs as expected (030) | not run |

Releases 1.0 and 1.1 and the mainline at 133 MHz are in doc/release.rst and the run
records, with their figures.

## Building

`make ci` is the test command, and `.ci/run` calls it. It runs the model's own checks,
checks that the committed test cases match the model, runs the testbench, coverage and
mutants through sign-off for both grades (at 6.667 and 7.5 ns) and the planted faults,
runs the proofs that the changed units equal the units they replaced, each with its
planted fault, and takes the block through synthesis,
floorplan, power grid, global placement, spare cells and scan stitching, with equivalence of that
netlist to the RTL, the early sign-off of both grades, the floorplan and scan target
check, the unknowns-after-reset simulation, the random-start run, the CORDIC range
check and the testbench at four core periods. The flow's stages now include the
spares, and the floorplan check counts them. It took 11 minutes (669 s) on a clean
clone of 57d968e with an empty HOME, and 14 minutes (845 s) on 428785a beside two
sign-off runs.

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
| `make norm-equivalence`, `make counter-equivalence`, `make cordic-equivalence` | the proofs that the normalizer, the core control and the CORDIC equal release 2.0's units, the CORDIC with its outputs nine cycles earlier; `make test-norm-equivalence`, `make test-counter-equivalence` and `make test-cordic-equivalence` plant a fault in each |
| `make stream-window` | the span of the workload in which samples stream, at each grade's period, written as the configurations `demod150-stream` and `demod-stream` whose power check takes only that window |
| `make -j 4 glitch-power` | the glitch power of the CORDIC of release 2.0 and of the current one, each laid out alone and simulated with and without the typical corner's delays (record 025); `make test-glitch-power` plants faults in its checks |
| `make density` | the kit's density deck on the final GDS, for the top's information |
| `make spares-list` | the spares' list of the final layout (`flow/demod/spares.tsv` is its committed copy, which sign-off holds to it; `make update-spares-list` renews it) |
| `make reset-ports` | each reset pin's recovery and removal in every mode, for the integration notes |
| `make trial`, `make signoff-trial` | the metal-only ECO stage's trial change on a copy of the final database in build/trial, and its sign-off with the base layers, pins, pin order and outline frozen (record 030) |
| `make counter-netlist-equivalence` | the equivalence checker's proof of the core control against release 2.0's; `make test-counter-netlist-equivalence` plants a fault |
| `make random-start` | the testbench from eight random start states with the RTL's assertions on |
| `make unit-size` | the CORDIC, a normalizer slice and the slices' shared control synthesized alone, for the size estimate |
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
