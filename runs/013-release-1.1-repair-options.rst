013: Release 1.1 on the ECO stage without router-only options
==============================================================

After run 012 the ECO stage was found to call its timing repair with two options
(skip cell moves, skip placing again) that OpenROAD's ``repair_timing`` does not have,
against the rule that the layout scripts keep to OpenROAD's commands. Every standing
cell is locked during that repair anyway, and ``-skip_last_gasp`` keeps setup repair
off the clock tree, so commit a2cebb2 dropped the two options. The ECO stage then
wrote the same DEF, byte for byte, with no cell added or resized by repair.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=013`` on a clean clone of a2cebb2
rebuilt both releases in 15 minutes::

   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       7 of 7 items passed, 116 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod-eco1: 32 passed; not applicable: levels, faults

Every view of both releases but the timing summaries equals run 012's and run
011's, so the figures of run 011 stand and the DRC with the kit's extra rules of run
011 stands for both GDS files. Release 1.1 is this commit and this run. The top-level
run on release 1.1's views gave setup +0.947 ns at slow and hold +0.038 ns at fast.
