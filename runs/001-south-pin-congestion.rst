001: Congestion under the bottom macro row
==========================================

The first global route of the block, on the clock tree stage of the first
full RTL, did not converge to zero overflow. Every overfull gcell edge lay in
the 7.6 um strip between the south die edge and the bottom row of SRAMs
(``u_mem_comb`` and ``u_mem_integ2``), on the horizontal layers::

   [WARNING GRT-9016] 44 gcell edges exceed the adjusted capacity by 109 tracks,
   and 9 have more wires than free tracks; the tightest area is near (835.2, 748.8) um.
   violation type: Horizontal congestion
       srcs: net:apb_rdata[12] net:apb_rdata[13] ... net:apb_wdata[30] net:pclk
       comment: capacity:22 usage:33 congestion:11
       bbox = (295.2000, 0.0000) - (302.4000, 7.2000) on Layer -

Diagnosis
---------

The pin placer had the whole south edge for the APB and test pins and spread
them from x = 268 um to x = 700 um, most of them under ``u_mem_comb``. The APB
block sits in the south-west corner, so those pins reached their logic only
along the strip below the macro, which has room for about 22 wires a gcell.
The tightest spot in the centre passage was at 88% and was not the cause.

Fix
---

The floorplan now gives the south pins the stretch from the core's west end to
the west edge of slot 4W, less the pin margin, which is the corner that the
APB block takes. The 99 south pins need about 95 um of the 270 um there. The
west and east pins were left as they were, since neither edge showed
congestion.

Results
-------

================================ ========================= ==================
figure                           pins along the whole edge pins in the corner
================================ ========================= ==================
overflow, first global route     109 tracks on 44 edges    0
overflow after repair            178 tracks on 59 edges    0
tightest gcell (centre passage)  88%                       89%
setup WNS at slow, before repair -0.019 ns                 +0.261 ns
setup WNS at slow, after repair  +0.335 ns                 +0.262 ns
hold WNS at fast, after repair   +0.033 ns                 +0.047 ns
================================ ========================= ==================

Detailed routing was not started on the congested placement. With the pins in
the corner it ended with no violation in five iterations (run 002).
