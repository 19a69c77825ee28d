016: sign-off of the mainline
=============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=016`` on a clean clone of commit
6ad9157 rebuilt the mainline from its committed files (synthesis, the fresh layout of
run 014, the views, the project's checks, the testbench at three periods and the
top-level run) and signed it off in 23 minutes on 15 cores::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, levels, record

The lock check was not applicable in the clone, which has no locked limits beside
it. CI compares them on every landing. The timing summary names the commit
6ad9157-dirty, because ``--record`` had just rewritten runs/signoff.csv.

The layout, views and figures equal run 014's: setup +0.252 ns at slow (CIC into the
comb SRAM), hold +0.060 ns at fast (``shift``) and +0.066 ns (``func``),
``tracker_loop`` +0.391 ns on sign-off's parasitics, drop 0.146% on VDD and 0.118% on
VSS, 107.6 mW at the workload, 26,297 placed cells, 0 DRC with the kit's extra rules,
LVS clean. The testbench passed 16 of 16 items with 99.8% of lines and 98.6% of
branches covered, and mutants gave 28 of 30 and 18 of 20 with the four survivors of
release 1.0. Both planted faults were caught: release 1.0's clear by the testbench,
and the unqualified assertions by ``make random-start``.

The project's own checks passed in the same run: scan shift through all nine chains,
unknowns after reset on the RTL and the netlist, the random-start run (8 of 8), the
testbench at 7.5, 6.667 and 7.1 ns with the planted fault failing at each, the CORDIC
range check (12 of 12), the floorplan and keep-out check, the GDS check and the pin
order check. The pin order equals release 1.1's byte for byte, by sign-off's rebuilt
check.

The top-level run on the mainline's views placed the abstract, joined the supply and
routed 209 nets without a router violation. Its port timing moved with the fresh
layout's Liberty views:

================ ==================== ====================
port group       release 1.1 (011)    mainline (016)
================ ==================== ====================
worst setup      +0.947 ns at slow    +1.312 ns at slow
worst hold       +0.038 ns at fast    +0.079 ns at fast
================ ==================== ====================

The worst setup is now ``m_axis_tready`` into the block and the worst hold the APB
inputs at the fast corner. As before, the top run merged no top GDS and ran no deck.

Run 017 repeated the whole run on a clean clone of commit 304711c, which holds the
renewed figures, without ``--record``. It gave SIGNOFF PASS with 31 checks passed,
the record check among them (17 of 17), in 23 minutes. Every view but the timing
summary came out byte for byte as in run 016 (GDS 36,954,278 bytes, SHA-256
494c415c...; pin order f7c5cd46..., which is release 1.1's).
