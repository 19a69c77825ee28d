034: the compare stage behind its read flag
===========================================

Each wrapper's compare register now takes the macro's read word through an AND with
the flag of the read that it captures (commit 31d7458), so the
register's inputs stay at zero while the function reads the macro. The rest is run
033's third try. The flow passed global route at +0.189 ns with no overflow and
routed with no violation at +0.204 ns. Sign-off's timing and power checks (``--only
timing,power``, own ``--out``)::

   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=107.79 setup_slack_ns=0.19584 hold_slack_ns=0.076348

=============================== ================ ================ ================
class, mW                       2.2 (run 031)    run 033          run 034
=============================== ================ ================ ================
flops                           31.78            32.43            31.80
clock buffers                   9.21             9.80             9.44
logic and other buffers         9.63             9.51             9.58
total                           107.55           108.72           107.79
=============================== ================ ================ ================

The self-test costs 0.24 mW at the workload, within the 0.65 mW of the plan, and
the block draws 108.8 to 109.6 mW with the CORDIC's glitch estimate. The worst setup
path is now the AND itself, from ``u_mem_run.u_macro/A_DOUT[28]`` to
``u_mem_run.u_bist.read_word_q[28]``, +0.196 ns at slow, where the functional capture
registers beside it keep their own margin. Hold is +0.076 ns at fast, into the same
registers' scan inputs. The spares came to 35 groups (1,106 cells), the unit's
registers included, with the farthest control register 275.9 um from its group.

Not checked on this layout: the bench with the self-test's tests, the logic checks,
drop, DRC and LVS. Run 035 signs it off.
