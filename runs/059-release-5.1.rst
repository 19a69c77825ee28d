Run 059: release 5.1
====================

Release 5.1 is commit ba1c656: run 058's layout and record, with runs/signoff.csv
renewed. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=059`` ran on a clean clone
of it with the locked limits beside it, an empty HOME and the tools of
tools/README.rst, beside CI (a clean clone of 50fc4a9, which passed 12 of 12 steps in
2,023 s). It took 115 minutes. The layout is the one of record 058, whose picture it shares.

Both grades gave SIGNOFF PASS with the release bars:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        60 of 60 items passed, 188 s
   PASS  lvs          11 of 11 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1048 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

DRC ran the kit's main rules (590 rules) on the filled GDS, as a release of this size
does; the extra rules passed in run 058. Every view of build/demod/views but the two
timing summaries, which name their run, equals run 058's byte for byte (the manifests
of the two runs). The release notes (Release 5.1) give the views' sizes and
checksums.

The project's checks after sign-off passed as in run 058: the tracker loop on
sign-off's parasitics, the current density, the fill's estimate and their planted
faults, and the top-level run (setup +0.576 ns at slow, hold +0.135 ns at fast). The
measurement of the power with glitches reported:

::

   timed_power: OPEN, judged figure 116.836 mW over the 110 mW limit, listed in signoff/pending (timed_power); every other check of the measurement passed

Not run: the trial of a metal-only change on this database.
