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

Release 5.2 is release 5.1's function, ports, registers, outline (die 1764.00 by
1175.58 um, 2,073,723 um2, against a goal of 2,075,575 um2 and the locked 2,594,469
um2), pins, grid and macro places, laid out anew to take back the power that release
5.1's layout had added. The normalizer control's 36 registers that carry the tracker
shifts run on a clock gate of their own, since their value changes only with a
configuration image (specification, The tracker loop). The layout bounds the paths
from `test_mode` and `scan_en` at the shift mode's budget, since sign-off never times
them within the core period, keeps 0.3 ns in hand at global route where it kept 0.45
ns, prices power in placement and repair by a dump of the workload's ports, and pads
the hold of six scan inputs in an ECO round on the routed database (specification,
Power of release 5.2; run 060). The same round takes buffers that the clock tree put
on two spare clock gates' outputs off them, so that a metal-only change with its
claims list passes the floorplan check (specification, Spare cells; run 065).
Software sees no change. Release 5.2 is commit b34b48f: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it, with the locked limits beside it,
gave SIGNOFF PASS for both grades (`demod150`, `demod`) in the three modes with the
filled GDS, with the project's own checks passing (run 066).

Release 5.2, like releases 5.0 and 5.1, is not signed off at its power budget with
glitches counted. Sign-off's power check takes its activity from a run without cell
delays and passes (106.88 mW at 150 MHz against 110 mW). Our own measurement of the
routed block, a timing-annotated run of the final netlist on sign-off's workload
against a run without delays in one power engine, adds 7.74 mW of glitches and
the fill's 0.83 mW: 115.44 mW, 5.44 mW over the limit (run 066, as in runs 060
and 065). That is under release 5.0's 116.30 mW (run 053) and release 5.1's
116.84 mW (run 058); a second layout of one netlist differs by about 0.5 mW (run
049). The recovery plan of release 5.0 (specification, Power of release 5.0,
reviewed in rows G1 to G13 of the design review) was built as three plans, each laid
out and measured (runs 050, 051 and 053), and none reaches 110 mW: the SRAMs draw
56.65 mW and the flops, clock tree and clock gates 40.55 mW of sign-off's figure.
The miss is listed in signoff/pending as the project's own row `timed_power` with the
measured figure rounded up, and the measurement at the end of `make signoff` (`make
timed-power`) reports the figure as OPEN only while it is within 0.01 mW under that
row: a higher figure fails it, and so does a lower one until the row is renewed. A
chip's supply budget should take about 116 mW at 150 MHz over the workload and
about 126 mW while samples stream (integration notes, Power).

Releases 5.1 (commit ba1c656, run 059), 5.0 (fb2160a, run 055), 4.1 (2fe305d, run
047) and 4.0 (01496a3, runs 042 and 043) and the releases before them stay released
(release notes).

| target | limit | 5.2 at 6.667 ns | 5.2 at 7.5 ns | 5.1 at 6.667 ns | 5.1 at 7.5 ns |
|---|---|---|---|---|---|
| die area | goal <= 2,075,575 um2 (locked <= 2,594,469) | 2,073,723 um2 (066) | same layout | 2,073,723 um2 (058) | same layout |
| cells in the area beside macros and keep-out | <= 60% final | 53.4% (066) | same layout | 54.1% (058) | same layout |
| monitor keep-out, 390.62 by 433.44 um | no cell, wire, grid or fill shape | 0, and no fill in the blocked area with its band (066) | same layout | 0, and no fill in the blocked area (058) | same layout |
| setup at slow (1.08 V, 125 C), 5% OCV, three modes | >= 0 | +0.154 ns (066); +0.137 ns with fill, estimate (066) | +0.987 ns (066); +0.970 ns estimate | +0.133 ns (058); +0.108 ns estimate | +0.966 ns (058); +0.941 ns estimate |
| hold at fast, three modes | >= 0 | +0.078 ns (066); +0.078 ns estimate | same layout | +0.077 ns (058); +0.077 ns estimate | same layout |
| `tracker_loop` at slow, sign-off's parasitics | > 0 | +0.432 ns (066); +0.372 ns estimate (066) | +1.265 ns (066); +1.205 ns estimate | +0.439 ns (058); +0.398 ns estimate | +1.272 ns (058); +1.231 ns estimate |
| power at the workload, typical corner, sign-off's (no glitches) | <= 110 mW at 6.667 ns | 106.88 mW (066); 107.70 mW with fill, estimate (066) | 95.29 mW (066) | 107.47 mW (058); 108.33 mW estimate | 95.81 mW (058) |
| power with glitches and fill, our measurement | <= 110 mW at 6.667 ns | 115.44 mW (066), over, listed as open | 102.92 mW (066), information only | 116.84 mW (058), over | 104.16 mW (058) |
| static IR drop per rail | <= 3% | 0.113% VDD, 0.180% VSS (066) | 0.100% VDD, 0.160% VSS (066) | 0.100% VDD, 0.185% VSS (058) | 0.089%, 0.165% (058) |
| current density of VDD and VSS | <= the LEF's DC limits | worst 28.05% of the limit, a Metal1 VSS cell pin (066) | not run | worst 22.23% of the limit (058) | not run |
| Metal1 to Metal5 density | 35% to 60% global, 25% to 75% per 800 um window | 37.03% to 49.30%, windows 30.54% to 55.85% (066) | same layout | 35.76% to 48.74%, windows 29.36% to 55.93% (058) | same layout |
| six sensors bit for bit with the model, throughput | match; 1000 and 125 per kcycle | match; 1000, 125 (066) | match (066) | match; 1000, 125 (058) | match (058) |
| lines and branches covered | >= 90% | 99.9%, 98.7% (066) | 99.9%, 98.7% (066) | 99.9%, 98.7% (058) | 99.9%, 98.7% (058) |
| mutants caught, all and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (066) | 28 of 30, 18 of 20 (066) | 28 of 30, 18 of 20 (058) | 28 of 30, 18 of 20 (058) |
| DRC, LVS, antennas, router | clean | 0 and clean with fill, main and extra rules; 0, 0 (066) | same layout | 0 and clean with fill, main and extra rules (058); 0, 0 (058) | same layout |
| spare registers within reach of a group | 300 um | 32 groups, farthest 287.5 um (066) | same layout | 34 groups, farthest 288.1 um (058) | same layout |
| top level at 150 MHz: placement, supply, routing, port timing | pass | setup +0.398 ns slow, hold +0.130 ns fast (066) | not run | setup +0.576 ns slow, hold +0.135 ns fast (058) | not run |

Closed in release 5.2: the power with glitches and fill is back under release 5.0's
116.30 mW, at 115.44 mW against release 5.1's 116.84 mW (run 066). Setup and hold at
both grades, the metal density, the cell area and the outline are at or better than
release 5.1's; the tracker loop stays positive (+0.432 ns against +0.439 ns), the
drop within its limit (VDD 0.113% against 0.100%, VSS 0.180% against 0.185%) and the
supply's current density within its limit (worst 28.05% against 22.23%, one cell
pin). Besides, the normalizer control's shift registers take a clock only after an
image, with a proof that the gate changes no value (`make norm-shift-gate`, with a
planted fault); the flow no longer repairs paths from the test pins that sign-off
never times; and the measurement fails on a judged figure above the one that
signoff/pending lists, or 0.01 mW or more under it, so the listed miss can only
shrink (seen to fail on release 5.1's files with a row at 116.30 mW, run 060). A
metal-only change with its claims list passes the floorplan check on this layout (run
065). A review of the change (design review, rows J1 to J17) found a rounding gap in
the measurement's rule, the pricing's random macro outputs and the scan faults of the
new gate; the first is mended, the others are measured or listed.

Closed in release 5.1: a `SHIFTS` write while samples stream no longer gives a
sample in flight the dither mask of one value and the step's shift of the other
(`make shift-change`, with release 5.0's RTL as the planted fault, and live `CTRL`
enable changes and a snapshot in traffic beside it); the registers that one reset alone clears take the
handshakes' state through one deciding gate or register each, masked by the
handshake reset, and the reset-domain check of the synthesized netlist holds that,
with release 5.0's netlist and an unmasked take as its planted faults (specification,
Resets of one side); `STATUS.CLEARING` has no gap where a clear request meets the
sweep's last address. A review of the mends (design review, rows H1 to H13) found the
unmasked comparisons, which are mended.

Closed in release 5.0: the block's power with glitches counted is measured on the
routed block by a check at the end of `make signoff` that fails on its planted bad
inputs (runs 048 to 055); three recovery plans laid out and measured, the best taking
3.0 mW off release 4.1's figure; the fill's Metal2 margin restored (35.80%) with boxes
3 and 4 um wide; the 133 MHz timed run's one failure traced to the testbench's check
0.7 ns after the reset's assertion, which the block clears in 2.5 to 2.8 ns (record
053).

Closed in release 4.1: its metal fill in the block's area with every Metal1 to Metal5
density rule met, its estimated cost within every margin, the keep-out checks on the
fill, DRC and LVS clean with it, and the supply grid's current density within the
technology's limits, signed off in both grades and three modes with sign-off judging
the die against this outline's goal.

Open, each with its reason in the integration notes (Open items):

- Power with glitches and fill is 115.44 mW at 150 MHz against the 110 mW limit, by
  our measurement (run 066), 5.44 mW over after three recovery plans of
  release 5.0 and release 5.2's layout, and listed as the project's open row
  `timed_power`. Sign-off's own figure, without glitches, is 106.88 mW. Lever E of
  the plan (the CORDIC's late iterations at proven widths, about 0.5 mW) was not
  built. The measurement's simulator drops pulses narrower than a cell's delay, so
  the figure may be low, and its engine charges a steady flop's clock pin half what
  sign-off's does (integration notes, Power). While samples stream without pause the
  block draws about 126 mW at 150 MHz. The 133 MHz figure (102.92 mW) stays
  information, since its timed run fails the locked testbench's check of
  `m_axis_tvalid` 0.7 ns after the reset's assertion, before the block's clear
  reaches the port (record 053).
- The layout's placement and repair price power by the router's play of the
  workload's first 2,048 cycles, in which the SRAMs' outputs move at random and the
  reset, configuration and clear weigh five times their share of sign-off's run. At
  the router's default price the pricing moved the figure less than two layouts
  differ; at the price used it took 0.53 mW off (run 060).
- The hold ECO round names the six scan inputs of release 5.2's layout where the
  router's timer reads about 0.02 ns more hold than sign-off; a new layout needs its
  list renewed from sign-off's report, and the round fails where a pin is missing.
  About half the stuck-at faults of the normalizer control's shift-gate enable are
  untestable by any pattern, since a gate held open changes no value.
- The older normalizer proof (`make norm-equivalence`) runs with conditions weaker
  than release 2.1's since plan 1, and since release 5.1 with both shifts held
  constant, since release 2.0's slices read each shift twice (specification, RTL
  freeze); the new units are each proved against release 4.1's. The counter proof
  against release 2.0's core control leaves out clear requests that meet a sweep,
  which now restart it a cycle later, and its netlist check holds the image's clear
  bit at 0, so only simulation covers those restarts.
- The masks on the takes and acknowledges (specification, Resets of one side) hold
  where the handshake reset reaches each mask before the earlier of the two compared
  flops' clears reaches it, through that flop's clear arc. No check measures that
  margin. The APB read registers are not masked, so a read at a reset's assertion can
  show a pulse of `BUSY` or refuse a write once. The reset-domain check leaves flops
  without a reset (the held crossing words) out as destinations, and the macros'
  insides out.
- The live configuration-change bench accepts either value for a sample one edge
  beyond each end of the in-flight window, reads an enable's three bits as one field,
  finds the take from the core control's take strobe (so it runs on the RTL alone),
  and changes neither `RUN` nor both registers in one image.
- Sign-off's timing, power and SPEF leave the fill out. Its effect is our estimate,
  with the fill taken as grounded: 0.017 ns off the worst setup path and 0.060 ns off
  the tracker loop at both grades, and 0.83 mW at 150 MHz, 1.03 pF of its 41.8 pF on
  the clock nets (run 066). It takes the chip's TopMetal1 fill over the block at the
  kit's minimum of 25%. Metal2 meets its 35% by 2.03 points, and no step but the
  density summary, which sign-off holds, shows a change of it. A metal-only change
  draws the fill again on all five metal layers (runs 046 and 056).
- The chip must fill Activ (33.05%, under 35% over the die), TopMetal1 (5.29%) and
  TopMetal2 (0%), and keep its TopMetal1 fill 3 um from the block's stripes.
- The tracker loop's margin at 150 MHz is +0.432 ns (release 5.1: +0.439 ns), +0.372
  ns with fill by the estimate. It moves with placement by about 0.3 ns (records 040
  and 041), and the repair after global route keeps 0.3 ns in hand for it (records
  057 and 060). The worst setup path is +0.154 ns at 150 MHz (run 066).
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
- Four mutants survive (run 066, as in run 058), within the bars: the second idle cycle of the
  self-test's drain and the reset of the self-test's first-fail flag, as in release
  5.0; the snapshot's take comparison stuck at 1, which the locked testbench does not
  see and the live configuration-change testbench now catches (`make
  test-shift-change`); and the removed reset of `u_ctrl.cfg_ack`, whose input holds
  its reset value through any reset of the specified length. Three planted faults of
  the owed clear and the snapshot are caught by the project's own wrapper and bench
  alone, not by the locked bench, and the traffic before a test with the frame count
  going on through the owed clear is not run. The testbench is locked, so these stay.
- The top-level run merged no top GDS, ran no drop analysis or clock tree of its
  own, and checks the reset pins' removal in capture from the figures in the
  integration notes (Resets). The flow does not repair that removal.
- Spare registers are untimed until a change clocks them, and spare gates' faults
  are untestable until used. The trial of a metal-only change ran on release 5.0's
  database (run 056, whose rows runs/signoff.csv keeps) and failed `rebuilt` on the
  spares' list alone, as a real change would renew it; it was not run on releases
  5.1 and 5.2.
- The memory clear runs read one clear or two from polled `STATUS.CLEARING`, and the
  case of both resets with `INIT` written between their ends is not run. The random
  start of the CORDIC range check starts from unknowns.
- The proofs that changed units equal the units they replaced are unit-level, with
  matched power-up values. The core control's netlist check starts from a core reset,
  since the owed flag has no partner in the older unit.

## Building

`make ci` is the test command, and `.ci/run` calls it. It checks the lock, the model
and the committed test cases, runs the testbench with coverage and mutants for both
grades and the planted faults (the memory faults included), the reset-domain check
of the synthesized netlist with its test on release 5.0's netlist, the clear-hold
wrapper with its planted fault, the unit proofs with their planted faults (the
normalizer control's shift gate among them), takes the
block through synthesis, floorplan, power grid, global placement, spares and scan
stitching with equivalence to the RTL and the early sign-off of both grades, checks the
floorplan and scan targets, and runs the unknowns-after-reset, random-start, CORDIC
range and four-period checks and the live `SHIFTS` and `CTRL` changes against release
5.0's RTL and a planted fault.
The metal fill follows routing, so CI leaves it out.
It took 20 minutes (1,205 s, the proofs 405 s of it) with an empty HOME on a clean
clone of 5f4a3ab, release 5.2's layout, beside the power measurement. Release 5.1's CI took 2,023 s on 50fc4a9 beside its release run.

| target | result |
|---|---|
| `make views` | GDS with its metal fill, LEF, Liberty at slow and fast, netlist, SPEF, the SDC of each mode and grade, pin order, spares' list, density summary and timing summary |
| `make signoff` | every result from a clean checkout, the CORDIC's proof against release 4.1's unit (about 10 minutes, too long for CI), then the whole sign-off of both grades, the project's own checks, the top-level run, the supply grid's current density, the fill's estimate, the hand-off timing summaries and, last, the power with glitches counted with its planted faults (about 25 minutes more, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make fill-estimate`, `make current-density` | the fill's estimated effect on timing and power, and the current density of the supply grid, each on sign-off's outputs, with `test-` targets that plant faults |
| `make mbist-test` | the self-test alone on the testbench's own SRAM models, which the planted memory faults patch |
| `make mbist-window`, `make stream-window` | the power windows of the self-test and of the streaming workload, as sign-off configurations |
| `make reset-domains`, `make test-reset-domains` | the synthesized netlist in functional mode, checked for flops that one reset clears at once and that take data or a clock gate's enable from a flop of the same clock that another reset clears at once. tests/reset_domains/allowed.txt names the deciding registers and clock gates through which such inputs may pass, each with its reason. The test synthesizes release 5.0 (96bd0b2), on which the check must fail, and plants faults in copies of its inputs |
| `make clear-hold`, `make test-clear-hold` | every bench run in a wrapper that fails on a clear write under a set select chain, and the same on the planted fault |
| `make bench-periods` | every testbench run at 7.5, 6.667, 7.1 and 6.666 ns, with a planted fault |
| `make shift-change`, `make test-shift-change` | `SHIFTS` (four cases) or the tracker enables of `CTRL` (five cases) written while 24 sensors stream, at 7.5 and 6.667 ns, every word against the model with each sample in flight on the old or the new value of each field, then a snapshot while they still stream, whose copy must hold the counters of the core's take. The test runs the same on release 5.0's RTL, which must fail the `SHIFTS` cases, the `CTRL` cases on a planted fault, which must fail them, and every case on a planted fault that reloads the held snapshot in every core cycle, which must fail on the snapshot |
| `make workload` | the ports of the RTL over the first 2,048 `clk` cycles of the testbench's workload test, which the layout's placement and repair stages read to price power |
| `make top` | the top-level run of the abstract, in build/top |
| `make trial`, `make signoff-trial` | the metal-only ECO stage's trial change and its frozen sign-off |
| `make compare-layers OLD=GDS NEW=GDS`, `make final-chains` | checks of a metal-only change: the two GDS files layer by layer, which fails when a base layer differs (`LAYER_REPORT=FILE` writes a table of the changed layers), and the scan chains traced from the final database into final/chains.txt, for `make scan-shift SCAN_CHAINS=...` |
| `make update-pin-order`, `make update-feeds`, `make update-spares-list`, `make update-density` | the pin order view, feed points, spares' list and density summary of the final layout, committed and held by sign-off |
| `make density`, `make macro-inputs`, `make reset-ports`, `make fill-picture` | figures for the integration notes, and the fill picture of run record 044 |

The build folder is build/. Stages are redone when the content of their inputs
changes, and doc/release.rst says how to rebuild each release from its own commit.
The layout ends with an ECO round on the routed database. It takes any buffer off the
spares' gated clocks, then runs the edits of `flow/demod/eco_hold.tcl`, which pads the
hold of six scan inputs of release 5.2's layout by name and fails on a layout without
them; `ECO=` runs the round without those edits.

Scripts and patches that this release's layout does not use stay in the tree,
outside the build and CI: `make trial` with `flow/demod/trial_edits.tcl`, the trial
of a metal-only change, last run on release 5.0's database (run 054's build at
commit 86b624e, run 056); `runs/051-plan-2.patch`, which applies to commit 0fad17e (run 051); and
`scripts/reset_output_delay.tcl`, run on release 5.0's measurement at commit e6bb39a
(run 053).

## Tools

The project needs the `signoff` command, which is the block's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools named in tools/README.rst, with their versions and
the step that each runs. OpenROAD draws the layout pictures, KLayout merges the GDS,
and Python 3 runs the reference model.
