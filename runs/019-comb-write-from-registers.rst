019: comb write word from registers
===================================

The CIC's comb memory now keeps ``p1`` and ``p2``, the ``i2'`` values of a sensor's
last two outputs, in place of the comb delays ``z1`` and ``z2 = p1 - p2``, and forms
``y = i2' - 2 p1 + p2`` in front of the output register (commit bf07e7e). The write
word is ``{delay_p1, job_integ2}``, two registers and the clear mux. The testbench
passed 16 of 16 runs at 7.5 and at 6.667 ns with coverage at 99.8% of lines, and the
mutants of both grades gave the four survivors of the mainline.

The whole flow ran again from synthesis in a build folder of its own, and sign-off's
timing checks of the 150 MHz configuration judged the routed layout
(``-D build=build/try1``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=6.667 setup_slack_ns=0.22629 hold_slack_ns=0.065675

The comb SRAM's data pins left the list of worst paths. The worst write word is now a
normalizer's, at +1.166 ns. The worst setup path of the block is the tracker loop's
cycle 5 (``u_norm2.trk_diff_4`` to ``trk_product_low_5``), and the global route had
no overflow after its fifth pass.

================================ =============== ===============
figure                           run 018         run 019
================================ =============== ===============
setup, slow (sign-off)           -0.172          +0.226
SRAM write data                  -0.172          +1.166
tracker_loop (sign-off)          +0.252          +0.226
SRAM read to capture             +0.457          +0.379
hold, fast                       +0.065          +0.066
clock skew                       0.145 ns        0.196 ns
placed cells                     27,478          27,078
================================ =============== ===============

The flow's own summary at the final stage reads -0.061 ns. That is ``test_mode`` into
the macros' enables under the flow's mode, in which ``test_mode`` is timed as data on
``pclk`` against the core period. Sign-off's ``func`` mode holds ``test_mode`` at 0,
and its ``shift`` mode runs at 40 ns, so neither times that path. The run built no
GDS and ran no testbench on the netlist, drop, DRC or LVS check. Those are in run 020.
