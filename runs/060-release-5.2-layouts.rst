Run 060: layouts of release 5.2, against release 5.1's power
============================================================

Release 5.1's layout measured 116.84 mW with glitches and the fill at 150 MHz (run
058), 0.54 mW over release 5.0's 116.30 mW, with 883 more placed cells. Its run
records point at three causes, which release 5.2 mends:

- The 36 registers that carry the two tracker shifts with the samples took every
  ``clk`` edge. They now run on a gate of their own (b218e3e, with ``make
  norm-shift-gate``).
- The flow timed ``scan_en`` on ``clk`` with the 3.75 ns test-port budget and
  ``test_mode`` at the clock edge, so its worst paths ran into the clock gates' test
  enables, which sign-off never times within the core period. The layout now bounds
  both pins' paths at the shift mode's 32 ns (71a1b9f).
- The repair after global route kept 0.45 ns in hand and could not reach it.

Each layout below is the release flow on release 5.2's RTL, at release 5.1's outline,
pins, keep-out, grid and macro places, 8 threads, each in a clone of its own. The
judged figure is sign-off's power at the workload (``signoff run --only power``),
plus the glitch power of ``make timed-power-runs`` (timed less zero delay in one
engine), plus the fill's change, taken as 0.87 mW where the fill estimate was not
run. The router's energy is its own play of the ports' dump (``report_power_profile
-input_vcd ... -glitch`` on the final database), a quick relative figure that saw
release 5.1's final database at 1.0488 uJ.

Layouts
-------

============================== ======== ========= ======= ======= ======== ======== ======== ==========
layout                         cells    flow      flow    router  sign-off glitches judged   sign-off
                                        setup     hold    energy  power                      setup, hold
============================== ======== ========= ======= ======= ======== ======== ======== ==========
release 5.1 (run 058)          30,425   +0.089    +0.047  1.0488  107.47   +8.50    116.84   +0.133,
                                                                                             +0.077
A: gate and bounds             29,041   +0.331    +0.056  1.0460  107.11   +8.43    116.41   not run
C: A priced, default           29,252   +0.177    +0.048  1.0438  107.04   +8.58    116.49   +0.230,
                                                                                             +0.064
D: C and spend slack           overflow  -         -       -       -        -        -        -
D2: E and spend slack          29,585   +0.184    +0.021  1.0465  -        -        -        -
E: C priced at 3               29,389   +0.152    +0.057  1.0388  106.74   +8.27    115.88   +0.140,
                                                                                             +0.065
E2: C priced at 10             overflow  -         -       -       -        -        -        -
F: E, 0.3 ns at GR             29,603   +0.166    +0.056  1.0356  106.88   +7.74    115.49   +0.154,
                                                                                             +0.067
============================== ======== ========= ======= ======= ======== ======== ======== ==========

"Priced" is the router's pricing of the workload's power in global placement,
placement, the clock tree and global route (75ec983, b182534): the testbench's
workload test runs on the RTL, the first 2,048 ``clk`` cycles of the ports are
dumped, and the router plays them through the netlist with delays, 1% of that power
worth 1% of cell area by default, 3% or 10% as set. "Spend slack" lets repair give
setup slack beyond its margin to area and power.

A, D and E2 overflowed at one gcell edge, (820.8, 756.0) to (828.0, 763.2) um, at the
south-east corner of ``u_mem_norm1``, capacity 12 and usage 13 on the vertical
layers, after the repair's incremental route; the flow stops there. A was routed with the flow's overflow check relaxed by one edge,
for this measurement alone. The detailed router left no violation there.

At the router's default price the pricing moved the figure by +0.08 mW, less than
two layouts of one netlist differ (0.48 mW, run 049). At 3% it took 0.53 mW off
layout A, and sign-off's power fell by 0.37 mW. Spending slack raised the router's
energy and cost 0.036 ns of hold. The 0.45 ns margin at global route was not met in
any layout (C: +0.317 ns after repair, 232 ends under it), and with 0.3 ns (F) the
glitch power fell by 0.53 mW: the slices' multiplier paths keep smaller cells and
fewer repair buffers. F's tracker loop reads +0.334 ns on the flow's extraction
(release 5.1: +0.37 ns, +0.439 ns at sign-off).

Hold
----

Sign-off's worst hold on E and F sits on scan inputs (``SCD``) fed from flops on
gated clocks, +0.065 and +0.067 ns at the fast corner, under release 5.1's
+0.077 ns. The router's timer reads the worst of them 0.025 ns better:

::

   u_fifo.g_entry[4].entry_held[29]$_DFF_P_/Q -> u_mem_integ2.u_bist.read_word_q[24]$_DFF_P_/SCD
   sign-off, fast, func:  0.064785 slack (MET)
   router, fast:          0.09     slack (MET)

A hold repair on E's routed database at a margin of 0.07 ns on the router's own
extraction padded 577 ends with the router's default padding, and 40 ends (35 cells)
with its option that keeps to the ends under the margin; sign-off's worst hold stayed
at +0.0648 ns on the same pin. The ECO round of release 5.2 (``flow/demod/eco_hold.tcl``)
therefore puts a ``sg13g2_dlygate4sd1_1`` in front of the six pins that sign-off reads
under 0.078 ns on F's layout, by name: 6 cells, 12 nets routed again, no violation.

The release layout
------------------

F with the hold ECO round is release 5.2's layout (commit 1a38950). A clean clone of
it built with ``make all`` (23.5 minutes beside CI) gave F's route figures exactly
(29,603 cells before the round, 29,609 after), and we measured that build:

.. image:: 060-release-5.2.png

::

   demod150: power_mw=106.88 setup_slack_ns=0.15417 hold_slack_ns=0.078236
   demod:    power_mw=95.289 setup_slack_ns=0.98717 hold_slack_ns=0.078236
   fill_estimate: setup demod150: pass: estimate +0.137 ns at slow (sign-off +0.154, change with fill -0.017)
   fill_estimate: tracker_loop demod150: pass: estimate +0.372 ns at slow (sign-off +0.432, change with fill -0.060)
   fill_estimate: power demod150: pass: estimate 107.70 mW (sign-off 106.88, change with fill +0.83, limit 110)
   timed_power: timed.vcd: 105205 of 105205 pins given activity (3576 by the clock), 106.092 mW
   timed_power: zero.vcd: 105205 of 105205 pins given activity (3576 by the clock), 98.353 mW
     judged figure                                     115.444 mW   limit 110 mW, margin -5.444 mW
     timed_power: figure: FAIL: 115.444 mW over the 110 mW limit and 0.01 mW or more under the 116.84 mW
       that the pending row timed_power lists: renew the row with the figure rounded up to 0.01 mW

The last line is the measurement's new rule at work on a real figure: the row still
gave release 5.1's 116.84 mW. It now lists 115.45 mW.

================================== ============ ============ ============
figure at 150 MHz                  release 5.0  release 5.1  release 5.2
================================== ============ ============ ============
sign-off ``power_mw``              107.28       107.47       106.88
glitches                           +8.18        +8.50        +7.74
fill estimate's change             +0.83        +0.87        +0.83
judged figure                      116.30       116.84       115.44
at 133 MHz, information            103.67       104.16       102.92
streaming window                   126.63       127.31       125.86
setup, hold (sign-off)             +0.270,      +0.133,      +0.154,
                                   +0.064       +0.077       +0.078
tracker loop (sign-off)            +0.444       +0.439       +0.432
placed cells                       29,542       30,425       29,609
================================== ============ ============ ============

By unit the glitches fell in the CORDIC (3.82 mW against 4.12 mW) and the three
slices (3.02 mW against 3.37 mW); by class the combinational logic's fell from 5.71
to 5.11 mW and the flops' from 2.44 to 2.30 mW. The tracker loop, sign-off's setup
and hold are figures of the fill estimate's unfilled extraction, which equals the
final SPEF; sign-off's own ``tracker_loop`` figure comes from the release run.

The measurement's rule
----------------------

The measurement now fails where its judged figure is above the one that the pending
row lists (fd0b80c, fe482a5, e38c7d9). Judged on run 058's files, release 5.1's
layout, with a row at release 5.0's 116.30 mW::

   timed_power: figure: FAIL: 116.836 mW over the 110 mW limit and above the 116.30 mW
     that the pending row timed_power lists
   timed_power: FAIL figure

``make test-timed-power`` on the same files passed 14 of 14 cases, among them rows
0.01 mW under and over the judged figure, a row without a figure and a second row.

Not run here: DRC and LVS, the whole sign-off, the top-level run and the current
density, which the release run does.
