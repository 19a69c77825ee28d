Run 058: release 5.1's layout with the masked takes, and its sign-off
=====================================================================

The review of release 5.1's mends (design review, rows H1 to H13) found that the
three gates that decide for the registers of one reset each took their enable from a
comparison of two flops that either reset clears at once, so that a skew between
their clears could open a gate with no transfer (rows H6 to H8), that the busy copy
took the same pulse (H9), and that ``STATUS.CLEARING`` could read 0 for a cycle where
a take met the sweep's last address (H3). Commit d393098 masks each comparison with
its handshake reset and crosses ``CLEARING`` from a register of the clearing view;
9c5a58b makes the reset-domain check require the masks. The locked testbench, the
clear-hold wrapper, the live configuration changes and the unit proofs pass on it.

This run is the release flow on a clean clone of 4aa4219 (the masked RTL, the repair
margin of run 057, the spares' list and density summary of this layout), 8 threads,
then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=058``, with no lock beside the
clone, so the lock was not compared.

Layout
------

.. image:: 058-signoff-5.1.png

Global route had no overflow, and the router left no violation and no antenna
fault. A first build of the same inputs, in a clone of its own, gave the same
figures.

========================================== ============ ============ ============
figure, flow's extraction                  5.0          run 057      run 058
========================================== ============ ============ ============
setup at slow after repair, global route   +0.278 ns    +0.344 ns    +0.118 ns (a)
setup at slow, routed                      +0.208 ns    +0.171 ns    +0.089 ns (a)
tracker loop, routed                       +0.208 ns    +0.31 ns     +0.37 ns
hold at fast, routed                       +0.065 ns    +0.061 ns    +0.047 ns
placed cells (final stage)                 29,542       29,939       30,425
buffers, inverters, delay cells            8,056        8,130        8,704
spare groups, cells, registers             32, 1,028,   32, 1,077,   34, 1,129,
                                           36           37           39
Metal2 with fill, kit's deck               35.80%       35.88%       35.76%
========================================== ============ ============ ============

Note (a): the flow's worst paths here start at ``scan_en``, which the flow times on
``clk`` with the 3.75 ns test-port budget so that repair holds it, into the
configuration and snapshot gates' test enables. Sign-off holds ``scan_en`` at 0 in
``func`` and times it at 40 ns in shift, so these paths are the flow's alone. The
repair after global route cannot mend them, and the layout has 574 more buffers,
inverters and delay cells than run 057's.

Sign-off
--------

Both grades gave SIGNOFF PASS in the three modes, with DRC run on the kit's main and
extra rules (2,074 s at 150 MHz) and LVS (744 s); runs/signoff.csv was renewed.

========================================== ================== ================
figure at 150 MHz (``demod150``)           release 5.0 (055)  run 058
========================================== ================== ================
setup, ``func``, slow                      +0.270 ns          +0.133 ns
hold, fast, every mode                     +0.064 ns          +0.077 ns
removal, capture, fast                     +0.107 ns          +0.087 ns
power at the workload, typical             107.28 mW          107.47 mW
static drop, VDD and VSS                   0.124%, 0.206%     0.100%, 0.185%
mutants caught, all and control            29 of 30, 19 of 20 28 of 30, 18
                                                              of 20
lines and branches covered                 99.9%, 98.6%       99.9%, 98.7%
========================================== ================== ================

The worst setup path at 150 MHz is now ``u_mem_run``'s read data into the
unwrapper's ``delta_running[0]``, where the macro's access alone takes 5.59 ns at
slow (the flow's report), so the slack is set by the clock tree's arrival at the
macro and at the register. Release 5.0's worst was a self-test compare register at
``u_mem_norm1``'s read data. Neither path changed with the mends.

The mutant check drew two survivors beside the two of release 5.0 that stay: the
snapshot's take comparison stuck at 1 (``snap_hold`` then reloads in every cycle, so
the copy shows the counts of a later cycle) and the removed reset of
``u_ctrl.cfg_ack``, whose input holds its reset value through any reset of the
specified length, as in release 2.2. The locked testbench does not see the first, so
the live configuration-change testbench now takes a snapshot while samples stream and
checks every count against the core's take, with that mutant as its planted fault
(commit 3dd8f43).

At 133 MHz (``demod``) setup is +0.966 ns, hold +0.077 ns and sign-off's power
95.81 mW (release 5.0: +1.103 ns, +0.064 ns, 95.64 mW). The tracker loop on
sign-off's parasitics is +0.439 ns at 150 MHz (release 5.0: +0.444 ns).

The project's checks
--------------------

Every project check of ``make signoff`` and every planted fault passed: the scan
shift through all nine chains (611 or 612 flops on each ``clk`` chain, 414 on
``pclk``), the four-state and random-start runs, the testbench at four periods, the
CORDIC range and angle proofs, the clear-hold wrapper, the live configuration
changes, the reset-domain check, the layout checks, the top-level run (setup
+0.576 ns at slow, hold +0.135 ns at fast), the current density (worst 22.23% of the
limit, a Metal1 VSS cell pin) and the fill's estimate (setup +0.108 ns, tracker loop
+0.398 ns, hold +0.077 ns, 108.33 mW with the fill at 150 MHz).

The measurement of the power with glitches (``make timed-power``) passed its
checks and its planted faults and reported the figure as OPEN against the listed
row:

::

   timed_power: timed.vcd: 107067 of 107067 pins given activity (3544 by the clock), 107.346 mW
   timed_power: zero.vcd: 107067 of 107067 pins given activity (3544 by the clock), 98.842 mW
   timed_power: OPEN, judged figure 116.836 mW over the 110 mW limit, listed in signoff/pending (timed_power); every other check of the measurement passed

========================================= ============== ==============
figure                                    release 5.0    run 058
========================================= ============== ==============
sign-off ``power_mw`` at 150 MHz          107.28         107.47
glitch power                              +8.18          +8.50
fill estimate's change                    +0.83          +0.87
judged figure at 150 MHz                  116.30         116.84
at 133 MHz, with glitches and fill        103.67         104.16
streaming window at 150 MHz               126.63         127.31
placed cells                              29,542         30,425
========================================= ============== ==============

The judged figure is 0.54 mW over release 5.0's, about the 0.48 mW between two
layouts of one netlist (run 049), with 883 more placed cells, 648 of them buffers,
inverters and delay cells. The listed row now gives this figure.

The run took 143 minutes, beside CI and, for its last half hour, the release run.
