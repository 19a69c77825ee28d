Run 066: release 5.2
====================

Release 5.2 is commit b34b48f: run 065's layout and record. ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RUN=066`` ran on a clean clone of it with the locked
limits beside it, an empty HOME and the tools of tools/README.rst. It took 78
minutes. The layout is the one of record 065, whose picture it shares.

Both grades gave SIGNOFF PASS with the release bars:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        60 of 60 items passed, 88 s
   PASS  ir           2 of 2 items passed, 405 s
   PASS  mutants      2 of 2 items passed, 431 s
   PASS  lvs          11 of 11 items passed, 505 s
   PASS  drc          3 of 3 items passed, 608 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=106.88 period_ns=6.667 setup_slack_ns=0.15417 hold_slack_ns=0.078236 ...
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   figures: ... power_mw=95.289 period_ns=7.5 setup_slack_ns=0.98717 hold_slack_ns=0.078236 ...
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

Drop at 150 MHz 0.113% on VDD and 0.180% on VSS, at 133 MHz 0.100% and 0.160%;
lines 99.9% and branches 98.7% covered; 28 of 30 and 18 of 20 mutants caught in both
grades, the same four surviving as in run 058. DRC ran the kit's main rules on the
filled GDS, as a release of this size does.

After sign-off, every project check and planted fault passed:

::

   tracker_loop slack at slow: 0.432 ns (build/signoff/demod150/parasitics/slow_1p08V_125C.spef)
   current_density: pass: 8 checks on VDD and VSS, worst 28.05 % of the limit (Metal1, VSS cell pin)
   fill_estimate: setup demod150: pass: estimate +0.137 ns at slow (sign-off +0.154, change with fill -0.017)
   43 passed, 0 failed                      (make test-check-final)
   timing slow worst setup_slack_ns 0.398   (top level, m_axis_tready)
   timing fast worst hold_slack_ns 0.130    (top level, stream outputs)
   timed_power: OPEN, judged figure 115.444 mW over the 110 mW limit, within the figure listed in signoff/pending (timed_power); every other check of the measurement passed

Every view of build/demod/views but the two timing summaries, which name their run,
equals run 065's build byte for byte (GDS 7f357cde...). The release notes (Release
5.2) give the views' sizes and checksums.

On the same build, ``signoff run signoff/demod150.toml --only drc`` without the
release bars ran the kit's main and extra rules on the filled GDS:

::

   PASS  drc          3 of 3 items passed, 1461 s
   SIGNOFF PARTIAL demod150 (not signed off): 1 passed; not run: ...

Not run: the trial of a metal-only change on this database.
