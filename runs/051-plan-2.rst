Run 051: plan 2 of release 5.0, an experiment
===============================================

Plan 2 adds to plan 1 the second part of lever D (specification, Power of release
5.0): the normalizer control's sample pipeline, seven stages of sensor and context
that moved every entry every cycle (70 flops on the free clock), held in six rows
that are written once a sample through row clock gates, with one pointer counting
every cycle modulo 6 on the core reset. The newest entry stays a register, since a
read mux in front of the bypass compare would sit on the unit's latest path. The
control gained a ``scan_en`` port for the row gates. The unit has 187 registers, 60
of them gated, against 184 on the free clock, and 411 cells against 328
(synthesized alone); its latest path lost 2.2 ns of 5.41 ns to the read mux.

The change is runs/051-plan-2.patch, applied to commit 0fad17e on a clean clone and
laid out by the release flow, then sign-off's slack and power checks of both grades,
the tracker loop, the fill's estimate and ``make timed-power-runs timed-power``. It
is not on main: the new proof (``norm-pipeline-equivalence``, 189 s) and the dither
proof pass with their planted faults, but the older ``make norm-equivalence``, whose
miter the change had to adapt (rows read from the buffer, outputs compared behind
their valid bits, ``scan_en`` low, the reset released after a clock edge), gave no
answer within its 30 minutes, and CI runs it.

.. image:: 051-plan-2.png

Result
------

========================================= ============== ============== ==============
figure                                    run 048 (4.1)  run 050 (1)    run 051 (2)
========================================= ============== ============== ==============
sign-off ``power_mw`` at 150 MHz          108.71         108.06         107.81
glitch power                              +9.80          +9.54          +9.68
fill estimate's change                    +0.81          +0.82          +0.85
judged figure at 150 MHz                  119.32         118.42         118.34
glitch: CORDIC / slices                   5.83 / 2.85    5.47 / 2.96    5.47 / 3.05
sign-off flops / clock tree and gates     31.99 / 9.83   31.71 / 9.58   31.47 / 9.53
at 133 MHz, with glitches and fill        106.36         105.56         105.49
setup at 150 MHz, slow (sign-off)         +0.232 ns      +0.211 ns      +0.246 ns
tracker loop at 150 MHz, sign-off's RC    +0.269 ns      +0.242 ns      +0.311 ns
hold, fast (sign-off)                     +0.072 ns      +0.068 ns      +0.067 ns
placed cells (final stage)                30,309         31,262         30,813
========================================= ============== ============== ==============

Plan 2 takes 0.25 mW more out of sign-off's figure (0.24 mW of flops), and gives
0.14 mW back in glitches, most of it in slice 1 (1.14 against 1.01 mW), whose logic
the new placement moved. The judged figure is 0.08 mW under plan 1's, well inside the
0.48 mW that two layouts of one netlist differ by (run 049), so the lever's gain is
not measurable on one layout. The measurement's checks passed as before (283,783 of
283,817 SDF entries applied, every pin given activity, the probe within 2 ps, 45
violations all before the reset's release). The timed run at 133 MHz fails the same
power-up reset check as in runs 048 and 050.

Not run
-------

- The density deck on this layout's GDS, DRC, LVS and the rest of sign-off.
- ``make norm-equivalence`` ended without an answer (above), and ``make
  test-norm-equivalence`` did not run.
- Lever F was not built: the input stage's accept glitches because both sides of the
  sensor compare change at the same edge (the pin register and the expected index),
  not through its enable, and no change found keeps every register's value and the
  rule that the sample inputs are registered at the pins.
