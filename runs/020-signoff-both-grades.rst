020: sign-off of the 150 MHz layout in both grades
==================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=020`` on a clean clone of commit
85f70df rebuilt the block from its committed files (synthesis at 6.667 ns, the
layout, the views, the project's checks, the testbench at four periods and the
top-level run at 150 MHz) and signed the one layout off twice, in 44 minutes on 15
cores::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1158 s
   SIGNOFF PASS demod150: 29 passed; not applicable: lock, frozen, levels, faults, record

   PASS  drc          3 of 3 items passed, 1208 s
   SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, levels, record

The 150 MHz configuration ran the testbench, gate simulation and mutants at 6.667 ns,
and the 133 MHz one at 7.5 ns with the planted faults (2 of 2 caught). The lock check
was not applicable in the clone, which has no locked limits beside it, and the record
check had nothing to compare, since ``--record`` wrote the figures of both
configurations into runs/signoff.csv.

The layout is that of run 019, cell for cell (27,078 placed cells, the same flow
summary). The worst setup path in both grades is the tracker loop's cycle 5:

================================= ============ ============ ============
figure                            mainline     150 MHz      133 MHz
                                  (run 016)    (run 020)    (run 020)
================================= ============ ============ ============
period                            7.5 ns       6.667 ns     7.5 ns
setup, slow                       +0.252       +0.226       +1.059
``tracker_loop``, slow            +0.391       +0.226       +1.059
hold, fast                        +0.060       +0.066       +0.066
hold, slow                        +0.234       +0.242       +0.242
drop, VDD and VSS                 0.146/0.118% 0.126/0.121% 0.112/0.108%
power at the workload, typical    107.6 mW     120.4 mW     107.3 mW
placed cells                      26,297       27,078       27,078
lines, branches covered           99.8, 98.6%  99.8, 98.6%  99.8, 98.6%
mutants caught, all and control   28/30, 18/20 28/30, 18/20 28/30, 18/20
================================= ============ ============ ============

``make tracker-loop-signoff`` read the group at +0.225 ns on sign-off's parasitics
of the 150 MHz run, against +0.226 ns in sign-off's own report and +0.121 ns on the
flow's extraction. The flow's final summary reads -0.061 ns, which is ``test_mode`` as
data into the macros' enables under the flow's own mode (run record 019). Neither
sign-off mode times it.

The project's own checks passed in the same run: scan shift through all nine chains
(663 to 664 flops on ``clk``, 358 on ``pclk``, no wrong bit), unknowns after reset on
the RTL and the netlist, the random-start run (8 of 8), the testbench at 7.5, 6.667,
7.1 and 6.666 ns with the planted fault failing runs 10 to 12 at each, the CORDIC
range check (12 of 12), the floorplan and keep-out check, the GDS check and the pin
order check. The pin order equals release 1.1's byte for byte (f7c5cd46...). The
abstract differs from release 1.1's only in the pins' antenna figures, which follow
the routing inside.

The top-level run placed the abstract, joined the supply (219 and 196 crossings, each
with a via) and routed 209 nets with no router violation. Its port timing at 150 MHz:

================ ==================== ====================
port group       mainline (016)       150 MHz (020)
                 at 7.5 ns            at 6.667 ns
================ ==================== ====================
worst setup      +1.312 ns at slow    +0.610 ns at slow
worst hold       +0.079 ns at fast    +0.083 ns at fast
================ ==================== ====================

The worst setup is ``m_axis_tready`` into the block's FIFO gates and the worst hold
the APB inputs at the fast corner. As before, the top run merged no top GDS and ran
no deck.

The kit's density deck ran once on this GDS, for the top's information (``make
density``, 290 s on 4 threads): 37 rules, 13 of them violated, all minimum densities
of an unfilled block (Metal1 24.99%, Metal5 10.39% against 35%). The integration notes
(Metal fill) give the figures. It is not part of sign-off, which notes density as not
checked.
