041: the floorplan's review, a reset path and a macro output
=============================================================

The floorplan of run 040 went to review with the requirements and the
specification alone (design review, Floorplan of release 4.0). The review found two
major and five moderate faults. Every one that the layout could settle went into one
change of the floorplan script and its settings (commit 8b18605 with the
specification of 09cacc9):

- the margins are rounded up to the grid, the script prints the placed bands and
  passages, and it checks the row 1 halo, the pocket under the keep-out (its band
  and a pin edge of 40 um), equal macros in each column, the pins' spans and an
  edge with no pins;
- the west pins moved from 5.88 um to 1.68 um, between the middle band's mouths,
  and the east pins from 4.2 um to 2.94 um, all facing the south band;
- the plan takes the stitched netlist's 587,094 um2 of cells and the blocked
  keep-out.

.. image:: 041-layout-2.png

The second layout (pins tight, at global route above) reached global route at +0.383 ns with the tracker
loop at +0.56 ns and no overflow, 2.3% less wire than floorplan 3 (2,173,897 um), and
routed with no violation. Sign-off failed at both grades on one macro output, and
at 150 MHz on one reset path::

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mem_comb.u_macro/A_DOUT[3] 66 fF (at most 64)
   FAIL  slack        59 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.7004 ns (at least 0), rst_n to _040958136586_/A0; 1 of 11542 endpoints miss, by 0.7004 ns in all

The endpoint is the test bypass mux of ``u_rst_hsc``, the handshakes' reset
synchronizer, whose input is ``rst_n`` and ``presetn`` together. In ``func`` the
case analysis on ``test_mode`` stops the path at the mux, which sign-off then times
as an endpoint with ``rst_n``'s bound of one core period after its 3.75 ns budget.
With the west pins packed on the middle band, ``rst_n`` stood at y = 634.62 um,
about 850 um from the synchronizer beside ``presetn`` in the south-west corner
(549 um in release 3.1), and repair had strung six buffers on it::

   5.5265 ^ rst_n (in)
   ...    rebuffer12568 to rebuffer12573, load_slew12750 to 12753
   7.3674 ^ _040958136586_/A0 (sg13g2_mux2_1)
  -0.7004   slack (VIOLATED)

The layout flow times its own mode with ``test_mode`` free, where the mux passes the
path on to every reset pin under the 40 ns bound of the bypass, so it never saw this
endpoint. ``rst_n`` now stands alone on the west edge in the south band, as the
first pin of the edge's order (y = 234.78 um).

The capacitance miss is the comb memory's bit 3 near its west end, under the
control logic of the south-west corner (review row L5): its capture register was
pushed 240 um east, and the net, estimated under the limit at global route, came out
at 66 fF once routed. Repair at global route now keeps 10% below every capacitance
limit (``repair_design -cap_margin``).

The third layout reached global route at +0.215 ns, the tracker loop at +0.29 ns,
no overflow and the tightest gcells at 85% in the west passage beside slot 4W, and
routed with no violation. Sign-off ran at both grades in folders of their own:

=================================== ============== ============== ==============
sign-off, 150 MHz unless marked     floorplan 3    second         third
                                    (run 040)      layout         layout
=================================== ============== ============== ==============
checks failed                       record         electrical,    record
                                                   slack, record
setup at slow, ``func``             +0.316 ns      -0.700 ns      +0.269 ns
``tracker_loop`` at slow            +0.316 ns      +0.601 ns      +0.269 ns
hold at fast                        +0.088 ns      +0.096 ns      +0.096 ns
setup at slow, 133 MHz              +1.149 ns      +1.242 ns      +1.102 ns
power at the workload               108.65 mW      108.32 mW      108.71 mW
power at 133 MHz                    96.86 mW       not kept       96.91 mW
static drop VDD, VSS                not kept       not kept       0.11%, 0.18%
=================================== ============== ============== ==============

``record`` failed on the die area and other figures, as it must until a sign-off run
with ``--record`` renews runs/signoff.csv. The tracker loop's worst path on the third
layout is slice 0's multiply (``u_norm0.trk_diff_4[2]`` to
``u_norm0.trk_product_low_5[24]``). Its margin moved by 0.33 ns between layouts of
the same RTL, so it is a placement figure, not a property of the floorplan alone. On
sign-off's parasitics at slow the flow's timer gives +0.743 ns from the gain target,
+2.057 ns from the bypass selects and +0.250 ns into the unwrapper's registers.

Power is 0.91 mW over release 3.1 (107.80 mW) and inside the 110 mW limit. With the
CORDIC's glitch estimate (1.0 to 1.8 mW, run 025) the block would draw 109.7 to
110.5 mW, which the integration notes list.

The third layout is release 4.0's candidate (doc/layout.png shows it routed). Run
042 signs it off from a clean checkout.

Not run here: the project's own checks, which run 042 runs.
