Run 052: the CORDIC's angle as one constant add a stage, unit alone
=====================================================================

Plan 1's CORDIC (run 050) steers every angle step by a register, but each stage still
chains two add-subtracts on the angle: the odd iteration's step from the direction
flop, then the even one's. The review of the plan (row G1) proposed adding both as one
constant, chosen from four by the two directions. Commit 2957227 does so, and folds
the last step into the rounding constant (7 or 9). The function and the latency are
unchanged.

``make -j 4 glitch-power GLITCH_RELEASE=4595028`` synthesizes, places and times plan
1's unit (old) and the new one (new) alone at 6.667 ns, and runs each on two streams
of a pair every cycle with the typical corner's delays and without (record 025's
method). It took 3.6 minutes.

Result
------

::

    unit   stream    group          zero delay    timed   glitch
    old    uniform   combinational       3.228    7.495    4.268
    old    uniform   total               9.071   13.855    4.784
    new    uniform   combinational       2.629    5.834    3.204
    new    uniform   total               8.562   12.160    3.597
    old    rotating  total               7.451   10.187    2.736
    new    rotating  total               7.099    9.211    2.112

============================ =============== =============== ===============
unit alone                   release 4.1     plan 1          one add a stage
============================ =============== =============== ===============
timed, uniform stream        14.226 mW       13.855 mW       12.160 mW
timed, rotating stream       10.376 mW       10.187 mW       9.211 mW
cells after layout           5,380           5,416           4,732
setup at slow                +0.368 ns       +0.426 ns       +0.521 ns
hold at typical              +0.138 ns       +0.130 ns       +0.109 ns
============================ =============== =============== ===============

The unit draws 0.98 to 1.70 mW less than plan 1's with delays, 1.06 mW less glitch
power in its logic with the uniform stream, and 0.60 mW less logic without delays:
684 fewer cells, since two chained 20-bit add-subtracts with muxed constants become
one add of a constant chosen by two bits. Against release 4.1's unit the saving is
1.17 to 2.07 mW. In the block the CORDIC takes a pair in 92% of the workload's
cycles, so the block should gain about 1.0 to 1.6 mW over plan 1 once laid out.

Checks
------

- ``make cordic-angle-equivalence`` against release 4.1's unit: pass, unbounded,
  k-induction closed in 2 of 3 steps and a phase reached, 600 s. In a first try the
  script stopped on an unset variable after the prover's pass, beside a failing job of
  the same make call; the run alone passed. ``make test-cordic-angle-equivalence`` with the
  planted fault moved to the new form: caught in 8 s at step 6.
- ``make cordic-equivalence`` against release 2.0's unit: pass, 407 s; its planted
  fault caught in 41 s.
- ``make bench-periods``: pass at 7.5, 6.667, 7.1 and 6.666 ns; ``make cordic-range
  test-cordic-range``: pass, 5 of 5 planted faults.
- The block's flow on a clean clone of 65da647 passes global route with this unit:
  no overflow, setup +0.278 ns at slow (plan 1: +0.262 ns), hold +0.063 ns at fast,
  29,542 cells at global route against plan 1's 31,231.
- Not run: the block's detailed routing and its measurement with this unit (plan 3).
