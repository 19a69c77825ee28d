030: trial of a metal-only change on the spares
===============================================

Before the release we made a change of ECO 1's size in the control region on a copy
of the release layout's routed database, with the flow's metal-only ECO stage
(``make trial``, build/trial), and signed it off with its own configuration
(``signoff/demod150-trial.toml``, own ``--out``, ``--record``). The change has no
effect in functional mode:

- 32 spare ``mux2`` of the control groups (13 from group 0, 11 from group 1, 8 from
  group 2) are spliced into 32 nets of ``u_regs`` and ``u_ctrl`` (counter copies,
  ``init_q`` bits, frame length, offset shift, control bits), each with its loads
  moved to the mux output, the net on ``A0`` and ``S`` left tied low. The script chose
  nets driven by a register, with every pin within the plan's 300 um of the mux and
  1 ns of setup and 0.2 ns of hold to spare. Group 3, among the reset synchronizers in
  the east, found no such net in reach.
- ``spare_control_0_clk_reg`` is joined as a real change would join it. Its gate's
  enable moves from the low tie to the group's high tie, so it is clocked from leaf
  ``clknet_leaf_110_clk`` through ``spare_control_0_clk_gate``. Its reset net
  (``net8119``) comes from the core reset's bypass mux, as placed. It is spliced into
  chain link ``u_ctrl.g_counter[2].high_q[7]`` to ``u_ctrl.snap_hold[105]``, 31 and
  33 um away, with ``D`` left tied low.

The first try of the script, on run 029's first layout, asked for every pin within
150 um in a straight line and found 31 nets of 32 on the release layout. The script
now uses the plan's reach.

What the ECO stage did, in 13 s on 8 threads: it touched 87 nets, the tie nets whose
pins it cut included, destroyed their wires and routed them again in Metal2 to
Metal5. The router
reported 0 violations after its first pass, and there were 0 antenna violations, so
no diode or jumper was needed. No cell moved (``check_places: 111883 instances as in
the source database``). The worst slack through the touched nets at the flow's
extraction is +0.772 ns setup at slow (``u_ctrl.cfg_offset_shift[2]``, +1.156 ns
before its 188 um splice) and +0.148 ns hold at fast (the spare register's ``Q`` into
the next flop's ``SCD``).

Sign-off of the trial (the scripts of commit b9d8a61, build/signoff/trial)::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  rebuilt      2 of 3 items passed
           fail flow/demod/spares.tsv: differs from build/trial/views/demod.spares.tsv
   SIGNOFF FAIL demod150-trial (not signed off): 30 passed; failed: rebuilt

The frozen check held ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against
the release's DEF with 0 changes, 0 cells moved, removed or resized, and 91 nets
rerouted. It counts one cell added, the high tie, which had no net in the release's
DEF and gains one. The only failure is the spares' list: the change uses 32 ``mux2``,
a register, its clock gate and a high tie, so its list differs from the committed
release list in 34 lines, as a real change would renew it. The trial is no release,
and that check is left failing as a listed miss.

=============================== ================== ==================
figure at 150 MHz               release (run 031)  trial
=============================== ================== ==================
setup, slow                     +0.295 ns          +0.295 ns
hold, fast                      +0.084 ns          +0.084 ns
power at the workload           107.55 mW          107.57 mW
wire length                     1,375,600 um       1,381,100 um
=============================== ================== ==================

The base served the change as the plan says: every tie could be cut without a new
cell, every pin was reached from Metal2, the register's clock and reset needed no
new load, and no antenna needed a cell. The specification's rule for a metal-only
change (Spare cells) is this procedure. The run also recorded the trial's figures in
runs/signoff.csv under ``demod150-trial``. With the router's antenna option moved
into the layout hook (commit 428785a), ``make trial`` rebuilt the trial's DEF and
netlist byte for byte.
