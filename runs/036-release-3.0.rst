036: release 3.0
================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=036`` ran on a clean clone of
commit 6139b3d with the locked limits beside it, in 18 minutes. It rebuilt the layout
of run 035 byte for byte and signed it off with the release bars, in which nothing
may be open, and the lock and record checks::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

Every figure equals run 035's within the record check's 2%, and every view equals
run 035's byte for byte but the two timing summaries, which name the run and commit.
The release bars leave out the DRC deck's extra rules, which run 035 ran on the same
GDS. The project's own checks and the top-level run passed in the same run. The
views and their checksums are in the release notes (Release 3.0).

============================== ==================== ====================
figure                         run 035              run 036
============================== ==================== ====================
setup, slow, 150 and 133 MHz   +0.196, +1.029       +0.196, +1.029
hold, fast                     +0.076               +0.076
power, 150 and 133 MHz         107.79, 96.09 mW     107.79, 96.09 mW
GDS SHA-256                    7b257ad1...          7b257ad1...
============================== ==================== ====================
