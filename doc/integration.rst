Integration notes
=================

``demod`` is the phase demodulator of a fiber-optic sensor interrogator, delivered as one flat hard
macro in IHP SG13G2 with its own power grid on Metal5 and TopMetal1. It runs its core
on ``clk`` at 6.667 ns (150 MHz) or 7.5 ns (133.33 MHz), and its APB registers on
``pclk`` at 20 ns, and it holds eight SRAM macros. One layout serves both speed
grades. These notes give what the chip's top level must provide and what it may
assume, for an integrator who has the hand-off views and nothing else. Ports and
registers are described in the interface description, and the behaviour behind them
in the specification.

Every coordinate below is in the block's own frame, with the origin at the south-west
corner of the die and the block placed in orientation N. Every figure names the layout
run that produced it. Release 5.2 is release 5.1's function, ports, registers,
outline, keep-out, pins and pin order, supply grid, feed points and macro places,
laid out anew to take back the power that release 5.1's layout had added. The
normalizer control's 36 shift registers run on a clock gate of their own
(specification, The tracker loop), and the flow bounds the test pins' paths at the
shift budget, keeps 0.3 ns in hand at global route, prices power by the workload in
placement and repair, and pads the hold of six scan inputs in an ECO round on the
routed database (specification, Power of release 5.2), which also takes the clock
tree's buffers off the spares' gated clocks (specification, Spare cells). Its layouts
were measured in run 060, and the release run 066 (commit b34b48f) signed the
release layout off in both grades and the three modes with the filled GDS and the
locked limits beside it.

Release 5.1 (commit ba1c656, release run 059) is release 5.0's function with two
mends of the RTL: the normalizer carries each tracker shift with its sample, and each
group of registers that one reset alone clears takes the handshakes' state through
one deciding gate or register (specification, Resets of one side). Release 5.0
(commit fb2160a, release run 055) is release 4.1's function, ports, outline, pins,
grid and macro places with a new netlist of lower power (specification, Power of
release 5.0). Release 4.1 (commit 2fe305d, run 047) is release 4.0's layout with metal
fill, and release 4.0 is release 3.1's function in an outline four fifths of the
size. Where a table gives 5.1 beside 5.2, release 5.1's figures are those of run 058.

Release 5.2, like releases 5.0 and 5.1, is not within its power limit at 150 MHz once
glitches are counted: our measurement gives 115.44 mW against 110 mW (Power).
Sign-off's own power check, without glitches, passes.

The section Release 5.2 gives what changes for a top that placed release 5.1, Release
5.1 what changed from release 5.0, Release 5.0 what changed from release 4.1, Release 4.1 what changed from release 4.0, and
Release 4.0 what changed from release 3.1. The sections after them are kept as
history: Release 3.1 gives what changed from release 3.0, and so on back to Speed
grades, which gives what changed from release 1.1.

Views
-----

``make views`` writes the views into one folder:

======================= ==============================================================
file                     content
======================= ==============================================================
``demod.gds``            layout, with the cells' and the SRAMs' layouts merged in and
                         the metal fill on Metal1 to Metal5
``demod.lef``            abstract: outline, signal and supply pins, obstructions
``demod.slow.lib``       timing model at the slow corner (1.08 V, 125 C), mode ``func``
``demod.fast.lib``       timing model at the fast corner (1.32 V, -40 C, SRAMs at
                         -55 C), mode ``func``
``demod.v``              final netlist with the scan chains, fill cells left out
``demod.slow.spef``,     parasitics of the final layout at the slow and fast corners,
``demod.fast.spef``      without the metal fill
``demod.func.sdc``,      the block's constraints for each mode, as the timer reads
``demod.shift.sdc``,     them on the final layout, ``func`` at 150 MHz
``demod.capture.sdc``
``demod.func133.sdc``    the constraints of mode ``func`` at 133 MHz
``demod.pins``           every signal port with its edge, order, layer and position
``demod.timing.txt``     the sign-off's setup and hold slack by mode, corner and path
                         group at 150 MHz, naming its run and commit
``demod.timing133.txt``  the same at 133 MHz
``demod.feeds.toml``     the points at which the drop analysis fed the grid
``demod.spares.tsv``     every spare cell with its cell, place and tied pins, for the
                         next metal-only change (also ``flow/demod/spares.tsv``)
``demod.density.txt``    the kit's density deck on ``demod.gds``, every rule with its
                         figure (also ``flow/demod/density.txt``)
``demod.png``            picture of the final layout
``demod.manifest.txt``   size and checksum of every view above but ``demod.spares.tsv``,
                         written by ``make signoff``
======================= ==============================================================

The pin order file gives the centre of each pin shape. ``make check-pins`` compares it
with the abstract and the final layout and reports every port whose name, edge, layer
or position differs between them. On the views of run 058 the 209 signal ports agree,
with the edges and the order along each edge of release 3.1. Release 5.1's
``demod.pins`` equals the committed pin order and release 5.0's file byte for byte,
and its ``demod.feeds.toml`` equals the committed feed points, which are release 5.0's
(run 058).

The timing summaries of run 058 name that run and commit 4aa4219-dirty. Run 058
built a clean clone of 4aa4219, and sign-off's record renews the committed table of
sign-off figures before the summaries are written. Run 058's ``demod.manifest.txt``
gives the size and checksum of each view.

Outline and keep-out
--------------------

The die is 1764.00 um wide and 1175.58 um high (2,073,723 um2), with a core of 1744.80
by 1160.46 um from (9.60, 7.56) um (runs 042 and 058). Release 3.1's die was 1972.32
by 1315.44 um. The outline is set by the room that the next chip has for the block,
and the eight SRAMs stand in five rows where release 3.1 had four (specification,
Floorplan of release 4.0).

The block is an L. Its north-east corner is kept out for the chip's process and
temperature monitor, and the abstract declares the L-shaped outline with an OVERLAP
obstruction. The keep-out is the rectangle from (1362.72, 733.32) um to the die's
north-east corner at (1764.00, 1175.58) um, 401.28 um wide and 442.26 um high, the
same size as in release 3.1. The monitor keeps release 3.1's 390.62 by 433.44 um and
is planned at the core's north-east corner, from (1363.78, 734.58) um. The floorplan
blocks it with 1 um of clearance, rounded out to whole sites and rows, up to the die
edge, which gives the rectangle. The block itself covers 1,896,253 um2, against
2,416,999 um2 in release 3.1.

The floorplan and GDS checks of run 058, as of run 042, find no cell, macro, wire, via
or grid shape of the block on any layer from the monitor's planned corner to the die's
corner, and the floorplan blocks the whole rectangle for placement and routing. The
chip may place the monitor in the rectangle and route its wires there on every layer,
TopMetal2 included. The block's rows end on the rectangle's west and south edges,
1.06 um and 1.26 um short of the monitor's planned place. The cells' wells reach
0.24 um past their outlines, so they enter the rectangle by up to 0.24 um and end at
least 0.82 um short of the monitor. A monitor placed elsewhere in the rectangle keeps that
clearance only if it stays at least 1 um inside the rectangle's west and south edges.

Outside the keep-out the abstract blocks Metal1 to Metal5 over the whole block. The
block's only shapes on TopMetal1 are its supply stripes, which the abstract gives as
pins, and the via pads on them, which it gives as obstructions, so the chip may route
on TopMetal1 between the stripes. TopMetal2 is the chip's everywhere, and the block
has no shape on it.

The top-level run of run 066 placed release 5.2's abstract beside a stand-in of 390.62
by 433.44 um at the die's north-east corner, and the router's placement check accepted
the pair, as it did for release 5.1's in run 058 and release 4.0's in run 042. In run
009, on the outline of releases 1.0 to 3.1, the same check failed with the stand-in
moved 1 um into the block or with the OVERLAP obstructions taken out of the abstract.
None of runs 042, 058 and 066 repeated those two cases.

Pins
----

The 209 signal pins lie on the west, south and east edges. Each pin is a rectangle
0.2 um wide along the edge and 0.72 um deep, touching the die edge. The north edge and
the keep-out carry no pin. Each edge keeps release 3.1's order of its pins, and every
coordinate is new. Spans below run from the south-west corner, along y on the west and
east edges and along x on the south edge, between pin centres (``demod.pins`` of run
042, which run 058's equals byte for byte):

======= ======================================= ======= ===================
edge    ports                                    layer   span (um)
======= ======================================= ======= ===================
west    ``rst_n``                                Metal3  234.78
west    ``fe_valid``, ``fe_frame_start``         Metal3  634.62 to 636.30
west    ``fe_sensor[7:0]``                       Metal3  637.98 to 666.54
west    ``fe_sample2[15:0]``                     Metal3  646.38 to 678.30
west    ``fe_sample1[15:0]``                     Metal3  674.94 to 705.18
west    ``clk``                                  Metal3  698.46
west    ``fe_sample0[15:0]``                     Metal3  706.86 to 732.06
south   ``apb_addr[7:0]``                        Metal2  24.00 to 141.12
south   ``scan_in[8:0]``                         Metal2  27.84 to 43.20
south   ``scan_out[8:0]``                        Metal2  45.12 to 60.48
south   ``apb_rdata[31:0]``                      Metal2  62.40 to 206.40
south   ``pclk``                                 Metal2  81.60
south   ``apb_wdata[31:0]``                      Metal2  83.52 to 208.32
south   ``apb_sel``, ``apb_enable``,             Metal2  104.64 to 146.88
        ``apb_ready``, ``apb_write``,
        ``apb_slverr``
south   ``scan_en``, ``test_mode``, ``presetn``  Metal2  154.56 to 212.16
east    ``m_axis_tdata[47:0]``                   Metal3  156.66 to 300.72
east    ``m_axis_tvalid``, ``m_axis_tready``     Metal3  262.50 to 277.20
======= ======================================= ======= ===================

The pins of each edge stand at one pitch: 1.68 um for the 59 west pins above
``rst_n``, 1.92 um on the south edge and 2.94 um on the east edge. The order is
release 3.1's, in which each pin was placed near the logic that it serves, so the
bits of a bus are not in index order and the groups interleave. ``demod.pins`` gives
the place of every bit. The west edge faces the abutting front-end, which also
forwards ``clk``, and its pins stand between the mouths of the middle band of logic.
``rst_n`` stands alone lower on the west edge, in the south band, near the reset
synchronizers in the south-west corner. The APB and test pins sit on the south edge
west of the south-west SRAM, and the stream pins on the east edge, facing the south
band, below the keep-out.

Supply
------

The block's supply pins are its TopMetal1 vertical stripes, 2.2 um wide. The first VDD
stripe has its left edge at x = 27.4 um and the first VSS stripe at x = 65.2 um, as
in release 3.1, and each net repeats at a pitch of 75.6 um, 23 stripes of each
(run 042). The stripes run the full height of the die, except the five VDD stripes
from x = 1388.2 um and the five VSS stripes from x = 1426.0 um, which lie under the
keep-out and stop at y = 731.68 um. Each net also has one short stripe in the 40 um
gap between the two SRAMs of the south row: VDD at x = 1021.98 um from y = 7.34 um to
125.37 um, and VSS at x = 1028.82 um from y = 6.93 um to 136.71 um. The abstract gives
each short stripe as pin segments about 15 um long.

The chip feeds the stripes from its own TopMetal2 straps where they cross. We assume
horizontal straps 10 um wide at a pitch of 150 um for each net, with their centres at
y = 37.5 um + k x 150 um for VDD and y = 112.5 um + k x 150 um for VSS, and a via
array at every crossing with a stripe of the same net. The block must therefore be
placed so that the chip's straps fall at these offsets from its lower edge. Eight
straps of each net cross the block. The drop analysis fed the grid at exactly these
crossings (``demod.feeds.toml``, 170 points on each net in runs 042, 058 and 066). Of each
net's 170, 169 lie on the full stripes and one on the short stripe, at
(1023.08, 37.5) um for VDD and (1029.92, 112.5) um for VSS.

The limit on the static drop is 3% of the 1.2 V supply per rail. The block's own
drop, from the strap crossings to its cells, at the workload is:

========== ================== ================== ================== ==================
grade      VDD, 5.1           VDD, 5.2           VSS, 5.1           VSS, 5.2
========== ================== ================== ================== ==================
150 MHz    0.100% (1.20 mV)   0.113% (1.35 mV)   0.185% (2.22 mV)   0.180% (2.16 mV)
133 MHz    0.089% (1.07 mV)   0.100% (1.20 mV)   0.165% (1.97 mV)   0.160% (1.92 mV)
========== ================== ================== ================== ==================

Release 5.1's figures are run 058's and release 5.2's run 066's, from sign-off's drop
analysis. The worst VSS point of release 5.2 is a repair buffer in the middle of the
block, near (832, 506) um (``rebuffer8068``), and the worst VDD point a cell at the
west edge, near (87, 933) um. Release 5.1's were leaf clock buffers near (860, 446) um
on VSS and (1662, 473) um on VDD. The chip's drop up to the crossings adds to the
block's, and it must stay within 2.887% on VDD and 2.820% on VSS at 150 MHz.

The top-level run of run 066, as those of runs 042 and 058, joined straps at these offsets to
every crossing with a full stripe, 169 on each net, each with a via (171 vias on VDD
and 170 on VSS). Its crossing check counts a crossing only where one pin shape spans
the whole strap. Each short stripe meets its strap at a joint between two of its
segments, so the check does not look at the feed points on the short stripes.

Power
-----

At the workload (256 sensors, a sample every ``clk`` cycle, ``pclk`` at 20 ns) in
mode ``func`` at the typical corner (1.20 V, 25 C), sign-off's power check gives, in
mW, for release 5.2 (run 066) beside release 5.1 (run 058):

=============================== ========= ========= ========= =========
class                            5.1,      5.2,      5.1,      5.2,
                                 150 MHz   150 MHz   133 MHz   133 MHz
=============================== ========= ========= ========= =========
SRAM macros                      56.60     56.65     50.51     50.55
flops                            31.80     31.41     28.32     27.97
clock tree buffers and gates     9.59      9.14      8.54      8.14
combinational logic              6.28      6.14      5.59      5.47
other buffers, hold cells        3.12      3.46      2.78      3.09
spare cells                      0.08      0.08      0.07      0.07
whole run                        107.47    106.88    95.81     95.29
=============================== ========= ========= ========= =========

Both columns come from the per-instance tables of the runs' power checks, sorted by
``scripts/power_table.py``. The whole run is 75.8 us at 150 MHz and 85.1 us at
133 MHz, with the reset, the memory clear and the idle cycles in it. At 150 MHz the
block draws about 89 mA from the 1.2 V supply over the whole run by sign-off's
figure. Leakage is below 0.01 mW. Release 5.2's flops and clock tree draw 0.84 mW
less than release 5.1's: the normalizer control's 36 shift registers now take a
clock only after an image, and the tree has 13 fewer buffers.

The activity comes from a simulation without cell delays, so sign-off's figures leave
out glitches. We measure them on the whole routed block (specification, Power with
glitches counted): a timing-annotated run of the final netlist on the same workload
at the typical corner, against a run without delays, both read by one power engine
on sign-off's typical parasitics. These are the project's figures, not sign-off's,
at 150 MHz (``make timed-power``, release 5.2 in run 066, release 5.1 in run 058):

================================ ========== ============ ========== ========== ==========
class                            sign-off   zero delay   timed      glitches,  glitches,
                                 5.2        5.2          5.2        5.2        5.1
================================ ========== ============ ========== ========== ==========
SRAM macros                      56.65      56.66        56.67      +0.01      -0.01
flops                            31.41      22.95        25.25      +2.30      +2.44
clock tree buffers and gates     9.13       9.13         9.14       +0.00      +0.00
combinational logic              6.14       6.07         11.18      +5.11      +5.71
other buffers, hold cells        3.46       3.47         3.79       +0.32      +0.36
spare cells                      0.08       0.08         0.08       +0.00      +0.00
total                            106.88     98.35        106.09     +7.74      +8.50
================================ ========== ============ ========== ========== ==========

By unit, release 5.2's glitches sit in the CORDIC (3.82 mW, against 4.12 mW in
release 5.1), the three normalizer slices (3.02 mW, against 3.37 mW) and the combiner
(0.49 mW, as before), with 0.15 mW each in the input and the CIC and 0.09 mW in the
unwrapper. Our engine charges a flop whose data holds about half of what sign-off's
does, which is 8.46 mW of the 8.52 mW between the two zero-delay totals. The glitch power is added to sign-off's figure:

================================ ================ ================ ================
figure, mW                       release 5.2      release 5.1      release 5.0
================================ ================ ================ ================
sign-off at 150 MHz              106.88           107.47           107.28
glitches                         +7.74            +8.50            +8.18
metal fill, estimate             +0.83            +0.87            +0.84
with glitches and fill           115.44           116.84           116.30
the same at 133 MHz              102.92           104.16           103.67
streaming window, 150 MHz        125.86           127.31           126.63
================================ ================ ================ ================

At 150 MHz release 5.2 is 5.44 mW over the 110 mW limit (release 5.1: 6.84 mW,
release 5.0: 6.30 mW), and the project lists the miss as open with the measured
figure (specification, Power of release 5.0 and Power of release 5.2). A second
layout of release 4.1's netlist gave 0.48 mW more than the first (run 049), so a
figure moves by about half a milliwatt between layouts. A chip's supply and thermal
budget for this block should take about 116 mW at 150 MHz over the workload,
about 126 mW while samples stream without pause and about 103 mW
at 133 MHz over the workload.
The streaming figure is the same run's power over the committed window in which the
10,496 samples are accepted, from 2.6 to 72.6 us, with sign-off's engine difference
and the fill added. The 133 MHz figures come from a timed run that fails the
testbench's check that ``m_axis_tvalid`` is low during the power-up core reset (at
15.0 ns of the run), as release 5.0's did. The port still holds its unknown power-up
value there, since the clear takes 2.5 to 2.8 ns on release 5.0's layout (Resets),
and the measurement marks these figures as not trusted. The simulator drops pulses
narrower than a cell's delay, so the real figures may be somewhat higher.

Clocks and budgets
------------------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing between them
is inside the block. The block's constraints carry these budgets at its ports, the
same absolute times in both grades:

======================================= ======== ======================== ======== ========
ports                                   clock    reference                max (ns) min (ns)
======================================= ======== ======================== ======== ========
``fe_*`` in                             ``clk``  edge at the ``clk`` pin  3.0      0.0
``m_axis_tvalid``, ``m_axis_tdata`` out ``clk``  mean register clock      3.75     0.0
``m_axis_tready`` in                    ``clk``  mean register clock      3.75     0.0
``rst_n`` in                            ``clk``  mean register clock      3.75     0.0
APB inputs and ``presetn``              ``pclk`` mean register clock      9.0      0.0
``apb_rdata``, ``apb_ready``,           ``pclk`` mean register clock      9.0      0.0
``apb_slverr`` out
``test_mode``, ``scan_en``,             both     mean register clock      3.75     0.0
``scan_in``, ``scan_out`` in ``func``
every port in ``shift`` and capture     both     mean register clock      8.0      0.0
======================================= ======== ======================== ======== ========

An input budget is the time after the reference edge at which the chip's data may
arrive at the pin. An output budget is the time before the next reference edge that
the receiver needs, so at 150 MHz the block delivers ``m_axis_*`` within
6.667 - 3.75 = 2.917 ns of its register clock (3.75 ns at 133 MHz). The front-end
launches ``fe_*`` at most 3.0 ns after the ``clk`` edge at the block's pin, which
leaves 3.667 ns less 225 ps of uncertainty at 150 MHz (4.5 ns at 133 MHz), and the
block captures the samples in registers at the pins.

The mean register clock is the mean arrival of ``clk`` or ``pclk`` at the block's
registers, taken at a reference register whose clock pin the constraints name. The
timing models give the earliest and latest register clock (their minimum and maximum
clock tree paths, read at zero input transition), to which a top balances its tree,
and sign-off gives the mean. For release 5.2 (run 066) beside release 5.1 (run 058):

======== ======== ================== ================== ========== ==========
clock    corner   model, 5.1         model, 5.2         mean, 5.1  mean, 5.2
======== ======== ================== ================== ========== ==========
``clk``  slow     1.369 to 1.719 ns  1.532 to 1.851 ns  1.746 ns   1.809 ns
``clk``  fast     0.557 to 0.699 ns  0.621 to 0.750 ns  0.719 ns   0.757 ns
``pclk`` slow     0.747 to 0.861 ns  0.719 to 0.837 ns  0.932 ns   0.957 ns
``pclk`` fast     0.306 to 0.362 ns  0.301 to 0.354 ns  0.388 ns   0.399 ns
======== ======== ================== ================== ========== ==========

Release 5.2's tree is new. Its ``clk`` insertion delays are later than release 5.1's,
the earliest by 0.163 ns at slow and 0.064 ns at fast and the latest by 0.132 ns and
0.051 ns, and its ``pclk`` ones are earlier, by up to 0.028 ns at slow and 0.008 ns at
fast. A top balanced to release 5.1's models must be balanced again to release 5.2's.

The means are sign-off's clock arrival figures, without the on-chip variation. The
setup reports show the reference pins 5% later, with the late derate, at the start of
every path from an input port (1.899 ns for ``clk`` and 1.005 ns for ``pclk`` at slow
in run 066), so a figure read there must be divided by 1.05 before it is set beside
these. The timing models already contain the insertion delay, so a top that times
with them needs no latency of its own for the block.

The sign-off timed the three modes at three corners with 5% on-chip variation, once
for each grade. Its worst figures in run 066 are these, beside release 5.1's of run
058 (``demod.timing.txt`` gives them all at 150 MHz and ``demod.timing133.txt`` at
133 MHz):

================= ================= ========== ========== ========== ==========
check             mode and corner   5.1,       5.2,       5.1,       5.2,
                                    150 MHz    150 MHz    133 MHz    133 MHz
================= ================= ========== ========== ========== ==========
setup             ``func``, slow    +0.133     +0.154     +0.966     +0.987
hold              every mode, fast  +0.077     +0.078     +0.077     +0.078
``tracker_loop``  ``func``, slow    +0.440     +0.432     +1.273     +1.265
setup
setup             capture, slow     +25.738    +25.204    +25.738    +25.204
removal           capture, fast     +0.087     +0.104     +0.087     +0.104
================= ================= ========== ========== ========== ==========

Figures are in ns. The worst setup path at 150 MHz is now ``u_mem_integ1``'s read
data into its self-test's capture register (``u_mem_integ1.u_bist.read_word_q[8]``),
set by the macro's read and the clock tree's arrival at the macro and the register.
Release 5.1's was an unwrapper register on ``u_mem_run``'s read data. The tracker
loop's worst path is slice 1's multiply (``u_norm1.trk_gain_4[2]`` to
``u_norm1.trk_product_low_5[24]``). The worst hold is a scan input of
``u_mem_integ2``'s self-test (``u_fifo.g_entry[6].entry_held[25]`` to the scan input
of ``u_mem_integ2.u_bist.read_word_q[18]``), after the hold ECO round padded the six
below it. The worst capture setup is ``presetn`` into the APB read data, and the
worst removal is still ``rst_n`` at ``u_rst_core``'s first flop.

No endpoint has negative slack in either grade. Hold does not depend on the period,
so it is the same figure in both.

Timing models and modes
-----------------------

Both Liberty models stand for mode ``func`` (``test_mode`` and ``scan_en`` at 0). Each
was written in a session with only its own corner loaded, from the final layout with
its extracted parasitics and propagated clocks. ``test_mode`` and ``scan_en`` have no
timing arcs in them, so the models do not time scan shift.

The top-level run of run 066 timed the ports at 150 MHz through both models in
sessions of their own. It launched ``fe_*`` 3.0 ns after ``clk`` at the block's pin
and took every other port from the chip's registers on a tree balanced to the block's,
as virtual clocks whose latency is the block's earliest and latest register clock from
the model. Setup passed at slow with +0.398 ns (``m_axis_tready``) and hold at fast
with +0.130 ns (``m_axis_*`` out), and the next figures were +0.448 ns (``scan_in``)
and +0.132 ns (``scan_out``). Release 5.1 gave +0.576 ns and +0.135 ns, both on
``m_axis_tready``, in run 058, release 5.0 +0.521 ns (``scan_in``) and
+0.148 ns (the APB outputs) in run 055, and release 4.1 +0.541 ns (``scan_in``) and
+0.129 ns (``scan_out``) in runs 042 and 047. Release 3.1 gave +0.323 ns (``m_axis_tready``) and
+0.154 ns (the APB outputs) in run 038, release 2.2 +0.651 ns and +0.149 ns (run 031),
and release 2.0 +0.610 ns and +0.083 ns (run 020). In run 031, counted from the top's
clock ports with no chip tree, the models missed hold on the scan and APB inputs, as
the budgets predict, and none of runs 042, 058 and 066 repeated that case.
``m_axis_tdata[47:42]`` have no arcs in the models and were not timed.

To time scan shift or capture at the top, the chip reads ``demod.v`` with
``demod.slow.spef`` or ``demod.fast.spef`` in place of the model and applies
``demod.shift.sdc`` or ``demod.capture.sdc`` to the block's instance. In both modes
both clocks run at 40 ns (25 MHz) and every port has the 8.0 ns budget above. In
capture each reset pin has that budget on both clocks. The crossings between
``clk`` and ``pclk`` carry no hold check in any mode, so the chip's patterns must
pulse the two capture clocks in separate cycles.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low. Each is
asserted asynchronously and released through a two-flop synchronizer in every domain
that it resets. The interface description (Resets) gives the effect of each.

================ ======================================= ===========================================
reset            minimum assertion                        after release
================ ======================================= ===========================================
``rst_n``        4 ``pclk`` cycles (80 ns), both clocks  the memories are cleared in 256 ``clk``
                 running                                 cycles, and samples are accepted again
                                                         from the next frame start while
                                                         ``CTRL.RUN`` is 1
``presetn``      4 ``pclk`` cycles (80 ns), both clocks  ``apb_ready`` stays low for the first two
                 running                                 ``pclk`` edges and rises on the third or
                                                         fourth, the registers hold their reset
                                                         values, and the core stops at the next
                                                         frame start
================ ======================================= ===========================================

The resets may be asserted alone or together, in any order and at any time. In test
mode every synchronized reset is bypassed by its reset pin.

What a top must check on each reset pin depends on the mode:

========= =========================================== ===========================================
mode      ``rst_n``                                   ``presetn``
========= =========================================== ===========================================
``func``  release within 3.75 ns of the mean ``clk``  release within 9.0 ns of the mean ``pclk``
          register clock (the synchronizers' first    register clock; no removal check
          flops' recovery); no removal check
``shift`` static while the chains shift; no check     static while the chains shift; no check
capture   release within 8 ns of either clock's mean  the same, on both clocks
          register clock, and no earlier than its
          removal allows, on both clocks
========= =========================================== ===========================================

The Liberty views carry the recovery arcs of ``func`` on both pins and no removal
arcs, since ``func`` takes hold off the reset pins. In capture the pins clear the
registers directly, and the top must check their removal itself, from the block's
figures. On the final layout at 150 MHz (``make reset-ports``, the flow's extraction,
run 058) the pins' worst figures are:

========= =========== ========== =============== ====================================
mode      pin         corner     recovery (ns)   removal (ns)
========= =========== ========== =============== ====================================
``func``  ``rst_n``   slow       +0.359          not timed
``func``  ``presetn`` slow       +8.638          not timed
capture   ``rst_n``   slow       +26.149         +0.292 (``u_rst_core``'s first flop)
capture   ``rst_n``   fast       +29.751         +0.084 (``u_rst_core``'s first flop)
capture   ``presetn`` slow       +26.488         +0.405 (``u_rst_apb``'s first flop)
capture   ``presetn`` fast       +29.843         +0.143 (``u_rst_apb``'s first flop)
========= =========== ========== =============== ====================================

In ``func`` the worst recovery of both pins is at ``u_rst_hsc``, the core end of the
handshakes, which stands in the south-west corner. ``rst_n`` was moved to the west
edge's south band to reach it (specification, Floorplan of release 4.0). Release 5.0
gave +0.361 ns for ``rst_n`` (run 055), release 4.1 +0.548 ns (run 042) and release
3.0 +0.440 ns (run 035).

The block's budgets count from the mean register clock with a minimum input delay of
0, so a removal figure is how much earlier than that clock a pin's release may come.
A top that releases a reset pin in capture no earlier than the mean register clock
meets removal with at least 0.084 ns to spare (release 5.0: 0.116 ns, run 055).
Sign-off's own worst removal in capture is +0.087 ns at fast (``rst_n`` at
``u_rst_core``'s first flop, run 058), against +0.107 ns in release 5.0 (run 055),
+0.135 ns in releases 4.0 and 4.1 (runs 042 and 047) and +0.157 ns in releases 3.0
and 3.1 (runs 035 and 038).

An assertion reaches the outputs through the reset tree: ``m_axis_tvalid`` goes low
2.51 to 2.75 ns after ``rst_n`` falls at the typical corner on release 5.0's layout
(``scripts/reset_output_delay.tcl``, run record 053), and more at slow. That delay
was not measured again on release 5.1's layout. Until then it
holds its previous value, or an unknown one at power-up, so a receiver that samples
``m_axis_tvalid`` in the first cycle of a reset must allow for that delay.

Test
----

``test_mode`` is held at 0 in functional use and ``scan_en`` with it. For scan shift
both are 1 and both clocks run at 40 ns. Every clock gate is then open, every
synchronized reset follows its pin, and the SRAM enables are held off. For capture
``test_mode`` stays 1 and ``scan_en`` is 0, with both clocks at 40 ns: the flops take
their functional data, the clock gates follow their enables, the resets still follow
their pins, and the SRAM enables stay off. ``test_mode`` is static in every mode. The
chains are:

========= ================= ================== ======== =====
chain     input             output             clock    flops
========= ================= ================== ======== =====
0         ``scan_in[0]``    ``scan_out[0]``    ``clk``  611
1         ``scan_in[1]``    ``scan_out[1]``    ``clk``  612
2         ``scan_in[2]``    ``scan_out[2]``    ``clk``  612
3         ``scan_in[3]``    ``scan_out[3]``    ``clk``  612
4         ``scan_in[4]``    ``scan_out[4]``    ``clk``  612
5         ``scan_in[5]``    ``scan_out[5]``    ``clk``  612
6         ``scan_in[6]``    ``scan_out[6]``    ``clk``  612
7         ``scan_in[7]``    ``scan_out[7]``    ``clk``  612
8         ``scan_in[8]``    ``scan_out[8]``    ``pclk`` 414
========= ================= ================== ======== =====

The chains hold all 5,309 functional flops of the final netlist, the memory
self-test's among them, and no chain crosses a clock domain. The lengths are those of
the stitched netlist of run 066, as of run 058, and the scan shift simulation of that
run flushed all nine through the final netlist with no wrong bit. Release 5.1 has 21 more flops on
``clk`` than release 5.0, whose ``clk`` chains held 609 or 610, and 3 more on
``pclk``, where release 5.0 had 411 (run 055), so the patterns must be generated from
release 5.1's netlist. Release 2.2's chains held 4,592 flops, 529 or 530 on each
``clk`` chain and 358 on ``pclk``.

The 38 spare registers of release 5.2 (39 in release 5.1) are in no chain. Each
stands behind a spare clock gate whose enable is tied low, so it is clocked only in
shift, where it loads its tied scan input, and holds its value in capture and in
``func``. A pattern generator sees it as
a non-scan cell that drives nothing, and the spare gates' faults as untestable. A
metal-only change that uses a spare register splices it into a chain of its clock,
which grows that chain by one flop.

The normalizer control's shift gate is open while any of its 36 registers differs
from its input. A fault that holds the enable, or one of its compares, at "differs"
leaves the gate open, which changes no value, so about half the stuck-at faults of
the enable's cone of about 72 cells are untestable by any pattern (design review,
row J7). A coverage target for the block must allow for them.

The signed-off modes are ``func``, ``shift`` and capture, in both grades (run 066).

Memory self-test
~~~~~~~~~~~~~~~~

The eight SRAMs are tested by the block's memory self-test, which runs at the core
clock through the macros' BIST inputs and needs no pin of its own (interface
description, Memory self-test). A production test runs it over APB in ``func``, with
both clocks at their functional periods:

1. Stop the core: write ``CTRL`` with ``RUN`` = 0 and poll ``STATUS`` until
   ``RUNNING``, ``CLEARING``, ``CFG_BUSY`` and ``CORE_RESET`` read 0. The block stops
   at the front-end's next frame start. Where the front-end may be idle, write
   ``CMD.CLEAR`` after ``RUN`` = 0, which stops it at once.
2. Write 0x00000001 to ``MBIST_CTRL`` (0x44). The write completes with
   ``apb_slverr`` low if the test starts.
3. Poll ``MBIST_STATUS`` (0x48) until ``BUSY`` (bit 0) is 0. The test takes 5,137
   ``clk`` cycles in the core, 34.2 us at 150 MHz and 38.5 us at 133 MHz, plus up to
   three ``pclk`` and three ``clk`` cycles for each crossing, so 35 us and 39 us are
   safe polling bounds.
4. ``MBIST_STATUS`` = 0x00000006 (``DONE`` and ``PASS``) is a good part. With ``PASS``
   = 0, bits 15:8 name the failing memories and ``MBIST_FIRST`` (0x4C) the first
   failing read: memory (bits 3:1), March element (6:4), background (7) and address
   (15:8). ``DONE`` = 0 means that a reset ended the test.
5. The register file then clears the memories by itself, as a ``CMD.CLEAR`` write
   would. The memories hold the ``INIT`` values once ``CLEARING`` falls, and traffic
   after it gives exactly the words of the reference model from cleared memories.
6. After a test that ``presetn`` ended (``DONE`` reads 0 after the reset), release
   3.0 needs a write of ``CMD.CLEAR`` before ``RUN``. Releases 3.1 and 4.0 clear the
   memories by themselves there too, with the reset ``INIT``, so ``RUN`` may be
   written at once and acceptance waits for the clear. Software that serves release
   3.0 as well may keep the write, which releases 3.1 and 4.0 absorb or use to
   restart the sweep.

Writing 0x00000003 | (memory << 4) | (address << 8) runs the compare-path check
instead: a good part then fails at that memory and address in element 1 of
background 0, which shows the fail path and the result registers to the tester.

While the test runs, samples on ``fe_*`` are dropped and counted in ``DROPPED``, a
clear and ``RUN`` are refused with ``apb_slverr``, and every other register works as
usual. All eight macros run at once, one read or write a cycle each. On release
3.0's layout the block draws 62.55 mW at 150 MHz over the test at the typical corner
(sign-off's power check over the select's window of the bench run that holds the
test, configuration ``demod150-mbist``, run 035), against 107.79 mW at the workload.
Runs 042 and 058 did not run that configuration, so releases 4.0 and 5.1 have no
figure for it. Like
sign-off's other figures it leaves out glitches.

In shift and capture the wrappers hold every memory enable and ``*_BIST_EN`` off, so
no scan pattern reads, writes or selects a memory. A scan test can leave the
self-test's select registers set, so ``func`` is entered with both resets asserted,
as after every scan test.

Memory inputs
~~~~~~~~~~~~~

The count below takes every input pin of the eight macros in the final layout of run
058, which gives run 042's figures again, with the pin directions of the macros' LEF,
and sorts it by what drives it (``make macro-inputs``). A pin is tied when a tie cell
drives it, directly or through buffers.

======================== ======== ========== =========== ========= =======
macro                    inputs   tied BIST  tied other  logic     clock
======================== ======== ========== =========== ========= =======
``u_mem_norm0``          308      98         100         106       4
``u_mem_norm1``          308      98         100         106       4
``u_mem_norm2``          308      98         100         106       4
``u_mem_prev``           308      98         116         90        4
``u_mem_run``            308      98         104         102       4
``u_mem_integ1``         308      98         100         106       4
``u_mem_integ2``         308      98         100         106       4
``u_mem_comb``           282      64         65          151       2
total                    2,438    750        785         873       30
======================== ======== ========== =========== ========= =======

Of the 2,438 inputs, 1,535 are tied to constants: the BIST bit masks (all ones), the
BIST write enable and data of each two-port macro's read port and the BIST read
enable of its write port, the functional bit masks, ``A_DLY`` and ``B_DLY``, the
functional write enable and data of each read port, the read enable of each write
port, and the data bits that a memory does not use. Of the 873 inputs driven by
logic, 454 are BIST inputs, driven by the self-test's command registers beside each
macro, and 419 are the functional address, write data and enables, whose logic cones
end at the macros and are not observed by scan. The 30 clock pins, ``*_CLK`` and
``*_BIST_CLK`` of every port, are fed from the clock tree. Release 2.2 tied all 1,219
BIST inputs and had 15 clock pins.

Release 5.2
-----------

Release 5.2 is release 5.1's function, ports, registers, outline, keep-out, pins and
pin order, supply grid, feed points and macro places. Its RTL differs in one clock
gate, for the normalizer control's 36 shift registers, and its layout is new, from
the same floorplan with the flow's changes of Power of release 5.2 in the
specification. What changes for a top that placed release 5.1:

- Software sees no change.
- The power. Sign-off's figure is 106.88 mW at 150 MHz against 107.47 mW, and
  95.29 mW at 133 MHz against 95.81 mW. With glitches and the fill, by our
  measurement, it is 115.44 mW at 150 MHz against 116.84 mW, still over the 110 mW
  limit (Power).
- The abstract keeps release 5.1's outline, pins, pin shapes, supply pins and
  obstructions line for line. Only the antenna figures of 180 of its 211 pins
  change, so a top must run its antenna check again with the new LEF.
- The Liberty views, netlist, SPEF and constraints are new. The constraints keep
  release 5.1's clocks and port budgets and name new reference registers for the
  mean register clock. The ``clk`` insertion delays are later by up to 0.163 ns at
  slow and the ``pclk`` ones earlier by up to 0.028 ns, so the top's tree must be
  balanced again (Clocks and budgets).
- The timing. The worst setup at 150 MHz is +0.154 ns against +0.133 ns, hold
  +0.078 ns against +0.077 ns, and the tracker loop +0.432 ns against +0.439 ns.
  With the fill, by our estimate, setup is +0.137 ns against +0.108 ns and the
  tracker loop +0.372 ns (Effect of the fill).
- The drop at 150 MHz is 0.113% on VDD and 0.180% on VSS against 0.100% and 0.185%
  (Supply). The stripes and feed points are release 5.1's.
- The scan chains hold 611 or 612 flops on each ``clk`` chain and 414 on ``pclk``,
  5,309 flops as in release 5.1 (Test), and the patterns come
  from the new netlist. About half the stuck-at faults of the shift gate's enable
  are untestable (Test).
- The spares. 32 groups hold 1,126 cells with 38 registers, against 34 groups,
  1,129 cells and 39 registers, and every register of the block has a group of its
  own region within 300 um (farthest 287.5 um). Each spare clock gate drives its
  register alone. ``demod.spares.tsv`` lists them anew.
- The metal fill is drawn for the new routing with the same boxes. The kit's density
  deck finds Metal2 at 37.03% (release 5.1: 35.76%) and every Metal1 to Metal5 rule
  met.
- The top-level run of run 066 placed the abstract with the monitor stand-in, joined
  straps to 169 stripe crossings of each net, routed the 209 port nets with no
  violation and timed the ports at 150 MHz on a tree balanced to release 5.2's
  models: setup +0.398 ns at slow on ``m_axis_tready`` and hold +0.130 ns at fast on
  the stream outputs, against +0.576 ns and +0.135 ns (Clocks and budgets).

Every figure above is the release run 066's for release 5.2 and run 058's for
release 5.1. ``demod.pins`` and ``demod.feeds.toml`` equal release 5.1's
byte for byte, and with its ``ANTENNA`` lines left out the LEF equals release 5.1's.

Release 5.1
-----------

Release 5.1 is release 5.0's function, ports, registers, outline, keep-out, pins and
pin order, supply grid, feed points and macro places, with two mends of the RTL. The
normalizer carries each tracker shift with its sample from the cycle that masks its
dither term (specification, The tracker loop). Each group of registers that one reset
alone clears takes the handshakes' state through one deciding gate or register, and
each take and acknowledge that it samples is masked by the handshake reset
(specification, Resets of one side). The layout is new, from the same flow and
floorplan, with the repair after global route keeping 0.45 ns of setup in hand. What
changes for a top that placed release 5.0:

- Software. ``STATUS.CLEARING`` lags the core by one ``clk`` cycle more than before.
  ``SNAP_BUSY`` falls one ``pclk`` cycle after the counters are copied, so the new
  copy can be read one cycle before it falls. A clear request that arrives during the
  sweep restarts it in the cycle after the core takes it (interface description,
  Registers and Where requests meet). A ``SHIFTS`` write while samples stream now
  gives every sample one value of each field.
- The power. Sign-off's figure is 107.47 mW at 150 MHz against 107.28 mW, and
  95.81 mW at 133 MHz against 95.64 mW. With glitches and the fill, by our
  measurement, it is 116.84 mW at 150 MHz against 116.30 mW, still over the 110 mW
  limit (Power).
- The abstract keeps release 5.0's outline, pins, pin shapes, supply pins and
  obstructions line for line. Only the antenna figures of 152 of its 211 pins change,
  since the nets inside are routed anew, so a top must run its antenna check again
  with the new LEF.
- The Liberty views, netlist, SPEF and constraints are new. The constraints keep
  release 5.0's clocks and port budgets and name new reference registers for the mean
  register clock. The ``clk`` insertion delays are later by up to 0.130 ns at slow and
  the ``pclk`` ones earlier by up to 0.095 ns, so the top's tree must be balanced
  again (Clocks and budgets).
- The timing. The worst setup at 150 MHz is +0.133 ns against +0.270 ns, on an
  unwrapper register that takes ``u_mem_run``'s read data. Hold is +0.077 ns against
  +0.064 ns, and the tracker loop keeps +0.440 ns against +0.444 ns (Clocks and
  budgets). With the fill, by our estimate, the worst setup at 150 MHz is +0.108 ns
  against +0.210 ns (Effect of the fill).
- The drop at 150 MHz is 0.100% on VDD and 0.185% on VSS against 0.124% and 0.206%
  (Supply). The stripes and feed points are release 5.0's.
- The scan chains hold 611 or 612 flops on each ``clk`` chain and 414 on ``pclk``,
  5,309 in all against 5,285 (Test), and the patterns come from the new netlist.
- The spares. 34 groups hold 1,129 cells with 39 registers, against 32 groups, 1,028
  cells and 36 registers, and every register of the block has a group of its own
  region within 300 um (farthest 288.1 um). ``demod.spares.tsv`` lists them anew.
- The metal fill is drawn for the new routing with release 5.0's boxes. The kit's
  density deck finds Metal2 at 35.76% and every Metal1 to Metal5 rule met. Activ,
  TopMetal1 and TopMetal2 stay the chip's to fill (Metal fill).
- The top-level run of run 058 placed the abstract with the monitor stand-in, joined
  straps to 169 stripe crossings of each net, routed the 209 port nets with no
  violation and timed the ports at 150 MHz on a tree balanced to release 5.1's
  models: setup +0.576 ns at slow and hold +0.135 ns at fast, both on
  ``m_axis_tready``, against +0.521 ns and +0.148 ns.

Every figure above is run 058's for release 5.1 and run 055's for release 5.0. We
compared the views with release 5.0's as laid out again from commit 96bd0b2 in run
057, whose layout inputs are fb2160a's and whose GDS, LEF, Liberty views, netlist,
``demod.func.sdc``, ``demod.pins`` and ``demod.feeds.toml`` match release 5.0's
manifest byte for byte (release notes, Release 5.0). With its ``ANTENNA`` lines left
out the LEF equals that one line for line, and the constraints differ only in their
reference pins. ``demod.pins`` and ``demod.feeds.toml`` also equal the pin order and
feed points committed in fb2160a. The GDS, netlist and SPEF were not compared beyond
their checksums, which differ as a new layout's must. The output delay of
``m_axis_tvalid`` after ``rst_n`` and the self-test's power were not measured on
release 5.1's layout (Resets, Memory self-test).

Release 5.0
-----------

Release 5.0 is release 4.1's function, ports, registers, outline, keep-out, pins and
pin order, grid and macro places, with a new netlist whose power is lower: the
CORDIC adds both angle steps of a stage as one constant chosen by the two registered
directions, and the normalizer's gain target comes from a trailing copy of the dither
generator (specification, Power of release 5.0). Each changed unit is proved equal to
release 4.1's. Software sees nothing new. The layout is new, from the same flow and
floorplan. What changes for a top that placed release 4.1:

- The power. Sign-off's figure is 107.28 mW at 150 MHz against 108.71 mW, and
  95.64 mW at 133 MHz against 96.91 mW. With glitches and the fill, by our
  measurement, it is 116.3 mW at 150 MHz against 119.3 mW, still over the 110 mW
  limit (Power).
- The abstract keeps release 4.1's outline, pins, pin shapes, supply pins and
  obstructions line for line. Only the antenna figures of the pins change (their
  partial metal and cut areas), since the nets inside are routed anew, so a top must
  run its antenna check again with the new LEF.
- The Liberty views, netlist, SPEF and constraints are new. The clock insertion
  delays are later by up to 0.176 ns on ``clk`` at slow, so the top's tree must be
  balanced again (Clocks and budgets).
- The drop at 150 MHz is 0.124% on VDD and 0.206% on VSS against 0.112% and 0.177%
  (Supply). The stripes and feed points are release 4.1's.
- The scan chains hold 609 or 610 flops on each ``clk`` chain and 411 on ``pclk``
  (Test), and the patterns come from the new netlist.
- The spares. 32 groups hold 1,028 cells with 36 registers, against 37 groups, 1,256
  cells and 43 registers, and every register of the block has a group of its own
  region within 300 um. ``demod.spares.tsv`` lists them anew.
- The metal fill is drawn for the new routing, with boxes 3 and 4 um wide added on
  Metal2 and Metal3. The kit's density deck finds Metal2 at 35.80% and every Metal1
  to Metal5 rule met; Activ, TopMetal1 and TopMetal2 stay the chip's to fill (Metal
  fill).
- The top-level run of run 055 placed the abstract with the monitor stand-in, joined
  straps to 169 stripe crossings of each net, routed the 209 port nets with no
  violation and timed the ports at 150 MHz on a tree balanced to release 5.0's
  models: setup +0.521 ns at slow and hold +0.148 ns at fast.

Release 4.1
-----------

Release 4.1 is release 4.0 with metal fill on Metal1 to Metal5 in the block's own
area (Metal fill). The RTL, netlist, cells and their places, routing, grid, pins and
pin order, outline, keep-out, clock tree, spares and abstract are release 4.0's, and
the database that sign-off reads is the router's, without fill. What changes for a top
that placed release 4.0:

- The GDS alone. It holds release 4.0's layout byte for byte plus the fill's boxes on
  the filler datatype of Metal1 to Metal5 (``make compare-layers``: 5 of 39 layers
  differ, all filler layers, and no base layer). The LEF, Liberty views, netlist,
  SPEF, constraints, pin order and spares' list equal release 4.0's byte for byte
  (run 047).
- The chip's fill must not enter the block on Metal1 to Metal5, which the abstract
  already blocks, and its TopMetal1 fill keeps 3 um from the block's stripes.
- The chip's density run now finds the block's metals within the kit's limits. The
  chip still has to bring Activ, TopMetal1 and TopMetal2 to their global minima.
- Timing and power of the views leave the fill out. With it, by our estimate, the
  block's clocks arrive up to 0.046 ns later at slow, the worst setup path keeps
  +0.121 ns at 150 MHz and the power at 150 MHz is 109.52 mW (Effect of the fill).

Release 4.0
-----------

Release 4.0 is release 3.1's block in an outline four fifths of the size, for the
next chip. ECO 2 is folded into the RTL, so the memories are cleared after every
self-test exactly as in release 3.1, and software sees nothing new beside release
3.1. The ports, the pin order along each edge, the grid's layers, the clocks, the port
budgets and the modes are release 3.1's. The floorplan and layout are new
(specification, Floorplan of release 4.0), and so is every view. What changes for a
top that placed release 3.1:

- The outline. The die is 1764.00 by 1175.58 um (2,073,723 um2) against 1972.32 by
  1315.44 um, with the keep-out of release 3.1's size at the new north-east corner
  (Outline and keep-out).
- The pins. Each keeps its edge, layer and place in its edge's order, and every
  coordinate is new (Pins). ``rst_n`` moved to the south band of the west edge.
- The supply. 23 stripes of each net in place of 26, from release 3.1's first x, five
  of each stopping under the keep-out, one short stripe of each net between the two
  south SRAMs, and 170 feed points on each net against release 3.1's 220 on VDD and
  216 on VSS (run 038). The chip's straps keep their pitch and offsets, and the
  block's larger drop is now on VSS (Supply).
- The clock insertion delays are shorter (Clocks and budgets). At fast the earliest
  ``clk`` comes 0.051 ns earlier and the latest 0.066 ns, and ``pclk`` 0.055 ns and
  0.038 ns. The next chip's tree is balanced to release 4.0's models, as in the
  top-level run below.
- The power: 108.71 mW at 150 MHz against 107.80 mW, and 96.91 mW at 133 MHz against
  96.10 mW (run 042, Power). With glitches counted the block exceeds the limit at
  150 MHz (run 048, Power).
- The density. The unfilled block's metals are 3 to 4 points denser than release
  3.0's, and 13 of the kit's 37 density rules are unmet, all minimum densities, as
  before (Metal fill).
- The scan chains keep release 3.1's lengths, 613 or 614 flops on each ``clk`` chain
  and 411 on ``pclk`` (scan shift of run 042), but were stitched anew on the new
  placement (Test).
- The spares. 37 groups hold 1,256 cells: six groups of 75 cells in the control
  region and 31 of 26 cells in the normalizer, CORDIC, back-end and input regions,
  with 43 registers behind their own clock gates. Each register of the block has a
  group of its own region within 300 um (farthest 281.1 um, run 042). ECO 2 is in the
  RTL, so no spare is used, and ``demod.spares.tsv`` lists every spare anew.
- The views. The abstract (outline, keep-out, pins, stripes and obstructions), the
  Liberty models, the netlist, the parasitics and the constraints are all new, and
  none of release 3.1's fits release 4.0's layout.
- The top-level run of run 042 placed the abstract with the monitor stand-in, joined
  straps at the offsets above to 169 stripe crossings of each net, routed the 209 port
  nets with no violation and timed the ports at 150 MHz on a tree balanced to release
  4.0's models. It passed setup with +0.541 ns at slow (``scan_in``) and hold with
  +0.129 ns at fast (``scan_out``), against +0.323 ns and +0.154 ns for release 3.1
  (run 038).

Release 3.1
-----------

Release 3.1 is release 3.0 with one change of function (ECO 2), made in the metal
and via masks alone on release 3.0's routed database: the memories are cleared
after every self-test that has selected them, a test that ``presetn`` ends included
(interface description, Clear after a test in release 3.1). Its base layers, cells,
pins, pin order and outline are release 3.0's, so a top that placed release 3.0
places release 3.1 in the same spot, and a wafer of 3.0's base layers takes 3.1's
masks. What changes for such a top:

- Software. Step 6 of the self-test procedure (Memory self-test, under Test): after
  a test that ``presetn`` ended, ``RUN`` may be written without ``CMD.CLEAR``.
  Nothing else changes at the ports or in the registers.
- The masks. ``make compare-layers`` on the two GDS files (run 038) finds the
  change in eight layers and none below Metal1:

  =================== ========== ========== ==========
  layer                   3.0        3.1    XOR shapes
  =================== ========== ========== ==========
  Metal2 (10/0)        1,936,562  1,936,604        466
  Via1 (19/0)          1,357,579  1,357,587         38
  Via2 (29/0)            750,581    750,596        192
  Metal3 (30/0)          751,900    751,966        270
  Via3 (49/0)            397,833    397,846         33
  Metal4 (50/0)           94,255     94,289         73
  Via4 (66/0)            184,842    184,850         14
  Metal5 (67/0)           41,686     41,702         24
  =================== ========== ========== ==========

  Metal1, the top metals and every base layer are release 3.0's shape for shape.
- The power: 107.80 mW at 150 MHz against 107.79 mW, and 96.10 mW at 133 MHz against
  96.09 mW (run 038). The flag's register and its clock gate, now clocked every
  cycle, draw about 0.012 mW.
- The clock insertion delays. The models give ``clk`` 1.280 to 1.549 ns at slow and
  0.535 to 0.647 ns at fast, against release 3.0's 1.282 to 1.549 ns and 0.535 to
  0.647 ns, since the flag's register is a new timed sink of its gated branch.
  ``pclk`` is unchanged. No top needs a rebalance for it. The top-level run on 3.1's
  views (run 038) passed setup with +0.323 ns at slow and hold with +0.154 ns at fast,
  release 3.0's figures.
- The abstract. ``demod.lef`` and ``demod.pins`` are release 3.0's byte for byte,
  antenna figures included, since no rerouted net reaches a pin. The Liberty views
  differ from release 3.0's only in the last digit of some delays (2,182 lines at
  slow and 2,142 at fast, at most 0.00002 ns), from the new extraction.
- The scan chains: chain 3 gains the flag's register and has 614 flops, so a
  tester's chain 3 patterns grow by one bit. The other chains keep their lengths.
- The spares. ``demod.spares.tsv`` lists the nine spares that ECO 2 uses without
  their ties (group ``control_2`` and one ``nand2b`` of group ``input_1``).

Release 3.0
-----------

Release 3.0 is release 2.2 with the memory self-test of the eight SRAMs, started and
read over APB (see Memory self-test under Test). It keeps release 2.2's ports, pin
order, outline, memories, both grades on one layout and the three modes, so a top
that placed release 2.2 places release 3.0 in the same spot with the same pins. The
function at the ports is release 2.2's but for the three new registers at 0x44 to
0x4C and the refusals while a test runs. What changes for such a top:

- The power, by the table under Power: 107.79 mW at 150 MHz against 107.55 mW, and
  96.09 mW at 133 MHz against 95.88 mW. The self-test draws 62.55 mW at 150 MHz while it
  runs.
- The clock insertion delays. The timing models give the earliest and latest
  register clock, and sign-off the mean:

  ======== ======== ================== ================== ========== ==========
  clock    corner   model, 2.2         model, 3.0         mean, 2.2  mean, 3.0
  ======== ======== ================== ================== ========== ==========
  ``clk``  slow     1.320 to 1.560 ns  1.282 to 1.549 ns  1.571 ns   1.599 ns
  ``clk``  fast     0.529 to 0.635 ns  0.535 to 0.647 ns  0.658 ns   0.674 ns
  ``pclk`` slow     0.634 to 0.818 ns  0.816 to 0.903 ns  0.907 ns   1.042 ns
  ``pclk`` fast     0.271 to 0.348 ns  0.344 to 0.385 ns  0.380 ns   0.434 ns
  ======== ======== ================== ================== ========== ==========

  At the fast corner the earliest ``clk`` moves 0.006 ns later and the latest 0.012
  ns, and ``pclk``'s earliest moves 0.073 ns later and its latest 0.037 ns, since
  the register file grew by 53 flops. Every move is smaller than release 2.2's
  top-level hold margin (+0.149 ns at fast), so a top balanced to release 2.2 needs
  no rebalance. The top-level run of run 035, balanced to release 3.0 from its
  models, passed setup with +0.323 ns at slow (``m_axis_tready``) and hold with
  +0.154 ns at fast (the APB outputs).
- The abstract. The pins, their order and every shape but the antenna figures are
  release 2.2's byte for byte. The ``ANTENNA*`` lines of the pins differ (1,586
  lines), since they follow the new routing inside, so a top's antenna check must
  read release 3.0's abstract.
- The scan chains are longer (613 or 614 flops on each ``clk`` chain and 411 on
  ``pclk``, see Test), and the block has 5,316 flops.
- The spares. 35 groups hold 1,106 cells, the self-test's unit inside the control
  region's reach, and ``demod.spares.tsv`` lists them anew.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells in its base layers, for later changes of
function in the metal and via masks alone, and with the capture mode of full scan
signed off. It keeps release 2.1's function, ports, pin order, outline and memories,
and both grades on one layout, so a top that placed release 2.1 places release 2.2 in
the same spot with the same pins. The synthesized netlist is release 2.1's byte for
byte. What changes for such a top:

- The spares. 37 groups hold 1,158 cells (41 registers behind their own clock gates,
  the gates of the block's mix, drivers, delay cells, diodes and ties), 4.6% of
  release 2.1's placed cells and 0.60% of the core. Each register of the block has a
  group of its own region within 300 um. ``demod.spares.tsv`` lists every spare with
  its place and tied pins, and the specification (Spare cells) gives the procedure
  for a metal-only change, which a trial of ECO 1's size followed with the base
  layers, pins, pin order and outline unchanged (run 030).
- The capture mode. ``demod.capture.sdc`` holds its constraints, and the Resets and
  Test sections give what a top checks in it.
- The power, by the table under Power: 107.55 mW at 150 MHz against 107.24 mW, and
  95.88 mW at 133 MHz against 95.60 mW. The spares draw 0.09 mW and the tree for their
  41 clock gates 0.20 mW.
- The clock insertion delays. The timing models give the earliest and latest
  register clock, and sign-off the mean:

  ======== ======== ================== ================== ========== ==========
  clock    corner   model, 2.1         model, 2.2         mean, 2.1  mean, 2.2
  ======== ======== ================== ================== ========== ==========
  ``clk``  slow     0.951 to 1.241 ns  1.320 to 1.560 ns  1.317 ns   1.571 ns
  ``clk``  fast     0.396 to 0.521 ns  0.529 to 0.635 ns  0.546 ns   0.658 ns
  ``pclk`` slow     0.816 to 0.932 ns  0.634 to 0.818 ns  1.038 ns   0.907 ns
  ``pclk`` fast     0.345 to 0.396 ns  0.271 to 0.348 ns  0.433 ns   0.380 ns
  ======== ======== ================== ================== ========== ==========

  The tree builder took nine levels for ``clk`` where release 2.1 had seven, with
  less skew (0.234 ns against 0.281 ns in sign-off), so ``clk`` arrives later. At the
  fast corner its earliest register clock moves 0.133 ns later and its latest
  0.114 ns later, and ``pclk``'s earliest moves 0.074 ns earlier. Release 2.1's
  top-level run held +0.135 ns of hold at fast, so a top whose tree was balanced to
  release 2.1's latencies must rebalance to release 2.2's. The top-level run of run
  031, balanced to release 2.2 from its models, passed setup with +0.651 ns at slow
  (``m_axis_tready``) and hold with +0.149 ns at fast (the APB outputs).
- The abstract. The pins, their order and every shape but the antenna figures are
  release 2.1's byte for byte. The ``ANTENNA*`` lines of the pins differ (1,216
  lines), since they follow the new routing inside, so a top's antenna check must
  read release 2.2's abstract.
- The reset pins in capture need a removal check at the top, with the figures under
  Resets, since the Liberty views carry no removal arcs.

Release 2.1
-----------

Release 2.1 is release 2.0 with the workload power at 150 MHz brought from 120.4 mW
to 107.2 mW. It keeps release 2.0's function at the ports, its ports, pin order,
outline and memories, and both grades on one layout, so a top that placed release 2.0
places release 2.1 in the same spot with the same pins. What changes for such a top:

- The power, by the table under Power, at both grades.
- The latency. A sample's output word leaves nine ``clk`` cycles earlier than in
  release 2.0, since the CORDIC holds two iterations in each register stage. The
  output stream is the same word for word and in the same order, and the interface
  description states no latency that moves.
- The clock insertion delays. The timing models give the earliest and latest
  register clock (their minimum and maximum clock tree paths, to which a top balances
  its tree), and sign-off gives the mean register clock, from which the port budgets
  count:

  ======== ======== ================== ================== ========== ==========
  clock    corner   model, 2.0         model, 2.1         mean, 2.0  mean, 2.1
  ======== ======== ================== ================== ========== ==========
  ``clk``  slow     1.244 to 1.455 ns  0.951 to 1.241 ns  1.485 ns   1.317 ns
  ``clk``  fast     0.531 to 0.608 ns  0.396 to 0.521 ns  0.657 ns   0.546 ns
  ``pclk`` slow     0.798 to 0.835 ns  0.816 to 0.932 ns  0.950 ns   1.038 ns
  ``pclk`` fast     0.334 to 0.354 ns  0.345 to 0.396 ns  0.399 ns   0.433 ns
  ======== ======== ================== ================== ========== ==========

  The earliest ``clk`` at the fast corner moves 0.135 ns earlier, more than the hold
  margin of release 2.0's top-level run (+0.083 ns at fast), so a top whose tree was
  balanced to release 2.0's latencies must rebalance its tree to release 2.1's. The
  block's tree is also wider, since its leaves are sized for power after the tree is
  balanced (skew 0.281 ns against 0.196 ns in sign-off), and the block repairs the
  hold of its test and APB inputs for a launch 0.2 ns before the mean, so that a top
  launching from the earliest register clock keeps a margin. The top-level run of run
  026, balanced to release 2.1 from its models, passed setup with +0.491 ns at slow and
  hold with +0.135 ns at fast (both on ``m_axis_tready``), against +0.610 ns and
  +0.083 ns for release 2.0 (run 020).
- The abstract. The pins, their order and every shape but the antenna figures are
  release 2.0's byte for byte. The ``ANTENNA*`` lines of the pins differ (1,881 lines),
  since they follow the new routing inside, so a top's antenna check must read
  release 2.1's abstract.
- The scan chains are shorter (529 or 530 flops on each ``clk`` chain, see Test), and
  the block has 4,592 flops.

Speed grades
------------

Release 2.0 is one layout signed off at 150 MHz and again at 133.33 MHz. It keeps
release 1.1's function, ports, outline and pin order, so a top that placed release
1.1 takes it in place. What changes for such a top:

- The core period may drop to 6.667 ns. ``demod.func.sdc`` holds the block's
  functional constraints at 150 MHz and ``demod.func133.sdc`` at 133 MHz, and
  ``demod.shift.sdc`` serves both, since shift runs at 40 ns.
- The port budgets are the same absolute times, so the time left inside the block
  shrinks by 0.833 ns on every ``clk`` port. The block meets them at 150 MHz in run
  020 (top-level setup +0.610 ns at slow, hold +0.083 ns at fast).
- The block draws 120.4 mW at 150 MHz at the workload (run 020), 12% more than the
  107.3 mW at 133 MHz, with the drop given under Supply.
- The pin order and the pins of the abstract are release 1.1's byte for byte. The
  abstract differs from release 1.1's only in the antenna figures of the pins
  (``ANTENNA*`` lines), which follow the new routing inside the block. A top's
  antenna check must read release 2.0's abstract.
- The comb memory holds another encoding of the same state (see the specification,
  CIC decimator). Nothing at the ports shows it.
- After a core reset the first acceptance can come one ``clk`` cycle later at 150 MHz
  than at 133 MHz, by the rule of the interface description (Memory clear after a
  core reset).

Metal fill
----------

Releases 4.1, 5.0 and 5.1 carry metal fill on Metal1 to Metal5 in their own area,
drawn into the GDS alone (specification, Metal fill of release 4.1). The fill shapes
are boxes on the kit's filler datatype (22) of each layer in the block's top cell,
326,715 of them in release 5.1 (run 058), 326,518 in release 5.0 (run 055) and 335,450
in release 4.1 (run 047):

========== ========= ========= ============================== ============================
layer      boxes,    boxes,    sizes (um), largest first      spacing to other metal
           5.1       5.0
========== ========= ========= ============================== ============================
Metal1     35,752    36,636    4.8, 2.4 and 1 wide, 2.4 tall  0.42 um, in the rows between
                                                              the rails
Metal2     55,454    56,608    5x5, 4x5, 3x5, 4x4, 3x3, then  0.42 um
                               2 to 1 by 5 to 1
Metal3     45,830    45,121    5x5, 5x4, 5x3, 4x4, 3x3, then  0.42 um
                               5 to 1 by 2 to 1
Metal4     82,605    82,910    2 to 1 wide, 5 to 1 tall       0.42 um
Metal5     107,074   105,243   5 to 1 wide, 2 to 1 tall       0.42 um, also over the SRAMs
========== ========= ========= ============================== ============================

Release 5.0 added the boxes 4 and 3 um wide on Metal2 and Metal3, both ways, which
its routing needed for Metal2's 35% (34.87% without them, by the fill's own count).
Release 5.1's fill is drawn for its own routing with the same boxes and spacings.

Boxes stand 0.42 um apart. Clock nets and the nets of the paths closest to the clock
keep fill 1.2 um away on their layer and 0.5 um beyond their edges on the layers
above and below. Nothing is drawn within 1 um of the die's edge, on Metal1 to Metal4
over the SRAMs, or in the keep-out as blocked, from (1362.72, 733.32) um to the die's
corner, with 1 um beyond it. The database, the DEF, the netlist, the SPEF and the
Liberty views hold no fill, so the chip's extraction of the block's SPEF and our
timing and power figures leave it out (Effect of the fill below).

The kit's density deck on release 5.2's GDS, taking the die with its keep-out as the
chip (``make density``, run 066, whose summary equals the committed one),
finds every Metal1 to Metal5 rule met, as on release 5.1's (run 058):

========== ========= ========= ================ ============================ ==================
layer      5.2       5.1       kit's global     5.2's 800 um windows, lowest  kit's window
                               limits           to highest                    limits
========== ========= ========= ================ ============================ ==================
Metal1     41.40%    40.94%    35% to 60%       33.29% to 44.94%              25% to 75%
Metal2     37.03%    35.76%    35% to 60%       30.54% to 41.10%              25% to 75%
Metal3     37.78%    36.60%    35% to 60%       31.63% to 42.23%              25% to 75%
Metal4     39.91%    38.96%    35% to 60%       33.42% to 44.48%              25% to 75%
Metal5     49.30%    48.74%    35% to 60%       41.09% to 55.85%              25% to 75%
Activ      33.05%    33.12%    35% to 55%       26.09% to 36.88%              25% to 65%
GatPoly    19.13%    19.05%    at least 15%
TopMetal1  5.29%     5.29%     25% to 70%
TopMetal2  0%        0%        25% to 70%
========== ========= ========= ================ ============================ ==================

The lowest window of every metal is the north-east one, from (964, 375.58) um, which
holds most of the keep-out (run 058's count). Metal2 meets its global minimum by 2.03
points (release 5.1: 0.76). Release 4.0 had 13 rules
unmet (Metal1 28.54%, Metal2 18.40%, Metal3 22.27%, Metal4 19.93% and Metal5 13.16%
over the die, and 27 windows under 25%). The slit rules do not apply, since no box is
wider than 5 um. The fill is a measurement for the chip, not a check of the block, and
sign-off's own density check stays off, since it judges a filled chip with its
TopMetal1, TopMetal2 and global Activ.

What is left to the chip:

- Metal1 to Metal5 over the block belong to the block. The abstract blocks them, and
  the chip draws no fill or wire there.
- TopMetal1 (5.29%, the block's stripes) stays open between the stripes for the
  chip's routing and fill. The chip must keep its TopMetal1 fill at least 3 um from
  the stripes (the kit's TM1Fil.c), as the estimate below assumes.
- TopMetal2 (0%) is the chip's, with no shape of the block on it.
- Activ (33.05%, under the global 35%) and GatPoly (19.13%) are not filled, since every
  window meets Activ and a device layer may not lie over a cell. The chip's Activ fill
  around the block must bring the chip's global figure to 35%.

Effect of the fill
~~~~~~~~~~~~~~~~~~

We estimate the fill's effect on a copy of the final database with the fill's boxes
added as grounded metal, the most that floating fill can add, and a TopMetal1 fill as
the chip will draw it (5 by 10 um boxes 3 um apart and at least 3 um from the stripes,
to the kit's minimum of 25%). Each figure is sign-off's plus the change in the flow's
own extraction and timing (``make fill-estimate``, run 066 for release 5.2, run 058
for release 5.1):

================================ ============ ========= ========== =============
figure                           sign-off,    change    estimate,  estimate,
                                 5.2                    5.2        5.1
================================ ============ ========= ========== =============
setup at 150 MHz, slow           +0.154 ns    -0.017    +0.137 ns  +0.108 ns
tracker loop at 150 MHz, slow    +0.432 ns    -0.060    +0.372 ns  +0.398 ns
hold, fast                       +0.078 ns    +0.006    +0.078 ns  +0.077 ns
hold, slow                       +0.225 ns    +0.014    +0.225 ns  +0.205 ns
setup at 133 MHz, slow           +0.987 ns    -0.017    +0.970 ns  +0.941 ns
tracker loop at 133 MHz, slow    +1.265 ns    -0.060    +1.205 ns  +1.231 ns
power at 150 MHz                 106.88 mW    +0.83     107.70 mW  108.33 mW
================================ ============ ========= ========== =============

The tracker loop's sign-off figure here is the group's slack on sign-off's slow
parasitics as the router's timer gives it. The estimate takes a change in hold only
where it is negative, so the unfilled layout stays the hold case.

On release 5.2 the fill adds 41.8 pF at slow over the block, 1.03 pF of it on the
1,168 clock nets (release 5.1: 39.0 pF and 1.06 pF on 1,181). The registers' ``clk``
arrives later by 0.038 to 0.041 ns at slow and 0.015 to 0.017 ns at fast, and
``pclk`` by 0.014 ns and 0.005 ns (release 5.1: ``clk`` 0.042 to 0.053 ns and 0.013
to 0.017 ns), so a top balanced to the Liberty views sees the block's clocks a
little late with fill. The estimate takes the chip's TopMetal1 fill over the block at
the kit's minimum of 25%. A chip that fills TopMetal1 more densely over the block adds
capacitance to the block's Metal5 wires beyond the estimate, so it must keep to about
that density there or time the block with its own fill. The SPEF and Liberty views
leave the fill out, so a chip that extracts the block with its fill will see these
changes.

Current density
~~~~~~~~~~~~~~~

Each segment and via of VDD and VSS in sign-off's drop analysis at the workload at
150 MHz, at the typical corner, is held to the technology LEF's DC limit, mA per um of
width on wires and mA per cut on vias, with the limits used as given
(``make current-density``, run 066 for release 5.2, run 058 for release 5.1). Every
one is within its limit:

=========== ============ ============ =================================================
layer       5.2          5.1          where, release 5.2
=========== ============ ============ =================================================
Metal1      28.05%       22.23%       VSS: a cell's own VSS pin near (128, 696) um
Via1-Via4   5.12%        5.56%        the VSS stack at (897.90, 506.52) um
TopVia1     5.07%        5.06%        VDD at (708.90, 788.56) um
Metal5      3.22%        3.21%        a VSS stripe
Metal4      2.33%        2.33%        VDD
TopMetal1   1.97%        1.86%        a VSS stripe
SRAM pins   0.23%        0.23%        ``VDD!`` of ``u_mem_integ2``, by the cuts that
                                      feed it
=========== ============ ============ =================================================

The worst Metal1 figure is the current of one cell's pin, which moves with the
placement: the next VSS pins read 21.00% and 19.41%, and the worst VDD pin 16.65%.

The LEF gives each cut layer one value, which we read as mA per cut. Read as mA per
um2 of cut, a Via1 cut would carry 0.014 mA, under a tenth of what the narrowest
Metal1 wire may, so the per-cut reading is the kit's. Signal nets are not checked,
since the kit gives no AC or RMS limit.

Open items
----------

- The 419 functional SRAM inputs leave their logic unobserved by scan, and the
  memory self-test does not reach them (see Memory inputs). The self-test leaves out
  a read disturbed by a write through the other port in the same cycle, the failing
  bit and retention (specification, Memory built-in self-test).
- The datasheet does not show how the macros' BIST select is built, and the design
  relies on the datasheet's quiet cycle around each change of ``*_BIST_EN``.
- The reset ports have recovery arcs in the Liberty views but no removal arcs, since
  ``func`` takes hold off them. In capture a top checks their removal from the
  figures under Resets. ``m_axis_tdata[47:42]`` and ``apb_addr[1:0]`` have no arcs
  at all.
- The layout flow does not repair removal on the reset pins, since its own mode takes
  hold off them, so capture's removal margins (+0.104 ns at fast in run 066,
  +0.087 ns in run 058,
  +0.107 ns in run 055, +0.135 ns in run 042, +0.157 ns in run 035) are sign-off's
  alone.
- The spare registers' recovery and removal are not timed until a change clocks
  them, and the spare gates' faults are untestable until used.
- The top-level run merged no top GDS, so the kit's DRC, antenna and LVS decks were
  not run on the top, and it had no drop analysis or clock tree of its own.
- Sign-off's timing, power and extraction, and the SPEF and Liberty views, leave the
  metal fill out. Its effect is our estimate with grounded fill, which leaves out the
  coupling between signals through it (Effect of the fill). The chip's own fill must
  bring Activ (33.05%), TopMetal1 (5.29%) and TopMetal2 (0%) to their global minima
  (Metal fill).
- ``CORDIC_ITERATIONS`` is at 18, the top of its range. Release 5.2 has 29,607
  placed cells against the plan's 27,500, 1,126 of them spares (run 066). Release 5.1
  had 30,425 with 1,129 spares (run 058), release 5.0 29,542 with 1,028 spares (run
  055) and release 4.0 30,309 with 1,256 spares (run 042). No logic was added to meet
  a size.
- Sign-off's power figures come from a simulation without cell delays and leave out
  glitches. Release 5.2 draws 106.88 mW at 150 MHz by sign-off and 115.44 mW with
  glitches and the fill by our measurement (run 066, see Power), 5.44 mW over the
  110 mW limit. Release 5.1 drew 116.84 mW (run 058) and release 5.0 116.30 mW (runs
  053 to 055), after three recovery plans (release 4.1: 119.32 mW, run 048). The block
  is not within its power budget at 150 MHz, and a top must budget about 116 mW
  for it, 126 mW while streaming. The measurement ends as open while the
  project's row ``timed_power`` lists its figure rounded up, and fails on a higher
  figure.
- The layout's placement and repair price power by the router's play of the first
  2,048 cycles of the workload, in which the SRAMs' 512 outputs move at random and
  the reset, configuration and clear weigh five times their share of sign-off's run
  (specification, Power of release 5.2). The measured figure judges the result.
- The hold ECO round names six scan inputs of release 5.2's layout, on which the
  router's timer reads about 0.02 ns more hold than sign-off does. A new layout needs
  the round's list renewed from its sign-off, and the round fails where a pin is
  missing.
- Four mutants of the RTL survive in run 066, as in run 058, in both grades, within the bars of the
  verification plan: 28 of 30 are caught in the whole block and 18 of 20 in the
  control, against 29 of 30 and 19 of 20 on release 5.0 (run 054). Two are in the
  self-test: its drain's second idle cycle (``count_q == DRAIN_LAST``), which a start
  meets only with the core stopped, so that no sample enters after the take, and the
  reset of its first-fail flag, which every start clears before use. The third is the
  removed reset of ``u_ctrl.cfg_ack``, which also survived in release 2.2 and was
  caught by release 3.1's tests. The fourth is new in release 5.1: the snapshot
  take's comparison ``snap_req_sync ^ snap_ack`` held at 1 under its handshake-reset
  mask (``u_ctrl.snap_take``). Neither of the last two was analysed for these notes,
  and no test yet tells them apart.
- A start of the self-test that meets a clear just begun in the core waits for the
  clear. Simulation does not reach that case, since the two status crossings resolve
  in one order there, and the rule that names the lowest of several memories
  failing in one cycle is tested in the model alone.
- Sign-off's bench check notes that the twelve runs take 53 s together, over the
  40 s that it advises, which slows its gate-level and mutant runs. The three runs of
  the memory clear and reset sweeps, as in release 2.2, take 40 s of it. Release
  3.1's tests add about 74,000 ``clk`` cycles to eleven of the runs. In run 042 the
  runs took 40 s at 150 MHz and 53 s at 133 MHz, and in run 058 87 s and 85 s. The
  check printed its note in both grades of both runs.
- Two planted faults of release 3.1's clear logic, the owed clear held back by the
  select alone and the tail-phase term removed, are caught by the clear-hold check
  (``make clear-hold``, a wrapper around every bench run), not by the bench's
  own checks or its mutants. The traffic before a test, with the frame count going
  on through the owed clear, is not run.
- In release 3.1's configurations two mutants survived (the self-test's drain count
  and the reset of its first-fail flag), and the reset of ``u_ctrl.cfg_ack`` was
  caught there by the new tests. Run 042 left the same two survivors on release 4.0.
- The trial of a metal-only change (run 030, on release 2.2) moved every load of a
  spliced net to its ``mux2``, scan inputs included, so three of its muxes sit in
  chains 1, 2 and 8. The chain tracing of release 3.1 finds that; ECO 2's edit
  script keeps scan loads on their nets.
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off does not count because it takes the macros as black boxes. The layout keeps
  the macros apart, and nothing is flagged now.
- The tracker loop has +0.432 ns at slow at 150 MHz (run 066; release 5.1: +0.440 ns,
  run 058), beside the block's worst path at +0.154 ns. The three layouts of release
  4.0's RTL in runs 040 and 041 gave +0.316, +0.601 and +0.269 ns, so the margin moves
  by about 0.3 ns with placement alone. The first layouts of release 5.1's RTL kept
  +0.014 and +0.078 ns by the flow's extraction (run 057) before the repair after
  global route kept a margin in hand, 0.45 ns in release 5.1 and 0.3 ns in release
  5.2 (run 060). The specification (Timing at 150 MHz) gives the change that would
  widen it.
- The worst setup path at 150 MHz keeps +0.154 ns in run 066, and +0.137 ns with the
  fill by our estimate (Effect of the fill). It runs from ``u_mem_integ1``'s read data
  into its self-test's capture register, and moves with the clock tree's arrival at
  the macro and the register.
- The floorplan and GDS checks of runs 042 and 058 look for the block's shapes from
  the monitor's planned corner at (1363.78, 734.58) um, not in the 1 um clearance
  between it and the OVERLAP rectangle's west and south edges, where the floorplan's
  blockage alone keeps wires out and the cells' wells reach 0.24 um in (Outline and
  keep-out).
- The top-level run's crossing check does not count the two short supply stripes
  between the south SRAMs, whose crossings with the first VDD and VSS straps fall on
  joints between pin segments (Supply). The drop analysis fed both, and whether the
  top's grid joins them with vias is not checked.
- Run 042 has no streaming-window power and no power figure for
  the memory self-test on release 4.0's layout, and its top-level run did not repeat
  the placement check's failing cases of run 009 or the timing with no chip tree of
  run 031. Runs 058 and 066 have no power figure for the memory self-test on
  releases 5.1 and 5.2, did not repeat those top-level cases and did not measure the
  delay from ``rst_n`` to ``m_axis_tvalid`` again (Resets).
- The masks of release 5.1's deciding elements hold where the handshake reset
  reaches each AND before the earlier of the two clears reaches the comparison,
  through that flop's clear arc. No check measures that margin (specification, Resets
  of one side).
- Run 060 measured release 5.2's layout with sign-off's power and timing alone, and
  run 063 renewed the record of figures from that layout's build with sign-off's
  ``--only``; the whole sign-off of release 5.2, with the lock compared, is the
  release run 066.
