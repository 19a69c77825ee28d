039: release 3.1
================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=039`` ran on a clean clone of
commit 51084d2 with the locked limits beside it, in 44 minutes, in one pass. It
rebuilt release 3.0 (GDS 7b257ad1..., as in its release notes) and signed off both
grades, then made ECO 2 on release 3.0's routed database, ran release 3.1's own
checks and the top-level run on its views, and signed off both grades of release
3.1 with the release bars, with nothing open::

   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels
   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150-eco2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS demod-eco2: 32 passed; not applicable: levels, faults

The record check held every main figure of release 3.1 to run 038's row, and every
view in build/eco2/views but the two timing summaries equals run 038's byte for byte
(GDS 92472a4c..., LEF cefdaaa5..., release 3.0's). The release notes (Release 3.1)
give the views' checksums and the masks that change.

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of the same commit
with an empty HOME, beside this run, in 1,182 s (nine steps; the testbench step,
with release 3.1's bench, coverage and mutants, took 397 s).

The one failure line in the log, ``make[3]: *** [mk/eco.mk:155: eco2-clear-hold]
Error 1``, is the clear-hold check failing on its planted fault inside
``test-eco2-clear-hold``, which then passes.
