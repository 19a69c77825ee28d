010: Release 1.0
================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=010`` on a clean clone of commit
9ec7d9e rebuilt every result in 9 minutes and applied the release bars, with nothing
open::

   PASS  drc          3 of 3 items passed, 406 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, faults

The record check found every main figure within 2% of runs/signoff.csv, which run 008
wrote. The figures are in fact equal: setup +0.295 ns at slow, hold +0.050 ns at
fast, drop 0.137%, 27,461 placed cells, 107.9 mW. The project's own checks passed in
the same run, and the top-level run repeated run 009's figures (setup +0.947 ns at
slow, hold +0.038 ns at fast).

Every hand-off view but the timing summary, which names its run, is byte for byte
the one that run 008 built, the GDS among them. Run 008's DRC, with the kit's extra
rules, therefore stands for this GDS too. Metal density was checked by neither run.
doc/release.rst lists the views with their sizes and checksums.
