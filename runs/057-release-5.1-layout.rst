Run 057: first layouts of release 5.1
=====================================

Release 5.1 mends two faults of release 5.0's RTL and changes nothing at the ports
(specification, The tracker loop, and Resets of one side):

- The normalizer's control carries each tracker shift with its sample from the cycle
  that masks the dither term, so a ``SHIFTS`` write while samples stream no longer
  gives a sample the mask of one value and the shift of the other (16 registers).
- Registers that one reset alone clears take the handshakes' state through one
  deciding gate or register each: the configuration copy's gate now also takes the
  image-pending flag and a clear toggle, from which the clear sequencer learns of a
  clear a cycle after the take; the core control copies the self-test's busy and
  tail flags; the APB side keeps one owed-snapshot flag that falls a cycle after a
  copy recorded behind the copy's gate.

A first form of the reset mend took each side's handshake reset from the other pin
through a two-flop synchronizer, so that the far end cleared at one of its own clock
edges. The locked testbench failed it in two runs at 150 MHz: a ``presetn`` 1.5
``clk`` cycles after an image was sent let the core take that image, and a core
reset two ``pclk`` cycles before the self-test's result was copied let APB finish the
copy and set ``DONE``. The testbench holds both ends to abandon a transfer at the
reset's assertion, so that form was dropped before layout. Its one layout overflowed
one gcell edge at global route and was not looked at further.

Each layout below is the release flow on release 5.1's RTL, at release 5.0's outline,
pins, keep-out, grid and macro places, 8 threads, judged by the flow's own extraction
at the slow corner. Sign-off of the last one is run 058.

.. image:: 057-release-5.1-layout.png

The tracker loop
----------------

The first layout met timing by +0.014 ns. Its worst path ran from
``u_norm0.trk_diff_4[2]``, which global placement had put at x = 208 um beside its
subtractor, to the multiplier of cycle 5, whose first gate stood at x = 698 um. Three
single-strength buffers took 0.96 ns of the path:

::

   0.40    2.26 v u_norm0.trk_diff_4[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.30    2.56 ^ rebuffer9600/Y (sg13g2_inv_1)
   0.38    2.94 ^ rebuffer9854/X (sg13g2_buf_1)
   0.32    3.26 v rebuffer6199/Y (sg13g2_inv_1)
   0.16    3.42 ^ _318324926177_/Y (sg13g2_nand2_1)
   ...
           0.01   slack (MET)

The slice's offset half stands at the west end of its memory's data pins and its
gain half and multiplier at the east end, so the operand ``d = x - o`` crosses the
slice in every layout. Release 5.0's placement kept its registers between the halves
(x = 358 to 550 um), and detailed routing took 0.07 ns off the global route's
estimate. Here it took 0.23 ns, and with a repair margin of 0.2 ns at global route
it took 0.20 ns again, on another slice. The repair after global route now keeps
0.45 ns in hand, and the earlier stages keep none:

========================================== ============ ============ ============ ============
figure                                     5.0 (a)      margin 0     margin 0.2   margin 0.45
========================================== ============ ============ ============ ============
setup at slow after repair, global route   +0.278 ns    +0.244 ns    +0.276 ns    +0.344 ns
setup at slow, routed, flow's extraction   +0.208 ns    +0.014 ns    +0.078 ns    +0.171 ns (b)
tracker loop, routed                       +0.208 ns    +0.014 ns    +0.078 ns    +0.31 ns
hold at fast, routed                       +0.065 ns    +0.063 ns    +0.057 ns    +0.061 ns
placed cells (final stage)                 29,542       29,651       29,633       29,939
========================================== ============ ============ ============ ============

Release 5.0's column (a) is its commit 96bd0b2 laid out again on this machine for
the comparison. With the margin the flow's worst path (b) is ``test_mode`` into a
wrapper's self-test clock gate, which the flow launches at the clock edge so that
repair holds it (constraints, Test ports). Sign-off holds ``test_mode`` constant, so
the path is not timed there.

The margin costs 306 cells over the second layout, 287 of them buffers and
inverters.

The rest of the layout
----------------------

Global route had no overflow. The router left no violation and no antenna fault.
The fill gives Metal2 35.88% and Metal3 36.44% by the kit's density deck, and every
Metal1 to Metal5 rule is met. 32 spare groups hold 1,077 cells with 37 registers. The
pin order and the feed points are release 5.0's byte for byte. Every layout check of
``make all`` passed (tracker loop, reset ports, final floorplan, GDS checks, pins).

Not run here: sign-off, the power with glitches counted, DRC and LVS on the filled
GDS and the top-level run, which run 058 does.
