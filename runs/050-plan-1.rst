Run 050: plan 1 of release 5.0
================================

Plan 1 of the power plan (specification, Power of release 5.0) on a clean clone of
commit c9c21b1: lever A, the CORDIC's angle steered by registered directions, and the
first part of lever D, the normalizer's gain target from a trailing copy of the
dither generator. The layout is the release flow's at the same outline, pins,
keep-out, grid and macro places. Its first global route overflowed one gcell by one
vertical track, so the Metal4 adjustment went from 0.15 to 0.10 (commit fe51cec), the
first of two trials at global route:

========================================= ============= ============= =============
global route                              0.15 (c9c21b1)  Metal4 0.10   density 0.64
========================================= ============= ============= =============
overflow after repair                     1 gcell edge  0             0
setup at slow                             +0.194 ns     +0.262 ns     +0.208 ns
hold at fast                              +0.061 ns     +0.044 ns     +0.061 ns
========================================= ============= ============= =============

The gcell at (828 to 835, 799 to 806) um in the north logic carried 18 vertical
tracks of 17: local logic and long vertical nets such as the self-test's address
broadcast to the three slice memories. The Metal4 setting adds vertical capacity
where the overflow was, and it kept the better setup. The layout then ran to the end
(``make final gds``), sign-off's slack and power checks of both grades, the tracker
loop on sign-off's parasitics, the fill's estimate, the density deck and ``make
timed-power-runs timed-power``.

.. image:: 050-plan-1.png

The levers at unit level
------------------------

``make glitch-power GLITCH_RELEASE=2fe305d`` runs release 4.1's CORDIC and the new
one alone at 150 MHz with a pair every cycle. Lever A takes 0.18 mW (rotating
stream) to 0.32 mW (uniform) of glitch out of the unit's logic, and 0.19 to 0.37 mW
out of the whole unit, timed. That is a third of the plan's 1.0 to 1.2 mW: each
stage still chains two register-steered angle adds, whose ripple the registers see,
and the review's single constant add a stage (row G1) was not built. The unit has 648
registers against 636. The control loses 43 flops (227 to 184, synthesized alone).

Result
------

========================================= ============== ==============
figure                                    run 048 (4.1)  run 050
========================================= ============== ==============
sign-off ``power_mw`` at 150 MHz          108.71         108.06
glitch power                              +9.80          +9.54
fill estimate's change                    +0.81          +0.82
judged figure at 150 MHz                  119.32         118.42
glitch: CORDIC                            5.83           5.47
glitch: normalizer slices                 2.85           2.96
glitch: combiner                          0.53           0.48
sign-off flops / clock tree, mW           31.99 / 9.83   31.71 / 9.58
at 133 MHz, with glitches and fill        106.36         105.56
streaming window, our engine, timed       120.35         119.49
setup at 150 MHz, slow (sign-off)         +0.232 ns      +0.211 ns
tracker loop at 150 MHz, sign-off's RC    +0.269 ns      +0.242 ns
hold, fast (sign-off)                     +0.072 ns      +0.068 ns
setup and tracker loop with fill          +0.121, +0.157 +0.140, +0.197
Metal2 density with fill                  35.14%         34.34%
placed cells (final stage)                30,309         31,262
========================================= ============== ==============

Plan 1 draws 0.90 mW less than release 4.1 by the judged figure, more than the
0.48 mW between two layouts of 4.1's netlist (run 049), and remains 8.42 mW over the
limit. The CORDIC's glitch power fell by 0.36 mW, as the unit alone showed. By the
registers that the cells feed, the angle's share fell from 1.82 to 0.99 mW, the
direction flops draw 0.01 to 0.02 mW each, and the angle registers of steps 4 to 16
still take 0.12 to 0.15 mW each from their own two adds. The x and y registers' share
rose from 3.94 to 4.25 mW with the new placement, and the y registers lead as before. The slices' glitches moved by +0.11 mW with the new
placement. The rest of the saving is in sign-off's zero-delay figure: 0.28 mW of
flops (the control's 43) and 0.25 mW of clock tree. The measurement's checks passed
as in run 048 (284,188 of 284,199 SDF entries applied, every pin given activity, the
probe within 2 ps, 47 violations all before the reset's release).

Checks and misses
-----------------

- Both units are proved equal to release 4.1's (``make cordic-angle-equivalence``,
  16 minutes, and ``make norm-dither-equivalence``, under a minute), each planted
  fault caught. CI passed on c9c21b1 in 30 minutes (1,824 s), its proofs step taking
  1,132 s; it now runs its proofs four at a time.
- Metal2 comes to 34.34% after the fill, under the 35% rule that release 4.1 met by
  0.14 points, so this layout's GDS fails the kit's density deck (M2.j). The fill's
  settings must give Metal2 more before a release of this netlist.
- Only sign-off's slack and power checks ran, so the layout is not signed off.
