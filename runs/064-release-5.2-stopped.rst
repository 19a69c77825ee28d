Run 064: release flow of release 5.2's first layout, stopped at the final floorplan check
=========================================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=064`` ran on a clean clone of commit
565a1d6 with the locked limits beside it, an empty HOME and the tools of
tools/README.rst. It took 68 minutes and stopped with exit 2 after sign-off.

Both grades gave SIGNOFF PASS with the release bars, on run 060's layout:

::

   PASS  slack        60 of 60 items passed, 132 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  lvs          11 of 11 items passed, 688 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=106.88 period_ns=6.667 setup_slack_ns=0.15417 hold_slack_ns=0.078236 ...
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   figures: ... power_mw=95.289 period_ns=7.5 setup_slack_ns=0.98717 hold_slack_ns=0.078236 ...
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The tracker loop read +0.432 ns on sign-off's parasitics, and the current density
and fill estimate passed with their planted faults. The planted faults of the final
floorplan check (``make test-check-final``) then failed two cases of 43:

::

   FAIL: eco.def with eco_claims.tsv exits 1, wanted 0 with 'check_floorplan: spare_claims: pass: 4 spares and 14 pins claimed'
   FAIL: eco.def with eco_claims.tsv exits 1, wanted 0 with 'check_floorplan: spare_scan: pass: [1-9][0-9]* spare registers, 1 of them claimed'
   41 passed, 2 failed

   FAIL: spare_claims: 4 spares and 14 pins claimed in .../eco_claims.tsv; spare_control_5_clk_gate GCLK is not claimed and its net spare_control_5_clk_gclk has 1 pins outside its group; spare_control_5_pclk_gate GCLK is not claimed and its net spare_control_5_pclk_gclk has 1 pins outside its group

The timing summaries, the manifest and the power measurement did not run. Run by hand
on the same build, the measurement passed its 14 planted cases and gave
``timed_power: OPEN, judged figure 115.444 mW``, within the row's 115.45 mW.

Cause
-----

The planted change claims spares of group ``control_0``. The fault is in group
``control_5``: the tree builder put a root buffer on each of its gated clocks,

::

   spare_control_5_clk_gclk  ( spare_control_5_clk_gate GCLK )  ( clkbuf_0_spare_control_5_clk_gclk A )
   spare_control_5_pclk_gclk ( spare_control_5_pclk_gate GCLK ) ( clkbuf_0_spare_control_5_pclk_gclk A )

since the legalizer had put the group's gates 37 and 38 um from their registers, at
the die's south edge; the other control groups have their gate within 1 to 21 um of
its register. With a claims list, the floorplan check requires every net of an
unclaimed spare but its ``CLK``, ``RESET_B`` and ``SCE`` to reach only its own group
and claimed spares, so every metal-only change on this layout would have failed it.
Release 5.1's layout had no such buffer, and the check without a claims list
passes on this one.

Mend
----

A first mend took the buffers out in the clock stage, after the tree builder (commit
835e8a1). The layout that followed differed from run 060's from the clock stage on:
29,644 cells, and sign-off (``--only slack,power``) gave 107.29 mW at 150 MHz, setup
+0.136 and +0.969 ns and hold +0.057 ns, against run 060's 106.88 mW and +0.078 ns of
hold, which release 5.1 held at +0.077 ns. Two buffers fewer in the tree moved every
later stage, as two layouts of one netlist differ (run 049).

The mend that stands takes such buffers out in the ECO round on the routed database,
whichever group the tree builder or repair buffered, and routes those nets again; the
round and the final stage stop where a spare's gated clock reaches another cell
(Specification, Spare cells, How a change reaches them). The stages up to routing are
run 060's. The check stops on this run's clock database:

::

   FLOW FAIL: spare clocks: 2 cells outside their group: {spare_control_5_clk_gclk reaches clkbuf_0_spare_control_5_clk_gclk} {spare_control_5_pclk_gclk reaches clkbuf_0_spare_control_5_pclk_gclk}

Run 065 is the mended layout.
