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
run that produced it. The figures here are those of release 2.2, whose layout was
signed off in both grades and in the three modes by run 031, which also placed the
abstract at a top level of our own at 150 MHz. The release run (run 032) repeated
every figure and view. Release 2.2 is release 2.1 with spare cells for later
metal-only changes and the capture mode of full scan signed off. The section Release
2.2 gives what changes for a top that placed release 2.1, Release 2.1 what changed
from release 2.0, and Speed grades what changed from release 1.1.

Views
-----

``make views`` writes the views into one folder:

======================= ==============================================================
file                     content
======================= ==============================================================
``demod.gds``            layout, with the cells' and the SRAMs' layouts merged in
``demod.lef``            abstract: outline, signal and supply pins, obstructions
``demod.slow.lib``       timing model at the slow corner (1.08 V, 125 C), mode ``func``
``demod.fast.lib``       timing model at the fast corner (1.32 V, -40 C, SRAMs at
                         -55 C), mode ``func``
``demod.v``              final netlist with the scan chains, fill cells left out
``demod.slow.spef``,     parasitics of the final layout at the slow and fast corners
``demod.fast.spef``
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
``demod.png``            picture of the final layout
``demod.manifest.txt``   size and checksum of every view above, written by
                         ``make signoff``
======================= ==============================================================

The pin order file gives the centre of each pin shape. ``make check-pins`` compares it
with the abstract and the final layout and reports every port whose name, edge, layer
or position differs between them. On the views of run 031 the 209 signal ports agree.

Outline and keep-out
--------------------

The die is 1972.32 um wide and 1315.44 um high (2,594,469 um2), with a core of 1953.12
by 1300.32 um, fixed at RTL freeze (run 008) and unchanged since. The block is an L. Its north-east corner is kept out for the
chip's process and temperature monitor, and the abstract declares the L-shaped outline
with an OVERLAP obstruction. The keep-out is the rectangle from (1571.04, 873.18) um to
the die's north-east corner at (1972.32, 1315.44) um, 401.28 um wide and 442.26 um
high. It holds a fifth of the core's width and a third of its height, rounded out to
the placement grid. The block itself covers 2,416,999 um2.

The block has no cell, macro, wire, via or grid shape in the keep-out on any layer.
The chip may place the monitor there and route its wires on every layer, TopMetal2
included. The block's rows stop at least 1 um short of the keep-out, and the cells'
wells reach 0.24 um past their outlines, so the block's wells end at least 0.76 um
short of it.

Outside the keep-out the abstract blocks Metal1 to Metal5 over the whole block. The
block's only shapes on TopMetal1 are its supply stripes, which the abstract gives as
pins, and the via pads on them, which it gives as obstructions, so the chip may route
on TopMetal1 between the stripes. TopMetal2 is the chip's everywhere, and the block
has no shape on it.

The top-level run of run 009 placed the abstract beside a stand-in for the monitor in
the corner. The router's placement check accepted the pair, and failed with the
stand-in moved 1 um into the block or with the OVERLAP obstructions taken out of the
abstract.

Pins
----

The 209 signal pins lie on the west, south and east edges. Each pin is a rectangle
0.2 um wide along the edge and 0.72 um deep, touching the die edge. The north edge and
the keep-out carry no pin. Spans below run from the south-west corner, along y on the
west and east edges and along x on the south edge, between pin centres (run 008).

======= ======================================= ======= ===================
edge    ports                                    layer   span (um)
======= ======================================= ======= ===================
west    ``rst_n``                                Metal3  270.06
west    ``fe_valid``, ``fe_frame_start``         Metal3  312.06 to 313.74
west    ``fe_sensor[7:0]``                       Metal3  315.42 to 404.46
west    ``fe_sample2[15:0]``                     Metal3  358.26 to 433.02
west    ``fe_sample1[15:0]``                     Metal3  423.78 to 562.38
west    ``clk``                                  Metal3  542.22
west    ``fe_sample0[15:0]``                     Metal3  808.50 to 876.54
south   ``apb_addr[7:0]``                        Metal2  30.24 to 243.36
south   ``scan_in[8:0]``                         Metal2  32.16 to 39.84
south   ``scan_out[8:0]``                        Metal2  167.52 to 193.44
south   ``apb_rdata[31:0]``                      Metal2  203.04 to 276.00
south   ``pclk``                                 Metal2  213.60
south   ``apb_wdata[31:0]``                      Metal2  214.56 to 276.96
south   ``apb_sel``, ``apb_enable``,             Metal2  225.12 to 246.24
        ``apb_ready``, ``apb_write``,
        ``apb_slverr``
south   ``scan_en``, ``test_mode``, ``presetn``  Metal2  250.08 to 278.88
east    ``m_axis_tdata[47:0]``                   Metal3  178.50 to 681.66
east    ``m_axis_tvalid``, ``m_axis_tready``     Metal3  277.62 to 281.82
======= ======================================= ======= ===================

Each pin was placed near the logic that it serves, so the bits of a bus are not in
index order and the groups interleave. ``demod.pins`` gives the place of every
bit. The west edge faces the abutting front-end, which also forwards ``clk``. The
APB and test pins are grouped west of the bottom-left SRAM, and the stream pins sit
below the keep-out.

Supply
------

The block's supply pins are its TopMetal1 vertical stripes, 2.2 um wide. The first VDD
stripe has its left edge at x = 27.4 um and the first VSS stripe at x = 65.2 um, and
each net repeats at a pitch of 75.6 um, 26 stripes of each. The stripes run the full
height of the die, except the five VDD and six VSS stripes under the keep-out, which
stop at y = 871.54 um.

The chip feeds the stripes from its own TopMetal2 straps where they cross. We assume
horizontal straps 10 um wide at a pitch of 150 um for each net, with their centres at
y = 37.5 um + k x 150 um for VDD and y = 112.5 um + k x 150 um for VSS, and a via
array at every crossing with a stripe of the same net. The block must therefore be
placed so that the chip's straps fall at these offsets from its lower edge. The drop
analysis fed the grid at exactly these crossings (``demod.feeds.toml``, 220 points on
VDD and 216 on VSS in run 031).

The limit on the static drop is 3% of the 1.2 V supply per rail. The block's own
drop, from the strap crossings to its cells, at the workload at 150 MHz is 0.183% on
VDD (2.20 mV) and 0.110% on VSS (1.31 mV) in run 031, about 6% of the limit. At
133 MHz it is 0.163% on VDD (1.95 mV) and 0.097% on VSS (1.17 mV). Release 2.1 had
0.145% and 0.148% at 150 MHz. The chip's drop up to the crossings adds to the
block's, and it must stay within 2.817% on VDD and 2.890% on VSS. The top-level run
of run 031 joined straps at these offsets to every stripe crossing, 219 on VDD and
196 on VSS, each with a via.

Power
-----

At the workload (256 sensors, a sample every ``clk`` cycle, ``pclk`` at 20 ns) in
mode ``func`` at the typical corner (1.20 V, 25 C), sign-off's power check gives, in
mW, for release 3.0 (run 035) beside release 2.2 (run 031):

=============================== ========= ========= ========= =========
class                            2.2,      3.0,      2.2,      3.0,
                                 150 MHz   150 MHz   133 MHz   133 MHz
=============================== ========= ========= ========= =========
SRAM macros                      56.65     56.68     50.54     50.57
flops                            31.78     31.80     28.30     28.32
clock tree buffers and gates     9.40      9.65      8.37      8.60
combinational logic              6.54      6.57      5.83      5.86
other buffers, hold cells        3.09      3.01      2.75      2.69
spare cells                      0.09      0.08      0.08      0.07
whole run                        107.55    107.79    95.88     96.09
streaming window                 117.56    117.79    104.55    104.75
=============================== ========= ========= ========= =========

The whole run is 11,360 cycles at 150 MHz with the reset, the memory clear and the
idle cycles in it. The streaming window is the same check over the span in which the
10,496 samples are accepted, given as information. At 150 MHz the block draws about
90 mA from the 1.2 V supply over the whole run and 98 mA in the window.
Leakage is below 0.01 mW.

The activity comes from a simulation without cell delays, so the figures leave out
glitches. Release 2.1's CORDIC holds two iterations in each register stage, and a
timing-annotated simulation of that unit alone adds about 1.0 to 1.8 mW of glitch
power over the workload at 150 MHz (specification, Power). A top that budgets
the block's power should add it.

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
registers. Its insertion delay from the pin is 1.599 ns at slow and 0.674 ns at fast
for ``clk``, and 1.042 ns and 0.434 ns for ``pclk`` (run 035). Release 3.0 gives these
beside release 2.2's. The timing models
already contain it, so a top that times with them needs no latency of its own for the
block.

The sign-off timed the three modes at three corners with 5% on-chip variation, once
for each grade. Its worst figures in run 035 are these (``demod.timing.txt`` gives
them all at 150 MHz and ``demod.timing133.txt`` at 133 MHz):

================= =========================== ================= =================
check             mode and corner             150 MHz (ns)      133 MHz (ns)
================= =========================== ================= =================
setup             ``func``, slow              +0.196            +1.029
hold              every mode, fast            +0.076            +0.076
``tracker_loop``  ``func``, slow              +0.572            +1.405
setup
setup             capture, slow               +25.017           +25.017
removal           capture, fast               +0.157            +0.157
================= =========================== ================= =================

The worst setup path at 150 MHz is new in release 3.0: the self-test's compare
register beside ``u_mem_run`` takes the macro's read data through one AND gate.

No endpoint has negative slack in either grade. Hold does not depend on the period,
so it is the same figure in both.

Timing models and modes
-----------------------

Both Liberty models stand for mode ``func`` (``test_mode`` and ``scan_en`` at 0). Each
was written in a session with only its own corner loaded, from the final layout with
its extracted parasitics and propagated clocks. ``test_mode`` and ``scan_en`` have no
timing arcs in them, so the models do not time scan shift.

The top-level run of run 031 timed the ports at 150 MHz through both models in
sessions of their own. It launched ``fe_*`` 3.0 ns after ``clk`` at the block's pin
and took every other port from the chip's registers on a tree balanced to the
block's, as virtual clocks whose latency is the block's earliest and latest register
clock from the model. Setup passed at slow with +0.651 ns (``m_axis_tready``) and
hold at fast with +0.149 ns (the APB outputs). Release 2.1 gave +0.491 ns and
+0.135 ns (run 026), and release 2.0 +0.610 ns and +0.083 ns (run 020). Counted from the top's clock ports with
no chip tree, the same models miss hold on the scan and APB inputs, as the budgets
predict.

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
run 035) the pins' worst figures are:

========= =========== ========== =============== ====================================
mode      pin         corner     recovery (ns)   removal (ns)
========= =========== ========== =============== ====================================
``func``  ``rst_n``   slow       +0.440          not timed
``func``  ``presetn`` slow       +8.719          not timed
capture   ``rst_n``   slow       +25.793         +0.441 (``u_rst_hsa``'s second flop)
capture   ``rst_n``   fast       +29.545         +0.163 (``u_rst_hsa``'s second flop)
capture   ``presetn`` slow       +26.449         +0.616 (``u_rst_apb``'s second flop)
capture   ``presetn`` fast       +29.821         +0.223 (``u_rst_apb``'s second flop)
========= =========== ========== =============== ====================================

The block's budgets count from the mean register clock with a minimum input delay of
0, so a removal figure is how much earlier than that clock a pin's release may come.
A top that releases a reset pin in capture no earlier than the mean register clock
meets removal with at least 0.163 ns to spare. Sign-off's own worst removal in
capture is +0.157 ns at fast (``rst_n`` at ``u_rst_core``, run 035), against +0.121 ns
in release 2.2 (run 031).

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
0         ``scan_in[0]``    ``scan_out[0]``    ``clk``  613
1         ``scan_in[1]``    ``scan_out[1]``    ``clk``  613
2         ``scan_in[2]``    ``scan_out[2]``    ``clk``  613
3         ``scan_in[3]``    ``scan_out[3]``    ``clk``  613
4         ``scan_in[4]``    ``scan_out[4]``    ``clk``  613
5         ``scan_in[5]``    ``scan_out[5]``    ``clk``  613
6         ``scan_in[6]``    ``scan_out[6]``    ``clk``  613
7         ``scan_in[7]``    ``scan_out[7]``    ``clk``  614
8         ``scan_in[8]``    ``scan_out[8]``    ``pclk`` 411
========= ================= ================== ======== =====

The chains hold all 5,316 functional flops of the final netlist, the memory
self-test's 724 among them, and no chain crosses a clock domain. The lengths are
those of the stitched netlist of run 035, and the scan shift simulation of that run
flushed all nine through the final netlist with no wrong bit. Release 2.2's chains
held 4,592 flops, 529 or 530 on each ``clk`` chain and 358 on ``pclk``.

The 39 spare registers are in no chain. Each stands behind a spare clock gate whose
enable is tied low, so it is clocked only in shift, where it loads its tied scan
input, and holds its value in capture and in ``func``. A pattern generator sees it as
a non-scan cell that drives nothing, and the spare gates' faults as untestable. A
metal-only change that uses a spare register splices it into a chain of its clock,
which grows that chain by one flop.

The signed-off modes are ``func``, ``shift`` and capture, in both grades (run 035).

Memory self-test
~~~~~~~~~~~~~~~~

The eight SRAMs are tested by the block's memory self-test, which runs at the core
clock through the macros' BIST inputs and needs no pin of its own (interface
description, Memory self-test). A production test runs it over APB in ``func``, with
both clocks at their functional periods:

1. Stop the core: write ``CTRL`` with ``RUN`` = 0 and poll ``STATUS`` until
   ``RUNNING``, ``CLEARING``, ``CFG_BUSY`` and ``CORE_RESET`` read 0.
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
   3.0 needs a write of ``CMD.CLEAR`` before ``RUN``. Release 3.1 clears the memories
   by itself there too, with the reset ``INIT``, so ``RUN`` may be written at once and
   acceptance waits for the clear. Software that serves both releases may keep the
   write, which release 3.1 absorbs or uses to restart the sweep.

Writing 0x00000003 | (memory << 4) | (address << 8) runs the compare-path check
instead: a good part then fails at that memory and address in element 1 of
background 0, which shows the fail path and the result registers to the tester.

While the test runs, samples on ``fe_*`` are dropped and counted in ``DROPPED``, a
clear and ``RUN`` are refused with ``apb_slverr``, and every other register works as
usual. All eight macros run at once, one read or write a cycle each, and the block
draws 62.55 mW at 150 MHz over the test at the typical corner (sign-off's power check
over the select's window of the bench run that holds the test, configuration
``demod150-mbist``, run 035), against 107.79 mW at the workload. Like every power figure
here it leaves out glitches.

In shift and capture the wrappers hold every memory enable and ``*_BIST_EN`` off, so
no scan pattern reads, writes or selects a memory. A scan test can leave the
self-test's select registers set, so ``func`` is entered with both resets asserted,
as after every scan test.

Memory inputs
~~~~~~~~~~~~~

The count below takes every input pin of the eight macros in the final layout of run
035, with the pin directions of the macros' LEF, and sorts it by what drives it
(``make macro-inputs``). A pin is tied when a tie cell drives it, directly or through
buffers.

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

The block contains filler cells but no metal or active fill, and the chip's top level
fills the block's area together with its own, to the kit's density rules. Over the
whole chip Activ must lie between 35% and 55%, GatPoly must reach 15%, Metal1 to
Metal5 must lie between 35% and 60%, and TopMetal1 and TopMetal2 between 25% and 70%.
In every window of 800 by 800 um, Activ must lie between 25% and 65% and each of
Metal1 to Metal5 between 25% and 75%. The abstract blocks Metal1 to Metal5 over the
block, so the fill is drawn against the merged layout with the block's own shapes.

We ran the kit's density deck on release 3.0's GDS (``make density``, the layout of
run 035), taking the die with its keep-out as the chip, as on release 2.2's in run
031. Of 37 rules, 13 are violated, all minimum densities of the unfilled block:
Activ (32.13%), Metal1 (25.05%), Metal2 (14.89%), Metal3 (17.79%), Metal4 (16.19%),
Metal5 (10.85%), TopMetal1 (5.40%) and TopMetal2 (0%) are below the global minimum,
and Metal2 to Metal5 are below 25% in all 12 windows and Metal1 in 2 (worst 20.77%).
No maximum or slit rule is violated, and GatPoly (22.31%) and Activ in every window
meet their limits. Release 2.2's figures were within 0.7 points of these. They are
figures for the top's fill, not a check of the block.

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
  hold off them, so capture's removal margins (+0.157 ns at fast, run 035) are
  sign-off's alone.
- The spare registers' recovery and removal are not timed until a change clocks
  them, and the spare gates' faults are untestable until used.
- The top-level run merged no top GDS, so the kit's DRC, antenna and LVS decks were
  not run on the top, and it had no drop analysis or clock tree of its own.
- The block ships without metal fill (see Metal fill).
- ``CORDIC_ITERATIONS`` is at 18, the top of its range. Release 3.0 has 30,064
  placed cells against the plan's 27,500, of them about 2,600 for the memory
  self-test and 1,106 spares. No logic was added to meet a size.
- The power figures come from a simulation without cell delays and leave out
  glitches, about 1.0 to 1.8 mW for the CORDIC at 150 MHz by our estimate (see
  Power).
- Three mutants of the RTL survive, within the bars of the verification plan (run
  035, in both grades). Two are in the self-test: its drain's second idle cycle,
  which a start meets only with the core stopped, so that no sample enters after the
  take, and the reset of its first-fail flag, which every start clears before use.
  The third, the removed reset of ``u_ctrl.cfg_ack``, whose input holds its reset
  value through any reset of the specified length, also survived in release 2.2. No
  test from the specification tells them apart.
- A start of the self-test that meets a clear just begun in the core waits for the
  clear. Simulation does not reach that case, since the two status crossings resolve
  in one order there, and the rule that names the lowest of several memories
  failing in one cycle is tested in the model alone.
- Sign-off's bench check notes that the twelve runs take 53 s together, over the
  40 s that it advises, which slows its gate-level and mutant runs. The three runs of
  the memory clear and reset sweeps, as in release 2.2, take 40 s of it. Release
  3.1's tests add about 74,000 ``clk`` cycles to eleven of the runs.
- Two planted faults of release 3.1's clear logic, the owed clear held back by the
  select alone and the tail-phase term removed, are caught by the clear-hold check
  (``make clear-hold``, a wrapper around every bench run), not by the bench's
  own checks or its mutants. The traffic before a test, with the frame count going
  on through the owed clear, is not run.
- In release 3.1's configurations two mutants survive (the self-test's drain count
  and the reset of its first-fail flag). The reset of ``u_ctrl.cfg_ack`` is caught
  there by the new tests.
- The trial of a metal-only change (run 030, on release 2.2) moved every load of a
  spliced net to its ``mux2``, scan inputs included, so three of its muxes sit in
  chains 1, 2 and 8. The chain tracing of release 3.1 finds that; ECO 2's edit
  script keeps scan loads on their nets.
- The kit's DRC deck flags spacing between two abutting SRAMs (run 002), which
  sign-off does not count because it takes the macros as black boxes. The layout keeps
  the macros apart, and nothing is flagged now.
