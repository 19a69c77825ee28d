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

Release 4.1 is release 4.0 with metal fill on Metal1 to Metal5 in the block's own
area, drawn into the GDS alone after the last layout stage. The RTL, netlist, cells,
routing, grid, pins, outline (die 1764.00 by 1175.58 um, 2,073,723 um2, against a
goal of 2,075,575 um2 and the locked 2,594,469 um2) and abstract are release 4.0's,
and the merged GDS without fill is release 4.0's byte for byte. The kit's density
deck finds every Metal1 to Metal5 rule met, where release 4.0 left 13 of 37 rules
unmet. Release 4.1 is commit 2fe305d: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of it, with the locked limits beside it, gave SIGNOFF PASS for both
grades (`demod150`, `demod`) in the three modes with the filled GDS and nothing open,
with the project's own checks passing, the supply grid's current density and the
fill's estimate among them (run 047). Run 045, a `--record` sign-off of a1e5113 with
an earlier fill that guarded fewer clock nets, gave the same figures, and DRC with the
kit's extra rules and LVS passed on the release's filled GDS (run 044). Sign-off
reads the database without the fill, so its timing, power and parasitics leave the
fill out; the fill's effect is our estimate, marked as such below (run 044). The
density is a figure for the chip's own density run: sign-off's density check, made
for a filled chip that also judges TopMetal1, TopMetal2 and global Activ, stays off.
Release 4.0 (commit 01496a3, runs 042 and 043) and the releases before it stay
released (doc/release.rst).

Release 4.1 is over its power limit once glitches are counted. Sign-off's power check
takes its activity from a run without cell delays. Our own measurement of the routed
block, a timing-annotated run of the final netlist on sign-off's workload against a
run without delays in one power engine, gives 9.80 mW of glitch power, so that
sign-off's 108.71 mW, the glitches and the fill's 0.81 mW come to 119.32 mW against
110 mW (run 048, on release 4.1's layout and sign-off outputs with the measurement of
commit 7806b34). A second layout of the same netlist gives 119.81 mW (run 049). The
glitches sit in the CORDIC (5.83 mW), the normalizer slices (2.85 mW) and the
combiner (0.53 mW). `make signoff` now ends with that measurement (`make
timed-power`), which fails on the figure, so no release after 4.1 passes `make
signoff` until the block is brought under its limit or the miss is listed. The
recovery plan of release 5.0 is in the specification (Power of release 5.0), with
its review (design review, rows G1 to G13). It finds levers worth about 3 to 5 mW
against the 11.3 mW needed, so it is built as three plans before the miss may be
listed. The RTL on main is plan 1 (commit c9c21b1, with the router's Metal4 setting
of fe51cec): the CORDIC's angle steered only by registered directions and the
normalizer's gain target from a trailing dither generator, each proved equal to
release 4.1's unit. Its layout measures 118.42 mW, 0.90 mW under release 4.1 and
8.42 mW over the limit (run 050). It is not signed off, and its fill leaves Metal2 at
34.34%, under the kit's 35%. Plan 2, the normalizer control's sample pipeline in
gated rows on top of plan 1, measures 118.34 mW (run 051, an experiment from
runs/051-plan-2.patch, kept off main because the older normalizer proof gave no
answer on it within 30 minutes). Since commit 2957227 the CORDIC on main adds
both angle steps of a stage as one constant, as the review proposed, which draws 0.98
to 1.70 mW less than plan 1's CORDIC in the unit alone; the block has not been laid
out with it yet (plan 3, with the narrowed late iterations still to build).

| target | limit | 4.1 at 6.667 ns | 4.1 at 7.5 ns | 4.0 at 6.667 ns | 4.0 at 7.5 ns |
|---|---|---|---|---|---|
| die area | goal <= 2,075,575 um2 (locked <= 2,594,469) | 2,073,723 um2 (047) | same layout | 2,073,723 um2 (042) | same layout |
| cells in the area beside macros and keep-out | <= 60% final | 54.5% (047) | same layout | 54.5% (042) | same layout |
| monitor keep-out, 390.62 by 433.44 um | no cell, wire, grid or fill shape | 0, and no fill in the blocked area with its band (047) | same layout | 0 (042) | same layout |
| setup at slow (1.08 V, 125 C), 5% OCV, three modes | >= 0 | +0.232 ns (047); +0.121 ns with fill, estimate (044) | +1.065 ns (047); +0.954 ns estimate | +0.232 ns (042) | +1.065 ns (042) |
| hold at fast, three modes | >= 0 | +0.072 ns (047); +0.072 ns estimate | same layout | +0.072 ns (042) | same layout |
| `tracker_loop` at slow, sign-off's parasitics | > 0 | +0.269 ns (047); +0.157 ns estimate | +1.102 ns (047); +0.990 ns estimate | +0.269 ns (042) | +1.102 ns (042) |
| power at the workload, typical corner, sign-off's (no glitches) | <= 110 mW at 6.667 ns | 108.71 mW (047); 109.52 mW with fill, estimate (044) | 96.91 mW (047) | 108.71 mW (042) | 96.91 mW (042) |
| power with glitches and fill, our measurement | <= 110 mW at 6.667 ns | 119.32 mW, over (048); 119.81 mW on a second layout (049) | not run | not run | not run |
| static IR drop per rail | <= 3% | 0.11% VDD, 0.18% VSS (047) | 0.10%, 0.16% (047) | same (042) | same (042) |
| current density of VDD and VSS | <= the LEF's DC limits | worst 22.99% of the limit (045, 047) | not run | not checked | not checked |
| Metal1 to Metal5 density | 35% to 60% global, 25% to 75% per 800 um window | 35.14% to 48.64%, windows 28.41% to 55.05% (044) | same layout | 13.16% to 28.54%, 27 windows under 25% | same layout |
| six sensors bit for bit with the model, throughput | match; 1000 and 125 per kcycle | match; 1000, 125 (047) | match (047) | match; 1000, 125 (042) | match (042) |
| lines and branches covered | >= 90% | 99.9%, 98.6% (047) | 99.9%, 98.6% (047) | same (042) | same (042) |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (047) | 29 of 30, 19 of 20 (047) | same (042) | same (042) |
| DRC, LVS, antennas, router | clean | 0 and clean with fill, main rules (047), extra rules too (044); 0, 0 (047) | same layout | 0, clean, 0, 0 without fill (042) | same layout |
| spare registers within reach of a group | 300 um | 37 groups, farthest 281.1 um (047) | same layout | same (042) | same layout |
| top level at 150 MHz: placement, supply, routing, port timing | pass | setup +0.541 ns slow, hold +0.129 ns fast (047) | not run | same (042) | not run |

Closed since release 4.1: the block's power with glitches counted is measured on the
routed block by a check of `make signoff` that fails on its planted bad inputs (runs
048 to 051).

Closed in release 4.1: its metal fill in the block's area with every Metal1 to Metal5
density rule met, its estimated cost within every margin, the keep-out checks on the
fill, DRC and LVS clean with it, and the supply grid's current density within the
technology's limits, signed off in both grades and three modes with sign-off judging
the die against this outline's goal.

Open, each with its reason in the integration notes (Open items):

- Sign-off's timing, power and SPEF leave the fill out. Its effect is our estimate,
  with the fill taken as grounded: 0.112 ns off the worst setup path at both grades
  and 0.81 mW at 150 MHz, 0.97 pF of its 39.4 pF on the clock nets (run 044). It
  takes the chip's TopMetal1 fill over the block at the kit's minimum of 25%. Metal2
  meets its 35% by 0.14 points, and no step but the density summary, which sign-off
  holds, shows a change of it. A metal-only change draws the fill again on all five
  metal layers (run 046).
- The chip must fill Activ (33.15%, under 35% over the die), TopMetal1 (5.29%) and
  TopMetal2 (0%), and keep its TopMetal1 fill 3 um from the block's stripes.
- Power with glitches and fill is 119.32 mW at 150 MHz against the 110 mW limit, by
  our measurement (run 048), 9.32 mW over, and `make signoff` fails on it. Sign-off's
  own figure, without glitches, is 108.71 mW. The measurement's simulator drops
  pulses narrower than a cell's delay, so the figure may be low, and its engine
  charges a steady flop's clock pin half what sign-off's does (integration notes,
  Power). While samples stream without pause the block draws about 130 mW at
  150 MHz, and at 133 MHz 106.36 mW, from a timed run that fails the testbench once
  during the power-up reset (run 048).
- The tracker loop's margin at 150 MHz is +0.269 ns (release 3.1: +0.572 ns), +0.157
  ns with fill by the estimate. It moves with placement by about 0.3 ns (records 040
  and 041).
- The current density check reads the technology LEF's single value for a cut layer
  as mA per cut, since read as mA per um2 of cut a Via1 cut would carry a tenth of
  what the narrowest Metal1 wire may. It takes the typical corner's current, which
  the drop analysis gives, about 10% under the fast corner's. Signal nets have no
  limit in the kit and are not checked.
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
- Two mutants survive (run 045), within the bars: the second idle cycle of the
  self-test's drain and the reset of the self-test's first-fail flag. Two planted
  faults of the owed clear are caught by the clear-hold wrapper alone, not by the
  bench, and the traffic before a test with the frame count going on through the owed
  clear is not run. The testbench is locked, so these stay.
- The top-level run merged no top GDS, ran no drop analysis or clock tree of its
  own, and checks the reset pins' removal in capture from the figures in the
  integration notes (Resets). The flow does not repair that removal.
- Spare registers are untimed until a change clocks them, and spare gates' faults
  are untestable until used. The trial of a metal-only change on release 4.1's
  database fails `rebuilt` on the spares' list alone, as a real change would renew
  it (run 046).
- The memory clear runs read one clear or two from polled `STATUS.CLEARING`, and the
  case of both resets with `INIT` written between their ends is not run. The random
  start of the CORDIC range check starts from unknowns.
- The proofs that changed units equal the units they replaced are unit-level, with
  matched power-up values. The core control's netlist check starts from a core reset,
  since the owed flag has no partner in the older unit.

## Building

`make ci` is the test command, and `.ci/run` calls it. It checks the lock, the model
and the committed test cases, runs the testbench with coverage and mutants for both
grades and the planted faults (the memory faults included), the clear-hold wrapper
with its planted fault, the unit proofs with their planted faults, takes the block
through synthesis, floorplan, power grid, global placement, spares and scan stitching
with equivalence to the RTL and the early sign-off of both grades, checks the
floorplan and scan targets, and runs the unknowns-after-reset, random-start, CORDIC
range and four-period checks. The metal fill follows routing, so CI leaves it out.
It took 19 minutes (1,160 s) with an empty HOME on a clean clone of a094ceb, whose
RTL is main's, and 1,113 s on 0fad17e, plan 1's RTL, with the proofs four at a time;
one at a time on c9c21b1 they took 1,132 s of 1,824 s. Release 4.1's CI took 20
minutes (1,194 s) alone on 51ee23d.

| target | result |
|---|---|
| `make views` | GDS with its metal fill, LEF, Liberty at slow and fast, netlist, SPEF, the SDC of each mode and grade, pin order, spares' list, density summary and timing summary |
| `make signoff` | every result from a clean checkout, the CORDIC's proof against release 4.1's unit (about 16 minutes, too long for CI), then the whole sign-off of both grades, the project's own checks, the top-level run, the supply grid's current density, the fill's estimate, the hand-off timing summaries and, last, the power with glitches counted with its planted faults (about 25 minutes more, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make fill-estimate`, `make current-density` | the fill's estimated effect on timing and power, and the current density of the supply grid, each on sign-off's outputs, with `test-` targets that plant faults |
| `make mbist-test` | the self-test alone on the testbench's own SRAM models, which the planted memory faults patch |
| `make mbist-window`, `make stream-window` | the power windows of the self-test and of the streaming workload, as sign-off configurations |
| `make clear-hold`, `make test-clear-hold` | every bench run in a wrapper that fails on a clear write under a set select chain, and the same on the planted fault |
| `make bench-periods` | every testbench run at 7.5, 6.667, 7.1 and 6.666 ns, with a planted fault |
| `make top` | the top-level run of the abstract, in build/top |
| `make trial`, `make signoff-trial` | the metal-only ECO stage's trial change and its frozen sign-off |
| `make compare-layers OLD=GDS NEW=GDS`, `make final-chains` | checks of a metal-only change: the two GDS files layer by layer, which fails when a base layer differs (`LAYER_REPORT=FILE` writes a table of the changed layers), and the scan chains traced from the final database into final/chains.txt, for `make scan-shift SCAN_CHAINS=...` |
| `make update-pin-order`, `make update-feeds`, `make update-spares-list`, `make update-density` | the pin order view, feed points, spares' list and density summary of the final layout, committed and held by sign-off |
| `make density`, `make macro-inputs`, `make reset-ports`, `make fill-picture` | figures for the integration notes, and the fill picture of run record 044 |

The build folder is build/. Stages are redone when the content of their inputs
changes, and doc/release.rst says how to rebuild each release from its own commit.

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
