006: RTL freeze and the outline from the frozen scan netlist
============================================================

With the whole sign-off passing in run 005 we froze the RTL (commit dcb9e69,
unchanged since) and set the outline from its stitched scan netlist. The scan
netlist before repair holds 581,265 um2 of cells and ties and the macros
767,047 um2, so at 53% the core is 2,543,985 um2. On the placement grid that
gives a core of 1953.12 by 1300.32 um (aspect 1.502) and a die of 1972.32 by
1315.44 um, against 1922.88 by 1281.42 um for the plan's estimate in runs 001
to 005.

The first run on the new outline stopped twice.

- The global route left one overfull edge after repair, at the north mouth of
  the west passage::

     violation type: Vertical congestion
         srcs: ... net:u_norm1.x_3\[13\] net:u_norm1.x_3\[14\] net:u_norm1.x_dithered_2\[14\]
         comment: capacity:11 usage:12 congestion:1
         bbox = (100.8000, 784.8000) - (108.0000, 792.0000) on Layer -

  It is the same crowding as at the centre passage in run 003: the normalizer
  slice's wires leave the passage past the corner of ``u_mem_norm1``. The
  soft blockages now cover both ends of all three passages.
- The GDS check found fill cells' NWell 0.14 um inside the keep-out::

     FAIL: keepout: 115 shapes in the keep-out (1572.10, 874.44) to (1972.32, 1315.44) um 31/0

  The keep-out was rounded out to whole sites with a margin of one site at
  most, which the new outline left at 0.10 um, and the cells' wells reach
  0.24 um past their outlines. The rows now stop at least 1 um short of the
  keep-out.

The feed points follow the new outline (VSS 216 points, VDD 220). The whole
sign-off then passed and was recorded in runs/signoff.csv::

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, levels, faults, record

Results
-------

================================ ================= =================
figure                           run 005           this run
================================ ================= =================
core (um)                        1922.88 x 1281.42 1953.12 x 1300.32
utilization at sign-off          55.1%             53.4%
setup WNS, func, slow            +0.146 ns         +0.414 ns
hold WNS, fast (func and shift)  +0.064 ns         +0.050 ns
hold WNS, func, slow             +0.237 ns         +0.234 ns
tracker_loop at slow (own check) +0.572 ns         +0.460 ns
clock skew                       195 ps            175 ps
port skew                        87 ps             55 ps
static drop, worst rail          0.142%            0.121%
power at the workload            108.2 mW          107.9 mW
placed cells                     28,395            28,750
DRC, router, antenna violations  0, 0, 0           0, 0, 0
================================ ================= =================

The scan shift simulation flushed all nine chains (eight of 667 or 668 flops on ``clk``
and one of 358 on ``pclk``, 5,697 flops) with no wrong bit, and the unknowns
check passed on the RTL and the synthesized netlist.
