029: the first layout with spare cells
======================================

The spares stage places 32 groups (864 cells) after the first global placement, and
the rest of the flow is release 2.1's: synthesis at 6.667 ns, the clock tree built
from its sinks, and the same outline, pins and pin order. The layout took five tries
in one build folder. Each try ran the whole flow in under two minutes on 8 threads,
so each was judged at placement and global route.

1. The first try stopped in the spares stage. The script set ``dont_touch`` before it
   wired the cells (ODB-0369), and then the flow's tie sharing tried to delete the
   spare high ties, which drive nothing (ODB-0362). The spares now take
   ``dont_touch`` once wired, and tie sharing passes them by.
2. Global route stopped at -0.444 ns. The place stage read -1.50 ns on the recovery of
   ``spare_backend_9_clk_reg``, behind a chain of thirteen ``buf_16``. Synthesis had
   already split the reset nets into buffered nets of eight loads, and the stage hung
   every spare register of a region on the net that most of the region's registers
   used, one local net, so repair built a chain across the block. Each spare register
   now takes the reset net of the nearest register of its domain that comes from the
   domain's main reset.
3. Global route stopped at -0.350 ns (-0.738 ns after the tree). The worst paths ran
   from ``test_mode`` through the APB reset bypass into ``u_regs.rdata_q`` and into
   the recovery of the APB registers (-0.57 ns). They are the flow's paths of run 026
   (-0.003 ns there), which the spares' moves had made longer, and no mode launches
   them. ``test_mode`` now launches at the clock edge in the flow's own mode.
4. That constraint also reached synthesis, which then built 20,968 cells against
   release 2.1's 20,185, and global route overflowed by one track in one gcell of the
   centre passage (capacity 17, use 18, at 813.6 to 820.8 um, 583.2 um, beside
   ``u_mem_norm2``). Synthesis now keeps the pin's 3.75 ns budget, and builds release
   2.1's netlist byte for byte. Global route then passed with no overflow at +0.137 ns.
5. Sign-off's timing check (``--only timing,logic,power,ir``, own ``--out``) failed
   ``constrained`` on 36 scan inputs in each mode: the spare registers were stitched
   into the chains, behind gates whose enable is tied low, and the timer propagates
   no clock through such a gate, so the next flop's ``SCD`` had no launch. The netlist
   reader also stopped on the tie cells, whose nets had the cells' own names. The
   spare registers now stay out of the chains with ``SCD`` tied, and the tie nets are
   named ``spare_REGION_GROUP_low_K``.

The fifth try passed the flow with no overflow and no router violation, and sign-off's
timing, logic, power and drop checks on it (commit a2c5ee5, ``build/signoff/sp150``)::

   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  26 of 26 items passed
           note: 36 register inputs are timed in no mode, by exceptions or case
           analysis: spare_backend_0_clk_reg/RESET_B, ...
   PASS  equiv, rtl, structure, crossings, parasitics, electrical, clocks, ir
   figures: power_mw=107.69 setup_slack_ns=0.30877 hold_slack_ns=0.095336

=================================== ==================== ====================
figure at 150 MHz                   2.1 (run 026)        with spares (run 029)
=================================== ==================== ====================
setup, slow                         +0.273 (CORDIC)      +0.309 (tracker loop)
``tracker_loop``, own script        +0.471               +0.307
hold, fast                          +0.071               +0.095
capture removal, fast               +0.061 (run 028)     +0.183
power at the workload               107.24 mW            107.69 mW
clock tree buffers and gates        9.20 mW (961)        9.47 mW (983)
spare cells                         none                 0.08 mW (864)
other buffers, hold cells           3.07 mW              3.12 mW
drop, VDD and VSS                   0.145/0.148%         0.134/0.122%
placed cells                        25,385               27,118
other repair buffers                2,779                3,450
utilization                         50.1%                50.8%
top-level run, setup slow / hold    +0.491 / +0.135      +0.514 / +0.154
=================================== ==================== ====================

The spares cost 0.45 mW. Their clock gates draw 0.08 mW, and the tree grew by 22
buffers for their 36 sinks. Repair added 671 buffers more than in run 026, as the
placement around the groups moved, for 0.05 mW. The tracker loop lost 0.16 ns of
its margin to the same moves and is now the worst setup path, still 0.31 ns clear.
The project's scan shift (9 chains, 4,592 flops, 1,124 shifts) and unknowns checks
passed on this layout. DRC, LVS and the bench did not run in this try.
