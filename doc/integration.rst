Integration notes
=================

The block is delivered as a hard macro with its own grid. These notes give what the
chip's top level must provide and may assume. Ports and registers are in the
interface description, and figures quoted here name the run that gave them.

Views
-----

``make views`` builds every hand-off view from a clean checkout:

=================================== ==================================================
view                                 use
=================================== ==================================================
GDS                                  the macro's layout, with the SRAM and cell views
                                     merged
LEF abstract                         placement and routing at the top level
Liberty, slow and fast               timing at the top level, each written in a
                                     session with only its own corner loaded
netlist and SPEF per corner          flat timing and gate-level simulation
SDC                                  the block's own constraints, by mode
pin order                            port, edge, layer and position
timing summary                       slack per corner from the flow's own extraction;
                                     the sign-off figures of the committed run are in
                                     runs/signoff.csv
=================================== ==================================================

Timing views rest on the SRAM vendors' Liberty at slow and fast. They are not
estimates, but they include no on-chip variation of the top's own wires.

Outline and keep-out
--------------------

The outline is a rectangle of width to height 1.5 to 1. The north-east corner, a
fifth of the core width by a third of its height and out to the die edge, holds no
cell, macro, wire or grid of the block. It is left for the SoC's process and
temperature monitor, whose wires may use every layer there.

Pins
----

============================= ========= =================================================
ports                          edge      notes
============================= ========= =================================================
``clk``, ``rst_n``, ``fe_*``   west      next to the abutting front-end
``m_axis_*``                   east      below the keep-out
``pclk``, ``presetn``,         south     with the APB block in the south-west
``apb_*``
``test_mode``, ``scan_*``      south
============================= ========= =================================================

Signal pins are on Metal2 and Metal3. The LEF abstract blocks Metal1 to Metal5 over
the whole block outside the keep-out, so the top may route over it on TopMetal1
between the block's supply stripes and on TopMetal2 freely.

Clocks and budgets
------------------

- ``clk`` comes with the samples from the front-end, which launches ``fe_*`` at most
  3.0 ns after the clock edge at the block's ``clk`` pin. The block captures them in
  pin registers.
- ``m_axis_*`` leave from registers. The receiver must take them within 3.75 ns of
  the block's mean register clock, and ``m_axis_tready`` must arrive 3.75 ns before
  it.
- APB inputs and outputs have 9 ns of the 20 ns period at each end.
- ``clk`` and ``pclk`` are asynchronous. Every crossing is inside the block.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and each must be held for at
least 80 ns (4 ``pclk`` cycles) with both clocks running. Either may be asserted alone.
After ``rst_n`` the block clears its memories for about 260 cycles before it
accepts samples.

Power
-----

The block's supply pins are its TopMetal1 vertical stripes. The chip feeds them from
its TopMetal2 straps where they cross. We assume horizontal straps 10 um wide at a
pitch of 150 um for each supply, VDD at y = 37.5 um + 150 k and VSS at y = 112.5 um +
150 k from the die's lower edge, and the block's static drop is measured with feed
points at those crossings (``make feeds`` writes them from the layout). The block's limit is 3% of the supply per rail. The chip's own grid
drop adds to the block's, so the chip must hold its share to the rest of its budget.

Test
----

``test_mode`` is 0 in functional use. In scan shift (``test_mode`` and ``scan_en`` at
1, both clocks at 25 MHz) there are eight chains on ``clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``pclk`` (``scan_in[8]`` to ``scan_out[8]``). The SRAMs
are not in the chains, and their enables are held off in test mode.
