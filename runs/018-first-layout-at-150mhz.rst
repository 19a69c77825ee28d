018: first layout at 6.667 ns
=============================

The mainline's RTL (commit 3b335df) was synthesized and laid out with ``clk`` at
6.667 ns and no other change, to see which paths the 150 MHz grade breaks before any
plan was written. Sign-off's timing checks (``--only slack,clocks`` of the 150 MHz
configuration) then judged the routed layout on its own parasitics.

Synthesis reported the 6.667 ns clock met by its estimate, with 21,212 cells. The
flow reached global route with setup at -0.023 ns (a reset path of the flow's own
mode, in which ``test_mode`` is free) and no overflow, and routed with 0 violations.
Sign-off found two failing endpoints at the slow corner::

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.17204 ns (at least 0),
           u_cic.delay_z1[1]$_DFF_P_/Q to u_mem_comb.u_macro/A_DIN[63];
           2 of 11770 endpoints miss, by 0.2946 ns in all

Both are bits of the comb SRAM's write word. The path is the 32-bit subtract
``i2' - z1`` from the captured comb delay to the data pins, built by synthesis as a
ripple chain (5.8 ns of logic), followed by 0.82 ns of hold delay cells that the
SRAM's data hold of about 1 ns at the slow corner calls for:

.. code-block:: text

   2.20 ^ u_cic.job_integ2[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...    27 cells of the subtract's carry chain
   8.02 v _172992135616_/X (sg13g2_and2_1)
   8.21 v hold12724/X (sg13g2_buf_1)
   8.84 v hold15360/X (sg13g2_dlygate4sd3_1)
   8.84 v u_mem_comb.u_macro/A_DIN[63]

Every other class of path kept positive slack, because synthesis at the shorter
target rebuilt most of them faster. The tracker loop, predicted at about -0.44 ns by
cutting 0.833 ns from run 016, came out at +0.252 ns. The class-by-class table is in
the specification (Timing at 150 MHz).

================================ =============== ===============
figure                           run 016, 7.5 ns run 018, 6.667 ns
================================ =============== ===============
setup, slow (sign-off)           +0.252          -0.172
tracker_loop (sign-off)          +0.391          +0.252
SRAM read to capture             +0.756          +0.457
hold, fast                       +0.060          +0.065
hold, slow                       +0.234          +0.242
placed cells                     26,297          27,478
================================ =============== ===============

The fix that followed is the comb storage of run 019: the comb memory keeps the last
two ``i2'`` values, so its write word comes from registers. No other unit needed a
change. This run ran no testbench, drop, DRC or LVS check, and built no GDS.
