014: the mainline after release 1.1, a fresh layout
===================================================

The mainline now carries release 1.1's function in its own RTL: ECO 1's patch was
applied to the RTL, model and testbench, and the RTL's assertions were qualified by
reset. This run took the folded RTL through the whole flow at 7.5 ns, as a fresh
layout in the outline fixed at RTL freeze, and ran sign-off's physical checks on it
(commit 205d673, ``--only`` all but the testbench, coverage, mutants and gate
simulation, whose testbench was still being changed)::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      2 of 2 items passed

The goals check failed only because the run left out the testbench that measures two
of its figures. Run 016 signed off the same layout in full.

Pins
----

The first pass let the pin placer place the pins again, as at RTL freeze. On the
folded netlist it moved 198 of the 209 pins, so the pin order was no longer release
1.1's, which the top level has placed. The floorplan now places every pin from
flow/demod/pin_order.txt, which is release 1.1's pin order view byte for byte, and
fails on a port that the file lacks or names twice. Sign-off's rebuilt check holds
the built pin order to that file. The LEF's pins, and so the abstract apart from the
antenna figures of the pins, are release 1.1's.

Global route overflow
---------------------

With the pins back in place, global route stopped the flow on three overfull gcell
edges, each one track over on Metal2::

   violation type: Vertical congestion
       srcs: net:_265373394449_ net:u_cordic.g_step\[14\].g_rotate.x_held\[4\] ...
       comment: capacity:3 usage:4 congestion:1
       bbox = (1569.6000, 871.2000) - (1576.8000, 878.4000) on Layer -
   violation type: Vertical congestion
       srcs: net:clknet_leaf_0_clk net:net10344 net:net1363 net:net1399 net:net1473
       comment: capacity:5 usage:7 congestion:2
       bbox = (1166.4000, 792.0000) - (1173.6000, 799.2000) on Layer -

The first lies at the keep-out's south-west corner, where the keep-out covers part
of the gcell's tracks and CORDIC nets turn round the corner. The second lies over
the west end of macro 2E's pin edge, where two clock nets leave the centre passage
past the macro's corner. The passage mouths' soft blockages stopped at the macro
edges, so logic sat right where the passage's wires fan out.

Two soft blockages were added in the floorplan, each for its own cause: a band of
15 um (two gcells) along the keep-out's inner edges, and each passage mouth now
reaches 20 um past the macro edges. The band alone cleared the corner, and the
mouths cleared the clock nets.

=================================== ========= ============ ========== ==========
floorplan                           pins      overflow     setup ns   hold ns
                                              (edges)      at slow    at fast
=================================== ========= ============ ========== ==========
pins by the pin placer              moved     0            +0.168 *   +0.063 *
pins from release 1.1's order       as 1.1    3            +0.229     +0.058
and the keep-out band               as 1.1    4            \-         \-
and the mouths past the macros      as 1.1    0            +0.233     +0.059
=================================== ========= ============ ========== ==========

The slacks are the flow's own at global route, but those marked * are of the final
stage. The overflow counts both the first global route and the one after repair.

Sign-off
--------

================================== ============== ================ =================
figure                             release 1.1    mainline         cause
                                   (run 011)      (run 014)
================================== ============== ================ =================
setup at slow, ``func``            +0.296 ns      +0.252 ns        new placement
hold at fast (``shift``)           +0.051 ns      +0.060 ns
``tracker_loop`` at slow           +0.469 ns      +0.391 ns        new placement
clock skew, latency                175 ps         140 ps, 1.45 ns  smaller tree
static drop, worst rail            0.137%         0.146%
power at the workload              107.9 mW       107.6 mW
placed cells                       27,502         26,297           smaller tree,
                                                                   fewer buffers
================================== ============== ================ =================

The worst setup path is the family that bound release 1.0, the CIC integrator into
the comb SRAM's write data (``u_cic.delay_z1[1]`` to ``u_mem_comb.u_macro``, +0.252
ns), followed by the tracker loop in ``u_norm1`` (+0.391 ns) and the saturation
counter (+0.442 ns). The tracker loop reads +0.391 ns on sign-off's parasitics with
our own script, the same as sign-off's group.

Release 1.1 is release 1.0's layout with 41 cells added by hand, so it kept release
1.0's clock tree, repair buffers and placement. The mainline is a fresh layout of
the same function. With the same settings, the tree builder made 1,019 clock buffers
where release 1.0 has 1,540: at most of its leaves it clustered eight sinks, where
release 1.0's tree mostly clustered four. Its skew fell from 175 to 140 ps, and
repair then needed 444 fewer buffers and 86 fewer hold cells. The placed cells fell
by 1,205 to 26,297, 4% under the specification's planned 27,500.

=================================== ============ ============
class                               release 1.1  mainline
=================================== ============ ============
combinational logic (ECO included)  14,735       14,593
scan flops                          5,664        5,664
clock tree buffers and inverters    1,541        1,020
hold delay cells and buffers        1,062        976
tie cells                           1,095        1,084
other repair buffers                3,047        2,603
=================================== ============ ============

The project's own checks passed on this layout: scan shift through all nine chains
(six of 663 and two of 664 on ``clk``, 358 on ``pclk``, 0 wrong bits), unknowns
after reset on the RTL and the netlist, the CORDIC range check (12 of 12), the
floorplan and keep-out check, the GDS check and the pin order check.

Not run here: the testbench, coverage, mutants, gate simulation and planted faults
of sign-off, which run 016 ran on the final testbench, and the kit's density rules,
which no run has checked.
