021: release 2.0
================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=021`` on a clean clone of commit
029659f rebuilt the 150 MHz layout from its committed files and signed it off in both
grades with the release bars, in 18 minutes on 15 cores::

   PASS  slack        39 of 39 items passed, 68 s
   PASS  drc          3 of 3 items passed, 401 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod150: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  drc          3 of 3 items passed, 387 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod: 31 passed; not applicable: lock, frozen, levels

Nothing was open in tb/pending or signoff/pending. The record check compared each
configuration's figures with those that run 020 wrote into runs/signoff.csv, and every
view but the two timing summaries came out byte for byte as in run 020 (GDS
37,406,302 bytes, SHA-256 6b65a23f...; pin order f7c5cd46..., which is release 1.1's).
The timing summaries differ only in the run and commit that they name.

For a release of this size the sign-off's DRC leaves out the kit's extra rules, which
run 020 ran on the same GDS and passed (1158 s at 150 MHz, 1208 s at 133 MHz). The
lock check was not applicable in the clone, which has no locked limits beside it.

========================= =============== ===============
figure                    run 020         run 021
========================= =============== ===============
setup, slow, 150 MHz      +0.226          +0.226
setup, slow, 133 MHz      +1.059          +1.059
``tracker_loop``, 150 MHz +0.226          +0.226
hold, fast                +0.066          +0.066
drop, 150 MHz             0.126%          0.126%
power, 150 and 133 MHz    120.4, 107.3 mW 120.4, 107.3 mW
top level, setup and hold +0.610, +0.083  +0.610, +0.083
========================= =============== ===============

The project's own checks passed again: scan shift through all nine chains, unknowns
after reset, random start 8 of 8, the testbench at four periods with its planted
fault, the CORDIC range check 12 of 12, the floorplan, GDS and pin order checks, and
``tracker_loop`` +0.225 ns on sign-off's parasitics. ``make ci`` on a clean clone of the
same commit with an empty HOME passed all nine steps in 451 s, run beside the release
run.
