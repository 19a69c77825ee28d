Run 049: a second layout of release 4.1's netlist
==================================================

The power plan must keep a margin of at least the spread of the judged figure between
two layouts of one netlist (specification, Power of release 5.0). This run lays out
release 4.1's synthesized netlist a second time at the same outline, pins, keep-out,
grid and macro places, with one change: global placement at a target density of
0.60 instead of the setup's 0.65. It is an experiment on a clean clone of 7793a25 with
that one line changed in the global placement stage, so the placement, clock tree,
repairs and routing all differ. It is no release, and its layout is not kept.

Commands, in the clone: ``make final gds``, then ``signoff run`` of both grades with
``--only slack,power``, ``make fill-estimate`` and ``make timed-power`` (commit
9e0503d pulled in before the last step).

.. image:: 049-second-layout.png

Result
------

========================================= ============== ==============
figure                                    run 048 (4.1)  run 049
========================================= ============== ==============
sign-off ``power_mw`` at 150 MHz          108.71         109.01
glitch power                              +9.80          +9.93
fill estimate's change                    +0.81          +0.86
judged figure at 150 MHz                  119.32         119.81
our engine, zero delay / timed            100.02 / 109.82  100.33 / 110.26
sign-off ``power_mw`` at 133 MHz          96.91          97.18
setup at 150 MHz, slow (sign-off)         +0.232 ns      +0.162 ns
tracker loop at 150 MHz, sign-off's RC    +0.269 ns      +0.295 ns
hold, fast (sign-off)                     +0.072 ns      +0.052 ns
placed cells (final stage)                30,309         31,047
hold delay cells                          983            1,162
========================================= ============== ==============

The judged figure moves by 0.48 mW between the two layouts, 0.30 mW of it in
sign-off's figure, 0.13 mW in the glitches and 0.05 mW in the fill. The looser
placement took 179 more hold delay cells (+0.18 mW) and 656 more repair buffers. By
unit the glitch power moves by under 0.09 mW (CORDIC 5.80 against 5.83 mW, slices
0.96 to 1.05 against 0.88 to 1.00 mW), and the same register stages lead, the
normalizer's partial products first. The plan's margin of 2 mW is therefore the
larger one.

The measurement's checks passed as in run 048: 283,795 of 283,797 SDF entries
applied, 108,380 of 108,380 pins given activity, both runs matching the model, the
probe within 1 ps (register ``u_mem_norm2.u_bist.read_word_q[25]`` at 1,268 ps, the
comb SRAM's read data 3,115 ps after its clock's arrival of 1,127 ps, timer 3,114 ps),
and 39 timing-check violations, all before the first release of the core reset.

Not run
-------

Only the slack and power checks of sign-off ran, not DRC, LVS or the rest, so this
layout is not signed off. One other placement was not tried; two layouts give one
spread, not a distribution.
