043: release 4.0
================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=043`` ran on a clean clone of
commit 01496a3 with the locked limits beside it and an empty HOME, in 19 minutes,
beside a CI run. It built every result from the committed files, ran the project's
own checks and the top-level run, and signed off both grades with the release bars,
the lock and the record check, with nothing open::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal run 042's, which runs/signoff.csv holds: at 150 MHz 108.71 mW,
setup +0.232 ns at slow, ``tracker_loop`` +0.269 ns, hold +0.072 ns at fast; at
133 MHz 96.91 mW and setup +1.065 ns. Every view equals run 042's byte for byte but
the two timing summaries, which name their run and commit (doc/release.rst gives the
checksums).

CI (``.ci/run``) ran on a clean clone of 29497a9, whose tree differs from the release
commit in documents alone, with an empty HOME beside this run: ten steps passed in
1,017 s. The CI run before it, on 9bb5e80, failed its layout step on the floorplan
check's planted spare fault, which moved one control group where the others still
reached its registers. The fault now moves every control group (29497a9).
