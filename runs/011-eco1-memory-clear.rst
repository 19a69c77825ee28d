011: ECO 1, the memory clear after a core reset
===============================================

Release 1.0 cleared the memories right after ``rst_n`` rose, before the APB side
had sent its register image again, so the first sensors restarted from the reset
values of ``OFFSET_INIT`` and ``GAIN_INIT`` and software had to write ``CMD.CLEAR``
after every core reset. The change makes the clear wait for the first image and
take ``INIT`` only from an image that starts a clear. It was built as a functional
ECO on release 1.0's routed database, which stays buildable as it was: ``make``
still rebuilds release 1.0's GDS with the checksum of the release notes
(b303a393...). ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=011`` on a clean
clone of commit d4d139f rebuilt both and signed off both::

   SIGNOFF PASS demod: 30 passed; not applicable: frozen, levels, faults, record
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS demod-eco1: 31 passed; not applicable: levels, faults, record

A first clean run of commit 0c039a5 stopped in the ECO's sign-off with ``files.synth:
there is no file build/eco1/synth/demod.v`` (size, equivalence and gate simulation),
because no target of the ECO layout needs the synthesis of the patched RTL. Commit
d4d139f makes the ECO's sign-off build it first.

The change
----------

The RTL, model and testbench change is eco/eco1.patch, which make applies to a copy
in build/eco1/src, where the patched model writes the test cases again. The patched
RTL adds one register, ``image_pending_q``, which the core reset sets and the first
image clears. The drained flag of the clear sequencer stays low while it is set, and
``INIT`` loads only from an image with a clear request or while it is set.

flow/demod/eco1.tcl makes the same logic by hand on release 1.0's routed database.
It finds every object by query, places the new cells next to their loads with every
standing cell locked, and routes only the nets whose pins changed:

=========================================== ===== =============================================
cell                                         count placed near
=========================================== ===== =============================================
``sg13g2_sdfrbpq_1``, the image flag            1 request synchronizer and INIT flops
``sg13g2_xor2_1``, ``sg13g2_or2_1``             2 request synchronizer (flag's next state)
``sg13g2_and2_1``                               1 drained flag
``sg13g2_nand2b_1``                             1 INIT flops (load select)
``sg13g2_mux2_1``                              32 each INIT flop
``sg13g2_buf_2``                                4 each group of eight muxes
=========================================== ===== =============================================

The flag's clock comes from the leaf of ``u_ctrl.u_cfg_req_sync.q`` (40 um away), its
reset from the core reset net of ``u_ctrl.lost_q[22]`` (58 um), and it joined scan
chain 1 after ``u_ctrl.cfg_ack``. The stage traces the chains again from the ports
for the scan shift check: chain 1 now holds 664 flops, the others are unchanged. The
frozen check allows the flag's clock pin as the only change to the clock tree.

Sign-off proved the ECO netlist equal to a synthesis of the patched RTL (``equiv``,
with scan held off), and the RTL check compared it with the patched RTL. The
resynthesis itself has 20,953 cells against 21,116 for release 1.0, since synthesis
rebuilds the whole netlist, which is why the ECO is a hand edit and not a new
netlist.

Repair and ties
---------------

After routing, the stage extracts the wires and runs repair on them with every
standing cell locked, so the clock tree and placement stay. It first holds every tie cell and its
net, because the repairs of release 1.0's placement and global route stages had
given each SRAM pin its own tie again, and it fails if the tie counts move::

   ties before the ECO: 1095 tie cells, 358 of them on 2004 SRAM pins
   eco1: 41 cells added, 112 nets wired again, 0 antenna violations
   ties after repair: 1095 tie cells, 358 of them on 2004 SRAM pins
   eco1: repair added or resized 0 cells:

Hold repair runs with a margin just under zero. At zero, the router's hold repair
also pads ends that meet hold narrowly, and it put 33 buffers on release 1.0's SRAM
input paths (worst +0.044 ns on the flow's extraction), which the change does not
touch and which sign-off passed at +0.050 ns. A probe on the ECO database ran
``repair_design`` and ``repair_timing`` (setup margin 0.4 ns, hold margin 0.05 ns),
with and without the ties held: the ties stayed at 358 on
2,004 SRAM pins either way, so on the routed database the hold guards against a
parting that we no longer saw.

Results
-------

Figures from sign-off's own reports, release 1.0 and the ECO in the same run:

=========================================== ================ ================
figure                                       release 1.0      release 1.1
=========================================== ================ ================
cells added, removed, resized, moved         ..               41, 0, 0, 0
nets rerouted                                ..               119
placed cells                                 27,461           27,502
flops                                        5,663            5,664
setup slack at slow, ``func``                +0.295 ns        +0.296 ns
hold slack at fast, ``func``                 +0.050 ns        +0.051 ns
hold slack at slow, ``func``                 +0.223 ns        +0.224 ns
``tracker_loop`` at slow, sign-off SPEF      +0.469 ns        +0.469 ns
clock skew                                   191 ps           191 ps
DRC (kit deck with extra rules), LVS         0, clean         0, clean
antennas, router violations                  0, 0             0, 0
static drop, VSS                             0.137%           0.137%
power at the workload                        107.9 mW         107.9 mW
workload run                                 84,994 ns        85,054 ns
mutants caught, all and control              28/30, 18/20     28/30, 18/20
lines and branches covered                   99.8%, 98.5%     99.8%, 98.5%
=========================================== ================ ================

The 119 rerouted nets are the 113 whose pins changed, 41 of them new, and six
neighbours that the detailed router moved aside, three of them clock leaves. The
goals of the ECO's configuration hold them: 41 cells added, none removed or moved,
at most 125 nets. The workload run is 60 ns longer because every core reset of the
testbench now waits for its image. The worst paths are those of release 1.0, since
the change adds none near them. The new flag's worst setup path at slow has 4.73 ns
to spare and its worst hold path at fast 0.34 ns (flow extraction).

The abstract and the pin order are release 1.0's, byte for byte (``make
eco1-checks``). The project's checks passed on the ECO layout: scan shift through all
nine chains with the new length, unknowns after reset on the patched RTL and on the
ECO's final netlist, the CORDIC range check on the patched RTL (12 of 12 runs), the
floorplan and keep-out check, the GDS check, the pin order check, and the top-level
run on release 1.1's views.

doc/layout.png now shows release 1.1's final layout (``make eco1-doc-picture``). It
looks as release 1.0's did, since the 41 cells sit in the core controller's area
among 27,461 others.

Testbench
---------

The patch adds three testbench runs (seven tests), written from the interface
description. ``make eco1-contrast`` runs them with the simulator on both RTLs::

   eco_contrast: run 1 (+test=reset_init,clear_end,clear_request,clear_init_write ...) before the change: fail, as wanted (BENCH FAIL: mismatch at word 32: expected 0x020500000503 ..., received 0x020500000501 ...)
   eco_contrast: run 3 (+test=clear_wait ...) before the change: fail, as wanted (BENCH FAIL: first frame start accepted at clk edge 260 after rst_n rises, not 266 to 269, so the core took the image after 2 cycles, not 8 to 11 ...)
   eco_contrast: PASS 3 new runs fail before the change and pass after it

``clear_wait`` first held the wait to the 13 to 15 cycles of the interface's first
draft and failed on the patched RTL at every one of its 16 clock phases. The design
review had found that figure too narrow (E3), and the testbench measured 8 to 11
cycles, so the interface now gives the measured range and the test holds it. The
testbench also showed that a ``CMD.CLEAR`` written before the first image is sent is
dropped with the handshake reset, where the first draft had it travel with the
image, and the interface now says so.

Not checked
-----------

- Both resets with ``presetn`` released first and ``INIT`` written before ``rst_n``
  ends (review row E4) is stated but not run.
- The tests read one clear or two from polled ``STATUS.CLEARING``, so a restart in the
  first eight cycles of a sweep looks like one clear. Sensor 101 gives the same
  words under both ``INIT`` values of the cases. Events fall at one release phase,
  and the last sweep cycles are reached only every 2.7 ``clk`` cycles.
- Metal density was not checked, as in every earlier run.
