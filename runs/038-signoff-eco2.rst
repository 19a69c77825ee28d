038: sign-off of release 3.0 rebuilt and of ECO 2 (release 3.1)
=================================================================

``make signoff SIGNOFF_RUN=038 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
6c5b179 with the locked limits beside it. It rebuilt release 3.0 and signed it off
as before, in 53 minutes, with every figure equal to run 035's::

   SIGNOFF PASS demod150: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, record

It then stopped at release 3.1's first step after the layout checks, since the
sign-off target called the chain tracing target by a name that it does not have::

   make --no-print-directory trace-chains BUILD=build/eco2 -o build/eco2/final/demod.odb
   make[2]: *** No rule to make target 'trace-chains'.  Stop.

The target is ``final-chains`` (commit 78d2a35). We pulled
commit fdf0fea into the same clone and ran ``make signoff-eco2 SIGNOFF_RUN=038
SIGNOFF_FLAGS=--record``, which took 48 minutes on release 3.0's build as left by the
first part. Release 3.1's part adds, over 6c5b179, the layer table as a ``rebuilt``
target of both ECO configurations and its own equivalence folder, and changes
nothing else. The release run (039) repeats the whole target in one pass.

Release 3.1
-----------

ECO 2 rebuilt byte for byte the change of run 037 (DEF a4b21371..., GDS
92472a4c...), and the project's own checks passed on it::

   check_floorplan: spare_claims: pass: 9 spares and 31 pins claimed in build/eco2/final/eco_claims.tsv
   check_floorplan: spare_ties: pass: 224 spare tie nets, at most 8 pins each, 8 allowed, inputs of 9 claimed spares exempt
   trace_chains: 9 chains of 5317 flops, 38 spare registers on none, written to build/eco2/final/chains.txt
   scan_shift: PASS 9 chains, 1292 shifts
   xcheck: PASS (RTL and the ECO's netlist, low and unknown starts)
   eco2_clear_hold: pass, 12 runs: 473741 clear writes, 266840 cycles with a chain set, 0 writes under one, 44 owed clears
   test-eco2-clear-hold: pass, 1 runs fail on a clear write under a set select chain
   compare_layers: 8 of 34 layers differ, 0 of them base layers
   bench_period: 12 of 12 runs passed at 7.5, 6.667, 7.1 and 6.666 ns
   tracker_loop slack at slow: 0.571 ns (sign-off's parasitics)

The patched testbench (``eco/tb.patch``) adds eight tests to eleven of the twelve
runs, never the workload, and changes one line of release 3.0's checks, with its
message, since in release 3.1 a clear follows a ``presetn`` in the middle of a test:

============================ ================================================ =========================
run (3.0's tests first)      tests added                                      simulated at 150 MHz
============================ ================================================ =========================
``six,...,mbist_check``      ``owed_twice`` (second ``presetn``, 3 points)    85 us
``len11to6,...``             ``owed_march``, ``owed_tail``                    86 us
``drop256,...``              ``owed_requests`` (start, writes in the clear)   59 us
``malformed,...``            ``owed_writes``, ``owed_result``                 136 us
``backpressure,...``         ``owed_drain`` (``presetn`` before the select)   38 us
``reset_traffic,...``        ``owed_core_reset`` (3 points)                   91 us
============================ ================================================ =========================

::

   -    if (clearing_seen != (kind != KIND_APB)) begin
   +    if (!clearing_seen) begin

In ``owed_march`` and ``owed_tail`` and after the result's crossing, ``RUN`` is
written without ``CMD.CLEAR`` and the six-sensor traffic matches the model bit for
bit from the memories cleared with the reset ``INIT``. On release 3.0's RTL the new
tests that end a test with ``presetn`` after the select fail, as they should, and
release 3.0's own bench passes 16 of 16.

Chain 3 holds the flag's register and has 614 flops. The equivalence checker proved
the routed netlist equal to the patched RTL. The top-level run on release 3.1's views
passed setup with +0.323 ns at slow and hold with +0.154 ns at fast. Sign-off of both
grades, with the patched testbench and its ECO tests::

   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): build/eco2/src/rtl/demod_mbist.sv:141: bit 0 of a constant
           inverted in 'count_q == DRAIN_LAST', in the logic of u_mbist.bist_select
           note: survivor 90 (control): build/eco2/src/rtl/demod_mbist.sv:257: u_mbist.first_valid_q
           is never reset
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: power_mw=107.8 period_ns=6.667 setup_slack_ns=0.19581 hold_slack_ns=0.076348
   SIGNOFF PASS demod150-eco2: 31 passed; not applicable: levels, faults, record
   figures: power_mw=96.101 period_ns=7.5 setup_slack_ns=1.0288 hold_slack_ns=0.076348
   SIGNOFF PASS demod-eco2: 31 passed; not applicable: levels, faults, record

``frozen`` found 0 changes in base layers, pins, pin order and outline, 0 cells
moved, removed or resized, and 22 nets rerouted. It counts one cell added, the
group's high tie, which had no net in release 3.0's DEF. The ``rebuilt`` items are
the feed points, the pin order (release 3.0's, so release 1.1's), release 3.1's
spares' list and its table of changed layers. The run recorded both ECO
configurations in runs/signoff.csv.

=============================== ============== ==============
figure                          3.0 (035, 038) 3.1 (038)
=============================== ============== ==============
setup at slow, 150 MHz          +0.196 ns      +0.196 ns
hold at fast                    +0.076 ns      +0.076 ns
``tracker_loop`` at slow        +0.572 ns      +0.572 ns
capture removal at fast         +0.157 ns      +0.157 ns
setup at slow, 133 MHz          +1.029 ns      +1.029 ns
power at 150 MHz                107.79 mW      107.80 mW
power at 133 MHz                96.09 mW       96.10 mW
drop VDD/VSS at 150 MHz         0.145/0.122%   0.145/0.122%
coverage, lines and branches    99.9/98.6%     99.9/98.6%
mutants, all and control        29/30, 18/20   29/30, 19/20
bench runs' time in sign-off    53 s           55 s
=============================== ============== ==============

The change's worst paths are release 3.0's, since every tapped path kept over 2.2 ns
of setup. The new tests catch the mutant that removes ``u_ctrl.cfg_ack``'s reset,
which survived in release 3.0. The two survivors are in the self-test unit and
outside the change. What was not run: the traffic before a test with the frame count
going on through the owed clear, and two planted faults of the change are caught by
the clear-hold wrapper alone (integration notes, Open items).
