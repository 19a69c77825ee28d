032: release 2.2
================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=032`` on a clean clone of commit
daa87e0, with the locked limits beside it, rebuilt the block from its committed files
and signed it off with the release bars in 14 minutes::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed, 314 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

Nothing was open. The record check held every main figure within 2% of run 031's in
runs/signoff.csv, and every view but the two timing summaries equals run 031's byte
for byte (GDS ``8346540a...``). The timing summaries now list capture beside ``func``
and shift, and name run 032 and a clean commit. The release bars leave the kit's
extra DRC rules out for a block of this size; run 031 ran them on the same GDS and
passed. doc/release.rst gives the views' checksums.
