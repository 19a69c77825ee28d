004: Sign-off with port buffers and the macro rows apart
========================================================

The layout of run 003, with a buffer on every port, rows 2 and 3 one row apart
and soft blockages at the mouths of the centre passage, was signed off in
full, both modes at the three corners. The run took 21 minutes, 1,259 s of it
in DRC.

Every check of the layout passed: placement, macros, grid, antennas, routing,
parasitics, corners, slack, clocks, electrical, DRC and LVS. The port buffer
item now reads::

   PASS  electrical   19 of 19 items passed

The DRC deck left no marker in any of its reports, so the 2,070 M2.b and 8
NW.b1 markers between the abutting SRAMs of run 002 are gone. The worst setup
path is the same as at the flow's final stage::

   pass setup/func/slow_1p08V_125C: 0.14579 ns (at least 0),
        u_cic.job_integ2[0]$_DFF_P_/Q to u_mem_comb.u_macro/A_DIN[63]
   pass hold/func/fast_1p32V_m40C: 0.065086 ns (at least 0),
        scan_in[0] to u_ctrl.accepted_q[9]$_DFF_PP0_/SCD

That path runs through a 32-bit subtract of the comb job and then the hold
delay cells in front of the SRAM's data input, which needs 1.03 ns of hold at
the slow corner. The flow's extraction put it at +0.016 ns, 0.13 ns below
sign-off's figure.

What failed was outside the layout: the testbench was not yet in the design
description (design, bench, coverage, mutants, gatesim, power, ir and goals),
the structure and crossing entries were not yet in the sign-off
configuration, and ``runs/signoff.csv`` had no row.

Results
-------

================================ ========== ==========
figure                           run 002    this run
================================ ========== ==========
setup WNS, func, slow            +0.184 ns  +0.146 ns
hold WNS, func, fast             +0.041 ns  +0.065 ns
hold WNS, shift, fast            +0.035 ns  +0.064 ns
hold WNS, func, slow             +0.200 ns  +0.237 ns
clock skew                       156 ps     195 ps
clock slew at typical            55 ps      53 ps
port skew, clk at slow           48 ps      87 ps
electrical items passed          18 of 19   19 of 19
DRC markers left by the deck     2,078      0
placed cells                     29,920     28,395
utilization                      55.4%      55.1%
================================ ========== ==========

The drop analysis did not run, because it needs the testbench's workload.
