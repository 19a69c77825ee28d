015: the testbench at 7.5, 6.667 and 7.1 ns
===========================================

The block's next speed grade will run ``clk`` at 6.667 ns with ``pclk`` still at
20 ns, and will keep the testbench as it is. Release 1.1's runs for the memory clear
after a core reset assumed that eight ``clk`` and three ``pclk`` cycles share one
60 ns period: their boundary search aligned each reset to every third ``pclk`` edge,
and their windows were the figures at 7.5 ns (a wait of 8 to 11 cycles, a first
acceptance 266 to 269 cycles after the reset). At 6.667 ns the clocks drift against
each other by 2 to 4 ps a ``pclk`` period, so the search's re-probes disagreed, and
the wait reaches 12 cycles. The release 1.1 testbench failed runs 10 and 12 there.

The fix derives every window from the two periods as simulated, and states the rule
for the wait once in the interface description (Memory clear after a core reset).
Each core reset now moves the ``clk`` grid to a fixed phase of the ``pclk`` edge at
which ``rst_n`` falls, so every probe of a release phase meets both clocks alike.
Commit 739d232 has the testbench, and ``make bench-periods`` ran every run at each
period on the mainline RTL and on a copy with release 1.0's clear planted
(tests/faults/clear_before_image.patch)::

   bench_period: 12 of 12 runs passed at 7.5 ns in 8 s
   bench_fault: pass, 3 runs fail with tests/faults/clear_before_image.patch at 7.5 ns:
   bench_period: 12 of 12 runs passed at 6.667 ns in 9 s
   bench_fault: pass, 3 runs fail with tests/faults/clear_before_image.patch at 6.667 ns:
   bench_period: 12 of 12 runs passed at 7.1 ns in 10 s
   bench_fault: pass, 3 runs fail with tests/faults/clear_before_image.patch at 7.1 ns:
   bench_periods: pass at 7.5 6.667 7.1 ns

Windows
-------

The half period is rounded up to whole picoseconds, so 6.667 ns runs as 6.668 ns
and 7.1 ns as 7.1 ns. Each window below is computed from those periods.

========================== ================ =========================================== ======= ======= =======
window                     release 1.1      now                                         7.5     7.1     6.667
========================== ================ =========================================== ======= ======= =======
wait after a core reset    8 to 11          floor((2Tp + 2Tc)/Tc) + 1 to                8-11    8-12    8-12
                                            ceil((3Tp + 3Tc)/Tc)
first acceptance           266 to 269       wait + 2 + 256                              266-269 266-270 266-270
wait of one release        not checked      third ``clk`` edge after the third          checked checked checked
                                            ``pclk`` edge after the release
clear-end tolerance        80 ns            (range of the wait + 1) Tc + 50 ns          80.0    85.5    83.3
late request               2,400 ns         (2 + 256 + 6) Tc + 21 Tp                    2,400   2,294   2,180
========================== ================ =========================================== ======= ======= =======

Only the clear-end tolerance widens, and only by the wider range of the wait that
the rule gives. At 7.5 ns every window is as before, and the 16 boundaries of
``clear_wait`` are those of release 1.1's testbench. At 6.667 ns the 16 releases
gave waits of 9 to 12 cycles, each equal to the rule's edge for that release.

A mutant of the CIC's idle flag (``rtl/demod_cic.sv:336``) was caught at 7.5 ns only
by the timing of the ``negfull`` case, and survived at 7.1 and 6.667 ns. The
``errors`` run now places ``CMD.CLEAR`` -1 to 48 cycles behind a burst and compares
every word with a late clear, which catches it at every period. Sign-off's mutants
then drew the same 28 of 30 and 18 of 20 at 7.5 and at 6.667 ns, with the same four
survivors, and its bench check at 7.5 ns passed in 24 s (22 s before).

Planted fault
-------------

With release 1.0's clear the same three runs fail at each period, each on its own
check:

========================================================= =============================================
run                                                       first failure
========================================================= =============================================
10 (``reset_init``, ``clear_end``, ...)                   word 32 of ``init_reset``, phase 0x501 for 0x503
11 (``clear_core_reset``, ``clear_apb_reset``)            word 32 of ``init_reset``, phase 0x501 for 0x503
12 (``clear_wait``)                                       first frame start at edge 260, a wait of 2
========================================================= =============================================

Not run: the other periods on netlists. Gate simulation and mutants were run at
6.667 ns once, on a copy of the design description with that period (24 of 24 gate
runs, mutants as at 7.5 ns); sign-off and CI run them at 7.5 ns.
