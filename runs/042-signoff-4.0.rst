042: sign-off of release 4.0
============================

``make signoff SIGNOFF_RUN=042 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 12289ac with the locked limits beside it and an empty HOME, in 43 minutes on
this machine, with other runs sharing it. It built every result from the committed
files: synthesis of the folded RTL, the layout of release 4.0's floorplan (the third
layout of run 041, every stage in 101 s), the views, the project's own checks and
the top-level run, then the sign-off of both grades, which renewed runs/signoff.csv.
The layout equals the working build's byte for byte (GDS 6745d519...).

::

   SIGNOFF PASS demod150: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... die_area_um2=2.0737e+06 ... power_mw=108.71 period_ns=6.667 setup_slack_ns=0.23217 hold_slack_ns=0.072395
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, record
   figures: ... power_mw=96.911 period_ns=7.5 setup_slack_ns=1.0652 hold_slack_ns=0.072395
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   tracker_loop slack at slow: 0.269 ns (build/signoff/demod150/parasitics/slow_1p08V_125C.spef)

================================== ================ ================ ================
figure                             4.0, 150 MHz     4.0, 133 MHz     3.1, 150 MHz
                                                                     (run 038)
================================== ================ ================ ================
die area                           2,073,723 um2    same layout      2,594,469 um2
cells in the area for cells        54.5%            same layout      about 37%
setup at slow (``func``)           +0.232 ns        +1.065 ns        +0.196 ns
``tracker_loop`` at slow           +0.269 ns        +1.102 ns        +0.572 ns
hold at fast (every mode)          +0.072 ns        +0.072 ns        +0.076 ns
capture removal at fast            +0.135 ns        +0.135 ns        +0.157 ns
power at the workload              108.71 mW        96.91 mW         107.80 mW
static drop VDD, VSS               0.11%, 0.18%     0.10%, 0.16%     0.145%, 0.122%
lines, branches covered            99.9%, 98.6%     99.9%, 98.6%     99.9%, 98.6%
mutants caught, all and control    29/30, 19/20     29/30, 19/20     29/30, 19/20
================================== ================ ================ ================

The worst setup path at 150 MHz is in the ``clk`` group at +0.232 ns, the tracker
loop's worst at +0.269 ns (slice 0's multiply). Hold is tightest at fast in the
``clk`` group, +0.072 ns, and the capture mode's tightest removal is ``presetn`` at
``u_rst_apb``'s flop, +0.135 ns at fast.

The project's own checks, in the same run:

- floorplan and scan check on the final layout: die 1764.00 by 1175.58 um against
  the goal, aspect 1.5005, 593,038 um2 of cells in 1,088,413 um2 (54.5%, at most
  60%), no instance, wire or grid shape in the keep-out from (1363.78, 734.58) um,
  pin sides and the order of release 3.1 on every edge, macro orientations, nine
  chains, 37 spare groups with every register within 300 um (farthest 281.1 um),
  routing layers up to Metal5 and no TopMetal2;
- GDS check (keep-out, TopMetal2 spacing) and pin check (209 ports agree);
- scan shift through the nine chains (613 or 614 flops on ``clk``, 411 on
  ``pclk``), unknowns after reset on the RTL and the netlist, random start 8 of 8,
  the CORDIC range on every run, the bench at 7.5, 6.667, 7.1 and 6.666 ns with its
  planted fault;
- the clear-hold wrapper over all twelve runs (44 owed clears, no clear write under
  a set select chain) and its planted fault caught;
- the tracker loop on sign-off's parasitics, +0.269 ns, and the reset ports'
  recovery and removal in each mode;
- the top-level run at 150 MHz on 4.0's views, with the monitor's stand-in at
  390.62 by 433.44 um: placement, supply (169 crossings on VDD, every one with a
  via), routing, no top wire over the block, TopMetal2 straps, and port timing with
  setup +0.541 ns at slow (``scan_in``) and hold +0.129 ns at fast (``scan_out``).

The kit's density deck ran on the same GDS in the working build (``make density``):
13 of 37 rules unmet, all minimum densities of the unfilled block, as in release 3.0.

Not run here: the release bars, which run 043 applies.
