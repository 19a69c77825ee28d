Run 065: release 5.2's layout with the spares' gated clocks mended, and its record
==================================================================================

Commit 5f4a3ab lays out release 5.2 with the ECO round on the routed database taking
buffers off the spares' gated clocks (run 064 gives the cause). ``make all
test-check-final`` on it, from the stages of run 060's commit, took 16 minutes. The
stages up to routing equal run 060's (29,603 cells, setup +0.166 ns and hold +0.043 ns
at the router's fast corner). The ECO round logged:

::

   spare clocks: 2 tree cells taken out of 38 gated clocks of spares
   eco_hold: 6 delay cells, 14 nets to route again
   eco: 0 antenna violations
   spare clocks: 38 gated clocks of spares reach their gate and register alone

The final layout has 29,607 cells, two fewer than run 060's, with no routing marker
and no antenna violation. The final floorplan check passed 43 of 43 cases, the
planted metal-only change with its claims list among them. In the spares' list the
two registers of group ``control_5`` now hang on their gates' nets, and in the density
summary Metal5 reads 49.30% where it read 49.29%; both committed copies are renewed.

.. image:: 065-release-5.2-mended.png

Sign-off with ``--record --only size,placement,routing,power,slack,constrained,exceptions,bench``
renewed runs/signoff.csv (cell area 581,635 um2, wire 1.6257 m; the rest as run 063):

::

   demod150: power_mw=106.88 period_ns=6.667 setup_slack_ns=0.15417 hold_slack_ns=0.078236 timed_endpoints=36104 excepted_endpoints=7282
   demod:    power_mw=95.289 period_ns=7.5   setup_slack_ns=0.98717 hold_slack_ns=0.078236 timed_endpoints=36104 excepted_endpoints=7282

The fill estimate gave run 060's figures (setup +0.137 ns, tracker loop +0.372 ns,
power 107.70 mW with the fill at 150 MHz) and passed its 8 planted cases. The power
measurement (``make timed-power-runs test-timed-power timed-power``) gave:

::

   glitch power (timed less zero delay)               +7.739 mW
   judged figure                                     115.444 mW   limit 110 mW, margin -5.444 mW
   at 7.5 ns: ... = 102.919 mW
   over the streaming window with sign-off's engine difference of the whole run and the fill: 125.863 mW
   timed_power: OPEN, judged figure 115.444 mW over the 110 mW limit, within the figure listed in signoff/pending (timed_power); every other check of the measurement passed

The judged figure equals run 060's to the microwatt, so the row ``timed_power`` keeps
its 115.45 mW. CI (``.ci/run`` with an empty HOME on a clean clone of 5f4a3ab) passed
12 of 12 steps in 1,205 s beside the measurement.

Commit 5f4a3ab's round ran only with a hold script named; the next commit runs it
always, with ``ECO=`` running no edits (29,601 cells on this routed database). With
the hold script its final DEF, netlist and GDS equal this run's byte for byte.
