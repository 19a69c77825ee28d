003: Crowding at the mouths of the centre passage
=================================================

With rows 2 and 3 one row apart (run 002), global placement moved and the
global route stopped at the flow's gate, which starts detailed routing only
from a route without overflow::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   FLOW FAIL: 4 overfull gcell edges, see build/demod/global_route/congestion*.rpt

   violation type: Vertical congestion
       comment: capacity:8 usage:9 congestion:1
       bbox = (1123.2000, 770.4000) - (1130.4000, 777.6000) on Layer -
   violation type: Vertical congestion
       comment: capacity:4 usage:4 congestion:1
       bbox = (806.4000, 777.6000) - (813.6000, 784.8000) on Layer -

Diagnosis
---------

All four edges lie at the north end of the centre passage, against the
corners of ``u_mem_norm1`` (east edge at x = 812.3 um) and ``u_mem_run`` (west
edge at x = 1129.4 um), just below the top of row 2 at y = 784.2 um. The
passage was filled to 40 to 100% cell area in 20 um bins right up to its
ends, and the vertical wires that leave it for the north region all pass the
two corners, where the macros take half of each gcell.

Fix
---

The floorplan puts a soft placement blockage over each end of the centre
passage, its full width and 20 um deep. Global placement keeps the logic out
of them, while buffers and legalization may still use the rows.

Results
-------

================================= ================== ==================
figure                            without blockages  with blockages
================================= ================== ==================
overfull edges, first route       1 (1 track)        0
overfull edges after repair       3 (3 tracks)       0
tightest gcell                    89% at the mouth   94% mid-passage
setup WNS at slow, before repair  +0.123 ns          +0.205 ns
setup WNS at slow, after repair   +0.122 ns          +0.178 ns
hold WNS at fast, after repair    +0.070 ns          +0.066 ns
================================= ================== ==================

The route then reached the final stage with no router violation. Setup on the
extracted wires was +0.016 ns at the slow corner, on a path from
``u_cic.job_integ2[0]`` through a 32-bit subtract and the hold delay cells at
``u_mem_comb.u_macro/A_DIN[63]``. The flow's extraction read 0.11 ns worse than
sign-off's on the same endpoint in run 002.
