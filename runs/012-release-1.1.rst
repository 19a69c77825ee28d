012: First release run of 1.1
=============================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=012`` on a clean clone of commit
e1a0c63 rebuilt release 1.0 and the ECO in 16 minutes and applied the release bars to
both, with nothing open::

   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       7 of 7 items passed, 131 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 406 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod-eco1: 32 passed; not applicable: levels, faults

The record check found every main figure of both configurations within 2% of
runs/signoff.csv, which run 011 wrote, and they are in fact equal. Every view of both
releases but the timing summaries, which name their run, is byte for byte the one of
run 011, and release 1.0's are those of its release notes. The DRC with the kit's
extra rules therefore stands from run 011 for both GDS files. Metal density was
checked by neither run.

The project's checks passed on both layouts, and the top-level run on release 1.1's
views repeated run 009's figures (setup +0.947 ns at slow, hold +0.038 ns at fast).
doc/release.rst lists release 1.1's views with their sizes and checksums.

The ECO stage of this commit still named two repair options that OpenROAD does not
have. Run 013 repeated this run, with the same views, on the commit that dropped
them, and that commit is release 1.1.
