037: ECO 2 on release 3.0's routed database
=============================================

ECO 2 is the change of function of release 3.1: the core clears the memories after
every self-test that has selected them, a test that ``presetn`` alone ends
included (specification, Clear after every test in release 3.1). It is made with
``make eco2``: the metal-only ECO stage (``flow/demod/eco_metal.tcl``) runs the
edit script ``eco/edits.tcl`` on a copy of release 3.0's final database in
build/eco2, and the patched RTL (release 3.0 plus ``eco/rtl.patch``) is
synthesized beside it for the comparison. The stage takes 4 to 5 s on 8 threads.
Four tries led to the change as it stands, each judged at the flow's extraction and
by the equivalence checker on the routed netlist against the patched RTL
(``make eco2-equivalence``, 23 to 39 s).

Slack of the tapped nets on release 3.0
---------------------------------------

Before choosing the spares we measured the paths through each register that the
change taps, on release 3.0's layout with its own parasitics (slow for setup, fast
for hold), as the edit script prints them::

   eco2: before: select    u_mbist.bist_select   3 loads, setup +2.488 ns (slow), hold +0.224 ns (fast)
   eco2: before: busy      u_mbist.busy_q        5 loads, setup +2.468 ns (slow), hold +0.199 ns (fast)
   eco2: before: phase0    u_mbist.phase_q\[0\]  7 loads, setup +2.543 ns (slow), hold +0.216 ns (fast)
   eco2: before: phase1    u_mbist.phase_q\[1\]  4 loads, setup +2.779 ns (slow), hold +0.197 ns (fast)
   eco2: before: clearing_n _874928861130_       5 loads, setup +5.522 ns (slow), hold +0.154 ns (fast)
   eco2: before: hold      u_regs.cfg_hold\[0\]  3 loads, setup +3.506 ns (slow), hold +0.198 ns (fast)

Every tapped path has over 2.4 ns of setup, against the 0.6 to 0.8 ns that a
300 um splice costs (specification, What they serve), so the choice of spares is
one of reach and not of slack.

Try 1: group control_0, reach up to 806 um
------------------------------------------

The first script took everything from group ``control_0``, which stands at the
centre of ``u_regs.init_q`` in the south-west. It routed clean, with +2.048 ns of
setup and +0.136 ns of hold through the touched nets, but its reach report showed
805.5 um from the ``or2`` to the select's far load and 780.2 um from a ``nand2`` to
``clearing_q``: the self-test unit and the clear sequencer stand 450 to 600 um east
of the group (``u_mbist.busy_q`` at (745, 287) um, ``u_ctrl.clearing_q`` at
(898, 329) um). An early probe had read the database units as 2,000 a micron and put
them beside the group; the database has 1,000. Over twice the plan's 300 um is no
change to release.

The second script takes the flag and the gates on the unit's signals from group
``control_2`` at (748, 250) um, between the unit and the sequencer, and the gate on
the request bit from group ``input_1`` at (685, 333) um, the nearest group to both
the request bit (465, 348) um and group ``control_2``. Group ``control_1``, the
nearest control group to the request bit, would have needed a 480 um net from
``control_2``.

Try 2: the clearing flag's polarity
-----------------------------------

The second script routed clean, but the equivalence checker refuted it::

   Verdict: NOT-EQUIVALENT (exit 1)
   why: the designs differ at u_mem_norm0.u_macro.B_ADDR[7] in frame 994;
        suspect cell spare_control_2_nand2_0 (sg13g2_nand2_1)
   suspects: spare_control_2_nand2_0, net eco2_clear_keep, should be the
        complement of the golden's _289_ (sure, proved)

``clearing_q`` resets to 1, and the library's scan flop has only a reset, so
synthesis keeps its complement in the flop (cell name ``$_DFFE_PP1P_``) and its
``Q`` net is not clearing. The keep term became ``!clearing_n | busy`` read as
``clearing_n | busy`` through an ``or2``, and the edit script now checks every
tapped register's polarity against its cell name and stops on a mismatch. This
was also the equivalence check seen failing on a bad change.

Try 3 and the review
--------------------

The third script was proved equal to the patched RTL. The review of the change
then showed an image taken between a result and the register file's clear image (a
write of ``SHIFTS`` while ``BUSY`` still read 1) would have started a clear early,
since the flag opened as soon as the unit went idle (design review, row E1). The RTL
patch now opens it only once the unit has left its tail phase, which after a result
takes a handshake reset or a new start, so the gate on ``busy_q`` became an
``a21oi`` on the two phase bits and ``busy_q``.

Try 4: the change as it stands
------------------------------

::

   eco2: register spare_control_2_clk_reg on leaf clknet_leaf_34_clk through spare_control_2_clk_gate
   eco2: register reset net net8423 from _456964706072_
   eco2: register between u_mbist.tag_q\[0\]\[1\]$_DFF_P_ and u_mbist.addr_q\[1\]$_DFFE_PP0P_, 54.7 and 16.8 um away
   eco2: reach: spare_control_2_or2_0       227.3 um to u_ctrl.clearing_q$_DFFE_PP1P_
   eco2: reach: spare_input_1_nand2b_0      228.2 um to u_regs.cfg_hold\[0\]$_DFF_P_
   eco_metal: 21 nets touched
   check_places: 111692 instances as in the source database
   eco_metal: through the touched nets, worst setup slack 2.284 ns (slow), worst hold slack 0.112 ns (fast)
   Verdict: EQUIVALENT (exit 0)

The register's reset net comes from the test-mode bypass mux of ``u_rst_core``
(``_456964706072_``, fed by ``u_rst_core.held``), so ``presetn`` leaves the flag
alone, as the change needs. The router reported 0 violations and 0 antenna
violations after its first pass, so no diode or jumper was needed.

==================================== ============== ==============
path through                         setup, slow    hold, fast
==================================== ============== ==============
``u_mbist.phase_q[0]``, before       +2.543 ns      +0.216 ns
``u_mbist.phase_q[0]``, after        +2.284 ns      +0.228 ns
``u_mbist.busy_q``, before/after     +2.468/+2.303  +0.199/+0.220
``u_regs.cfg_hold[0]``, before/after +3.506/+2.878  +0.198/+0.243
``clearing_q``, before/after         +5.522/+5.290  +0.154/+0.197
the flag's ``Q`` (new)               +2.593 ns      +0.112 ns
==================================== ============== ==============

Sign-off's logic, timing and layout checks on the change's views (own configuration
``signoff/demod150-eco2.toml``, ``--only`` with its own ``--out``) passed 19 of 19:
``frozen`` held base layers, pins, pin order and outline against release 3.0's DEF,
``equiv`` proved the routed netlist equal to the patched RTL's synthesis, ``rtl``
matched the patched RTL (107 of 18,472 points on random cycles, as for release
3.0), ``crossings`` passed 12 of 12, and ``slack`` passed 60 of 60 with release 3.0's
worst figures (setup +0.196 ns, hold +0.076 ns). The bench, power, drop and the
decks were left to the sign-off run.
