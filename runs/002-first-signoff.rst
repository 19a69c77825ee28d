002: First sign-off of the routed block
=======================================

The first layout to reach the final stage was run through the whole
sign-off, both modes at the slow, typical and fast corners. The flow was the
one of run 001, with detailed routing, antenna checks, fill and extraction
added after the global route. Detailed routing ended with no violation after
five iterations and the router's antenna pass bridged 73 nets. The sign-off
run took 23 minutes, of which DRC took 1,371 s.

Timing, routing, antennas, the grid, DRC and LVS passed. These checks failed::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 130 ports meet logic with no buffer or pad between:
         apb_addr[2], apb_addr[3], apb_addr[4], apb_addr[5], apb_addr[6] and 125 more
   FAIL  structure    4 of 6 items passed
         fail constant_output: 6 constant outputs not listed under [[allow]] ...:
         m_axis_tdata[42], m_axis_tdata[43], m_axis_tdata[44], m_axis_tdata[45], ...
         fail unread_input: 2 unread inputs not listed under [[allow]] ...: apb_addr[0], apb_addr[1]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 276 crossings with no [[crossing]] entry
   ERROR design, bench, coverage, mutants, gatesim, power, ir, goals
         the design's bench needs "top" and "files"
   ERROR record       runs/signoff.csv has no row for demod

Diagnosis
---------

- Port buffers are the layout's. The flow placed no cell between a port and
  the logic behind it, so each input pin met a gate's input and each output
  pin a register's output directly.
- The structure, crossing, bench and goal items belong to the RTL, the
  testbench and the sign-off configuration, and were passed on. The constant
  outputs are the stream's zero bits 47:42 and the unread inputs are the byte
  bits of the APB address. The drop analysis needs the testbench's workload,
  so ``ir`` could not run.
- The DRC deck left markers that sign-off does not count, 2,070 of M2.b in
  ``back.lyrdb`` and 8 of NW.b1 in ``wells.lyrdb``. Every one lies on
  y = 647.27 um, the line where rows 2 and 3 of the SRAMs abut. The macros'
  Metal2 and wells come within 0.03 um of their edges, so the two macros'
  shapes stand 0.06 um apart. Sign-off takes the kit's macros as black boxes
  and counts no marker between two of them, but the spacing is real.

Fix
---

- The placement stage now puts a buffer on every input and output port before
  its first repair.
- Rows 2 and 3 stand one row (3.78 um) apart, which keeps 1.8 um (NW.b1) and
  more between the two macros' wells.

Results
-------

========================================= ==========
figure                                    this run
========================================= ==========
setup WNS, func, slow                     +0.184 ns
hold WNS, func, fast                      +0.041 ns
hold WNS, shift, fast                     +0.035 ns
hold WNS, func, slow                      +0.200 ns
clock skew                                156 ps
clock slew at typical                     55 ps
router violations, DRC markers counted    0, 0
placed cells                              29,920
utilization                               55.4%
========================================= ==========

The drop analysis, the power figures and the testbench's goals were not
measured in this run.
