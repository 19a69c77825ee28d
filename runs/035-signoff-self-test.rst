035: sign-off of the layout with the memory self-test
=====================================================

``make signoff SIGNOFF_RUN=035 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
75d8456 with the locked limits beside it, in 46 minutes. It rebuilt the layout of run
034 byte for byte (GDS, DEF, netlist), ran the project's own checks and the
top-level run, and signed off both configurations in ``func``, shift and capture at
three corners::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  bench        16 of 16 items passed
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/demod_mbist.sv:140: bit 0 of a constant
           inverted in 'count_q == DRAIN_LAST', in the logic of u_mbist.bist_select
           note: survivor 90 (control): rtl/demod_mbist.sv:255: u_mbist.first_valid_q
           is never reset
           note: survivor 101 (control): rtl/demod_core_ctrl.sv:79: u_ctrl.cfg_ack is
           never reset
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   figures: power_mw=107.79 period_ns=6.667 setup_slack_ns=0.19584 hold_slack_ns=0.076348
   SIGNOFF PASS demod150: 30 passed; not applicable: frozen, levels, faults, record
   figures: power_mw=96.092 period_ns=7.5 setup_slack_ns=1.0288 hold_slack_ns=0.076348
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, record

The faults check of ``demod`` planted the four memory faults in the testbench's own
SRAM models, and ``make mbist-test`` named each one from the result registers::

   mbist_test: FAIL first fail in u_mem_norm1 (memory 1) at address 0x93, element M1, background 0
   mbist_test: FAIL first fail in u_mem_comb (memory 7) at address 0x2c, element M2, background 0
   mbist_test: FAIL first fail in u_mem_integ2 (memory 6) at address 0xc0, element M1, background 0
   mbist_test: FAIL first fail in u_mem_prev (memory 3) at address 0x7e, element M3, background 0

These are a stuck-at bit, a transition fault, an address decoder fault (0x40 selects
the word of 0xc0) and a coupling fault from 0x7f onto its neighbour 0x7e, and each
is the first fail that the reference model predicts. The planted clear of release 1.0
still fails the bench, now in ``mbist_resets`` too.

============================== ==================== ====================
figure                         2.2 (run 031)        3.0 (run 035)
============================== ==================== ====================
setup, slow, 150 MHz           +0.295               +0.196 (the compare AND)
setup, slow, 133 MHz           +1.128               +1.029
``tracker_loop``, 150 MHz      +0.404               +0.572 (own script +0.571)
``tracker_loop``, 133 MHz      +1.237               +1.405
hold, fast                     +0.085               +0.076
capture setup, slow            +25.576              +25.017
capture removal, fast          +0.121               +0.157
power, 150 MHz                 107.55 mW            107.79 mW
power, 133 MHz                 95.88 mW             96.09 mW
streaming window, 150/133      117.56, 104.55 mW    117.79, 104.75 mW
self-test window, 150 MHz      none                 62.55 mW
drop VDD, VSS at 150 MHz       0.183%, 0.110%       0.145%, 0.122%
drop VDD, VSS at 133 MHz       0.163%, 0.097%       0.129%, 0.109%
coverage, lines and branches   99.8%, 98.6%         99.9%, 98.6%
mutants, all and control       28 of 30, 18 of 20   29 of 30, 18 of 20
placed cells                   27,509               30,064
spares                         37 groups, 1,158     35 groups, 1,106
top level, setup slow          +0.651               +0.323 (``m_axis_tready``)
top level, hold fast           +0.149               +0.154 (APB outputs)
============================== ==================== ====================

The streaming and self-test windows are sign-off's power check of configurations
``demod150-stream``, ``demod-stream`` and ``demod150-mbist`` (``--only power``, own
``--out``) on the same layout, from ``make stream-window`` and ``make mbist-window``.
The self-test's select is high from 72,411 to 106,611 ns of the bench run that holds
the test (``+test=six,len7,len8,len9,mbist,mbist_check``).

The project's own checks passed in the same run: scan shift through all nine chains
(613 or 614 flops on ``clk``, 411 on ``pclk``), unknowns after reset on the RTL and
the netlist, eight random starts, the four clock periods with the planted clear, the
CORDIC range, the floorplan and spare checks on the final layout, GDS and pins. The
pin order equals release 2.2's byte for byte. The abstract differs from release 2.2's
in 1,586 ``ANTENNA*`` lines only. runs/signoff.csv holds the run's figures for both
configurations.

The testbench's changes against release 2.2's: no line of ``tb/demod_tb.sv`` was
changed or removed, and its diff only adds the self-test's tests and the expected
reads of the three new registers. Seven ``+test=`` lines of each design description
changed, each gaining the names of the new tests in an existing run other than the
workload. Outside the testbench, the model's stimulus argument became optional, so
that its self-test mode runs without one, and the model test sets its root path
before its import.

Not checked: the glitch power of the new logic, the case where a start meets a clear
just begun in the core (simulation does not reach it), and the lowest-memory rule
with two memories failing in one cycle (in the model alone). The bench's runs take
longer than sign-off advises.
