Run 055: release 5.0
====================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=055`` on a clean clone of commit
fb2160a with an empty HOME and the locked limits beside it, from nothing: synthesis,
the whole layout flow, the fill, the views, the project's checks, sign-off of both
grades with the release bars, the supply grid's current density, the fill's
estimate, the timing summaries, the manifest and the measurement of the power with
glitches. It took 73 minutes (4,395 s) and exited 0.

Sign-off
--------

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  lvs          11 of 11 items passed, 627 s
   PASS  drc          3 of 3 items passed, 718 s
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

Both grades are signed off in the three modes with the release bars and nothing of
sign-off's open. The record check compared the main figures with runs/signoff.csv
(run 054's) and found them within 2%; they are equal. DRC ran the main rules, as a
release of over 10,000 cells does; the extra rules passed on the same GDS in run 054.

The project's checks
--------------------

Every one passed, with its planted faults: scan shift through the final netlist
(nine chains, 1,284 shifts, no wrong bit), unknowns after reset, random start (8
seeds), the bench at four periods, the CORDIC range check, the clear-hold wrapper,
the floorplan, scan and GDS checks, the pins, the CORDIC's proof against release
4.1's unit (583 s, its fault caught in 10 s), the top-level run (setup +0.521 ns at
slow, hold +0.148 ns at fast), the current density (worst 22.68% of a limit), the
fill's estimate and the keep-out checks on the fill.

Power with glitches
-------------------

::

   timed_power: annotation: pass: 278217 of 278228 SDF entries applied (100.00%, at least 99%)
   timed_power: bench: pass: both runs match the model
   timed_power: probe: pass: clock insertion and read data within 20 ps of the timer's
   timed_power: violations: pass: 12 timing-check violations: 0 on synchronizers' first stages, 12 before the bench's first reset is released at 94300 ps, 0 after it elsewhere
   timed_power: activity timed: pass: 104862 of 104862 pins given activity (100.00%, at least 99%)
   timed_power: activity zero-delay: pass: 104862 of 104862 pins given activity (100.00%, at least 99%)
   timed_power: figure: pass: OPEN: 116.301 mW over the 110 mW limit, listed as pending: timed_power ...
   timed_power: OPEN, judged figure 116.301 mW over the 110 mW limit, listed in signoff/pending (timed_power); every other check of the measurement passed

107.284 mW of sign-off, 8.178 mW of glitches and 0.839 mW of fill: run 054's figures
to the last digit, with its planted faults passing 10 of 10. The timed runs took 479
and 471 s, the power engine 420 s a run, and the dumps 4.0 GB (timed) and 1.4 GB
(without delays) each, removed once read.

Views
-----

Every view but the two timing summaries, which name their run and commit, equals run
054's byte for byte (checksums in the release notes, Release 5.0). Against release
4.1 (run 047), ``demod.pins`` and ``demod.feeds.toml`` are equal, and ``demod.lef``
differs only in the pins' antenna figures.
