Phase demodulator block specification
=====================================

The ``demod`` block demodulates the phase of a time-interleaved array of up to 256
interferometric sensors read through 3x3 couplers. Every core clock cycle it can take
one sensor's three coupler outputs from the ADC front-end. It normalizes them with
tracked offsets and gains, forms an I/Q pair, converts the pair to a phase with a
pipelined CORDIC, unwraps the phase per sensor, decimates it by 8 in a second-order
CIC filter and streams the result out on AXI4-Stream. Per-sensor state lives in eight
SRAM macros, which a memory built-in self-test checks through their BIST ports. The block is hardened as one flat level in IHP SG13G2. One layout
serves two speed grades: it is built and signed off at 6.667 ns (150 MHz), and the
same layout is signed off at 7.5 ns (133.33 MHz) for tops that run the front-end at
the lower rate.

Ports, registers and the observable behaviour are given in the interface description.
This document gives the arithmetic, the pipeline, the clocking,
the floorplan and the budgets. The reference model in ``model/`` implements the
arithmetic below bit for bit.

Throughput is one sample per cycle: 585.9 kS/s per sensor at 256 sensors and
150 MHz (520.8 kS/s at 133.33 MHz), and one output per eight cycles on average.

Data path
---------

Every accepted sample carries its sensor index ``s``, its three coupler outputs
``x0``, ``x1``, ``x2`` (unsigned 16-bit codes) and three bits of context set by the
frame checker: ``fire``, ``force`` and the dither word ``r``. All arithmetic below is
exact integer arithmetic. ``a >>> k`` is an arithmetic right shift, so it rounds
toward minus infinity, and ``clamp(v, lo, hi)`` limits ``v`` to the range.

Normalizer
~~~~~~~~~~

Each of the three slices keeps, per sensor, an offset ``o`` (16-bit unsigned code)
and a gain ``g`` (16-bit unsigned, Q4.12, so 4096 is a gain of 1.0). For one slice:

::

   d = x - o                                  17-bit signed
   p = d * g                                  34-bit signed
   n = clamp((p + 2048) >>> 12, -32768, 32767)  signed Q1.15

``n`` is rounded half up. A sample saturates when the clamp changes the value in any
slice.

Trackers
~~~~~~~~

After each sample the slice updates the sensor's offset and gain:

::

   r_o = r & (2^offset_shift - 1)
   r_g = bitreverse16(r) & (2^gain_shift - 1)
   o'  = clamp(o + ((d + r_o) >>> offset_shift), 0, 65535)     if offset tracking is on
   a   = |n|                                                   17-bit, so |-32768| = 32768
   g'  = clamp(g + ((A_REF - a + r_g) >>> gain_shift), 0, 65535) if gain tracking is on

with ``A_REF = 12288`` (0x3000). A slice whose tracking is off writes back its old
value. For a sinusoidal input the mean of ``|n|`` settles at ``A_REF``, so the
normalized amplitude settles at pi/2 times ``A_REF``, about 19,300 codes (0.59 of
full scale). This leaves headroom for the combiner.

The dither ``r`` is added before each shift. A plain arithmetic shift always rounds
down, so an offset would drift low by up to one step per update and a gain could
never rise at large shifts. With ``r`` drawn uniformly from ``0`` to
``2^shift - 1`` the update is an unbiased stochastic rounding of ``d / 2^shift``.

``r`` is a 16-bit Fibonacci LFSR with the polynomial x^16 + x^15 + x^13 + x^4 + 1:

::

   feedback = L[15] ^ L[14] ^ L[12] ^ L[3]
   L_next   = {L[14:0], feedback}

``L`` is 0xACE1 after a core reset. Every accepted sample takes the current ``L`` as
its ``r``, and ``L`` then steps once. A memory clear does not change ``L``. The three
slices share ``r`` for a sample.

Combiner
~~~~~~~~

::

   si = 2*n0 - n1 - n2                 19-bit signed
   sq = n1 - n2                        18-bit signed
   I  = (si * 21845 + 32768) >>> 16    17-bit signed, 21845 = round(2^16 / 3)
   Q  = (sq * 37837 + 32768) >>> 16    17-bit signed, 37837 = round(2^16 / sqrt(3))

CORDIC
~~~~~~

The CORDIC works in vectoring mode on ``x`` and ``y`` with two guard bits, formed as
20-bit signed sums, and accumulates a 20-bit angle ``z`` in which pi is 2^19. ``z``
wraps modulo 2^20. The quadrant fold brings the vector into the right half plane:

::

   if I < 0:  x = -I * 4,  y = -Q * 4,  z = 0x80000
   else:      x =  I * 4,  y =  Q * 4,  z = 0

Then for ``i = 0 .. CORDIC_ITERATIONS - 1``:

::

   if y < 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
   else:      x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i

with ``atan_i = floor(atan(2^-i) * 2^19 / pi + 0.5)``. The phase is the final angle
rounded half up to 16 bits, ``phase = ((z + 8) >> 4) mod 2^16``, so pi is 2^15.

The four guard bits of the angle keep the rounding of the angle steps below the
output's resolution. Without them ``atan_i`` would round to zero from iteration 15 on,
and iterations beyond 15 would change nothing. With them every iteration up to 18
moves the angle, and the error against an exact arctangent is about one LSB for
vectors of useful size.

The widths of ``x`` and ``y`` follow from the combiner's output range and the CORDIC
gain. With every normalized output in -2^15 .. 2^15 - 1,

::

   I^2 + Q^2 = (2/9) * ((n0 - n1)^2 + (n0 - n2)^2 + (n1 - n2)^2)

which is largest at a corner of that cube, where two outputs are at one end and the
third at the other, so the vector is at most (2/3) * 65535 = 43,690 long. The
combiner's outputs therefore stay within ``|I| <= 43,690`` and ``|Q| <= 37,837``, and
the quadrant fold holds ``|I|`` on 16 bits and ``Q`` on 17 signed bits. With the
guard bits the folded vector is at most 4 * 43,690 = 174,760 long, with ``x >= 0``.
Each iteration lengthens it by sqrt(1 + 2^-2i), so ``x`` grows to at most the CORDIC
gain, 1.64676, times that length, 287,794, and never falls below zero. ``y`` never
exceeds the folded vector's length in magnitude, because each iteration leaves
``|y|`` at the difference of ``|y|`` and ``x >>> i``, and neither exceeds that length. The registers therefore keep
``x`` on 19 bits without a sign (up to 524,287) and ``y`` on 19 signed bits (+-262,143).
The model raises an error wherever a vector leaves those registers, and the model's
checks run every combiner output on the cube's edges through it (largest ``x``
287,787 and ``|y|`` 174,756). A wrapper of the testbench asserts the same ranges on
the combiner's outputs and on the CORDIC's sums in every cycle of every testbench run
(``make cordic-range``). The testbench itself names no internal signal, since it also
runs on the flat netlists. Earlier RTL kept both on 20 signed bits, whose top bit no input in
range could reach.

Each register stage holds two iterations, ``2s`` and ``2s + 1`` in stage ``s + 1``,
behind the fold in stage 0, and the last stage rounds the angle. Every iteration's
``x`` and ``y`` are cut to those 19 bits whether a register follows or the next
iteration does, and the sign that steers the last iteration comes from the full
20-bit sum, as it did when each stage held one iteration (releases 1.0 to 2.0). The
unit therefore computes the same phase for every input, in 11 cycles instead of 20
at 18 iterations (see Power).

The angle runs one iteration behind x and y, so that every angle step is steered by
a register (lever A of Power of release 5.0). Stage ``s + 1`` holds the angle after
iteration ``2s`` and, in a flop on its own clock gate, the direction of iteration
``2s + 1``, which is the sign of the first iteration's y sum. Stage ``s + 2`` adds
both that step and step ``2s + 2``, steered by the sign of its own y register, as one
constant chosen from four by the two directions, so that no angle add follows
another. The rounding stage adds the last step (``atan_17`` = 1) with the rounding
constant, 7 or 9, before it shifts. The regrouped sum is the same modulo ``2^20`` for
every input, the phase leaves in the same cycle, and nine direction flops are added.
In release 4.1 the second angle step of each stage followed the late sign of the
first y sum.

``CORDIC_ITERATIONS`` was 16 in the plan. The requirements allow 14 to 18. The first
synthesis placed about 25,100 cells, below the planned 31,000, so it is 18, the
value nearest the planned size (see Budgets).

Unwrapper
~~~~~~~~~

Per sensor the unwrapper keeps the previous phase ``prev`` (16 bits), the running
phase ``R`` (26-bit signed) and a settling count ``c`` (2 bits):

::

   delta = (phase - prev) mod 2^16, read as signed          in -32768 .. 32767
   R'    = (R + delta) mod 2^26, read as signed
   ovf   = R and delta have the same sign and R' has the other
   prev' = phase

``R`` is signed and is sign-extended to 32 bits on its way into the CIC. A signed
overflow of ``R`` moves the CIC input by 2^26. Because the CIC gain is 64, that step
vanishes modulo 2^32 once it has left the filter window, but the outputs whose window
holds it are wrong. The settling count marks them.

Settling count and flag
~~~~~~~~~~~~~~~~~~~~~~~

For each sample:

::

   c1   = 2                  if force or ovf
          c                  otherwise
   flag = fire and c1 != 0
   c'   = c1 - 1             if flag
          c1                 otherwise

``force`` is the frame gap bit of the sample's frame (see Frame handling). The output
that the sample produces (when ``fire``) carries ``flag`` as its settling bit. A CIC
output depends on the last 15 samples of its sensor, so a discontinuity reaches
exactly the two outputs after it, including one produced by the sample itself.

CIC decimator
~~~~~~~~~~~~~

Each sensor has two integrators and two comb delays, all 32-bit modular:

::

   v    = sign_extend_32(R')
   i1'  = i1 + v
   i2'  = i2 + i1'
   if fire:
       c1  = i2' - z1
       y   = c1 - z2
       z1' = i2'
       z2' = c1

The output ``y`` is the phase in units of pi/2^21: the running phase times the CIC gain
of 64.

The comb memory does not hold ``z1`` and ``z2`` themselves. It holds ``p1`` and ``p2``,
the values of ``i2'`` at the sensor's last two outputs, so that ``z1 = p1`` and
``z2 = p1 - p2`` modulo 2^32. The RTL forms ``y = i2' - 2 p1 + p2`` and writes
``p2' = p1``, ``p1' = i2'``. A clear writes zeros, which is the same state in both
forms, and every fire keeps ``z2 = p1 - p2``, so ``y`` is the same word for every
input sequence. This way the comb's write word comes straight from registers, like
every other memory write, and the SRAM's hold delay cells have the cycle to
themselves (see Timing at 150 MHz). Releases 1.0 and 1.1 stored ``z1`` and ``z2``.

A sample fires when ``(f + s) mod 8 == 7``, where ``f`` is the frame number (below).
The decimation phase is therefore staggered by sensor, and with a fixed frame length
at most two outputs fall in any eight cycles.

Memory clear values
~~~~~~~~~~~~~~~~~~~

A memory clear writes every one of the 256 entries:

========================== ===========================================
memory                      value after a clear
========================== ===========================================
``u_mem_norm0..2``          gain ``GAIN_INIT``, offset ``OFFSET_INIT``
``u_mem_prev``              0
``u_mem_run``               ``R`` = 0, ``c`` = 2
``u_mem_integ1``, ``_2``    0
``u_mem_comb``              0
========================== ===========================================

Frame handling
--------------

The frame checker sits behind the pin registers. It keeps the active frame length
``L`` (6 to 256), a synchronized flag, the next expected index, the frame number ``f``
(8 bits, 0 after a core reset) and the sensor indices accepted in the previous five
cycles. A cycle with ``fe_valid`` high is one sample, handled in this order:

#. While the memory clear runs or waits to run, the sample is dropped.
#. A sample with ``fe_frame_start`` high is a frame start.

   - An index other than 0 is a frame error. The sample is dropped and the checker
     loses synchronization.
   - Index 0 accepted in any of the previous five cycles is a frame error (guard),
     handled the same way.
   - While ``CTRL.RUN`` is 0 the sample is dropped and the checker loses
     synchronization. This is how the block stops, so a stop always falls on a frame
     boundary.
   - Otherwise the frame start is accepted. If the checker was synchronized but the
     previous frame was not complete, that is also a frame error (early frame start).
     The new frame's gap bit is set when the previous frame was not complete
     (including after a loss of synchronization, a stop, a reset or a clear), or when
     ``FRAME_LEN`` differs from ``L``. ``L`` then takes ``FRAME_LEN``, ``f``
     increments, and the checker expects index 1.

#. Any other sample is dropped while the checker is not synchronized. While it is
   synchronized, an index other than the expected one, a sensor accepted in any of
   the previous five cycles, or any sample after the frame's last index ``L - 1``, is
   a frame error: the sample is dropped and the checker loses synchronization. A
   sample with the expected index is accepted.

Every sample of a frame whose gap bit is set carries ``force``, which sets its
sensor's settling count to 2. The gap bit covers every way a sensor can miss a frame:
a lost or malformed sample, a missing frame start, a stop, a change of frame length
(which also covers sensors that return after any number of frames at a shorter
length), a reset and a clear. A frame whose gap bit is clear follows a complete frame
of the same length, in which every sensor of the frame was accepted exactly once.

The guard keeps the same sensor at least six cycles apart on entry to the pipeline.
With legal frames this follows from the minimum frame length. The guard looks at
every sample, not only at frame starts, because an early frame start after a short
frame can bring an index back within five cycles (frame start at cycle 0, index 1 at
cycle 4, an early frame start at cycle 6, index 1 again at cycle 7). It makes the
tracker loop safe for every input pattern.

Pipeline
--------

Latencies are counted in core clock cycles from the pin register.

=============================== ============ =====================================
unit                            cycles       notes
=============================== ============ =====================================
input (pin register, checker)   2            ``u_input``
normalizer and trackers         7            ``u_norm_ctrl``, ``u_norm0``, ``u_norm1``, ``u_norm2``
combiner                        3            ``u_comb``
CORDIC                          ceil(N/2)+2  ``u_cordic``, N = ``CORDIC_ITERATIONS``
unwrapper                       5            ``u_unwrap``, with ``u_mem_prev``, ``u_mem_run``
CIC integrators and comb        10           ``u_cic``, with ``u_mem_integ1``, ``u_mem_integ2``,
                                             ``u_mem_comb``; 3 more per waiting comb job
output FIFO                     2            ``u_fifo``, 8 entries of 48 bits
=============================== ============ =====================================

At 18 CORDIC iterations the table's cycles add up to 40 registers, from the pin
register to the output FIFO's entry. With the comb free, a sample's result therefore
enters the FIFO 30 + ceil(N/2) ``clk`` edges after the pin register takes the sample,
nine fewer than in release 2.0, whose CORDIC held one iteration per stage. The
interface description gives the figure at 18 iterations (Output stream). The waits of
the memory clear and the first acceptance do not depend on it.

Every read-modify-write unit (normalizer slices, unwrapper, integrators) follows one
pattern. The read address goes to port A from a register. Read data is captured in a
register at the macro edge with no logic in front of it, because the read leaves
only about 0.45 ns of the period at 150 MHz (see Budgets). The update is written through port B
from the unit's update register. A read and a write of one address in the same cycle
have no defined order in the macro, so a later sample of the same sensor must never
read before the write of the previous update has landed.

- The normalizer slices write their update nine cycles after the checker register,
  so a sample of the same sensor six, seven or eight cycles later reads too early.
  Each slice keeps every update in its update register and two copies after it,
  and the later sample takes the newest matching entry in place of the memory
  data. The three slices see the same samples in the same cycles, so one
  shared control (``u_norm_ctrl``) carries the sample's sensor, context, valid bits
  and dither terms, tags the held updates and compares them with the next sample.
  The compare is registered a cycle ahead, so the bypass in each slice is one mux
  level.
- The unwrapper and the integrators write at most four cycles after their own input
  register. With the guard's six-cycle spacing every later read follows the write,
  so they hold no update. An assertion in each unit checks that the same sensor
  never occupies its first three stages at once.

The tracker loop
~~~~~~~~~~~~~~~~

The loop sets the clock. For one slice, with cycle 0 the checker's output register:

===== ================================================================================
cycle work
===== ================================================================================
1     SRAM read, address from the checker register; ``r_o`` in the shared control
2     capture register at the macro edge, bypass compare in the shared control;
      ``x + r_o``
3     bypass mux, operand register (``o``, ``g``)
4     ``d = x - o`` and ``dd = (x + r_o) - o``, two subtractors side by side
5     ``o'`` from ``dd >>> offset_shift``, add and clamp; partial products of ``d * g``
      with the rounding constant folded in
6     final add of the product; ``A_REF + r_g`` in the shared control
7     saturate to ``n``; ``e = (A_REF + r_g) - |n|``, formed as ``A_REF + r_g - n`` or
      ``A_REF + r_g + n`` by the sign of ``n`` and a mux
8     ``g'`` from ``e >>> gain_shift``, add and clamp; update register
9     write through port B
===== ================================================================================

The shared control forms ``A_REF + r_g`` in cycle 6 from a copy of the input stage's
dither generator that trails it: reset to the same seed by the core reset, it steps as
each sample passes cycle 4, so that it holds the dither of the sample in cycle 6.
Both shifts travel with the sample from cycle 1, the offset shift in three registers
to the offset step and the gain shift in six to the gain step, so each update's mask
and shift are the value that was set when the sample entered. The shifts change only
with an image, so these 36 registers run on a clock gate of their own, which is open
while any of them differs from its input and in reset. With the gate closed each
register already holds its input, so the gate changes no value. A six-stage delay line carried the target in
release 4.1 (see Power of release 5.0). In the five cycles after a core reset the
target differs from release 4.1's, which still held values from before the reset,
and no sample reaches cycle 7 in that time.

The loop runs from the operand register (cycle 3) through cycles 4 to 8 and back
through the bypass mux: six cycles. No cycle holds more than one carry chain and a
mux level, apart from the shifters in cycles 5 and 8, which are four mux levels in
front of the adder. The dither adds are taken out of the loop, because ``x + r_o``
and ``A_REF + r_g`` do not depend on the loop state.

Every register on the loop has a name that starts with ``trk_``. The constraints
collect their register-to-register paths in the path group ``tracker_loop``, which
is reported on its own at the slow corner.

Comb queue
~~~~~~~~~~

The single-port comb memory serves a job in three cycles: read, capture, then
write the new ``p1`` and ``p2`` while ``y`` is computed. With a fixed frame length at most two jobs arrive in eight cycles.
A change of frame length can bring three in eight cycles (11 sensors changed to 6
can bring jobs at cycles 10, 12 and 17 of one stretch), so the queue holds two jobs
besides the one in service. An assertion in the
RTL checks that the queue never overflows, and the testbench drives the worst case.

Output FIFO
~~~~~~~~~~~

Each comb result enters the 8-entry output FIFO, whose count includes the word on
the stream. A result is lost and counted only when the FIFO is full and no word
leaves in the same cycle, and the next result written carries the overflow bit. The FIFO
drives ``m_axis_*`` straight from registers.

Memory clear
~~~~~~~~~~~~

A clear runs after every core reset, on request (``CMD.CLEAR``) and, in release 3.1,
after every memory self-test that has selected the memories. It stops
acceptance at once, waits until every unit and the comb queue are idle, invalidates
the held bypass entries, then writes all 256 entries of all eight memories in 256
cycles. Acceptance resumes at the next frame start while ``CTRL.RUN`` is 1. A request
that arrives while the clear waits is absorbed, and one that arrives during the sweep
restarts it at sensor 0 in the cycle after the take (Resets of one side below). The
clear after a core reset also waits for the first
register image to arrive, so it writes the ``OFFSET_INIT`` and ``GAIN_INIT`` that APB
reads back. The core takes the initial values only from an image that starts a
clear, so an image without a request never changes a clear under way. Release 1.0
ran the clear after a core reset before the image arrived, with the reset values.

Clocks, resets and modes
------------------------

==================== ================ =====================================================
clock                 period           use
==================== ================ =====================================================
``clk``               6.667 ns         core, forwarded with the samples by the front-end
                                       (7.5 ns in the 133 MHz grade)
``pclk``              20 ns            APB, asynchronous to ``clk``
both, shift, capture  40 ns            scan shift and capture
==================== ================ =====================================================

Setup uncertainty is 225 ps on ``clk`` and 600 ps on ``pclk``, and hold uncertainty is
50 ps on both.

Each reset pin is asserted asynchronously and released through a two-flop reset
synchronizer in every domain that it resets. There are four synchronizers:

============== ========== ============================= ================================
instance        clock      input                         resets
============== ========== ============================= ================================
``u_rst_core``  ``clk``    ``rst_n``                     the core data path, counters, core copy of the configuration
``u_rst_apb``   ``pclk``   ``presetn``                   the APB registers and snapshot copies
``u_rst_hsc``   ``clk``    ``rst_n`` and ``presetn``     the core end of both handshakes
``u_rst_hsa``   ``pclk``   ``rst_n`` and ``presetn``     the APB end of both handshakes
============== ========== ============================= ================================

Either reset therefore holds both ends of every handshake. Once both are released,
the APB side sends its whole register image once, so the core copy always equals what
APB reads back. The held configuration and snapshot words have no reset. They are
loaded only while their handshake is idle, and the other side copies them only on a
synchronized request, so a reset can never change a word while it is being captured.

Resets of one side
~~~~~~~~~~~~~~~~~~

Some registers must keep their state through a reset of the other side: on the core
side the configuration copy and the clear sequencer through ``presetn``, on the APB
side the snapshot flags and the counter and result copies through ``rst_n``. The
handshake ends that feed them are cleared at once by either pin, between clock edges.
A register of one reset that took several of those inputs on its own could capture a
mix at the edge that meets the assertion, so each group of them takes the
handshake's state through exactly one element, which decides for the whole group:

============================= ===================== ===================================
group                         deciding element      what follows from it
============================= ===================== ===================================
core configuration copy,      the copy's clock gate image, ``INIT``, the pending flag
``INIT``, image-pending flag, (``u_cfg_gate``)      and a toggle of each clear are
clear toggle                                        taken by one pulse or none
clear sequencer               the clear toggle      sees a clear in the cycle after the
                                                    take, while the clearing flag's
                                                    view (flag or toggle) stops
                                                    acceptance at the take
acceptance hold and owed      ``mbist_busy_q``,     copies of the unit's busy flag (from
clear                         ``mbist_tail_q``,     its next state, so it follows
                              ``clear_owed_q``      ``busy_q`` edge for edge, masked)
                                                    and tail flag (a cycle late); the
                                                    owed flag samples the select
counter copies and their      the copy's clock gate the owed-snapshot flag falls a
record                        (``u_counters_gate``) cycle after a recorded copy
self-test result copy         its clock gate        ``DONE`` and the result together
queued snapshot               ``snap_again_q``      whether the owed snapshot was sent
APB read data and error       ``rdata_q``,          status bits from before or after
                              ``slverr_q``          the assertion, or once a pulse of
                                                    ``BUSY`` or a refusal
============================= ===================== ===================================

Whether the owed snapshot has been sent is kept at the handshake's APB end, which
either reset clears, so a core reset sends it again after the image. A single
element that samples an input in its capture window gives the old or the new value
and settles within the cycle, and nothing else of its group sees the input.

A take or an acknowledge compares two flops that either reset clears at once, and
a skew between their clears could pulse the comparison with no transfer. Each
comparison that a deciding gate or the busy copy samples is therefore ANDed with its
handshake reset, which stays low from the assertion until both flops have cleared.
This holds where the reset reaches the AND before the earlier clear reaches the
comparison through that flop's clear arc. No check measures that margin. The read
registers are not masked, so a read at the assertion can show a pulse of ``BUSY`` or
refuse a write once with ``PSLVERR``, and changes nothing.

``make reset-domains`` lists every register of one reset whose data or clock gate
enable comes from a register that the other reset clears, and fails on any that is
not one of the elements above, and on a gate or masked register whose input such a
register can still change while that reset is asserted. Its planted faults are
release 5.0's RTL, where the sequencer, the snapshot flags and the copy gate each
took the take or the send on their own, and a copy of this RTL with the take
unmasked.

Each reset must be held low for at least 4 cycles of ``pclk`` (80 ns) with both clocks
running. That covers the two-stage synchronizers in both domains with margin.

There are three modes:

========== ============== ============ =================================================
mode       ``test_mode``  ``scan_en``  use
========== ============== ============ =================================================
func       0              0            normal operation at the grade's period
shift      1              1            scan load and unload, both clocks at 25 MHz
capture    1              0            stuck-at capture, both clocks at 25 MHz
========== ============== ============ =================================================

In test mode every synchronized reset is bypassed by its reset pin, every clock gate
is open while ``scan_en`` is high, and the SRAM enables are held off. In capture the
flops take their functional data and the clock gates follow their enables, so every
functional path, the reset bypasses and the gates' enables are timed at 40 ns. The
reset pins then drive the registers directly, and their recovery and removal are
timed against the tester's 8 ns budget. ``test_mode`` is static in all three modes.
It is set before a test starts and never launches a path.

Crossings
~~~~~~~~~

========================= ============= ================================================
crossing                  scheme        notes
========================= ============= ================================================
configuration image       handshake     request toggle through ``demod_sync``, held word
counter snapshot          handshake     request toggle, held word of six counters
status levels             synchronizer  running and clearing, through ``demod_sync``
memory self-test          handshake     start toggle with a held word of check fields,
                                        result toggle with a held result word
resets                    reset sync    four ``demod_reset_sync`` instances
========================= ============= ================================================

Test and clock gating
---------------------

Full scan uses the ``sg13g2_sdfrbp_1`` family. Flops are swapped after the floorplan
and stitched by location after a first global placement. There are eight chains on
``clk`` and one on ``pclk``, so no chain crosses a domain, and no chain ends on a
synchronizer's first stage.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``demod_clock_gate``, with the test
enable on ``scan_en``. They gate the combiner and CORDIC stages on valid, the comb
memory's data registers and the FIFO entries on their write enables, the APB
registers and counter copies on their write strobes, the held crossing words and
the core's copy of the configuration on their loads, the normalizer control's shift
registers while a new shift moves through them, and each event counter's low four
bits on its event and upper 28 bits on a wrap of the low bits. The memory self-test
adds one gate for its unit, one in each SRAM wrapper and three in the register file
(its check fields, held word and result copy). There are 60 gates (59 in release
5.1, 47 in release 2.2, 44 in release 2.0, whose CORDIC had nine more stages and
whose counters had none). A counter gate is open in reset, so its flops see the clock edge at which
the core reset is released. They stay at zero because that release meets the flops'
removal time after the gated edge, which sign-off checks (the ``asynchronous`` path
group, +0.291 ns at the fast corner in run 026). The counter proof models the reset
as holding through that edge, so it relies on this check. A gate is held open while its
domain is in reset. A reset that is low from time zero gives a simulator no edge, so
a flop behind a closed gate would keep a random start value in RTL simulation.

Synchronizers are two flops behind ``demod_sync``. Reset synchronizers are behind
``demod_reset_sync``.

Memories
--------

=================== ================================== ========================= ==================
instance            macro                              content                    ports
=================== ================================== ========================= ==================
``u_mem_norm0..2``  RM_IHPSG13_2P_256x32_c2_bm_bist    gain 31:16, offset 15:0    A read, B write
``u_mem_prev``      RM_IHPSG13_2P_256x32_c2_bm_bist    previous phase 15:0        A read, B write
``u_mem_run``       RM_IHPSG13_2P_256x32_c2_bm_bist    ``c`` 27:26, ``R`` 25:0    A read, B write
``u_mem_integ1``    RM_IHPSG13_2P_256x32_c2_bm_bist    ``i1``                     A read, B write
``u_mem_integ2``    RM_IHPSG13_2P_256x32_c2_bm_bist    ``i2``                     A read, B write
``u_mem_comb``      RM_IHPSG13_1P_256x64_c2_bm_bist    ``p2`` 63:32, ``p1`` 31:0  read, then write
=================== ================================== ========================= ==================

Each instance is a wrapper (``demod_sram_2p``, ``demod_sram_1p``) around the macro,
whose instance is ``u_macro``. The wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the
bit masks to all ones, holds the enables off in test mode, and holds the self-test's
registers next to the macro (see Memory built-in self-test).
Unused bits are written as zero.

An earlier version of the plan kept an 8-bit frame stamp per sensor in the spare bits
of ``u_mem_prev``. The frame gap bit makes it redundant: a frame with its gap bit
clear follows a complete frame of the same length, so every stamp it reads is the
previous frame. The stamp was removed (see the design review, C2).

Memory built-in self-test
-------------------------

The eight macros are tested by a memory built-in self-test (MBIST) through their own
BIST inputs, at the core clock and with no new pin. Software starts it over APB while
the core is stopped, and reads one result word per memory and the first failing
memory and address back over APB (interface description, Memory self-test). The
test is the unit ``u_mbist`` (``demod_mbist``) beside the core control, and a
``demod_sram_bist`` instance inside each SRAM wrapper.

Algorithm
~~~~~~~~~

The test is March C- run twice, once for each data background. Every memory runs the
same sequence in the same cycle, so the eight are tested at once. The elements, for
every address ``a`` of 0 to 255 in the order shown:

======= =========== ==============================
element  order       operations at each address
======= =========== ==============================
M0       up          write ``P``
M1       up          read ``P``, write ``~P``
M2       up          read ``~P``, write ``P``
M3       down        read ``P``, write ``~P``
M4       down        read ``~P``, write ``P``
M5       up          read ``P``
======= =========== ==============================

``P`` is the background word of address ``a``. Background 0 is solid, all zeros.
Background 1 is a checkerboard, 0x5555...5 where ``a[0] ^ a[2]`` is 0 and 0xAAAA...A
where it is 1, at the width of the memory (32 or 64 bits). The macros' datasheet maps
``ADDR[1:0]`` to the column and ``ADDR[7:2]`` to the row, so neighbouring words in a
row (``a`` and ``a ^ 1``) and in a column (``a`` and ``a ^ 4``) hold opposite words.
Background 0 runs first.

Every operation takes one cycle, and the read and the write of one address go in
consecutive cycles. A two-port macro reads through port A and writes through port B,
which are the directions that the function uses; its port A writes and port B reads
are never used and are not tested. The single-port macro reads and writes through
port A. No cycle holds two operations, so a read never meets a write to another
address in the same macro.

March C- detects stuck-at, transition and address decoder faults, and inversion,
idempotent and state coupling faults between any two words, neighbours included.
The checkerboard adds coupling between neighbouring bits of one word and between
the same bits of neighbouring words with opposite values, and a read that selects
no word, which the solid background misses because consecutive reads expect the same
word.

Not covered: a read through port A disturbed by a write through port B to another
address in the same cycle, which the function does and the test never does; the
failing bit within a word; retention and double-read elements. The test also reaches
the memory through the macro's own select, so the macros' functional inputs and the
logic in front of them are tested only by the function (see BIST select and clock).

One background takes 10 x 256 = 2,560 cycles, and the test takes 5,120 cycles of
memory operations. Start and finish add the take, the drain (two idle cycles), four
cycles from the select to the first operation, six from the last operation to the
select's fall and the select chain's registers. A test of an idle core takes 5,137
``clk`` cycles from the cycle in which the core takes the request to the edge at
which it sends the result, within the bound of 5,144, 34.2 us at 150 MHz and 38.5 us
at 133 MHz. A start that
meets a clear just begun in the core (see Interlocks) waits for its drain and
256-cycle sweep as well, at most 5,144 + 258 = 5,402 cycles, 36.0 us and 40.5 us. The
APB handshake adds up to three ``pclk`` and three ``clk`` cycles each way.

Result
~~~~~~

Each wrapper compares every read with the expected word and sends one fail bit a
cycle to the unit, which keeps a sticky fail bit per memory. The first read that
fails, in any memory, also records its memory, address, element and background. If
several memories fail in that cycle, the lowest memory number is recorded. Memory
numbers:

====== ==================
number  instance
====== ==================
0       ``u_mem_norm0``
1       ``u_mem_norm1``
2       ``u_mem_norm2``
3       ``u_mem_prev``
4       ``u_mem_run``
5       ``u_mem_integ1``
6       ``u_mem_integ2``
7       ``u_mem_comb``
====== ==================

A compare-path check lets a good part show the fail path. With ``MBIST_CTRL.CHECK``
set, the expected word of every read of address ``CHECK_ADDR`` in memory
``CHECK_MEM`` is inverted. A good memory then fails there in M1 of background 0, and
the result names that memory and address.

Data path of the test
~~~~~~~~~~~~~~~~~~~~~

The unit drives one command bus to all eight wrappers from registers: select, read,
write, address, polarity (``P`` or ``~P``), background and eight check bits, one per
memory. Each wrapper registers the command next to its macro (the command stage), so
the wire across the die has a whole cycle. The command stage drives the macro's BIST
inputs directly. The write word is formed from the polarity, background and address
bit 0, which are the only data bits that travel.

The read data leaves ``*_DOUT`` 5.33 ns after the clock at slow, and the functional
capture register at the macro's pin edge is left with about 0.45 ns at 6.667 ns. The
wrapper therefore captures the read word in a register of its own at the pin edge
(the compare stage), beside the functional one, and compares it in the next cycle
with the expected word, which follows the read through the command and compare
stages. The read word reaches the compare register through one AND with the flag of
the read that it captures, so that the register's inputs stay still while the
function reads the macro. Without it the compare registers drew 0.66 mW at the
workload with their clocks stopped (run 033), and with it the worst path of the block
is that AND, +0.196 ns at slow (run 034). Only the fail bit travels back to the unit, again with a whole cycle of wire.
From the unit's command register to its fail register the latency is five cycles,
and the unit keeps the address, element and background of each read in a five-stage
delay line to name the first fail.

The unit has no placement region. The placer takes it to the south region beside
the register file and the core control (its cells centre at about 764, 261 um in run
034), since those carry its nets of every cycle: the idle signals, the acceptance
hold and the handshake. The command bus (21 bits) and the eight fail bits are
registered at both ends, so their wires to the farthest wrapper, about 1.2 mm away at
``u_mem_norm0``, have a whole cycle, and a place at the die's centre would gain
nothing.

The wrapper's registers sit on a clock gate that is open while the unit selects the
memories, while any register of the select chain below is set, and during a reset,
so the chain always clears behind a falling select. The unit's own registers sit on a
gate that is open while a test runs or a request waits. Only the request synchronizer
and the acknowledge flop of the unit run all the time.

BIST select and clock
~~~~~~~~~~~~~~~~~~~~~

``*_BIST_CLK`` is connected to the same clock leaf as ``*_CLK`` on every port. The
select inside the macro then chooses between two copies of one clock, so it can cut
or add no pulse whenever ``*_BIST_EN`` changes. ``*_BIST_EN`` has no timing arc, so
the wrapper changes it only from a register and only between quiet cycles:

- The unit's select reaches the wrapper's select register in the command stage. Two
  more registers without a reset follow it, and the second drives ``*_BIST_EN`` of
  every port of the macro. A third register without a reset follows the second.
- While any of the select register and the three that follow it is set, the
  functional enables of both ports are held off in the wrapper.
- The unit issues its first operation four cycles after it raises the select, and it
  drops the select six cycles after its last operation. The macro therefore sees at
  least one cycle with no operation on either port before and after every edge of
  ``*_BIST_EN``.
- The select register and the command stage have an asynchronous reset. A reset
  stops every BIST operation at once, and ``*_BIST_EN`` falls two or three clock edges
  later, through the two registers without a reset, while the third one still holds
  the functional enables off. The clocks run through a reset, so the select falls
  well within the minimum reset length, and no reset, however short or placed,
  changes ``*_BIST_EN`` next to an operation.

The BIST inputs idle at: ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN`` and
``*_BIST_REN`` low, ``*_BIST_ADDR`` and ``*_BIST_DIN`` as last driven by the command
stage, and ``*_BIST_BM`` tied to all ones. With the enables low the macro draws no
power on the edges of its ``*_BIST_CLK`` pins. A port's unused BIST inputs (port A's
write enable and data, port B's read enable) are tied low.

In shift and capture the wrapper holds ``*_BIST_EN`` and every functional and BIST
enable off with ``test_mode``, so no scan pattern can read, write or select a memory.
The unit and wrapper registers are in the chains like every other register. A scan
test may leave the select chain's registers set, so functional mode is entered with
both resets asserted, as after every scan test, and the chain then clears within
three clock edges.

The functional inputs of the macros (419 driven by logic) are still not observed by
scan, and the self-test does not reach them either, since it writes and reads
through the BIST inputs and the macro's own select. Observing them would take a scan
register on each, about 420 flops and 27,000 um2, which this release does not spend,
so the gap stays listed.

The datasheet does not show how the macro's select is built. A select that switches
between two copies of one clock while both are high (or low) can still give a short
pulse if the macro's multiplexer has a static hazard. The plan relies on the
datasheet's own rule for that case: with every enable low in the cycles before and
after the change, any edge at the macro's clock is a no-operation. Launching the
select on the falling edge would not remove the doubt, since either level can carry
the hazard, and it would put a falling-edge register into the chains.

Interlocks
~~~~~~~~~~

The test needs the core stopped, and it must not meet the memory clear or a sample:

- The APB side refuses a start (``PSLVERR``) while ``CTRL.RUN`` is set, while
  ``STATUS`` shows ``RUNNING``, ``CLEARING``, ``CFG_BUSY`` or ``CORE_RESET``, and
  while a test runs. While a test runs it also refuses a write of ``CTRL`` with
  ``RUN`` set and a write of ``CMD`` with ``CLEAR`` set.
- The unit stops acceptance from the cycle that it takes the request, like a clear
  does, and waits until no clear runs and the pipeline has been idle for two cycles
  before it raises the select. A clear that started in the core just before the
  request arrived (the status bits cross separately and may lag by one ``pclk``
  cycle) is therefore finished first.
- The core control combines the unit's acceptance hold, through its own copy of the
  unit's busy flag (Resets of one side), with the clear's, and the unit reads the
  same idle signals. Release 3.1 adds the clear that a test owes (Clear after every test in
  release 3.1).
- When the result reaches APB, the register file sends the register image with a
  clear request, as a ``CMD.CLEAR`` write does, so the memories are cleared after
  every completed test before ``RUN`` can take a frame, with no software step.

Resets
~~~~~~

The unit and the APB end of its handshake are reset by the handshake resets
(``u_rst_hsc``, ``u_rst_hsa``), so either reset pin ends a test, as it ends every other
transfer. The check fields travel to the core in a held word with no reset, loaded at
an accepted start, and the result travels back in a held word with no reset, loaded
when the test ends. Each side copies the other's word only on a synchronized toggle,
as with the configuration image and the snapshot, so a reset can never change a word
while it is being captured. The APB copy of the result is reset by ``presetn`` alone,
so a result survives a later core reset like the counter copies do. A test that a
reset ends, or whose result has not reached APB when a reset asserts, leaves ``DONE``
at 0, and the memories then hold a mix of patterns. A core reset is followed by the
memory clear as always. In release 3.0 the memories are not cleared after
``presetn`` alone, and software must write ``CMD.CLEAR`` before ``RUN``. Release 3.1
clears them after such a test too.

Clear after every test in release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories are cleared after every test that has raised the select, before the
core accepts a sample, whichever way the test ends. Release 3.1 introduced this as a
metal-only change (ECO 2) on release 3.0's layout (Spare cells, ECO 2), and it is now
the design's own behaviour. A result and ``rst_n`` lead to a clear in any case. For
``presetn`` the core control keeps one more flag, ``clear_owed_q``, on the core reset
alone:

- It is set at the ``clk`` edge after the unit's select (``u_mbist.bist_select``) is
  seen high. The wrappers' first select register samples the select at the same
  edge, so a test that has selected a memory always owes a clear, and one that a
  reset ends before that edge owes none.
- It is cleared by ``rst_n``, and at the edge after a clear is seen running with the
  unit idle (the clearing flag's view high and the busy copy ``mbist_busy_q`` low).
- While it is set, with the unit idle and out of its last phase, the core treats
  bit 0 of every image that it takes as set. That image then both loads ``INIT`` and
  starts the clear, as an image with ``CMD.CLEAR`` does.

The core control's copy of the unit's busy flag (``mbist_busy_q``) is the acceptance
hold. The unit's last phase (``phase_q`` = 3, the tail) runs from the last March
operation to the result, and the unit stays in it after the result until the next
start or a handshake reset. The flag's next state is (select or flag) and not
(clearing and not busy), and the image's clear bit is bit 0 or (flag and not busy
and not tail), with the core control's copies of busy and tail.

``presetn`` resets the unit, its phase and the handshake ends, but not the flag, so
the first image after the reset, which carries the APB reset values, starts the
clear. This holds up to the take of the register file's own clear image after a
result, since the unit keeps its tail phase until the reset. With no reset, an image
taken between the result and the register file's clear image (a write of ``SHIFTS``
while ``BUSY`` still reads 1, say) is applied like any image without ``CMD.CLEAR`` and
starts nothing, and the register file's image then starts the clear, so after a
result the flag changes nothing.

A clear that no request asked for therefore starts only while the unit is idle and
out of its tail phase, which it leaves only by a handshake reset or a start. That
keeps it away from a test that still holds the memories:

- During the tail the select has fallen, but the wrappers' select chain holds the
  functional enables off for four more cycles, and the clear's first writes would be
  lost.
- After a handshake reset, ``busy_q`` and the select fall with the assertion, the
  wrappers' ``BIST_EN`` falls two to three ``clk`` edges later and their third
  select register one edge after that. The same reset holds the core end of the
  configuration handshake, so no image can be taken until two ``clk`` edges after
  the reset ends, and a reset lasts at least 80 ns (12 ``clk`` cycles at 150 MHz).
- The clear then drains for two cycles before its first write.

Every bench run is also run inside a wrapper that fails on a clear write while any
SRAM wrapper's select chain is set (``make clear-hold``). A planted fault whose owed
clear waits for the select's fall alone must make it fail (``make test-clear-hold``).

Cost
~~~~

The plan's estimate, before the layout: about 330 flops in the wrappers (command
stage, select chain, the compare stage of 32 or 64 bits and the fail bit), about 170
in the unit and 40 in the register file, about 2,000 cells and 40,000 um2 in all, so
the utilization rises by about 1.6 points. At the workload the self-test is idle.
The ``*_BIST_CLK`` pins draw no internal power with their enables low (Liberty), and
their 15 pins of 3.8 fF add about 0.01 mW to the tree. The nine gates' clock pins,
the three free-running flops, the read data toggling the compare stages' inputs and
the tree's extra leaves come to about 0.2 mW, within the 0.65 mW that the power plan
leaves.

On release 3.0's layout (run 035) the self-test has 724 flops (5,316 against 4,592)
and the block 30,064 placed cells against release 2.2's 27,509, with 53.4% of the
core used against 51.0%. The workload draws 107.79 mW at 150 MHz, 0.24 mW over
release 2.2's 107.55 mW, so with the CORDIC's glitch estimate the block draws 108.8
to 109.6 mW, under the 110 mW limit. At 133 MHz it draws 96.09 mW against 95.88 mW. The
first layout drew 0.93 mW more, because the compare registers' inputs followed every
functional read (run 033), before their AND was added (run 034). While the test
runs, the block draws 62.55 mW at 150 MHz, the eight macros reading or writing every
cycle.

Floorplan
---------

Releases 1.0 to 3.1 share this floorplan, and release 4.0 has its own (Floorplan of
release 4.0). The outline is a rectangle of width to height 1.5 to 1. It is fixed at RTL freeze so
that the standard cells of the scan netlist before placement repair, ties included,
plus the macros fill 53% of the core, keep-out included. The estimate before the
first synthesis was a core of about 1925 um by 1283 um. At RTL freeze the stitched
scan netlist holds 581,265 um2 of cells and ties and the macros 767,047 um2, so the
core is 1,348,312 / 0.53 = 2,544,000 um2, about 1953 um by 1302 um (run 006 gives the
exact outline on the placement grid).

The north-east corner, a fifth of the core width by a third of its height, is kept
out for the SoC's process and temperature monitor. It holds no cells, macros, routing
or grid, and is blocked for placement and routing on every layer.

The SRAMs are strips 702.83 um wide (the single-port one 784.48 um) with every signal
pin on one long edge and Metal1 to Metal4 blocked. They stand in four rows with their
pin edges facing a logic region:

===== ============================= ============= =================
slot   row                           orientation   memory
===== ============================= ============= =================
1W     top edge                      R0            ``u_mem_norm0``
1E     top edge                      R0            ``u_mem_prev``
2W     upper middle                  MX            ``u_mem_norm1``
2E     upper middle                  MX            ``u_mem_run``
3W     lower middle, under row 2     R0            ``u_mem_norm2``
3E     lower middle                  R0            ``u_mem_integ1``
4W     bottom edge                   MX            ``u_mem_comb``
4E     bottom edge                   MX            ``u_mem_integ2``
===== ============================= ============= =================

This leaves a north region between rows 1 and 2 and a south region between rows 3
and 4, and three passages through the middle rows: at the west edge (100 um), in the
centre and at the east edge under the keep-out (100 um). The floorplan script derives
every slot from the outline, the passage widths and the macro halo (40 um).

Three details came out of the layout runs:

- Rows 2 and 3 stand one cell row (3.78 um) apart. Abutted, the two macros' Metal2
  and well shapes come within 0.06 um of each other, which the kit's DRC deck flags
  (M2.b, NW.b1) although each macro is clean on its own (run 002).
- Soft placement blockages, 20 um deep, cover both ends of each passage, where the
  wires that leave the passage for the north and south regions pass the macro
  corners. Without them the global route overflowed there by one track, at the
  centre passage in run 003 and at the west passage after the outline grew at RTL
  freeze (run 006).
- The rows stop at least 1 um short of the keep-out, because the cells' wells reach
  0.24 um past their outlines (run 006).
- The APB and test pins take the south edge west of slot 4W, next to the APB logic.
  Spread along the whole edge they ran under row 4 and overflowed the strip below it
  (run 001).

The placement at RTL freeze fills 53% of the core. The clock tree, hold repair and
port buffers add about two points, and the layout check holds the final utilization
to at most 58%.

The data flow follows the regions. Sample pins are on the west edge at the west
passage, where the input registers feed the normalizer slices at ``u_mem_norm0`` and
``u_mem_norm1`` (north-west) and ``u_mem_norm2`` (south-west). The slices' shared
control has no region of its own. The placer spreads its 227 flops between the three
slices, most of them around the west passage (run 022), and its selects, dither
terms and write address cross that passage with no overflow at global route. The combiner sits at
the west mouth of the centre passage, and the CORDIC runs through the passage into
the north-middle region. The unwrapper works at ``u_mem_prev`` and ``u_mem_run``. The
integrators take the east passage down to ``u_mem_integ1`` and ``u_mem_integ2``, and
the comb runs at ``u_mem_comb``. The FIFO and the AXI4-Stream registers sit at the
east edge between rows 3 and 4, and the APB block and test pins in the south-west.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal stripes
and TopMetal1 vertical stripes, which are the block's supply pins. Each SRAM gets
Metal5 stripes over its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. TopMetal2
belongs to the chip.

Floorplan of release 4.0
------------------------

Release 4.0 is release 3.1's block in an outline four fifths of its size, for the
next chip of the family. The RTL, pins and their order along each edge, the grid's
layers, the clocks and the modes are release 3.1's. The outline, the macro slots,
the bands of logic between them, the pin coordinates and the straps are new, and are
derived here. Coordinates are the die's unless a table says otherwise.

Outline
~~~~~~~

Release 4.0's outline is set by the room that the next chip has for the block, not by
the starting utilization at RTL freeze, which set the outline of every earlier
release (see Floorplan). The die area goal is 2,075,575 um2 at the aspect of 1.5 to 1,
and the locked limit of 2,594,469 um2 still applies. The floorplan script takes the
width and height from the goal at that aspect and rounds the core, a margin of one
placement step inside the die, down to the site and row grid. The width came out one
site (0.48 um) short of the largest that the goal allows, from the rounding of an
exact multiple, which costs 564 um2:

================================ ===========================================
die                              1764.00 um by 1175.58 um, 2,073,723 um2
core                             1744.80 um by 1160.46 um, 2,024,771 um2
monitor keep-out                 390.62 um by 433.44 um, 169,311 um2
macros                           767,047 um2
area for cells                   1,088,413 um2
================================ ===========================================

The area for cells is the core less the macros and the keep-out. The keep-out as
blocked, with its clearance rounded out to the grid, is 391.68 um by 434.70 um
(170,263 um2). The stitched scan netlist of the folded RTL, spares and ties included,
holds 587,094 um2 of cells (run 040), so the plan starts at 53.9% of the area for
cells. In release 3.1's outline the same cells filled about 37% of it. The clock tree,
hold cells and repair add less than a point, to 54.5% on the final layout of run 041.
Placement targets a density of 0.65, since at release 3.1's 0.60 the placer would
pack the bands beside the pin edges to their limit.

The floorplan check holds the die to the goal and its aspect to within 1% of 1.5. It
holds the cells of the placed layout to at most two points over the plan, and those
of the final layout to at most 60% of the area for cells, which leaves room for the
cells of a change.

The monitor is the same circuit as in release 3.1, so its keep-out keeps release
3.1's size of 390.62 um by 433.44 um at the core's north-east corner. That is 22.4%
of the new core's width and 37.4% of its height, more than the fifth by a third that
the earlier outlines gave it. The floorplan script blocks it, with 1 um of clearance
rounded out to whole sites and rows, up to the die edge. The floorplan check, the GDS
check and the top-level run's monitor stand-in take this size in um, not shares of
the outline.

Macro slots
~~~~~~~~~~~

West of the keep-out the core is 1354 um wide, less than two macros side by side
(1405.7 um), so release 3.1's four rows of two cannot stand there. Under the keep-out
the full width is free up to 725.76 um. The eight macros therefore stand in five rows:
row 1 on the south edge with two macros, a back-to-back pair of rows 2 and 3 in
both columns, and a second back-to-back pair of rows 4 and 5 in the west column
alone. East of the upper pair the core is open from the middle band to the north
edge. Every pin edge faces a band of logic.

===== =============== ============= ================= ========================================
slot  place           orientation   memory            logic at the pin edge
===== =============== ============= ================= ========================================
1W    south edge      MX            ``u_mem_comb``    south band: CIC comb and its queue
1E    south edge      MX            ``u_mem_integ2``  south band east: CIC integrators
2W    west column     R0            ``u_mem_prev``    south band: unwrapper
2E    east column     R0            ``u_mem_integ1``  south band east: CIC integrators
3W    west column     MX            ``u_mem_norm2``   middle band: normalizer slice 2
3E    east column     MX            ``u_mem_run``     middle band under the keep-out: unwrapper
4W    west column     R0            ``u_mem_norm1``   middle band: normalizer slice 1
5W    west column     MX            ``u_mem_norm0``   north band: normalizer slice 0
===== =============== ============= ================= ========================================

The slots follow the data flow. The samples enter on the west edge at the middle
band, and the three normalizer slices take the upper west column, so that the shared
control stands between them east of the upper pair. The combiner and the CORDIC fill
the open region east of the upper pair and west of the keep-out. The unwrapper's two
memories face the south band (2W) and the middle band (3E) on either side of the
centre passage, where the unwrapper itself stands next to the CORDIC's output. The
integrators' memories face each other across the south band's east end, next to the
comb memory on the same band, and the output FIFO sits at the east edge above row 1,
where the stream pins are. The APB block, the core control and the self-test take the
south-west corner, west of slot 1W, with the APB and test pins.

Each band holds the capture registers, wrappers and hold cells of the pin edges that
it faces, and the units' arithmetic spills where there is room. The middle band
(160.76 um) faces two pin edges, so slices 1 and 2 spread their datapaths east into
the open region beside the shared control. The control units fill the south-west
corner and the south band's west end, over the west half of slot 1W's pin edge. On
the placed layout of run 041 the units' registers stand at these medians (10% to 90%
of each unit's registers in x and y):

=============================== ======================== ========================
unit                            x (um)                   y (um)
=============================== ======================== ========================
normalizer slice 0              431 (88 to 906)          1108 (1032 to 1153)
normalizer slice 1              536 (56 to 896)          730 (669 to 907)
normalizer slice 2              564 (86 to 1026)         673 (624 to 885)
shared normalizer control       834 (252 to 900)         945 (476 to 1096)
input                           38 (12 to 99)            631 (435 to 998)
combiner                        1026 (982 to 1080)       1017 (650 to 1123)
CORDIC                          1227 (1082 to 1511)      741 (643 to 1077)
unwrapper                       934 (825 to 1491)        374 (284 to 616)
CIC                             1179 (848 to 1658)       212 (144 to 397)
output FIFO                     1582 (1362 to 1725)      238 (189 to 370)
core control                    148 (28 to 423)          197 (64 to 295)
APB registers                   211 (73 to 462)          204 (64 to 268)
self-test                       655 (539 to 764)         223 (185 to 257)
=============================== ======================== ========================

The script derives every slot from the outline and these margins, each rounded up to
the placement grid:

================================ ========= ==========================================
margin                           value     reason
================================ ========= ==========================================
west passage                     110 um    wires of the upper slices and the input
                                           registers past both west pairs (run 040)
east passage                     100 um    wires of the pocket under the keep-out
south band                       180 um    four pin edges and the CIC, unwrapper,
                                           FIFO and control logic
north band                       124 um    one pin edge, slice 0
macro halo in row 1              40 um     between slots 1W and 1E
pair gap                         3.78 um   one row, for the macros' well spacing
pin edge under the keep-out      40 um     rows for 3E's pin edge beyond the
                                           keep-out's 15 um band
================================ ========= ==========================================

As placed, the bands are 180.55 um (south), 160.76 um (middle, the rest of the
height) and 126.74 um (north), with 130.52 um under the keep-out. The passages are
110.40 um (west), 128.53 um (centre, the rest of the width) and 100.21 um (east),
the halo in row 1 40.16 um and the south-west corner 216.96 um. Row 1 east stands
against the core's east edge, 0.37 um short of it on the site grid, and slot 1W a
halo west of it. The script prints these placed values and stops if the pocket under
the keep-out is shallower than its band and a pin edge, if the middle band is under
half the south band, if slot 5W reaches the keep-out, if the row 1 halo or the
south-west corner is short, if the centre passage is narrower than the west passage,
or if a column holds macros of two sizes.

Routes through the macro rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, so wires cross a pair upright only in a passage,
and along it on Metal5. The lower pair has three passages and the upper pair the west
passage and its open east end. Soft blockages 20 um deep keep the placer's logic out
of each passage's ends and out of the corners at the upper pair's east end. Without
them global routing overflowed by one track at the west passage's mouth under slot
4W (run 040, first floorplan, with a passage of 100 um), then, with the passage at
110 um, by one track round the corner of slot 4W at its east end (second floorplan).
With both, global routing ends with no overflow, and on the layout of run 041 the
tightest gcells, at 85% of what detailed routing can fill, lie in the west passage
beside slot 4W.

Pins
~~~~

Each edge keeps release 3.1's order of its pins and places them at one pitch on its
layer's tracks:

======= ============================= ========= ======= ========================
edge    pins                           pitch     layer   centres (um)
======= ============================= ========= ======= ========================
west    ``rst_n``                      (one)     Metal3  234.78
west    the other 59, ``clk`` among    1.68 um   Metal3  634.62 to 732.06
        them
east    50                             2.94 um   Metal3  156.66 to 300.72
south   99                             1.92 um   Metal2  24.00 to 212.16 (x)
======= ============================= ========= ======= ========================

The west pins stand between the middle band's mouths, so the input registers sit in
the band and not in the passage. ``rst_n`` joins ``presetn`` at the handshakes' reset
synchronizer in the south-west corner and must reach it within the core period less
its 3.75 ns budget, so it stands alone on the south band's west end (run 041). The east
pins face the south band east, beside the FIFO, and the script stops if they reach
row 2 east. The south pins are centred in the south-west corner and the script stops
if they reach slot 1W. A top that placed release 3.1's abstract must take the new
coordinates from the pin order view.

Normalizer control's spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared control's gain target (``target[6]`` in release 4.1, ``gain_target`` since,
used in cycle 7 of every slice) and
its four bypass selects reach all three slices in one cycle. They are the tracker
loop's widest fan-out. On the placed layout of run 041 the placer puts the target's
registers east of the upper pair, at (845 to 856, 911 to 960) um, and the first
gates of every slice's cycle 7 beside them: the farthest gate that the target drives
through its buffers is 177 um away (414 um on release 3.1's layout). The selects stand
at the upper end of the centre passage, and their farthest load, a bypass mux of
slice 0 at the north band's west end, is 1,307 um away (1,373 um on release 3.1's).
On sign-off's parasitics at slow the paths from the gain target have +0.743 ns
(+0.787 ns in run 022), and those from the selects, which end at the operand registers
outside the loop, +2.057 ns. At sign-off the tracker loop has +0.269 ns at slow
at 150 MHz (run 042), behind the worst ``clk`` path at +0.232 ns, where release 3.1 had
+0.572 ns; the
layouts of the three floorplans that routed gave +0.316, +0.601 and +0.269 ns for the
same RTL, so the margin moves by about 0.3 ns with placement alone.

Grid
~~~~

The grid is release 3.1's: Metal1 rails, Metal5 stripes along them at 75.6 um,
TopMetal1 stripes at 75.6 um, which are the block's supply pins, and Metal5 stripes
at 20 um over every SRAM. TopMetal2 belongs to the chip, whose straps cross the
TopMetal1 stripes every 150 um for each net (VDD from 37.5 um, VSS from 112.5 um).
The feed points are those crossings on the new outline, 170 a net, written from the
final layout (``make update-feeds``). Two of them fall in the halo between slots 1W
and 1E, where the stripes cross the gap between the macros like every other stripe.
The same power now flows in 68% of release 3.1's area for cells, and sign-off's
static drop at the workload at 150 MHz is 0.11% on VDD and 0.18% on VSS (run 041),
where release 3.1 had 0.145% and 0.122%.

Metal fill of release 4.1
-------------------------

Release 4.1 is release 4.0 with metal fill on Metal1 to Metal5. The abstract blocks
those layers over the whole block, so the chip's fill cannot reach inside it, and the
kit's density rules can only be met in the block's own area. RTL, netlist, cells,
places, routing, grid, pins and the abstract are release 4.0's. The fill exists in the
GDS alone. It is drawn into the merged GDS's top cell from the final database after
the last stage (``make gds``), so the database and DEF that sign-off reads stay as the
router left them, and any later change to the database draws it again.

The goal
~~~~~~~~

The kit's limits for each of Metal1 to Metal5 are a density between 35% and 60% over
the die (Mn.j, Mn.k) and between 25% and 75% in every window of 800 um stepped by
400 um (MnFil.h, MnFil.k), with fill boxes at most 5 um wide. The deck measures over
the whole die, keep-out included. On our outline the windows start at x = 0, 400, 800
and 964 um and at y = 0 and 375.58 um. The north-east window, from (964, 375.58) um,
holds 177,470 um2 of the keep-out (28% of it) and slots 2E and 3E, so it has the least
room of all.

The budget below shows every rule within reach, so the goal is the kit's limits on
every layer. TopMetal1 and TopMetal2 are the chip's layers and get no fill here. Activ and
GatPoly are not filled either, since every window meets them and a device layer may
not lie over a cell. Their global rules (Activ 35% to 55%, GatPoly at least 15%) are
left to the chip, like those of TopMetal1 and TopMetal2: the block's Activ is 33.15%
over the die and its GatPoly 19.01%. The density is measured for the chip by the kit's deck
(``make density``) and is no pass or fail of the block.

Budget
~~~~~~

The area that can take fill on a layer is the die less a 1 um margin at its edge, the
keep-out's blockages and 1 um beyond them, each SRAM and 1 um around it on Metal1 to
Metal4 (their LEF leaves Metal5 free), and the spacings to the drawn metal given
below. On Metal1 that leaves the rows between the rails where filler cells stand, the
halos and the passages. Over the SRAMs only Metal5 is open, between the 20 um stripes.
The SRAMs' own metal counts toward the density, about 40% of their outline on Metal1 to
Metal4. The table gives the density of drawn metal, with the fill of this plan, and the
most that filling every fillable um2 would give (run 044):

========== ===================== ===================== =====================
layer      die %                 block without         north-east window %
                                 keep-out %
========== ===================== ===================== =====================
Metal1     28.5 to 41.0 (44.9)   31.2 to 44.8 (49.1)   21.8 to 33.0 (36.4)
Metal2     18.4 to 35.1 (47.4)   20.1 to 38.4 (51.9)   12.9 to 28.1 (38.7)
Metal3     22.3 to 36.1 (45.7)   24.4 to 39.5 (50.0)   14.7 to 29.5 (39.0)
Metal4     21.6 to 40.8 (53.4)   23.7 to 44.6 (58.4)   14.0 to 32.7 (44.7)
Metal5     13.2 to 48.6 (68.3)   14.4 to 53.2 (74.7)    8.4 to 40.0 (56.6)
========== ===================== ===================== =====================

The fillable area is 339,919 um2 on Metal1, 601,979 on Metal2, 486,173 on Metal3,
659,302 on Metal4 and 1,144,342 on Metal5. The north-east window is the lowest window
of every layer, before and after the fill. The highest is Metal5's window at
(0, 375.58) um with 55.1%, under the 75% maximum. Metal2 is the tightest rule: the
SRAMs hold 37% of the die and leave it closed, and the logic routes little on it, so
the fill must take 57% of the fillable area to reach 35%. The figures come from the
fill script's own count, which spreads each SRAM's metal over its outline. The deck's
measurement of the same GDS is in the integration notes.

Shapes and spacings
~~~~~~~~~~~~~~~~~~~

The kit allows fill boxes of 1 to 5 um (MnFil.a1, MnFil.a2), 0.42 um apart (MnFil.b)
and 0.42 um from the layer's drawn metal (MnFil.c). The platform's fill rules, read as
a start, draw 2 by 5 um boxes 1.2 um apart and 1 um from other metal. Those give
Metal2 about 25% over the die, so we use the kit's spacings and smaller boxes:

- Each layer's boxes are tried largest first, each size in the room that the larger
  ones left, at 0.42 um from each other. They lie long along the layer's routing:
  5 by 2, 5 by 1, 2 by 2, 2 by 1 and 1 by 1 um on Metal3 and Metal5, the same upright
  on Metal2 and Metal4. Metal2 and Metal3 start with 5 um squares and also take the
  crosswise sizes, which they need to reach 35%. Boxes are shrunk onto the 5 nm grid.
- Since release 5.0, Metal2 and Metal3 also take boxes 4 and 3 um wide (5 by 4,
  5 by 3, 4 by 4 and 3 by 3 um, each way), between the 5 um and the 2 um sizes, for the
  gaps that a 5 um box misses. Plan 3's routing (run 053) left Metal2 at 34.87% with
  release 4.1's sizes, by the fill's own count, and 35.80% with these, by the kit's
  deck, with the same spacings and guard set; Metal3 went from 35.74% to 36.49%.
- Metal1 rows are 3.78 um apart with 0.44 um rails, which leave 2.5 um between the
  rails at 0.42 um spacing. Metal1 boxes are 2.4 um tall, 4.8, 2.4 and 1 um wide, and
  stand where filler cells leave the row empty.
- Signal wires and the supply get the kit's 0.42 um.
- Clock nets and the nets on paths under 0.6 ns of setup slack at 150 MHz (on the
  final stage's own timing, 2,859 nets of 30,630, 139 of them clock nets, so 3,964
  with the 1,244 clock nets) keep fill 1.2 um away on their own layer and 0.5 um
  beyond their edges on the layers above and below. The list is written from the final database
  (``scripts/fill_nets.tcl``) each time the fill is drawn.
- Nothing is drawn within 1 um of the die's edge or of the keep-out's blockages, which
  reach from (1362.72, 733.32) um to the die's corner with the clearance band.

The guarded spacing was set from the estimate below. With the kit's spacings for every
net, the estimate lost 0.350 ns on the tracker loop at 150 MHz, since one net of the
worst path gains 27 fF. With the guard, 0.112 ns. A guard of 1.5 and 0.75 um cost
0.082 ns but left Metal2 at 34.0%, and one of 1.0 and 0.42 um cost 0.133 ns (run 044).

Effect on timing and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the database without the fill, so its timing, power and SPEF leave
the fill out. We estimate the fill's effect on a copy of the final database to which
the fill's boxes are added as grounded metal, the most capacitance that floating fill
can add, together with a TopMetal1 fill as the chip will draw it: 5 by 10 um boxes 3 um
apart and at least 3 um from the stripes, to the kit's minimum of 25% over the die. The
flow's extraction is run with and without the fill, both grades are timed in the
functional mode (slow for setup and the tracker loop, fast for hold) and the workload's
power is taken at the typical corner with sign-off's activity. Each estimate is
sign-off's figure plus the change (``make fill-estimate``, run 044 on release 4.0's
sign-off outputs):

================================ ============ ========= ==============
figure                           sign-off     change    estimate
================================ ============ ========= ==============
setup at 150 MHz, slow           +0.232 ns    -0.112    +0.121 ns
tracker loop at 150 MHz, slow    +0.269 ns    -0.112    +0.157 ns
hold, fast                       +0.072 ns    +0.003    +0.072 ns
hold, slow                       +0.285 ns    +0.010    +0.285 ns
setup at 133 MHz, slow           +1.065 ns    -0.112    +0.954 ns
tracker loop at 133 MHz, slow    +1.102 ns    -0.112    +0.990 ns
power at 150 MHz                 108.71 mW    +0.81     109.52 mW
================================ ============ ========= ==============

The change of setup and the tracker loop is the larger of the worst path's change and
the largest change of any of the ten worst paths, since the worst path with fill need
not be the worst without it. The estimate must leave setup and the tracker loop
positive at slow in both grades, hold positive at fast and at slow, and power at
150 MHz at most 110 mW, with the workload's activity on at least 99% of the pins and
the router's change within 10% of a sum by hand, and ``make signoff`` fails
otherwise. The fill adds 39.4 pF at slow, 0.97 pF of it on the 1,244 clock nets,
which delays the registers' ``clk`` by 0.046 ns at slow and 0.015 to 0.018 ns at fast,
the earliest and latest together within 0.004 ns. For hold the unfilled layout,
sign-off's, remains the case for data paths, since fill only slows them, and a
change counts only where it is negative. The clock nets take about a quarter of the
power's change. The TopMetal1 fill is the kit's minimum. A chip that fills TopMetal1
more densely over the block adds capacitance to the block's Metal5 wires that the
estimate does not hold, so it must keep to the minimum there or time the block with
its own fill.

Spare cells
-----------

The block carries spare cells in its base layers, so that a later change of function
can be made in the metal and via masks alone. The spares are placed cells with no
function. They add nothing to the RTL, and the synthesized netlist is the same with
or without them. A change connects them by metal and becomes the new RTL's layout.

What a change needs
~~~~~~~~~~~~~~~~~~~

We size the spares from two changes. ECO 1 of release 1.1 is the real one: one scan
flop, 32 ``mux2``, one each of ``xor2``, ``or2``, ``and2`` and ``nand2b``, and four
``buf_2``, beside the INIT registers and the clear sequencer. The other is a smaller
change anywhere in the data path: one register and twelve gates of the block's usual
mix. The mix takes the two-input gates that synthesis uses most (``nand2``, ``nor2``,
``xor2``, ``xnor2``), the AND-OR pair (``a21oi``, ``o21ai``), and what a repair of a
counter, a select or a flag needs (``and2``, ``or2``, ``nand2b``, ``mux2``). A metal
change cannot add a cell, so each group also holds two drivers that can take a new
long net or mend a slow one, and two delay cells for the hold of a spliced path.

================= ========================= ====== ======= ========= =====================================
role              cell                      data   control area um2  use
================= ========================= ====== ======= ========= =====================================
register          ``sg13g2_sdfrbpq_1``      1      2       63.5      one per clock, behind its own gate
clock gate        ``sg13g2_slgcp_1``        1      2       30.8      the register's clock
``nand2``         ``sg13g2_nand2_1``        2      2       7.3
``nor2``          ``sg13g2_nor2_1``         2      2       7.3
``and2``          ``sg13g2_and2_1``         1      1       9.1
``or2``           ``sg13g2_or2_1``          1      1       9.1
``xor2``          ``sg13g2_xor2_1``         1      1       14.5
``xnor2``         ``sg13g2_xnor2_1``        1      1       14.5
``nand2b``        ``sg13g2_nand2b_1``       1      1       9.1
``a21oi``         ``sg13g2_a21oi_1``        1      1       9.1
``o21ai``         ``sg13g2_o21ai_1``        1      1       9.1
``mux2``          ``sg13g2_mux2_1``         1      32      18.1      a buffer too, with its select tied
inverter          ``sg13g2_inv_2``          1      1       7.3       drives or mends a net
buffer            ``sg13g2_buf_4``          1      1       14.5      drives a new long net
``buf_2``         ``sg13g2_buf_2``          none   4       9.1       ECO 1's buffers
delay             ``sg13g2_dlygate4sd3_1``  2      2       16.3      hold of a spliced path
diode             ``sg13g2_antennanp``      2      2       5.4       unconnected
high tie          ``sg13g2_tiehi``          1      1       7.3       output open
low ties          ``sg13g2_tielo``          5      17      7.3       at most eight inputs each
================= ========================= ====== ======= ========= =====================================

A data group holds 26 cells in 325 um2, and a control group 75 cells in 1,105 um2.
Each control group holds a whole change of ECO 1's size on its own, with a register
on each clock, because the APB registers run on ``pclk`` and the core control on
``clk``.

Where they stand
~~~~~~~~~~~~~~~~

The regions are those of the registers' units:

=============== ============================================================ ========
region           units                                                        groups
=============== ============================================================ ========
control          APB registers, core control, memory self-test unit, reset     4
                 synchronizers
normalizer       the three slices and their shared control (tracker loop)     11
cordic           combiner and CORDIC                                           5
backend          unwrapper, CIC and output FIFO                               10
input            input stage                                                   5
=============== ============================================================ ========

A change should find its spares within 300 um of the registers that it touches,
counted along x and y. That is about 60 fF of new wire, which a ``buf_4`` drives in
about 0.3 ns at the slow corner. The spares stage runs after the first global
placement. In the control region it first stands a group at the centre of each of
the two INIT registers (``u_regs.init_q``, ``u_ctrl.init_q``), since a change of ECO
1's kind takes all 32 bits of one of them to one group's ``mux2``. It then covers each
region's registers with a greedy choice of sites, each new site being the register
that brings the most uncovered registers within 280 um. The 20 um kept back allow
for the legalizer, which moved a group's cells by up to 52 um and their mean by up to
about 14 um in the first layouts, and by 40 um and 9 um in the release layout. The rows of a group are centred on its site, and the spares are fixed
(FIRM) once legalized, so no later stage moves them.

The group counts above are those of release 3.0's layout (run 035). They follow the
placement. The floorplan check holds every register to a group of its own region
within 300 um (farthest 280.4 um on the final layout) and every INIT bit to one group
(209.6 and 102.5 um), on the placed and on the final layout. The total is 35 groups
and 1,106 cells. Release 2.2's layout (run 031) had 37 groups and 1,158 cells, 4.6%
of release 2.1's 25,385 placed cells, in 15,138 um2 (0.60% of the core), with the
farthest register 283.0 um away. The self-test's registers in the SRAM wrappers
belong to no region.

What they serve
~~~~~~~~~~~~~~~

A change spends the slack of the paths that it touches. A net spliced through a spare
300 um away runs out and back, about 0.6 to 0.8 ns at the slow corner through a
``_1`` gate, or about 0.5 ns with the group's ``buf_4`` on the long leg. The worst
setup path into each unit's registers at 150 MHz on the release layout (flow
extraction of the final stage, run 031) has:

=============================== ========= =================================
unit                            slack ns  a 300 um splice
=============================== ========= =================================
APB registers                   +4.54     fits anywhere
input stage                     +1.44     fits anywhere
core control                    +0.97     fits anywhere
output FIFO                     +0.64     fits off its worst paths
unwrapper, combiner             +0.38     only on paths with 0.6 ns or more
normalizer slices, CORDIC       +0.33     only on paths with 0.6 ns or more
CIC                             +0.23     only on paths with 0.6 ns or more
=============================== ========= =================================

These are the worst paths of each unit, and most of their paths hold far more, so the
timing report of the paths that a change touches decides. The tracker loop, the
CORDIC's stages and the SRAM reads, which hold the worst figures, take no splice: a
change there needs its spares within about 100 um or new base layers. At 133 MHz
every path has 0.833 ns more. Hold on a spliced path is mended with the group's delay
cells, about 0.6 ns each at the slow corner.

How a change reaches them
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every input of a spare gate is tied through a tie cell of its group, and each tie
  drives at most eight inputs, the library's fanout limit. Using a gate means cutting
  the wire from the tie to each input that it takes and routing the new net there.
  The change reroutes the whole tie net, so its other loads stay tied wherever the
  cut falls in the old route.
- Outputs are open, so a spare drives nothing until a change connects it.
- The spare register's clock and reset loads are in place from the start. Its clock
  gate's ``CLK`` pin is a sink of the clock tree, which the tree builder balances
  with the other gated branches. The gate's output drives the register alone: the
  ECO round on the routed database takes out any buffer that the tree builder or
  repair put on it, routes the net again and fixes it against repair, and the round
  and the final stage stop where the net reaches any other cell. The register's
  ``RESET_B`` is on the reset net of the nearest register of its domain that is
  reset from the domain's main reset, and repair buffers that net with the spare
  counted. The tree and repair fill their nets
  toward the fanout limit of 8, and a metal change cannot add a buffer, so these two
  loads could not be added later.
- The gate's enable is tied low, so the register is never clocked in ``func`` and in
  capture, and draws no clock power. Its ``SCE`` is on ``scan_en``, so in shift the
  gate opens and the register loads its tied scan input. It is in no scan chain, the
  chains keep release 2.1's lengths, and the register holds its reset value until a
  change uses it. Its recovery and removal are not timed while it has no clock, which
  sign-off notes for its ``RESET_B`` pins. The spare gates' stuck-at faults are
  untestable until they are used.
- To use a register, a change ties the gate's enable to the group's high tie (or to
  a functional enable), connects ``D`` and ``Q``, and splices it into the nearest scan
  chain of its clock by cutting one link: the previous flop's ``Q`` to the spare's
  ``SCD``, and the spare's ``Q`` to the next flop's ``SCD``. A ``pclk`` register joins
  chain 8, and a ``clk`` register one of chains 0 to 7.
- A new route that breaks an antenna ratio is mended in metal: a jump to a higher
  layer near the gate, or one of the group's two diodes joined to the net.
- Spare gates and ties are fixed against repair (``dont_touch``). The registers and
  their gates stay free, since the tree builder stops on a register that it may not
  touch.

A metal-only change
~~~~~~~~~~~~~~~~~~~

The base layers are NWell, pSD, nSD, Activ, GatPoly, Cont and the cells' own layers
below Metal1. A metal-only change redraws Metal1 to Metal5 and Via1 to Via4 and
nothing else, and keeps the pins, the pin order and the outline. The rule is the
procedure of the trial of run 030, which the flow's metal-only ECO stage
(``flow/demod/eco_metal.tcl``) runs on a copy of the routed database with its fill:

1. Load the released final database with its slow and fast parasitics, and record
   every instance's cell, place, orientation and status.
2. Open the global route for an incremental change, and run the change's edit
   script. It claims spares by name from the spares' list, cuts each input that it
   takes off its tie, connects the new nets, moves the loads of a spliced net to the
   spare's output, and ties a used register's gate enable to the group's high tie.
   Every net whose pins change is noted, tie nets included.
3. Destroy the wires of every noted net, close the incremental global route, and
   route in Metal2 to Metal5 (Metal1 only where a pin needs it), with the router
   bridging any antenna on a higher layer.
4. Stop if any instance differs from step 1. Nothing is placed, moved, resized or
   removed, and the filler cells stay where they stood.
5. Require zero antenna violations and zero routing markers. A ratio that the router
   cannot bridge is mended in the edit script by a spare diode or a jumper, never by
   a new cell.
6. Write the database, DEF and netlist, extract both corners, and report the slack
   through the touched nets. Sign off with the release's configuration plus a
   ``[frozen]`` section that keeps ``base_layers``, ``pins``, ``pin_order`` and
   ``outline`` against the released DEF.
7. The metal fill is no part of the database, so the change edits the unfilled
   layout. The GDS is merged again from the changed database, and the fill is drawn
   again from it with the list of guarded nets renewed, so fill gives way to the new
   wires and fills what the old ones left. The fill may then change on every metal
   layer, also on one whose wires the change left alone, since a new wire moves the
   fill on the layers above and below it and a net that crosses 0.6 ns of slack
   changes the guard. The change's masks are therefore all five metal masks and the
   vias that it touches. The density summary, which sign-off holds, shows any change
   of the density, and the change renews it.

ECO 2
~~~~~

Release 3.1's change (Memory built-in self-test, Clear after every test in release
3.1) is the first metal-only change on release 3.0's layout. It needs one register
and six gates, and its edit script (``eco/edits.tcl`` of release 3.1's commit, 51084d2)
takes them from two groups. Release 4.0 carries the change in its RTL, so the
register and gates are ordinary cells of its netlist and its spares are all free.
Group ``control_2`` stands between the self-test unit and the clear sequencer, so it
takes the flag and the gates on the unit's signals. The gate on the image's request
bit comes from group ``input_1``, which lies within 230 um of the request bit, of its
loads and of group ``control_2``. The nearest control group to the request bit
(``control_1``) would have needed a 480 um net from group ``control_2``.

============================ ========================== ========================================== ========
spare                        function                   inputs                                     reach um
============================ ========================== ========================================== ========
``spare_control_2_clk_reg``  ``clear_owed_q``           ``D`` next, ``SCD`` chain link             54.7
``spare_control_2_clk_gate`` register's clock           ``GATE`` high tie
``spare_control_2_tiehi``    high tie                   none
``spare_control_2_a21oi_0``  open = !(tail or busy)     ``phase_q[0]``, ``phase_q[1]``, ``busy_q`` 45.6
``spare_control_2_nand2_0``  open_n = !(owed and open)  flag, open                                 162.6
``spare_input_1_nand2b_0``   image = request or !open_n ``cfg_hold[0]``, open_n                    228.2
``spare_control_2_or2_0``    keep = !clearing or busy   ``clearing_q`` complement, ``busy_q``      227.3
``spare_control_2_mux2_0``   raise = owed ? 1 : select  ``bist_select``, high tie, flag            59.5
``spare_control_2_and2_0``   next = keep and raise      keep, raise                                38.6
============================ ========================== ========================================== ========

The reach is the distance along x and y from the spare to the farthest pin that the
change joins it to, the driver of a tapped net included. The library's scan flop has
no set, so ``clearing_q``, which resets to 1, holds its complement, and the edit
script checks each tapped register's polarity by its cell name. The two loads of the
request bit in the core control move to the ``nand2b``'s output, and its scan load
stays. The flag's register is clocked through its gate, whose enable moves to the
group's high tie, its ``RESET_B`` is already on the core reset (``u_rst_core``,
through the test-mode bypass), and it joins a chain of ``clk`` between
``u_mbist.tag_q[0][1]`` and ``u_mbist.addr_q[1]``.

On release 3.0's layout, at the flow's extraction of the final stage, the tapped
registers had at least 2.47 ns of setup slack at slow and 0.154 ns of hold at fast
(self-test select +2.488/+0.224 ns, busy +2.468/+0.199, phase bits +2.543/+0.216
and +2.779/+0.197, ``clearing_q`` +5.522/+0.154, request bit +3.506/+0.198), so every
splice fits with room. After the change the worst path through a touched net has
+2.284 ns of setup and +0.112 ns of hold (the flag's ``Q`` into the next flop's scan
input), and the block's worst paths are release 3.0's.

What they cost
~~~~~~~~~~~~~~

The release layout with the spares (run 031) draws 107.55 mW at 150 MHz, against
release 2.1's 107.24 mW, and 95.88 mW at 133 MHz against 95.60 mW. The spare cells
draw 0.09 mW, nearly all of it in the 41 clock gates' clock pins. The tree grew by 12
buffers for their 41 sinks, and the clock tree and gates draw 0.20 mW more. With the
CORDIC's glitch estimate of 1.0 to 1.8 mW on top, the block draws 108.6 to 109.4 mW
at 150 MHz, 0.6 to 1.4 mW under the 110 mW limit. The utilization rises from 50.1% to
51.0%: 0.60 points are the spares, and 0.29 points are repair buffers that the moved
placement called for. The 233 tie nets are short wires inside their groups, and the
layout routed with no overflow.

Budgets
-------

Timing
~~~~~~

The budgets are given at 6.667 ns. The port delays outside the block are the same
absolute times in both grades, so every ``clk`` setup budget is 0.833 ns wider at
7.5 ns. APB, scan shift and hold budgets are the same in both grades.

- Sample inputs arrive 3.0 ns after the clock at the pin, which leaves 3.667 ns less
  225 ps of uncertainty. They are registered at the pins.
- Stream outputs leave 3.75 ns before the next edge, counted from the mean register
  clock, which leaves 2.92 ns less uncertainty. They come straight from registers at
  the east edge.
- APB inputs and outputs have 9 ns of the 20 ns period at each end.
- An SRAM read takes 5.33 ns from clock to data at the slow corner. With 5% derate
  (0.27 ns), 225 ps uncertainty and about 0.4 ns of capture setup and wire, about
  0.45 ns is left (1.3 ns at 7.5 ns), so the capture register takes the data with
  nothing in front of it and sits at the macro's pin edge.
- The SRAM inputs need about 0.85 ns (address) and 1.03 ns (data) of hold at the slow
  corner and 0.4 ns at the fast corner. Hold is repaired at both corners with every
  macro view loaded, which costs about 1,000 delay cells and buffers at the pin edges.
  Every SRAM address and data input is therefore driven from a register with at most
  a clear mux in front of it, so the delay cells have most of the cycle. The enables
  pass a few gates (the comb's read or write, the test-mode hold) and have more than
  1 ns to spare.
- The macro clocks come from the register tree with no scheduled offset. Launching
  the macros early would widen the read by the same amount as it narrows every SRAM
  input's setup, and the read margin is positive without it.

The capture mode runs both clocks at the scan period of 40 ns, with the shift mode's
uncertainty, and gives every port 8 ns of it at each end, counted from the mean
register clock. Its constraints carry no exception of their own. The reset pins are
timed like data inputs into every register's recovery and removal, since the
synchronizers are bypassed, and each reset pin has its budget on both clocks because
it clears registers of both domains. Between ``clk`` and ``pclk`` the crossings keep
the bound of one period (40 ns) and no hold check, as in the other modes, so the test
patterns must pulse the two capture clocks in separate cycles. Timed on release 2.1's
layout (run 028), every check passed in capture at all three corners, with removal
+0.061 ns at fast as the tightest figure (``rst_n`` at ``u_rst_core``'s own flop).
No test control needed a change. On the release layout (run 031) the tightest
capture figure is the removal of ``presetn`` at ``u_rst_apb``'s first flop, +0.121 ns
at fast, and every setup path has more than 26 ns to spare. The layout flow does not
repair removal, since its own mode takes hold off the reset pins, so these margins
are sign-off's alone.

The layout flow times the block in a mode of its own, with the functional clocks and
``test_mode`` and ``scan_en`` left free, so that shift paths are repaired too. Three
settings apply to that mode alone, and sign-off's ``func``, ``shift`` and ``capture``
modes keep the budgets above:

- ``rst_n`` and ``presetn`` also reach every register through the reset
  synchronizers' test bypass, whose select is ``test_mode``. That path carries a
  reset only with ``test_mode`` high, where the shift mode times it at 40 ns, and in
  ``func`` the case analysis on ``test_mode`` blocks it. The flow bounds it at 40 ns
  too, rather than build a tree for 4,600 reset pins within the core period (run
  022).
- The test and APB inputs take a minimum input delay of -0.2 ns, so repair leaves
  their hold a margin for a top that launches them from the block's earliest register
  clock (run 024). This tightens the flow's checks and relaxes none.
- In the layout stages ``test_mode`` launches at the clock edge, and the paths from
  ``test_mode`` and ``scan_en`` are bounded at 32 ns, the shift mode's 40 ns less the
  tester's 8 ns. The pins' input delays still count under the bound, so ``scan_en``
  has 28.25 ns, tighter than in shift. Sign-off times no path from ``test_mode``,
  which is static in every mode, and paths from ``scan_en`` only in shift. Within the
  core period their paths into the APB read data, the resets' recovery through a
  bypass and the clock gates' test enables, whose clocks arrive early, were the
  flow's worst (-0.45 ns in run 029, +0.118 ns at global route in run 058), and
  repair spent buffers on them. Synthesis keeps the 3.75 ns budget, under which it
  builds release 2.1's netlist byte for byte. Those paths were synthesis's worst,
  and with ``test_mode`` at the edge it rebuilt the next ones for speed: 783 more
  cells, after which global routing overflowed by one track in the centre passage
  (run 029). The layout stages set the flag that the constraints read, as they add
  the macros' hold margin, so no sign-off mode sees it. Hold from both pins stays
  repaired against the launch 0.2 ns before the mean clock.

After routing, an ECO round on the routed database puts a delay cell in front of
each scan input that sign-off's fast corner reads under 0.078 ns of hold, six in
release 5.2's layout, named in the round's script. On these inputs, fed from flops
on gated clocks, the router's timer reads about 0.02 ns more hold than sign-off, so
its own repair, even at a margin, leaves them alone (run 060). The round also takes
out any buffer on a spare's gated clock (Spare cells, How a change reaches them).

Timing at 150 MHz
~~~~~~~~~~~~~~~~~

The 150 MHz grade was planned from the signed-off reports of the 133 MHz mainline
(run 016) and a trial of the same RTL synthesized and laid out at 6.667 ns (run 018).
Cutting the period by 0.833 ns would leave every path of run 016 with less than
0.833 ns of slack failing. Synthesis at the shorter target builds faster logic for
most of them, so run 018 shows which classes of path the period really breaks. The
figures are the worst setup slack of each class at the slow corner in sign-off's
reports.

==================================== ========= ========= =========================================
class of path                        run 016   run 018   plan at 6.667 ns
==================================== ========= ========= =========================================
comb SRAM write data                 +0.252    -0.172    write word from registers (``p1``, ``p2``)
tracker loop, cycle 5                +0.391    +0.252    synthesis at 6.667 ns
SRAM read to capture register        +0.756    +0.457    capture at the pin edge, as planned
saturation counter                   +0.442    +1.456    synthesis at 6.667 ns
CIC integrators                      +0.466    +0.610    none
CORDIC stages                        +0.754    +0.502    none
combiner                             +0.955    +0.619    none
unwrapper                            +0.983    +0.631    none
normalizer outside the loop          +0.960    +0.656    none
``m_axis_tready`` to FIFO gates      +1.337    +0.574    none
stream outputs (``m_axis_tdata``)    +2.586    +1.781    none
sample inputs (``fe_*``, at the pin) +2.510    +1.662    none
SRAM address and enables             +2.256    +1.991    none
scan outputs (3.75 ns outside)       +1.484    +0.712    none
==================================== ========= ========= =========================================

Only the comb's write word fails. It was the one SRAM input with arithmetic in front
of it: a 32-bit subtract from the captured ``z1`` to the data pins, which synthesis
builds as a ripple chain because the macro's data pins have a negative setup time,
and hold repair then adds about 0.8 ns of delay cells behind it. Storing ``p1`` and
``p2`` instead (see CIC decimator) takes the subtract off the SRAM's data pins. The
output ``y`` is still formed in front of the output register, as before, and the
write word is two registers. No other
unit changes, and no stated latency moves.

The tracker loop keeps its six cycles, since the smallest frame is six sensors. Its
worst cycle is cycle 5, where two 17 x 9 partial products of ``d * g`` are formed and
summed with the rounding constant. At 7.5 ns synthesis had no reason to build them
fast, and at 6.667 ns the same RTL closes with 0.25 ns to spare (run 018). The worst
setup slack into each cycle's registers at the slow corner:

===== ============================================== ========= =========
cycle  work                                           run 016   run 018
===== ============================================== ========= =========
3      bypass mux, operand register                   +3.507    +3.085
4      ``d = x - o``, offset step                     +1.109    +0.802
5      partial products of ``d * g``, offset update   +0.391    +0.252
6      final add of the product                       +1.097    +0.593
7      saturate, gain error, gain step                +0.976    +0.599
8      gain update and clamp                          +1.614    +1.222
===== ============================================== ========= =========

Should a later layout lose that margin, cycles 4 and 5 can share the multiply. Cycle
4 holds two subtractors side by side and no carry chain after them, so the recoding
of the gain can move there. That adds flops to cycle 4's registers, but no stage to
the loop.

Hold is met at both corners in run 018 (+0.070 ns at fast, +0.242 ns at slow) with
the same repair as at 7.5 ns, since hold does not depend on the period.

The grid is the one of the 133 MHz layouts. The dynamic current grows with the clock,
so the static drop and the power grow by about the ratio of the periods. The signed-off
layouts give at the workload at the typical corner:

================= ============ ============ ==========
layout and grade  drop, VDD    drop, VSS    power
================= ============ ============ ==========
2.0, 150 MHz      0.126%       0.121%       120.4 mW
2.0, 133 MHz      0.112%       0.108%       107.3 mW
2.1, 150 MHz      0.145%       0.148%       107.2 mW
2.1, 133 MHz      0.129%       0.132%       95.6 mW
2.2, 150 MHz      0.183%       0.110%       107.6 mW
2.2, 133 MHz      0.163%       0.097%       95.9 mW
================= ============ ============ ==========

All are far inside the 3% limit, so the grid needs no change. Release 2.0 (run 020)
had its worst setup slack at the slow corner in the tracker loop's cycle 5, +0.226 ns
at 150 MHz and +1.059 ns at 133 MHz, and hold +0.066 ns at fast in both grades. In
release 2.1 (run 026) the CORDIC's stages hold two iterations each, and one of them
is the worst path at 150 MHz (+0.273 ns, iterations 4 and 5), ahead of an SRAM read
(+0.371 ns) and the tracker loop (+0.472 ns). At 133 MHz setup is +1.106 ns, and hold
is +0.071 ns at fast in both grades. The drop rose with the clock tree's root buffer,
whose cell is the worst point on VDD. Release 2.2's layout with the spares (run 031)
has its worst setup path at 150 MHz in the CIC (+0.295 ns, a comb register into the
output word), with the tracker loop at +0.403 ns on sign-off's parasitics, +1.128 ns
at 133 MHz, and hold +0.085 ns at fast. The worst VDD point is now a leaf buffer of
the deeper clock tree.

Power
~~~~~

Sign-off measures power at the typical corner over the testbench's workload run: 256
sensors, 10,496 samples in 11,360 cycles at 6.667 ns, so the reset, the memory clear
and the idle cycles (about 8%) are in the average. The activity comes from a
simulation without cell delays, so the figure leaves out glitches. The limit at
150 MHz is 110 mW. Release 2.0 drew 120.4 mW (run 020), by class of cell and, for
the flops, by unit (``scripts/power_table.py`` on sign-off's per-instance table):

=============================== ======= ========
class                            cells   mW
=============================== ======= ========
SRAM macros                           8    56.65
flops                             5,664    42.49
clock tree buffers                1,027    12.00
clock gates                          44     0.19
combinational logic              13,268     6.21
other buffers and inverters       5,077     1.87
hold delay cells                    799     0.99
total                                     120.39
=============================== ======= ========

=============================== ======= ========
flops of                         flops   mW
=============================== ======= ========
CORDIC                            1,220    11.44
normalizer slices                 2,167    20.32
CIC                                 515     3.39
unwrapper                           191     1.94
input                               204     1.87
combiner                            152     1.47
core control                        464     1.43
output FIFO                         389     0.48
APB registers                       354     0.11
=============================== ======= ========

Each two-port SRAM is read and written once per sample, and the comb SRAM once per
output, as the function needs at 256 sensors, so the 10.4 mW must come from the other
63.8 mW. The same report gives the costs that the plan is worked from:

- A flop clocked every cycle with steady data draws 6.8 uW (45 fJ a cycle), nearly
  all of it in its clock pin. With its data toggling about every other cycle it
  draws about 10 uW (68 fJ). The CORDIC's and the slices' flops average 9.4 uW.
- The clock tree draws 12.0 mW for 5,708 sinks (5,664 flops and 44 clock gates),
  2.1 uW a sink on average, trunk and 140 mm of wire included. A leaf buffer on the
  free-running clock draws 11.9 uW for eight sinks and their wire, about half of it
  in switching its net, where a flop's clock pin is 2.94 fF. A sink that leaves the
  tree therefore saves about 1.5 uW, since the trunk stays.
- A clock gate draws about 4.3 uW, so gating pays for any group of two or more flops
  that hold in most cycles.

The plan takes the flops that carry nothing new each cycle, or that hold in most
cycles, and the tree cells that follow from them. Each expected saving below is
worked from run 020's own figures for the very registers that go, and the measured
one is the layout of run 022 against run 020.

=========================================== =============== ========== ========== ==========
change                                       flops           flops mW   tree mW    measured
=========================================== =============== ========== ========== ==========
two CORDIC iterations per register stage     1,220 to 636    5.4        0.9        5.46 flops
normalizer control shared by the slices      2,167 to 1,679  4.0        0.7        3.96 flops
event counters clocked on their events       192 gated       1.1        0.2        1.18 flops
tree of the three                                                                  2.20
clock tree planned from its sinks            none            none       about 1    1.17 (run 023)
=========================================== =============== ========== ========== ==========

- CORDIC. Each register stage holds two iterations (see CORDIC), which removes the
  registers of every even iteration, nine context and valid stages, and drops the
  latency from 20 to 11 cycles. Those registers drew 5.44 mW in run 020. Two
  dependent 20-bit add-subtracts then share a cycle. Synthesis builds them faster,
  and on sign-off's parasitics of run 022 they close at +0.201 ns, beside the
  tracker loop's +0.199 ns, so three iterations a stage would not fit. Should a
  later layout miss on a pair, the stage at fault can go back to one iteration for
  58 flops (about 0.6 mW).
- Normalizer. The three slices take the same sample in the same cycle, so their
  valid bits, sensor tags, context, bypass selects, update tags and both dither
  terms were three equal copies, and slice 0 carried the sensor twice (as a tag and
  in its context). One shared control now carries them once. The copies in slices 1
  and 2 drew 3.56 mW and slice 0's second sensor 0.42 mW. Each slice now adds r_o to
  its sample on the way into cycle 3 from a shared r_o register, in place of its own
  x + r_o in cycles 1 and 2. No register of the tracker loop moves, and the loop
  keeps its six cycles.
- Event counters. The six 32-bit counters in the core control were clocked every
  cycle and count rare events, apart from the accepted samples. Each counter's low
  four bits now take a gated clock on their event and the upper 28 bits on a wrap.
  They drew 1.23 mW. The accepted counter's low bits still take 92% of the edges,
  and the 12 clock gates add about 0.05 mW, so about 1.1 mW goes. Their 192 sinks
  stay in the tree behind the gates, whose leaves switch only on the events.
- Clock tree. The tree's sinks fall by about 1,070 with the flops above, at about
  1.5 uW each. The tree is then built from its sinks under the fanout bound of 8
  rather than at the builder's settings: at least 601 leaf drivers, buf_4 for a full
  leaf of about 32 fF at 90 ps at the slow corner, buf_8 above, and each leaf sized
  down to the smallest buffer that meets 90 ps (run 023).

Every lever saves while samples stream, since the flops that go were clocked in
every cycle that a sample passed. The plan's total is about 12.3 mW before the tree
is planned, about 108 mW for the workload. Run 022 gave 107.98 mW and the planned tree
of run 023 106.92 mW. The signed-off layout draws 107.24 mW (run 026, below).

Levers weighed and not taken:

- Gating each slice's stages by their valid bit saves only in the idle cycles,
  about 1.1 mW over the run (1,679 flops at 6.8 uW and their leaves at 1.5 uW for
  7.6% of the cycles), and puts the gates' insertion delay on the tracker loop's
  registers.
- Delay lines of context and sensor tags as circular buffers, each entry written
  once per sample (the CORDIC's 110 context flops, the combiner's 30, the
  unwrapper's and CIC's 80), would save about 1.2 mW for a read mux and a pointer
  in each.
- The hold delay cells (0.99 mW) are the SRAM inputs' hold repair, and stay.

Sign-off's figure leaves glitches out, so a change that puts more logic between
registers is credited with the flops it removes and not charged for the glitches
it adds. Only the CORDIC change does so. A timing-annotated simulation of the unit
alone at the typical corner (record 025, ``make glitch-power``) gives 1.08 to 1.93 mW
more glitch power in its logic for two iterations a stage than for one, at 150 MHz
with a pair every cycle, and the CORDIC still draws 2.7 to 3.2 mW less than in
release 2.0. That figure is only the change's share. The unit's own glitch power is
2.7 to 4.6 mW in the same record, and the whole block's, measured under Power with
glitches counted, is 9.8 mW, which puts the block over its limit.

The signed-off layout of release 2.1 gives at the workload at the typical corner, in
mW, against release 2.0 (runs 020 and 026). The streaming window is the power check
over the span in which the 10,496 samples are accepted (``make stream-window``, as
information). The other figures are sign-off's own.

=============================== ================ ================ ================ ================
class                           2.0, 150 MHz     2.1, 150 MHz     2.0, 133 MHz     2.1, 133 MHz
=============================== ================ ================ ================ ================
SRAM macros                     56.65            56.65            50.54            50.54
flops                           42.49 (5,664)    31.79 (4,592)    37.83 (5,664)    28.31 (4,592)
clock tree buffers and gates    12.19 (1,071)    9.20 (961)       10.85            8.20
combinational logic             6.21             6.54             5.53             5.82
other buffers, hold cells       2.86             3.07             2.54             2.73
whole run                       120.39           107.24           107.30           95.60
streaming window                130.93           117.24           116.44           104.26
=============================== ================ ================ ================ ================

=============================== ================ ================
flops of                        2.0 (run 020)    2.1 (run 026)
=============================== ================ ================
CORDIC                          11.44 (1,220)    5.99 (636)
normalizer slices               20.32 (2,167)    14.54 (1,452)
normalizer control              none             1.81 (227)
CIC                             3.39 (515)       3.37 (515)
unwrapper                       1.94 (191)       1.92 (191)
input                           1.87 (204)       1.79 (204)
combiner                        1.47 (152)       1.47 (152)
core control                    1.43 (464)       0.25 (464)
output FIFO                     0.48 (389)       0.49 (389)
APB registers                   0.11 (354)       0.11 (354)
reset synchronizers             0.03 (8)         0.03 (8)
=============================== ================ ================

Run 024 showed that the sized tree puts the earliest register clock 0.17 ns before
the mean at the fast corner, which a top that launches from the earliest one takes
out of its hold margin. The flow now repairs the test and APB inputs' hold against a
launch 0.2 ns early. That moved the placement, and the tree came out 45 buffers
larger than in run 023, so the signed-off layout draws 107.24 mW at 150 MHz, 2.76 mW
under the limit before glitches. With glitches counted, release 4.1 is 9.3 mW over
it (below).

Power with glitches counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check takes its activity from a run without cell delays, so it
counts no glitches. We measure them on the whole routed block (``make
timed-power``, in ``make signoff`` after the fill's estimate):

- The timer writes the netlist and an SDF of the final database at the typical
  corner (1.20 V, 25 C) on sign-off's own typical parasitics, in the functional mode
  at the grade's period. The SDF holds every cell, the clock tree, the hold delay
  cells, the SRAM macros and every wire, those from the ports included, and also
  the set, reset and constant arcs that the timer leaves out of its own analysis.
  The timer's derates are sign-off margins and stay out of the file.
- The simulator runs the locked testbench's workload run on that netlist twice, as
  sign-off's power check does (10,496 samples in 11,360 cycles at 6.667 ns): once
  annotated from the SDF at its typical values and once without delays. Both runs
  must match the model, as the testbench checks. The kit's cell models and the SRAM
  models' functional branch carry the specify blocks, so an SRAM's read data
  leaves the macro at its Liberty clock-to-output delay (about 3.1 ns), not at the
  model's default of 1 ns.
- Each run dumps every pin over the whole run. One power engine (the router's
  timer) reads each dump into the same database, corner and parasitics. The
  glitch power is the timed run's power less the zero-delay run's. The pins of
  the free-running clock nets take the clock's own activity, which is what the
  dumps show there, and every other pin takes its own from the dump.
- The judged figure is sign-off's ``power_mw`` at 150 MHz, plus the glitch power,
  plus the fill estimate's change in power (not its total). It must be at most
  110 mW. The same sum at 133 MHz and the timed power over the streaming window
  are given as information.
- The measurement fails, and with it ``make signoff``, where the figure is over the
  limit or the measurement cannot be trusted: fewer than 99% of the SDF's entries
  applied by the simulator's own count (macros and port wires included), a macro
  left unannotated, fewer than 99% of the netlist's pins given activity in either
  run, a run that does not match the model, a timing-check violation of the cell
  or SRAM models outside a synchronizer's first stage once the testbench has
  released the core reset, or a report line that cannot be read.
- A probe reads the timed dump: a register's clock pin must switch at the timer's
  typical insertion delay after the testbench's clock, and an SRAM's read data at
  the timer's clock arrival at the macro plus its Liberty clock-to-output delay,
  each within 20 ps. The simulator serves the SRAMs' negative setup limits by
  delaying the macros' clock pins inside their models (by up to 0.545 ns), so the
  read data is timed from the testbench's clock.
- Each instance's power goes to a class of cell and to a unit. Only registers carry
  their unit's name in the flat netlist, so another cell belongs to the unit whose
  registers, clock gates, SRAMs or ports its output reaches through logic, and
  cells that reach several units form a group of their own. The largest glitch
  sources are listed by such groups and by the register stage that they feed.
- ``make test-timed-power`` plants one fault at a time and must see each fail: the
  SDF applied at the testbench's top, the activity of another netlist (the
  synthesized one), a timed run of a netlist with one output bit inverted, a
  clock insertion 30 ps off, an SRAM read arc 25 ps off, a violation after the
  reset, an unreadable power line, and a figure over a lowered limit. A figure
  over the limit is reported as open only where the one pending row of its own
  key starts with the judged figure rounded up to 0.01 mW. A judged figure above
  the row's fails, so a listed miss can only shrink, and one 0.01 mW or more under
  it fails until the row is renewed, so the row follows the miss down. Rows
  0.01 mW under and over the judged figure, a row without a figure and a second
  row must fail.

The simulator drops a pulse shorter than the delay of the cell that it would pass
through, and charges every pulse that it keeps as a full transition. The probe gives
the share of changes that follow the previous change of the same signal within 50,
100 and 200 ps, over all signals and over the hold delay cells' outputs. The hold
delay cells, most of them in front of the SRAM inputs, take 0.13 to 0.61 ns at the
typical corner (0.37 ns at the median), so a glitch narrower than that dies inside
them in the simulation and the SRAM pin behind them sees none. A real cell passes
part of such a pulse at reduced swing, which the figure leaves out.

Release 4.1 measures as follows (run 048, in mW at 150 MHz):

================================================ ==========
figure                                           mW
================================================ ==========
sign-off's ``power_mw``, zero delay              108.71
glitch power, timed less zero delay              +9.80
fill estimate's change                           +0.81
judged figure                                    119.32
limit                                            110
================================================ ==========

================================ ======= ========= ======== ======== ========
class of cell                    cells   sign-off  zero     timed    glitch
================================ ======= ========= ======== ======== ========
SRAM macros                      8       56.71     56.72    56.72    +0.00
flops                            5,317   31.99     23.39    26.18    +2.79
clock tree buffers and gates     1,199   9.83      9.83     9.84     +0.00
combinational logic              14,911  6.87      6.78     13.19    +6.41
other buffers and inverters      5,592   2.25      2.25     2.84     +0.59
hold delay cells                 983     0.98      0.98     0.98     +0.00
spare cells                      1,256   0.09      0.09     0.09     +0.00
total                                    108.71    100.02   109.82   +9.80
================================ ======= ========= ======== ======== ========

Our engine gives 100.02 mW without delays where sign-off's gives 108.71 mW. The whole
difference is in the flops (23.39 against 31.99 mW): for a flop whose data holds,
our engine takes the clock pin's internal power of the state that the flop is in,
about 3.2 uW at 150 MHz, and sign-off's about 6.5 uW. Every other class agrees within
0.1 mW, so the glitch power, a difference within one engine, is added to sign-off's
figure as it stands.

By unit, the CORDIC draws 5.83 mW of the glitch power, the three normalizer slices
0.88 to 1.00 mW each (2.85 mW), the combiner 0.53 mW, the input stage 0.31 mW, and
the CIC and unwrapper 0.13 mW each. The SRAMs and the clock tree draw none, and the
hold delay cells in front of the SRAM inputs let no glitch through in the
simulation. The largest sources by the register stage they feed are the
normalizer's partial products of ``d * g`` (``trk_product_low_5``, 0.35 to 0.41 mW
a slice) and the CORDIC's x, y and angle registers of each stage (0.15 to 0.35 mW
each).

Power of release 5.0
~~~~~~~~~~~~~~~~~~~~

Release 4.1 measures 119.32 mW with glitches counted (run 048, under Power with
glitches counted), 9.32 mW over the limit. A second layout of the same netlist, placed
at a density of 0.60 instead of 0.65 (run 049), measures 119.81 mW: sign-off's figure
109.01 mW, glitches 9.93 mW and the fill's change 0.86 mW. The judged figure thus
moves by about 0.5 mW between layouts of one netlist, less than the 2 mW that the plan
keeps in hand, so the plan must bring the block to 108 mW, 11.3 mW under release
4.1.

The SRAMs draw 56.7 mW, half the block, and are fixed by the function: every sample
reads and writes each two-port macro once (26.0 pJ and 33.4 pJ at the typical corner),
and in the workload every state word changes at nearly every sample (each slice's
offset at 99.8% or more of its updates, its gain at 98.4% or more, the unwrapper's
words at 99.96%, by the model), so skipping unchanged writes would save nothing. The glitches sit in
three places:

- CORDIC, 5.8 mW. The second iteration of each stage is steered by the sign of the
  first iteration's y, the last bit of a 20-bit sum to settle, and its x, y and z
  add-subtracts re-evaluate as that sign and the first sums settle. The z path takes
  1.8 mW of it, the x and y paths 3.9 mW.
- Normalizer slices, 2.9 mW. The partial products of ``d * g`` in cycle 5 take
  0.55 mW in each slice, the gain error and step of cycle 7 another 0.16 mW.
- Combiner, 0.53 mW, in the two constant multiplications.

Levers, each judged on the timed figure, worked from the measured power of the cells
it changes, and net of what it adds at sign-off's cost of about 6.5 uW a flop and
1.5 uW a tree sink. The review of the plan (rows G1 to G13 of the design review)
corrected the first estimates and added levers D to F:

=== ============================================ ========= ============== ================ ==========================
    lever                                        expected  timing cost    cells            proof of the function
=== ============================================ ========= ============== ================ ==========================
A   CORDIC angle steered by registered           1.0-1.2   none on the    +9 flops, one    open proof against
    directions                                   mW        tracker loop   constant add a   release 4.1's unit, same
                                                                          stage            latency
B   CORDIC's and combiner's context in row       0.6-0.8   none on the    row gates, a     open proofs against
    buffers                                      mW        tracker loop   pointer, a read  release 4.1's units
                                                                          mux
D   normalizer's delay lines (gain target,       1 to 2    cycle 8 gains  fewer flops on   open proofs of the
    sensor, gain copies) from a trailing dither  mW        a mux level    the free clock   control and the slices
    generator and gated copies
E   CORDIC's late iterations at their proven     about     none           57 fewer y       range proof, range
    widths, increments from iteration 10         0.5 mW                   flops            checks, open proof
F   input stage's enable from a register         0.1-0.3   none           a flop           open proof or the
                                                 mW                                        equivalence checker
=== ============================================ ========= ============== ================ ==========================

- A. Each stage registers its angle after its first iteration and one flop with
  the second iteration's direction, on the gate of the stage that forms it (a flop
  on the next stage's gate would miss the direction of a sample after a bubble).
  The next stage adds one of four constants, the sum of both steps chosen by the two
  registered directions, so that no angle add follows another. Stage 1 adds atan 0
  alone, and the rounding stage adds 7 or 9 before the shift. ``CORDIC_ITERATIONS``
  stays at 18. Of the 1.8 mW at the angle registers, 0.89 mW sits behind the late
  sign and 0.27 mW in each stage's first add, which the change keeps.
- B. The context that rides beside a sample at a fixed latency is written once into
  a row buffer and read at the output, with one pointer a unit that counts every
  cycle modulo the latency on the core reset. The unwrapper's and CIC's context
  stays in registers: their sensor addresses SRAMs at several stages from
  registers, and the comb queue's latency varies.
- D. The gain target's delay line (110 flops), the sensor's (64 flops) and each
  slice's gain copies (about 114 flops) run on the free clock and carry values
  unchanged, about 2.5 mW without glitches by our engine. A trailing copy of the
  dither generator that steps as a sample leaves cycle 6 can give the target, and
  the copies can be gated on valid. The gain shift's mask stays where release 4.1
  applies it, in cycle 1.
- E. Sampled ranges of y after iterations 1 to 15 fit 18 down to 5 bits. The widths
  need a range proof, and the model's and the wrapper's range checks extended to
  them. Cells of the CORDIC that are quiet without delays glitch 0.59 mW.
- F. A chain of repair buffers from the core control's enable to the input stage
  pulses every cycle (``rebuffer7245``, 39 uW timed and none without delays).

Weighed again and not taken:

- The Booth digits of the gain registered in cycle 4 (lever C of the first plan)
  add 27 flops a slice whose digits change with every sample, 0.6 to 0.9 mW against
  0.3 to 0.6 mW saved (row G5).
- Idle gating of the slices' stages saves about 1.1 mW by sign-off's figure, only in
  the 7.6% of cycles without a sample, and glitch nothing. Lever D takes the larger
  part of the same flops.
- One iteration a stage in the CORDIC removes part of the x and y glitch (record
  025: 1.9 mW in the unit alone) but adds 5.4 mW of flops. We found no change of the
  x and y paths (3.9 mW of glitch) that keeps the function and the latency.

Together the levers are expected to save about 3.2 to 4.8 mW, which leaves the
judged figure near 115 mW: the plan cannot reach the limit. We build it as three
plans, each a layout with its judged figure and record, and measure each lever on
its unit first where that is cheap. If none reaches 110 mW, the miss is listed, and
release 5.0 is made from the best layout that passes every sign-off check, if it
draws less than release 4.1 by more than the spread between layouts.

What the levers gave so far:

============================================= =================== ====================
lever                                         unit alone          block
============================================= =================== ====================
A, angle steered by registered directions     -0.19 to -0.37 mW   plan 1, run 050
A, as one constant add a stage                -0.98 to -1.70 mW   plan 3, run 053:
                                              against plan 1      -2.12 mW against
                                                                  plan 1
D, gain target from a trailing generator      -43 flops           plan 1, run 050
D, sample pipeline in gated rows              60 of 70 flops      plan 2, run 051
                                              gated
B, CORDIC's context in row buffers            -0.10 mW            not taken
============================================= =================== ====================

- Plan 1 (levers A and D's gain target, commit c9c21b1) measures 118.42 mW, 0.90 mW
  under release 4.1 (run 050). Lever A kept two chained adds a stage, and the
  angle's glitch fell from 1.82 to 0.99 mW. Its fill leaves Metal2 at 34.34%.
- Lever B, built and proved for the CORDIC and the combiner, saves 0.10 mW in the
  CORDIC alone, timed: the registers save 0.44 mW, but the eleven row gates add
  0.21 mW of clock power and the read mux 0.14 mW. It is not taken.
- Plan 2 adds D's sample pipeline in six gated rows (run 051, an experiment from a
  patch, since the older normalizer proof gave no answer on it within 30 minutes). It
  measures 118.34 mW, 0.08 mW under plan 1, inside the spread between layouts.
- Lever F was not built: the input stage's accept glitches because both sides of its
  sensor compare change at the same edge, not through its enable.
- Lever A as the review proposed it (row G1), both angle steps of a stage folded
  into one constant, is on main since commit 2957227. Against plan 1's CORDIC
  alone (``make glitch-power GLITCH_RELEASE=4595028``, a pair every cycle) the unit
  draws 0.98 mW (rotating stream) to 1.70 mW (uniform) less with delays, 0.54 to
  1.06 mW of it glitch power, with 4,732 cells against 5,416 and setup at slow
  +0.521 ns against +0.426 ns.
- Plan 3 (lever A as one constant add a stage and D's gain target, commit e6bb39a)
  measures 116.30 mW (run 053): sign-off's 107.28 mW, glitches 8.18 mW (the CORDIC's
  4.12 mW against plan 1's 5.47 mW) and the fill's 0.83 mW. It is 3.02 mW under
  release 4.1, six times the spread between layouts, 2.12 mW under plan 1, and 6.30 mW
  over the limit. Lever E (about 0.5 mW) was not built for it, since no lever left in
  the plan closes the rest.

Three plans, each laid out and measured, bring the judged figure from 119.32 to
116.30 mW, and none reaches 110 mW. The miss stands in signoff/pending as the
project's row ``timed_power`` with the figure and its cause, and the measurement
reads the row, reports the figure as open and exits 0. Release 5.0 is plan 3's
layout, the best of the three, which draws less than release 4.1 by more than the
spread, signed off in every other check. It is not signed off at its power budget
with glitches counted: at 150 MHz it is about 6.3 mW over. Release 5.1's layout of
the mended RTL measures 116.84 mW (run 058): sign-off's 107.47 mW, glitches 8.50 mW
and the fill's 0.87 mW, 0.54 mW over release 5.0, about the spread between two
layouts, with 883 more placed cells, most of them buffers that the repair after
global route added under its larger margin (records 057 and 058).

Power of release 5.2
~~~~~~~~~~~~~~~~~~~~

Release 5.2 takes the judged figure back under release 5.0's 116.30 mW with release
5.1's function, and the listed miss may only shrink from there. Three causes of
release 5.1's 0.54 mW rise were mended:

- The 36 registers that carry the tracker shifts took every clock edge, though their
  value changes only with an image. They now run on a gate of their own (The
  tracker loop). Release 5.2's flops and clock tree draw 0.84 mW less than release
  5.1's by sign-off's figure.
- The layout's repair worked on paths from ``test_mode`` and ``scan_en`` into the
  clock gates' test enables within the core period, which sign-off never times. The
  layout now bounds them at the shift mode's 32 ns (Timing).
- The repair after global route kept 0.45 ns in hand and could not reach it on the
  slices' multiplier paths, where its larger cells and buffers raised the glitch
  power. It now keeps 0.3 ns, which the tracker loop still clears.

Placement and repair also price power by the workload where the router can: a dump
of the ports over the first 2,048 ``clk`` cycles of the testbench's workload test
(reset, configuration, clear and 1,659 samples, against sign-off's run of 11,360
cycles of which 92% stream) is played through the netlist with its delays, and 1%
of that power is worth 3% of cell area. The router simulates no SRAM, so the 512
macro outputs move at random in that play (0.1 a cycle, where a state word changes
at nearly every sample). The measured figure judges the result (run 060):

=============================================== =========== ========= ========== ==========
layout                                          sign-off    glitches  judged     setup
=============================================== =========== ========= ========== ==========
release 5.1 (run 058)                           107.47      +8.50     116.84     +0.133
gate and bounds, no pricing (a)                 107.11      +8.43     116.41     not run
the same, priced at the router's default        107.04      +8.58     116.49     +0.230
priced at 3% of area for 1% of power            106.74      +8.27     115.88     +0.140
the same, 0.3 ns at global route, hold ECO      106.88      +7.74     115.44     +0.154
=============================================== =========== ========= ========== ==========

Note (a): global route left one gcell edge over its capacity by one track, so this
layout was routed for the measurement alone. The fill's change is taken as 0.87 mW
in the judged column but for the last row, which is measured.

Pricing at the router's default moved the figure no more than two layouts of one
netlist differ (run 049). The last row is release 5.2, whose ECO round also takes
two buffers off the spares' gated clocks with no change to these figures (runs 060,
065 and 066). The pending
row ``timed_power`` lists its figure rounded up, and the measurement fails on a judged
figure above the row's or 0.01 mW or more under it (Power with glitches counted).

Size
~~~~

The planned size is about 27,500 placed cells with ``CORDIC_ITERATIONS`` at 18, the
top of its range, which is what the signed-off layouts hold (27,461 in run 008 and
27,502 with the memory clear change of release 1.1, run 011). The mainline's fresh
layout of release 1.1's function holds 26,297 (run 016), since its clock tree came out
about 500 buffers smaller (run record 014), and the 150 MHz layout holds 27,078
(run 020). The first estimate was
about 31,000 at 16 iterations: about 500 cells per CORDIC iteration, about 1,500 per
normalizer multiplier, about 2,000 macro tie cells and about 900 hold delay cells, with
about 4,000 scan flops. ``CORDIC_ITERATIONS`` was set within 14 to 18 after the first
synthesis to come nearest that size, and even at 18 the block stays 3,539 cells (11%)
under it. At its own rate of 500 cells per iteration the estimate would have been
about 32,000 at 18 iterations, so it was about 4,500 cells (14%) high.

Two items of the estimate account for most of the difference. Synthesized alone, the
CORDIC has 4,698 cells at 16 iterations and 5,308 at 18 (``make unit-size``), so an
iteration costs about 305 cells, not 500. At 18 iterations that is about 3,500 cells
fewer than planned. The SRAM ties are shared (below), so the block has 1,095 tie cells
in all, against about 2,000 for the SRAM pins alone in the estimate. Against these,
the block has 5,663 scan flops, where the estimate counted about 4,000, and 1,062 hold
delay cells and buffers, where it counted about 900. A normalizer slice synthesized
alone has 3,023 cells, 769 of them flops.

Synthesis of the RTL gives 21,116 cells, of which 20,580 are logic cells, which leave
out synthesis's buffers and tie cells (run 008). Both figures are sign-off's own:
``synth_cells`` counts every cell of the netlist and ``logic_cells`` the logic alone.
Before the CORDIC registers were narrowed to their derived widths they were 21,168
and 20,617 (run 006). The signed-off layout of run 008 has 27,461 placed cells, by
class as ``make composition`` reads them from the final layout:

====================================== ========= =========
class                                   run 006   run 008
====================================== ========= =========
combinational logic                      14,796    14,695
scan flops                                5,697     5,663
clock gates                                  44        44
clock tree buffers and inverters          1,561     1,541
hold delay cells and buffers              1,051     1,062
tie cells                                 2,752     1,095
port buffers                                199       197
other repair buffers                      2,533     3,047
antenna diodes                              117       117
placed cells                             28,750    27,461
====================================== ========= =========

The floorplan gives every tied pin its own tie cell: the 2,004 tied SRAM inputs and
about 4,900 cell inputs, nearly all of them the reset pins of flops without a reset,
which are tied high. Placement
repair then merges the ties of neighbouring cells up to the library's fanout limit
of 8, but keeps one tie for each SRAM input and parts any tie that is shared there.
In run 006 that left 2,752 ties, 2,004 of them on SRAM pins. Since run 008 the global
route stage lets neighbouring SRAM pins share a tie after the last repair, up to 8
pins within 30 um of the group's first pin, and removes the ties that the scan
stitching left without a load. That leaves 358 ties on the SRAM pins (195 tie-low
cells with 4 to 8 pins each and 163 tie-high cells with 1 to 4, since the mask pins
lie 17.68 um apart) and 737 on cells, 1,095 in all.

Release 2.1 removes 1,072 flops for power (see Power). Its layout holds 25,385
placed cells (run 026): 4,592 scan flops, 47 clock gates, 914 clock tree buffers,
1,037 hold delay cells and buffers, 938 ties and 14,762 combinational cells.
Synthesized alone, the CORDIC has 4,873 cells at 18 iterations with 636 flops, a
normalizer slice 2,604 cells with 484 flops, and the shared control 337 cells with 227
flops (``make unit-size``).

No logic is added or removed to meet a size.

Throughput
~~~~~~~~~~

The workload test at 256 sensors, with valid every cycle and ``m_axis_tready`` high,
prints ``FIGURE samples_per_kcycle`` (accepted samples per 1,000 cycles, at least
1,000) and ``FIGURE outputs_per_kcycle`` (outputs per 1,000 cycles over whole
decimation periods, at least 125).

RTL freeze
----------

The RTL was frozen once the whole sign-off had passed on it (run 005). It is the RTL of
commit dcb9e69 with ``CORDIC_ITERATIONS`` at 18, and the outline was computed from its
scan netlist at that point. From then on an RTL change needs a reason from a report, a
review or a failing test, and the testbench's coverage is part of every landing check.
The changes since:

============ ==================================================== ====================
commit       change and reason                                    registers
============ ==================================================== ====================
9a338e2      CORDIC x and y registers narrowed to the widths       bits removed
             derived under CORDIC, since no input in range could
             set their top bit (run 008)
e219140      memory clear after a core reset waits for the first   one register added
             image (interface description, release 1.1)
c6635dc      assertions qualified by reset (random-start probe)    none, netlist equal
bf07e7e      comb memory keeps ``p1`` and ``p2`` so its write      none moved, two renamed
             word comes from registers (run 018)
02a8ed7      two CORDIC iterations per stage, one normalizer      1,072 removed, none
             control shared by the slices, event counters          moved
             clocked on their events (power, run 020)
378d192      normalizer control takes its context width from       none
             the block (review row P15)
============ ==================================================== ====================

The last change keeps every register of the CIC unit. ``delay_z1`` and ``delay_z2``
became ``delay_p1`` and ``delay_p2``, which hold ``z1`` and ``z1 - z2``, so the unit is
not equal register for register, and the comb memory holds another encoding of the
same state. ``make cic-equivalence`` proves the unit equal to the mainline unit at
every output and memory port for every input sequence, by induction with the memory's
read data free and mapped between the two encodings. The outline stayed as frozen
(runs 008 and 020).

The power changes remove registers and move none. The CORDIC's odd iterations keep
their registers and its even ones lose theirs, the normalizer slices lose the copies
that the shared control now holds once, and the counters keep every register behind
new clock gates. Each changed unit is proved equal to release 2.0's at every output
and memory port for every input sequence: ``make norm-equivalence`` proves the shared
control and its slices equal to the three slices of release 2.0, and ``make
counter-equivalence`` the core control with gated counters, from any state so that the
wrap from 0xFFFFFFFF is covered, with ``scan_en`` low, since in shift every gate opens.
The CORDIC change removes the registers of the even iterations and nine context
stages, so no register correspondence holds. ``make cordic-equivalence`` proves its
outputs equal to release 2.0's unit's nine cycles later, for every input sequence:
the miter delays the new unit's outputs nine cycles and relates each new stage to the
old stages by one iteration's step. It also shows that the new unit's ``idle`` is
high whenever the old one's is, and rises up to nine cycles earlier, so the drain
before a clear waits no longer than before. The proof needs the yices solver, since
z3 left its induction step undecided after 25 minutes. The testbench matches the
model bit for bit in every run at both grades, and the range wrapper judges every
sum of every iteration.

Plan 1 of release 5.0 (see Power of release 5.0) changes two units, each proved
against release 4.1's unit of commit 2fe305d with a planted fault that the proof
catches:

- ``make cordic-angle-equivalence`` proves the CORDIC equal cycle for cycle (the
  valid, context and idle outputs in every cycle, the phase whenever it is valid),
  with ``scan_en`` low and the power-up values of the registers without reset taken
  as equal in both units, by induction with yices in about 16 minutes, so it runs in
  ``make signoff`` and not in CI. Its fault steers iteration 2's angle step by
  iteration 1's direction flop.
- ``make norm-dither-equivalence`` proves the normalizer control equal at every
  output in every cycle, but for the gain target in the five cycles after a core
  reset, where the miter shows that no sample is in cycle 7. The dither comes from a
  copy of the input stage's generator on the same reset, which is a condition of the
  proof, since the trailing generator reproduces that sequence. Its fault steps the
  trailing generator a stage late. It runs in CI.

Plan 3, release 5.0's RTL (commit 2957227), adds both angle steps of a CORDIC stage
as one constant chosen by the two registered directions. ``make
cordic-angle-equivalence`` proves that unit equal to release 4.1's in the same way
(600 s in run 052), with its planted fault moved to the new form, and ``make
cordic-equivalence`` proves it against release 2.0's unit.

The older proofs follow the moved registers. ``make cordic-equivalence`` names the
new unit's angle after iteration ``2s - 1`` where it named the old register.
``make norm-equivalence`` now drives the dither from the same generator copy, leaves
the gain target and the tracker relations unchecked for a few cycles after a reset
while it shows that no bypass select or valid bit is set, compares the memory's
write data only while a write is enabled in the seven cycles after a reset, and takes
the generator copy as in step at power-up. Its conditions are therefore weaker than
they were for release 2.1. It also holds both shifts constant, because release 2.0's
slices read each shift twice in a sample's path, once for the mask and once for the
step, while the control now carries the mask's shift with the sample (see The
tracker loop). A shift changed while samples stream is the shift-change testbench's
case.

Release 5.1's core control sees a clear request from a toggle behind its copy gate,
a cycle after the take (Resets of one side). ``make counter-equivalence`` relates its
sequencer to release 2.0's, whose clearing flag is the new flag or the toggle, and
leaves out requests that meet a sweep or its start, where the new sequencer restarts
a cycle later. ``make counter-netlist-equivalence`` holds the image's clear bit at 0.
The testbench's runs with ``CMD.CLEAR`` in the sweep judge those restarts.

Release 5.2 puts the control's 36 shift registers behind a clock gate of their own
(The tracker loop). ``make norm-equivalence`` and ``make norm-dither-equivalence``
take that gate as open in every cycle, through a model of the gate that passes the
clock, and each fails unless the units under proof hold that one gate alone. ``make
norm-shift-gate`` shows the model sound: the control with the gate as the cell
behaves, latch and clock stepped apart, equals the control with the gate open, for
every input sequence, ``scan_en`` and the reset included. Its planted fault leaves
the last offset register out of the gate's enable. It runs in CI.

Verification plan
-----------------

The self-checking testbench is written from this document and the interface
description. It compares every output word with the reference model. Its runs:

- six sensors, bit for bit, with tracking on (the block's target);
- 7, 8 and 9 sensors, bit for bit (bypass at every read-to-write distance);
- frame length 11 changed to 6 in mid-traffic, with the comb queue occupancy asserted;
- the 256-sensor workload with valid every cycle (throughput figures, activity for
  power);
- each reset alone in mid-traffic after an odd and an even number of register
  writes, both together, at the minimum length, from a random start state, in each
  cycle of a crossing handshake, and an access in the first cycle after each reset;
- a ramp of the running phase through +2^25 with the settling flag on exactly the
  affected outputs;
- a dropped sample at 256 sensors, a raised frame length, a stop and restart, and a
  clear in mid-traffic, all against the model;
- full-scale negative input with gain tracking on;
- back-pressure that overflows the FIFO;
- malformed input: wrong index, early frame start, the same sensor within five
  cycles;
- the memory self-test: a pass on every memory with its time and result registers,
  the compare-path check on three memories, every refused start and every request
  that meets a test, each reset in the middle of a test and in each cycle of its
  start and result crossings (also from a random start), and six-sensor traffic bit
  for bit after a test and its clear. Planted memory faults of four kinds in the
  testbench's own SRAM models must each be named by the result registers.
- the clear that a test owes: ``presetn`` alone in the middle of the March, in the
  tail and during the result's crossing, each followed by ``RUN`` without
  ``CMD.CLEAR`` and six-sensor traffic bit for bit from the cleared memories;
  ``presetn`` before the select rises with no clear after it; images during a test,
  in the tail and between the result and the register file's clear image, with no
  clear; a second ``presetn`` before the image, ``presetn`` and ``rst_n`` during the
  clear, both resets, and a refused start during the clear. The clear-hold wrapper
  around every run asserts that no clear write leaves the core control while a
  wrapper's select chain is set.

A testbench of its own writes ``SHIFTS`` or ``CTRL`` while frames of 24 sensors stream
in every cycle. ``SHIFTS`` goes from large to small shifts (``OFFSET_SHIFT`` 15 to 0,
``GAIN_SHIFT`` 12 to 0, both fields at once) and from small to large. ``CTRL`` changes
the tracker enables with ``RUN`` held at 1, in five cases:

- offset tracking off in all three slices (0x7F to 0x71)
- gain tracking off (0x7F to 0x0F)
- both turned on (0x01 to 0x7F)
- offset tracking on (0x71 to 0x7F)
- a different pattern in each slice (0x7F to 0x2B)

It finds the core's take of the image from the core control's take strobe, which
must fall between the write and the read that finds ``CFG_BUSY`` low. Every word is
compared with the model, in which each sample taken at the pin register from ten
edges to one edge before the take uses the old or the new value of each changed
field, a choice of each sensor's own, and every later sample the new value. An
enable field is taken whole, so a sample whose slices see two values of
``OFFSET_EN`` or of ``GAIN_EN`` fails. Release 5.0's RTL, which masked the dither with
one value and shifted with the other, fails every ``SHIFTS`` case. It reads each
enable once, as the RTL does, and passes the ``CTRL`` cases. These fail on a planted
fault in which one slice takes the enables of the sample's entry while the other two
read them live.

After the change, while the stream still runs, the testbench takes a snapshot. Its
take is found from the core control's take strobe, and ``ACCEPTED``, ``DROPPED``,
``FRAME_ERRORS``, ``OUTPUTS`` and ``LOST`` must read their counts at that edge: the
samples taken at the pin register up to four edges before it and the words that left
the stream up to two edges before it. ``ACCEPTED`` must move between the take and the
APB side's copy, or a late copy would pass. ``SATURATIONS`` is not compared, because
its event comes late in the normalizer from samples that may use either image. A
planted fault that holds the take strobe open, which every run of the locked
testbench passes at both periods, fails every case on the snapshot.
