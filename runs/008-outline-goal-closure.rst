008: Closure at the locked outline
==================================

The limits now hold the outline fixed at RTL freeze as a goal, ``die_area_um2`` at most
2,594,469 um2 (core 1953.12 x 1300.32 um in a die of 1972.32 x 1315.44 um). This run
brings the block back to a whole sign-off with that goal in force, after three
changes:

- The CORDIC's x and y registers were one bit wider than their function needs. The
  specification (CORDIC) now derives their range from the combiner's outputs and the
  CORDIC gain: x stays within 0 to 287,794 and y within +-174,760 for every input in
  range, so no input could set bit 19 of either. The registers are now 19 bits (x
  without a sign, y signed) and the fold registers 16 and 17 bits, with the sums kept
  on 20 bits. This is the only RTL change since the freeze, and the outline stays as
  frozen. Synthesis fell from 21,168 to 21,116 cells and from 5,697 to 5,663
  registers.
- Neighbouring SRAM pins share tie cells (see below).
- The abstract carries the block's L-shaped outline and leaves TopMetal1 open between
  the supply stripes. That changes no figure of the block's own sign-off.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=008`` on a clean clone of commit
2d9393d rebuilt every result in 24 minutes and gave::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, levels, faults, record

The goal is among the passed items (``die_area_um2: 2.5945e+06 (at most
2.5945e+06)``). runs/signoff.csv was renewed from this run, so its record check was
not applicable here. A first whole pass of the same layout, without ``--record``, had
failed only the record check, on the cell area, which had moved by 2.2%. The
project's own checks passed in the same run: scan shift through all nine chains
(1,392 shifts), unknowns after reset on RTL and netlist, the CORDIC range check (9 of
9 runs), the tracker loop, the floorplan and GDS checks, the pin order check and the
top-level run.

Tie cells
---------

The floorplan gives each tied pin its own tie cell, 6,981 in all. Placement repair
merged the ties of neighbouring cells, up to 8 loads, but kept one tie for each of the
2,004 tied SRAM inputs, and it parts any tie shared there: ties shared at the start of
placement came back one a pin (``Tie cells held too many pins or too much wire:
added 1709``), and so did pairs within 5 um, and a sharing placed between repair
design and timing repair in the global route stage was undone by timing repair. The
global route stage now shares them after its last repair, up to the library's fanout
limit of 8 and within 30 um of each group's first pin, and removes the 9 ties that
scan stitching had left without a load::

   share_ties: sg13g2_tielo 9 without load removed, 1477 single-load ties, 1282 merged, farthest load 29.9 um
   share_ties: sg13g2_tiehi 0 without load removed, 601 single-load ties, 366 merged, farthest load 29.4 um

=============================== ========= =========
ties (``make composition``)      run 006   run 008
=============================== ========= =========
on SRAM pins                        2,004       358
on cells                              748       737
all                                 2,752     1,095
=============================== ========= =========

The tie-low cells on SRAM pins drive 4 to 8 pins each. The tie-high cells drive the
mask pins, which lie 17.68 um apart, so at most 4 fit within 30 um. The specification
(Size) gives the whole composition of the placed cells.

Worst paths
-----------

The five worst setup paths at slow in ``func`` (``timing/func/slow_1p08V_125C/setup.rpt``
of the run):

====== ============== ===================================== ===================================
slack  group          startpoint                            endpoint
====== ============== ===================================== ===================================
+0.295 ``clk``        ``u_cic.job_integ2[1]``               ``u_mem_comb.u_macro/A_DIN[63]``
+0.356 ``clk``        ``u_cic.job_integ2[1]``               ``u_mem_comb.u_macro`` (data bit)
+0.369 ``clk``        ``u_cic.job_integ2[1]``               ``u_mem_comb.u_macro`` (data bit)
+0.469 tracker_loop   ``u_norm1.trk_diff_4[0]``             ``u_norm1.trk_product_high_5[24]``
+0.483 tracker_loop   ``u_norm1.trk_gain_4[3]``             ``u_norm1.trk_product_low_5[24]``
====== ============== ===================================== ===================================

The worst path is the CIC's second integrator sum written into the comb SRAM. It
launches at 1.53 ns through a gated leaf, runs 35 cells of the 32-bit add, mostly
``a21o`` carry stages of about 0.22 ns each, and ends in a hold delay cell at the
macro pin::

     1    6.1895    0.0565    0.1536    8.4945 v _172992135616_/X (sg13g2_and2_1)
     1    5.6682    0.0703    0.6478    9.1423 v hold12154/X (sg13g2_dlygate4sd3_1)
                    0.0937    0.0003    9.1426 v u_mem_comb.u_macro/A_DIN[63] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                        9.4377   data required time
                                        0.2951   slack (MET)

The delay cell (0.65 ns) is there for the SRAM's data hold, which is about 1 ns at
slow. With more margin wanted we would first register the comb write word one cycle
earlier and take the delay off a path that starts at a register next to the macro,
or have synthesis map the integrator add with a carry-lookahead structure.

The tracker loop's worst path is the normalizer's gain multiply: the 16 by 16 partial
products from ``trk_diff_4`` into the high product register, 36 stages and 6.42 ns of
data at slow. The next step there would be to split the multiply into the two
products across the pipeline register differently, so that the high half's carry
chain starts from registered partial sums.

Hold and the other mode (``timing/*/fast_1p32V_m40C/hold.rpt``,
``timing/shift/slow_1p08V_125C/setup.rpt``):

=================== ======== ========================= ==================================
check               slack    startpoint                endpoint
=================== ======== ========================= ==================================
hold, ``func``,     +0.050   ``scan_in[1]``            ``u_ctrl.snap_hold[15]/SCD``
fast
hold, ``func``,     +0.062   ``scan_in[8]``            ``u_regs.rdata_q[9]``
fast, ``pclk``
hold, ``shift``,    +0.050   ``scan_in[1]``            ``u_ctrl.snap_hold[15]/SCD``
fast
hold, ``shift``,    +0.059   ``apb_wdata[27]``         ``u_regs.init_q[27]``
fast, ``pclk``
setup, ``shift``,   +26.551  ``apb_addr[6]``           ``u_regs.rdata_q[29]``
slow
=================== ======== ========================= ==================================

The hold paths are port inputs into the first scan flop of a chain and into APB
registers, with the input budget's minimum of 0 ns against the full clock insertion.

Tracker loop on sign-off's parasitics
-------------------------------------

Sign-off leaves its extracted parasitics in its folder, and its own setup report gives
the ``tracker_loop`` group: +0.469 ns at slow. The project's script reads the same
group on those parasitics (``make tracker-loop-signoff``) and on the flow's own
extraction (``make tracker-loop``):

=================================== ================ ==================
figure at slow, ``func``            flow extraction  sign-off's
=================================== ================ ==================
``tracker_loop`` slack              +0.386 ns        +0.469 ns
worst setup slack, own script       +0.190 ns        +0.272 ns
worst setup slack, sign-off                          +0.295 ns
=================================== ================ ==================

On the same parasitics the script's group slack equals sign-off's. Its worst path
reads 23 ps below sign-off's, and the flow's extraction costs another 82 ps, so the
flow's figures are pessimistic by about 0.1 ns.

Mutants
-------

The function check of this run caught 28 of 30 mutants and 18 of 20 in control logic.
The survivor in bit 19 of a CORDIC x register is gone with the bit. Four survive:
resets removed from ``u_regs.u_snap_ack_sync.meta``, ``u_ctrl.cfg_ack`` and
``u_cic.read_valid``, and ``!queue_head`` stuck at 1 in ``u_cic.slot0_full``.

Results
-------

================================ ================= =================
figure                           run 006           run 008
================================ ================= =================
setup WNS, func, slow            +0.414 ns         +0.295 ns
hold WNS, fast (func and shift)  +0.050 ns         +0.050 ns
hold WNS, func, slow             +0.234 ns         +0.223 ns
tracker_loop at slow             +0.460 ns (flow)  +0.469 ns (sign-off)
clock skew                       175 ps            191 ps
port skew                        55 ps             77 ps
clock slew                       53 ps             57 ps
static drop, worst rail          0.121%            0.137% (VSS)
power at the workload            107.9 mW          107.9 mW
synthesis cells, logic cells     21,168, 20,617    21,116, 20,580
placed cells                     28,750            27,461
cell area                        588,199 um2       575,049 um2
utilization                      53.4%             52.8%
mutants caught, all and control  27 of 30, 18/20   28 of 30, 18/20
DRC, router, antenna violations  0, 0, 0           0, 0, 0
================================ ================= =================

Setup lost 0.12 ns at the worst path, which moved from the tracker loop to the comb
SRAM's write data as the layout changed around the narrower CORDIC. Nothing in this
run failed or went unchecked beyond what the README lists.
