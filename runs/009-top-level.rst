009: The abstract placed at a top level
=======================================

``make top`` takes the block into a small top of our own, as a chip would take it,
from the hand-off views of ``make views`` alone (abstract, Liberty at slow and fast,
pin order). The views are those of the run 008 layout. The top die is 2173.92 x
1519.56 um with the block placed as a macro at (100.80, 102.06) um, on whole tracks
and rows. A stand-in for the process and temperature monitor, generated from the
abstract's outline with the kept-out corner's size (401.28 x 442.26 um), is placed
in the block's north-east corner. TopMetal2 straps feed the block's TopMetal1 supply
pins, and each of the block's 209 signal pins is wired to a top pin on the same edge
and layer. The run takes a few seconds at 4 threads and repeats exactly.

.. image:: ../doc/top.png

Outline
-------

The abstract was a full rectangle with Metal1 to Metal5 open in the corner, so a top
placer saw the monitor overlapping the block. It now carries two rectangles on the
technology's OVERLAP layer, (0, 0)-(1972.32, 873.18) and (0, 873.18)-(1571.04,
1315.44), and the router's placement check honours them (``make test-top``)::

   check_placement: monitor at (1671.84, 975.24) to (2073.12, 1417.50)
   check_placement: pass

=============================================== ======== ===============================
case                                            result   report
=============================================== ======== ===============================
monitor in the corner                           pass     ``check_placement: pass``
monitor 1 um west, into the block               fail     ``u_monitor overlaps u_demod``
monitor 1 um south, into the block              fail     ``u_monitor overlaps u_demod``
monitor in the corner, abstract without OVERLAP fail     ``u_monitor overlaps u_demod``
=============================================== ======== ===============================

The same run found that the abstract closed TopMetal1 over 2.28 mm2 of the block's
2.42 mm2, although the layout holds only the supply stripes there: the abstract
writer grew the via pads along the stripes until they merged. The abstract is now
written without growing shapes, and its TopMetal1 obstructions are the via pads
alone (19,703 um2), so the chip may route on TopMetal1 between the stripes.

Supply
------

Nine VDD and nine VSS straps on TopMetal2, 10 um wide at a pitch of 150 um, with
centres 37.5 um (VDD) and 112.5 um (VSS) above the block's lower edge, are joined to
the block's TopMetal1 pins by a macro grid with only a TopMetal1 to TopMetal2
connection::

   [INFO PSM-0040] All shapes on net VDD are connected.
   check_power_grid: VDD: pass
   check_power_grid: VSS: pass
   supply_crossings: VDD: 219 crossings, 221 vias, 0 without a via
   supply_crossings: VSS: 196 crossings, 216 vias, 0 without a via

The strap check measures TM2.bR on the top DEF (5 um between TopMetal2 lines where
one is wider than 5 um and they run side by side for over 50 um) and each strap's
width and place::

   top_strap_spacing: 455 TopMetal2 shapes, 153 wide pairs with a run over 50 um, closest nets 65.000 um apart
   top_strap_spacing: pass

It fails on planted faults (a strap 3 um from its neighbour, a strap 1 um off its
place, a 10 um wire 3 um from a strap over 60 um), passes on the same wire over 40 um
and on two narrow wires, and failed once on a real fault: the grid takes a strap's
offset at its centre line, and a first try that gave the lower edge put the straps
5 um low.

Routing
-------

The 209 nets were routed by global and detailed routing, all on Metal2 and Metal3,
straight across the margin::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.
   route: 0 router violations, 0 signal nets without wire
   top_over_block: pass: no top wire or via over the block outside its pins

The over-the-block check fails on a Metal4 wire and a Via2 over the block and on a
wire that runs 2 um past its pin, and passes a Metal4 wire in the corner.

Timing
------

Each corner runs in a session of its own with the block's model of that corner and
the top's wires extracted with the kit's rules. ``clk`` and ``pclk`` are created at
the top ports. ``fe_*`` are launched 3.0 ns after ``clk`` at the block's ``clk`` pin,
as the front-end does. The stream, APB and scan ports have the chip's registers at
the other end, on a tree balanced to the block's registers as the block's port
budgets assume, so they are launched and captured on virtual clocks whose latency is
the block's earliest and latest register clock, read from the model. The stream has
3.75 ns, APB 9 ns in and out and the scan ports half a core period.

============== ============ =========== ============ ===========
interface      setup, slow  hold, slow  setup, fast  hold, fast
============== ============ =========== ============ ===========
front_end      +2.477       +0.942      +3.535       +0.402
stream_ready   +0.947       +0.631      +2.537       +0.195
stream_out     +2.377       +0.632      +3.068       +0.220
apb_in         +5.512       +0.301      +8.582       +0.085
apb_out        +9.370       +0.506      +10.027      +0.170
resets         +2.495       none        +3.089       none
scan_in        +2.286       +0.225      +3.084       +0.038
scan_out       +1.777       +0.469      +2.875       +0.141
============== ============ =========== ============ ===========

The worst setup path at slow is ``m_axis_tready`` into the block::

                     1.508    1.508   clock network delay (ideal)
                     3.750    5.258 ^ input external delay
   0.036    0.078    0.045    5.304 ^ m_axis_tready (in)
            0.078    0.001    5.304 ^ u_demod/m_axis_tready (demod)
                              7.275 ^ u_demod/clk (demod)
                    -1.025    6.251   library setup time
                              0.947   slack (MET)

and the worst hold paths at fast are the scan inputs, which the block takes at its
pins (``scan_in[0]`` shown)::

                     0.527    0.527   clock network delay (ideal)
   0.017    0.018    0.008    0.534 v scan_in[0] (in)
                              0.050 ^ u_demod/clk (demod)
                     0.426    0.476   library hold time
                              0.059   slack (MET)

With the budgets counted from the top's clock ports instead, with no chip tree, the
same views fail (on the views of run 006: ``scan_out`` setup at slow by 0.122 ns,
``scan_in`` hold at fast by 0.402 ns, ``apb_wdata`` hold at fast by 0.234 ns), as the
block's budgets predict. No port stood apart from its bus in a listing of every
port's slack, so we found no port that the models misstate. Ports without arcs:

- ``m_axis_tdata[47:42]``, zero by the interface description, and ``apb_addr[1:0]``,
  which the block ignores. The timing step lists the untimed outputs and fails on any
  other untimed endpoint.
- ``rst_n`` and ``presetn`` have setup arcs only, since the block's constraints take
  their hold off, so their hold is unchecked at the top.

Not run
-------

- No top GDS was merged, so the kit's DRC (TM2.bR among it), antenna and LVS decks
  were not run on the top. TM2.bR was measured by our own script on the DEF.
- No drop analysis and no clock tree at the top. The stand-in has no pins or supply.
- The open OpenROAD's placement check and the top's global and macro placers were not
  tried against the outline.
- The thin hold at fast on ``scan_in`` (+0.038 ns) and ``apb_in`` (+0.085 ns) rests on
  the chip's tree reaching its interface registers no earlier than the block's
  earliest register.
