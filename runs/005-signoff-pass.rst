005: First passing sign-off
===========================

The layout of run 004 was built again from synthesis with the testbench, the
structure entries and the crossing entries now in the design description and
the sign-off configuration, and signed off in full with ``--record``::

   SIGNOFF PASS demod: 30 passed; not applicable: frozen, levels, faults, record

The layout is the same as in run 004 but for the names of the input diodes,
and every timing, routing and deck figure came out equal. The new checks all
passed: the testbench's nine runs, coverage, mutants, gate-level simulation,
structure, crossings, power, the drop on both rails and the throughput goals.
The run took 23 minutes, 1,377 s of it in DRC.

Clock tree
----------

Both trees keep to the cells' fanout limit of 8: the clock stage found 1,133
clock nets within it, and sign-off's worst fanout is 8 at every corner. The
SRAMs' clock pins hang on leaves of the register tree (``clkbuf_leaf_*``),
and arrive at 1.41 to 1.49 ns at the slow corner, against a mean register
arrival of 1.47 ns. ``scan_en`` reaches its flops through its port buffer and
a buffer tree.

Results
-------

========================================= =============================
figure                                    value
========================================= =============================
setup WNS, func, slow / typical / fast    +0.146 / +2.000 / +2.557 ns
setup WNS, shift, slow                    +26.08 ns
hold WNS, func, slow / typical / fast     +0.237 / +0.133 / +0.065 ns
hold WNS, shift, slow / typical / fast    +0.221 / +0.124 / +0.064 ns
setup and hold TNS                        0
clock skew, port skew (clk, slow)         195 ps, 87 ps
clock slew at typical                     53 ps
static drop, VDD / VSS                    0.141% (1.69 mV) / 0.142% (1.70 mV)
power, workload at typical                108.2 mW
router violations, DRC markers            0, 0
antenna violations                        0
placed cells, cell area                   28,395, 591,144 um2
core area, utilization                    2,464,017 um2, 55.1%
signal wire                               1.487 m
========================================= =============================

The drop was taken with the feed points of ``signoff/demod.feeds.toml``, 220
on VDD and 185 on VSS at the chip's assumed TopMetal2 strap crossings. The
flow's own estimate on the same layout, with every net toggling once in ten
cycles, was 0.55% on VDD and 0.44% on VSS.

The project's own checks ran on the same final layout, and each of their fault
tests found every planted fault:

====================================== ===================================== ============
check                                  result                                fault test
====================================== ===================================== ============
tracker loop slack at slow             +0.572 ns                             3 of 3
floorplan targets on the final DEF     utilization 55.1% (at most 58%),      4 of 4
                                       keep-out, pins and chains pass
GDS: TopMetal2, keep-out, TM2.bR       0 shapes, 0 shapes, 0 places          5 of 5
====================================== ===================================== ============

Not run
-------

- No clock slew check of our own was written, because the constraints set no
  ``set_max_transition`` on clock paths. Sign-off's clock slew at typical is
  given above.
- The ECO stage was not needed. It was run once on a copy of this layout with
  a script that edits nothing, to see the stage through to the final database.
