Run 053: plan 3 of release 5.0
================================

Plan 3 of the power plan (specification, Power of release 5.0): lever A in the form
that the review of the plan proposed (row G1), both angle steps of a CORDIC stage
added as one constant chosen by the two registered directions (commit 2957227,
measured on the unit alone in run 052), with plan 1's gain target from a trailing
dither generator (lever D's first part). It differs from plan 1 in the CORDIC alone.
Lever E (the late iterations at proven widths, about 0.5 mW) is not built.

The layout is the release flow's at the same outline, pins, keep-out, grid and macro
places, on a clean clone of commit e6bb39a: ``make final gds``, sign-off's slack and
power checks of both grades, the tracker loop on sign-off's parasitics, the fill's
estimate and ``make timed-power-runs timed-power``, 37 minutes in all (the flow 7,
the measurement 24). Global route had no overflow at the first try (run 052).

.. image:: 053-plan-3.png

Result
------

========================================= ============== ============== ============== ==============
figure                                    run 048 (4.1)  run 050 (1)    run 051 (2)    run 053 (3)
========================================= ============== ============== ============== ==============
sign-off ``power_mw`` at 150 MHz          108.71         108.06         107.81         107.28
glitch power                              +9.80          +9.54          +9.68          +8.18
fill estimate's change                    +0.81          +0.82          +0.85          +0.83
judged figure at 150 MHz                  119.32         118.42         118.34         116.30
glitch: CORDIC / slices                   5.83 / 2.85    5.47 / 2.96    5.47 / 3.05    4.12 / 3.01
glitch: combiner                          0.53           0.48           not recorded   0.50
sign-off flops / clock tree and gates     31.99 / 9.83   31.71 / 9.58   31.47 / 9.53   31.64 / 9.42
sign-off combinational logic              6.87           6.84           not recorded   6.37
at 133 MHz, with glitches and fill        106.36         105.56         105.49         103.67
setup at 150 MHz, slow (sign-off)         +0.232 ns      +0.211 ns      +0.246 ns      +0.270 ns
tracker loop at 150 MHz, sign-off's RC    +0.269 ns      +0.242 ns      +0.311 ns      +0.444 ns
hold, fast (sign-off)                     +0.072 ns      +0.068 ns      +0.067 ns      +0.064 ns
setup and tracker loop with fill          +0.121, +0.157 +0.140, +0.197 not recorded   +0.210, +0.392
placed cells (final stage)                30,309         31,262         30,813         29,542
========================================= ============== ============== ============== ==============

Plan 3 draws 3.02 mW less than release 4.1 by the judged figure, six times the
0.48 mW between two layouts of one netlist (run 049), and 2.12 mW less than plan 1. It
stays 6.30 mW over the 110 mW limit. Against plan 1, 1.35 mW comes from the CORDIC's
glitches (5.47 to 4.12 mW) and 0.78 mW from sign-off's zero-delay figure (1,720 fewer
cells, most of them in the CORDIC's angle path), while the slices and the combiner
moved by under 0.1 mW with the new placement. The unit alone (run 052) had promised
1.0 to 1.6 mW over plan 1.

The CORDIC's remaining 4.12 mW of glitch power is in its x and y paths: the largest
register stages by glitch are the y registers of steps 1 to 15 (0.25 to 0.32 mW each)
and the x registers of steps 1 to 5 (0.23 to 0.31 mW), each behind two chained
20-bit add-subtracts whose second is steered by the first's sign. The slices' largest
are the products of cycle 5 (``trk_product_low_5``, 0.37 to 0.41 mW a slice). The
tracker loop gained 0.20 ns over plan 1 with the new placement; it is no lever's
effect.

The measurement's checks passed: 278,217 of 278,228 SDF entries applied, 104,862 of
104,862 pins given activity in each run, the probe within 2 ps (clock insertion 1,065
ps against the timer's 1,067 ps, read data at 3,094 ps as the timer gives), 12
timing-check violations, all before the first reset's release, and 0.60% of the
block's changes within 50 ps of the previous one (none at the hold cells' outputs).
Our engine's zero-delay total is 7.98% under sign-off's, the flops' clock-pin power as
in run 048. The timed run at 133 MHz fails the same power-up reset check as in runs
048, 050 and 051 (traced below), so its figure stays information. Over the streaming window the
block draws 117.23 mW timed by our engine, 126.63 mW with sign-off's engine
difference and the fill.

Fill and density
----------------

With release 4.1's fill settings this routing leaves Metal2 at 34.87% by the fill's
own count, under the kit's 35% (M2.j), as plan 1's did (34.34%). Boxes 3 and 4 um wide
on Metal2 and Metal3 (commit 3a34dfb), in the gaps that a 5 um box misses, with the
spacings and guard set unchanged, give Metal2 35.80% and Metal3 36.49% by the kit's
density deck on this layout (every window of Metal2 at least 28.78%). Metal1 to
Metal5 meet every rule; the three rules unmet are the chip's, as in release 4.1
(Activ 33.05%, TopMetal1 5.29%, TopMetal2 0%). The deck took 231 s. The fill
estimate above was made with the older boxes; the release run makes it again.

The three plans
---------------

The plan's levers (A, D, B as measured, E not built, F not built) bring the judged
figure from 119.32 mW to 116.30 mW. The zero-delay power that remains is fixed by
the function at this outline and clock: 56.7 mW in the SRAMs, which read and write
every state word once a sample, and 41.1 mW in flops, clock tree and gates, of which
the data pipeline takes a new value at 92% of the workload's cycles. To reach 110 mW
the block would have to lose 6.30 mW more, 77% of its remaining glitch power, whose
largest part sits in the CORDIC's x and y paths, for which the specification found no
change that keeps the function and the latency. The miss is listed in
signoff/pending as the project's row ``timed_power`` with this figure and its cause,
and the measurement reports it as open.

The timed run at 133 MHz
------------------------

Its one failure, traced on this layout: the testbench drives ``rst_n`` low at
14.3 ns, 1 ns after a ``pclk`` edge, and judges ``m_axis_tvalid`` at the next falling
``clk`` edge, which at 7.5 ns comes at 15.0 ns, 0.7 ns later (at 6.667 ns it comes at
20.0 ns, 5.7 ns later). ``scripts/reset_output_delay.tcl`` on the measurement's
netlist and SDF (the typical corner) times the assertion through the input buffer, the
reset tree and the output register's clear arc: ``m_axis_tvalid`` falls 2.51 to
2.75 ns after ``rst_n``. Before that it still holds the unknown value of power-up, so
the check fails. The block is not at fault; a testbench without delays sees the
clear at once. The testbench is the locked one and stays as it is, so the
measurement still reports the 133 MHz figure as information only, and the
integration notes give the chip the delay.

Not run here
------------

- DRC, LVS, the rest of sign-off and the project's checks: those ran in the release
  run of this layout.
