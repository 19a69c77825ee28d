033: the first layout with the memory self-test
================================================

The RTL of commit 3fffa5b (with the constraints of e6bfc41 from the third try on) adds the self-test unit (``u_mbist``), a BIST stage in each
SRAM wrapper and the self-test registers. Synthesis gave 21,840 cells against release
2.2's 20,185, with 5,316 flops against 4,592. The flow is release 2.2's, with the unit
added to the control region of the spares. The layout took three tries in one build
folder, each the whole flow in about two minutes on 8 threads, judged at global route.

1. Global route stopped at -0.644 ns with two gcell edges over capacity by one
   track. The worst paths ran from ``rst_n`` through the reset synchronizers' test
   bypass into the enables of the eight new clock gates, which open in reset::

      Startpoint: rst_n (input port clocked by clk)
      Endpoint: u_mem_norm0.u_bist.u_gate.u_cell
      Path Group: path delay
         3.75    5.57 ^ input external delay
         ...
         0.00    7.12 v u_mem_norm0.u_bist.u_gate.u_cell/GATE (sg13g2_slgcp_1)
        -0.64   slack (VIOLATED)

   The flow bounds the bypass at the shift period for every register, since only
   the test modes use it, but the list of registers left out the clock gates. The
   older gates with the same enable sit beside the reset synchronizers and had met
   the core period, while the new ones stand at the macros across the die. The
   bound now takes the clock gates too.
2. Global route stopped at -0.724 ns (TNS -222 ns) with one gcell edge over by one
   track. After the tree, ``scan_en`` missed the crossing bound into 470 ``pclk``
   registers by up to 0.94 ns: the pin carries an input delay on each clock, and the
   flow's crossing bound of one core period applied to the ``clk`` delay into the
   ``pclk`` registers. With 724 more flops on the scan enable the tree no longer fit.
   That is no crossing, and sign-off's modes hold the pin by case analysis or time it
   on 40 ns clocks, so the flow now sets it false in its own mode alone, for
   ``scan_en`` and ``test_mode`` (constraints, Crossings).
3. The third try passed global route at +0.342 ns with no overflow, and routed with
   no violation at +0.330 ns. Sign-off's timing and power checks (``--only
   timing,power``, own ``--out``) passed, but the workload drew 108.72 mW against
   release 2.2's 107.55 mW, 1.17 mW more where the plan allowed 0.65 mW::

      PASS  slack        60 of 60 items passed
      PASS  power        4 of 4 items passed
      figures: power_mw=108.72 setup_slack_ns=0.3693 hold_slack_ns=0.071212

The power table (``scripts/power_table.py``) split the rise:

=============================== ================ ================
class                           2.2 (run 031)    try 3
=============================== ================ ================
flops                           31.78 (4,592)    32.43 (5,316)
clock buffers                   9.21 (926)       9.80 (1,127)
logic                           6.54             6.54
other buffers, hold cells       3.09             2.97
total                           107.55           108.72
=============================== ================ ================

Of the 671 new flops, the 327 of the compare stages drew 0.66 mW with their clocks
stopped: their inputs hang on the macros' read data, which toggles with every
functional read, and a scan flop's data input drives its scan multiplexer and master
latch. The other 344 drew 0.12 mW. The main tree grew by 79 buffers and 0.58 mW, for
the nine new gates at the macros and the 15 ``*_BIST_CLK`` pins, while the 144
buffers behind the self-test's gates drew 0.003 mW. Run 034 takes the compare
stage's inputs through an AND with the read flag.

Not checked on this layout: the bench, the logic checks, drop, DRC and LVS.
