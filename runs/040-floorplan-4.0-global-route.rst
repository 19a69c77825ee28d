040: release 4.0's floorplan at global route
============================================

Commit 65dceb6 (RTL and testbench with ECO 2 folded in) with the floorplan of
0332364 and its two fixes below. The die area goal is 2,075,575 um2, so the core
shrinks from 1953.12 by 1300.32 um to 1744.80 by 1160.46 um while the monitor's
keep-out keeps its 390.62 by 433.44 um. Release 3.1's four rows of two macros no
longer fit west of the keep-out (1354 um against 1405.7 um), so the floorplan was
designed again: five rows, with row 1 on the south edge, a back-to-back pair of rows
2 and 3 in both columns and a pair of rows 4 and 5 in the west column alone
(specification, Floorplan of release 4.0). Synthesis of the folded RTL gave 22,825
cells with 5,317 registers; the stitched scan netlist holds 587,094 um2 of cells,
spares included, 53.9% of the area beside the macros and the keep-out. Each
floorplan ran the whole flow to global route in about 25 s on 8 threads and was
judged there.

.. image:: 040-floorplan-1.png

1. The first floorplan (west passage 100 um, placement density 0.65) reached
   global route at +0.186 ns with the tracker loop at +0.32 ns, and stopped on one
   overfull gcell edge in the west passage's mouth under slot 4W::

      violation type: Vertical congestion
        srcs: ... net:u_norm0.mem_data\[14\] ...
        comment: capacity:11 usage:12 congestion:1
        bbox = (100.8000, 756.0000) - (108.0000, 763.2000)

   The wires of slice 0 (slot 5W) and of the input registers run down the west
   passage past both west pairs. The passage grew to 110 um.
2. The second floorplan moved the overflow to the other end of the same macro, one
   track round the east corner of slot 4W, where the upper pair's east end opens into
   the region of the CORDIC::

      violation type: Horizontal congestion
        srcs: ... net:clknet_2_2_0_clk ... net:u_norm1.trk_update_gain\[13\] ...
        comment: capacity:21 usage:22 congestion:1
        bbox = (813.6000, 756.0000) - (820.8000, 763.2000)

   That corner had no soft blockage, since the script gave the upper pair mouths in
   the west passage alone. Both corners of its east end now get them.
3. The third floorplan reached global route with no overflow, and the tightest gcells
   at 93% of what detailed routing can fill, east of slot 5W.

.. image:: 040-floorplan-3.png

=================================== ============== ============== ==============
global route, slow corner, 150 MHz  floorplan 1    floorplan 2    floorplan 3
=================================== ============== ============== ==============
overfull gcell edges                1              1              0
worst setup                         +0.186 ns      +0.202 ns      +0.268 ns
``tracker_loop``                    +0.32 ns       not kept       +0.33 ns
worst hold at fast                  +0.069 ns      +0.077 ns      +0.064 ns
cells                               30,571         not kept       30,337
wire length                         not kept       not kept       2,225,721 um
=================================== ============== ============== ==============

The worst paths of floorplan 3 at global route were the tracker loop's multiply in
slice 1 (``u_norm1.trk_gain_4[4]`` to ``u_norm1.trk_product_low_5[24]``, +0.33 ns),
the read of ``u_mem_run`` into the self-test's compare register (+0.27 ns) and
``rst_n`` into ``u_rst_hsc`` (+0.47 ns). The 133 MHz grade is the same layout timed
at 7.5 ns, 0.833 ns wider, and was judged on the routed layout below.

Floorplan 3 was routed with no violation (the whole flow in 2 minutes), and
sign-off ran on it in its own folders at both grades, before the committed lists
were renewed for it:

::

   SIGNOFF FAIL demod150 (not signed off): 30 passed; failed: record
   figures: ... die_area_um2=2.0737e+06 ... power_mw=108.65 period_ns=6.667 setup_slack_ns=0.25664 hold_slack_ns=0.079107
   SIGNOFF FAIL demod (not signed off): 31 passed; failed: record
   figures: ... power_mw=96.861 period_ns=7.5 setup_slack_ns=1.0896 hold_slack_ns=0.079107

Every check passed but ``record``, which compares the figures with runs/signoff.csv
and failed on the new die area, as it must until a sign-off run renews the file. In
``func`` at slow the tracker loop was the worst path, +0.316 ns, and hold at fast
+0.088 ns. Power rose 0.85 mW over release 3.1 (107.80 mW, run 038), spread over
every class: flops +0.23, logic +0.29, buffers and hold cells +0.21, clock tree
+0.11 mW. The wires are longer where units now straddle a pair (the unwrapper
between slots 2W and 3E, the comb 700 um from the integrators) and at the higher
density.

The review of this floorplan and what it changed are in run 041.

Not checked here: the project's own checks, which ran on the later layouts.
