Run 054: sign-off of plan 3's layout with --record
===================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=054`` on the clone of run 053 at
commit 86b624e, whose RTL and flow are run 053's and whose fill has the boxes 3 and 4
um wide on Metal2 and Metal3 (commit 3a34dfb), with the density summary and spares'
list of this layout committed. The flow's stages were kept from run 053, since their
inputs had not changed, so only the fill, the views and every check ran. No lock lay
beside the clone, so sign-off's lock check was not applicable here; the release run
(055) compares it. The run took 81 minutes (4,868 s), the measurement of the power
with glitches 25 of them.

Sign-off
--------

::

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed, 1127 s (150 MHz), 1150 s (133 MHz)
   PASS  lvs          11 of 11 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod150: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, levels, record

The DRC ran the kit's main and extra rules on the filled GDS (a run without
``--release``), the fill's own rules among them, and found nothing. runs/signoff.csv
took this run's figures (commit fb2160a).

========================================= ============== ==============
figure                                    150 MHz        133 MHz
========================================= ============== ==============
setup, slow, ``func``                     +0.270 ns      +1.103 ns
hold, fast, every mode                    +0.064 ns      +0.064 ns
removal, capture, fast                    +0.107 ns      +0.107 ns
tracker loop, slow, sign-off's RC         +0.444 ns      +1.277 ns
power at the workload                     107.28 mW      95.64 mW
static drop, VDD / VSS                    0.124 / 0.206% 0.111 / 0.183%
synthesized cells                         22,243
placed cells                              29,542
cells in the area for cells               53.4%
lines / branches covered                  99.9% / 98.6%  same
mutants caught, all                       29 of 30       29 of 30
mutants caught, control                   19 of 20       19 of 20
========================================= ============== ==============

The project's own checks
------------------------

All passed: the floorplan and scan checks on the placed and final layouts (cells
53.4% of the area for cells, every register within 289.4 um of a spare group of its
region), the GDS checks, the pins, the scan shift through the final netlist (nine
chains, 609 or 610 flops on ``clk`` and 411 on ``pclk``, no wrong bit), the unknowns
and random-start checks, the bench at four periods, the CORDIC range check, the
clear-hold wrapper, the CORDIC's proof against release 4.1's unit (613 s) with its
planted fault (caught in 10 s), the top-level run (setup +0.521 ns at slow, hold
+0.148 ns at fast), the supply grid's current density (worst 22.68% of a limit), the
fill's estimate (setup +0.210 ns, tracker loop +0.392 ns and 108.12 mW at 150 MHz
with fill) and every planted fault of these checks.

Power with glitches
-------------------

The measurement gave run 053's figures again, but for the fill's change (+0.839 mW
with the new boxes, +0.834 mW before): 107.284 + 8.178 + 0.839 = 116.301 mW, and it
ended with::

   timed_power: OPEN, judged figure 116.301 mW over the 110 mW limit, listed in signoff/pending (timed_power); every other check of the measurement passed

Its planted faults passed 10 of 10, the pending row's case among them.
