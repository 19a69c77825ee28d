031: sign-off of the layout with spares in three modes and both grades
======================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=031`` on a clean clone of commit
265ab67, with the locked limits beside it, rebuilt the block from its committed files
and signed the one layout off twice, in 44 minutes on 15 cores, beside the trial's
sign-off::

   PASS  lock         3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  constrained  26 of 26 items passed
           note: 41 register inputs are timed in no mode, by exceptions or case
           analysis: spare_backend_0_clk_reg/RESET_B, ...
   PASS  rebuilt      3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS demod150: 30 passed; not applicable: frozen, levels, faults, record

   PASS  faults       2 of 2 items passed
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, record

Each configuration timed ``func``, ``shift`` and capture at three corners. The layout
is the one of record 029's last try with the changes that the review asked for
(anchored control groups at the INIT registers, the fuller kit with delay cells, a
20 um margin in the cover, FIRM places, and capture's reset pins on both clocks). It
is byte for byte the layout that the flow built in the working build (DEF and GDS
checksums equal), and ``--record`` renewed runs/signoff.csv for both configurations.

=================================== ==================== ====================
figure                              2.1 (run 026)        2.2 (run 031)
=================================== ==================== ====================
setup, slow, 150 MHz                +0.273 (CORDIC)      +0.295 (CIC comb)
``tracker_loop``, 150 MHz           +0.472               +0.404
setup, slow, 133 MHz                +1.106               +1.128
hold, fast, every mode              +0.071               +0.085
capture setup, slow                 not a mode           +25.576
capture removal, fast               not a mode           +0.121 (``presetn``)
power, 150 MHz                      107.24 mW            107.55 mW
power, 133 MHz                      95.60 mW             95.88 mW
drop VDD / VSS, 150 MHz             0.145 / 0.148%       0.183 / 0.110%
clock skew, latency at slow         0.281, 1.317 ns      0.234, 1.571 ns
placed cells                        25,385               27,509 (1,158 spares)
utilization                         50.1%                51.0%
lines, branches covered             99.8, 98.6%          99.8, 98.6%
mutants, all and control            28/30, 18/20         28/30, 18/20
top-level setup slow / hold fast    +0.491 / +0.135      +0.651 / +0.149
=================================== ==================== ====================

The spares draw 0.09 mW, and the clock tree and gates 0.20 mW more than in release
2.1: the tree builder took nine levels for ``clk`` (seven in run 026), with less skew
and a later insertion, for the 41 extra sinks. With the CORDIC's glitch estimate the
block draws 108.6 to 109.4 mW at 150 MHz. The worst drop point on VDD is now a leaf
buffer of that tree, still 6% of the limit.

The project's checks passed in the same run: the floorplan and scan targets with the
spares (37 groups, kits of 26 and 75 cells, ties at most 8 loads, farthest register
283.0 um from its group, the INIT buses 183.4 and 228.4 um from one group, no spare in
a chain), scan shift of all 9 chains (4,592 flops, 1,124 shifts, no wrong bit),
unknowns after reset, random start (8 of 8), the CORDIC range check (12 of 12), the
testbench at 7.5, 6.667, 7.1 and 6.666 ns with the planted fault caught at each, the
GDS and pin checks (209 ports agree, pin order byte for byte release 2.1's), and the
top-level run at 150 MHz with 0 router violations and the supply joined at 219 and
196 crossings.

The timing summaries of this run list only ``func`` and ``shift``, since the summary
script knew two modes. It now lists capture too, which the release run shows. Their
commit line reads ``265ab67-dirty``, because ``--record`` had written
runs/signoff.csv before the summary was written.
