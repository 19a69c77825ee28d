Phase demodulator interface
===========================

This is what the block's users see at its ports and registers. The arithmetic behind
the output words is in the block specification, and the reference model implements
both.

Ports
-----

===================== ===== ====== ======= ===================================================
port                  dir   width  clock   function
===================== ===== ====== ======= ===================================================
``clk``               in    1              core clock, 150 MHz or 133.33 MHz by grade,
                                             forwarded with the samples
``rst_n``             in    1      async   core reset, active low
``fe_valid``          in    1      clk     a sample is on ``fe_*`` this cycle
``fe_frame_start``    in    1      clk     the sample is the first of a frame
``fe_sensor``         in    8      clk     sensor index
``fe_sample0..2``     in    16     clk     coupler outputs, unsigned codes
``m_axis_tvalid``     out   1      clk     output word valid
``m_axis_tready``     in    1      clk     the receiver takes the word
``m_axis_tdata``      out   48     clk     output word (below)
``pclk``              in    1              APB clock, 50 MHz, asynchronous to ``clk``
``presetn``           in    1      async   APB reset, active low
``apb_sel``           in    1      pclk    APB PSEL
``apb_enable``        in    1      pclk    APB PENABLE
``apb_write``         in    1      pclk    APB PWRITE
``apb_addr``          in    8      pclk    byte address; bits 1:0 are ignored
``apb_wdata``         in    32     pclk    write data
``apb_rdata``         out   32     pclk    read data
``apb_ready``         out   1      pclk    APB PREADY
``apb_slverr``        out   1      pclk    APB PSLVERR
``test_mode``         in    1      static  0 in functional use
``scan_en``           in    1      both    scan shift enable, 0 in functional use
``scan_in``           in    9      both    chain inputs; bit 8 is the ``pclk`` chain
``scan_out``          out   9      both    chain outputs
===================== ===== ====== ======= ===================================================

Sample input
------------

The front-end drives ``fe_*`` with no back-pressure, one sample per cycle at most.
A frame is a run of samples with indices 0, 1, ..., L - 1 in consecutive accepted
samples (idle cycles with ``fe_valid`` low may fall between them), the first with
``fe_frame_start`` high. L is the frame length register, from 6 to 256.

A sample is accepted only when all of these hold:

- the core is out of reset and no memory clear runs or waits;
- it is a frame start with index 0 and ``CTRL.RUN`` is 1, or it has the next index of
  a frame in progress;
- its sensor index was not accepted in any of the previous five cycles.

Every other sample with ``fe_valid`` high is dropped and counted in ``DROPPED``. A
frame start with a nonzero index, a sample that the five-cycle guard rejects while
the block is synchronized or at a frame start, a sample with a wrong index, a sample past the frame's last index, and a frame start
accepted before the previous frame was complete each count one ``FRAME_ERRORS``. After
any of these but the last the block drops samples until the next frame start.

Changes of ``FRAME_LEN`` take effect at the next accepted frame start. A frame start
seen while ``CTRL.RUN`` is 0 stops the block, so a stop by ``RUN`` falls on a frame
boundary. A memory clear or a core reset also stops it. The block starts again at the
first frame start after ``CTRL.RUN`` is set.

Output stream
-------------

================ ==============================================================
``m_axis_tdata``  content
================ ==============================================================
31:0              phase, 32-bit modular, in units of pi/2^21
39:32             sensor index
40                overflow: one or more earlier outputs were lost to a full FIFO
41                settling: the word is a filter transient (below)
47:42             zero
================ ==============================================================

The stream follows AXI4-Stream: once ``m_axis_tvalid`` is high, the word stays and
valid stays high until a cycle with ``m_axis_tready`` high. Words leave in the order
in which their samples were accepted. ``m_axis_tvalid`` is low while the core is in
reset.

Each sensor produces a word for each of its accepted samples with
``(f + s) mod 8 == 7``, which in steady running is every eighth sample, where ``s`` is the sensor index and ``f`` is the frame
number. ``f`` is 0 after a core reset, increments at each accepted frame start, and
wraps at 256. The first frame after reset is frame 1.

The settling bit is set on the two words of a sensor that follow a discontinuity of
its samples, counting a word produced by the discontinuous sample itself. A
discontinuity is any of:

- the sensor's first sample in a frame whose gap bit is set. A frame's gap bit is set
  when the frame before it was not complete (a lost, malformed or out-of-order sample,
  a missing frame start, a stop, a reset or a memory clear came between), or when the
  frame length changed at its start;
- a signed overflow of the sensor's 26-bit running phase;
- the first sample after a memory clear.

Such a word may differ from 64 times the running phase, and the settling bit marks
both words after a discontinuity even when the second happens to be exact. Every
word equals the CIC output of the specification exactly.

A result enters the FIFO at the 39th ``clk`` edge after the pin register takes its
sample, or three edges after the previous result where the CIC's comb served that
one first (specification, Comb queue). With the FIFO empty, the word is on
``m_axis_*`` from that edge.

The FIFO holds eight words, counting the one on the stream. When a result finds it
full and no word is taken at the edge at which it enters, the result is lost and
counted in ``LOST``, and the next word written carries the overflow bit. A word taken
at that edge makes room for the result.

Registers
---------

Registers are 32 bits wide. APB accesses complete in the access phase with no wait
states, except while the APB side is in reset and after ``presetn`` rises, when
``apb_ready`` is low. It stays low for at least the first two ``pclk`` edges after
the release, while the two-flop reset synchronizer releases, and rises on the third
or fourth edge. Bits 1:0 of the address are ignored.

===== ================== ====== ============ ============================================
addr  name               access reset        fields
===== ================== ====== ============ ============================================
0x00  ``CTRL``           RW     0x00000000   0 ``RUN``; 3:1 ``OFFSET_EN`` (one bit per
                                             slice); 6:4 ``GAIN_EN`` (one bit per slice)
0x04  ``FRAME_LEN``      RW     0x00000100   8:0 frame length, 6 to 256
0x08  ``SHIFTS``         RW     0x00000A08   3:0 ``OFFSET_SHIFT``; 11:8 ``GAIN_SHIFT``
0x0C  ``INIT``           RW     0x10008000   15:0 ``OFFSET_INIT``; 31:16 ``GAIN_INIT``
0x10  ``CMD``            W      n/a          0 ``CLEAR``; 1 ``SNAPSHOT`` (write 1)
0x14  ``STATUS``         R      see below    0 ``RUNNING``; 1 ``CLEARING``; 2
                                             ``CFG_BUSY``; 3 ``SNAP_BUSY``; 4
                                             ``CORE_RESET``
0x20  ``ACCEPTED``       R      0            accepted samples
0x24  ``DROPPED``        R      0            dropped samples
0x28  ``FRAME_ERRORS``   R      0            frame errors
0x2C  ``OUTPUTS``        R      0            words written to the FIFO
0x30  ``LOST``           R      0            results lost to a full FIFO
0x34  ``SATURATIONS``    R      0            accepted samples in which any slice
                                             saturated
0x44  ``MBIST_CTRL``     RW     0            memory self-test start and check (see
                                             Memory self-test)
0x48  ``MBIST_STATUS``   R      0            memory self-test status and fail bits
0x4C  ``MBIST_FIRST``    R      0            first failing read of the self-test
===== ================== ====== ============ ============================================

- Reserved bits read as zero and ignore writes.
- A write to ``FRAME_LEN`` whose whole 32-bit word is outside 6 to 256 completes with
  ``apb_slverr`` high, leaves the register unchanged and sends no image.
- A read of ``CMD`` returns zero. A write to ``STATUS`` or a counter, and any access to
  an address not in the table, completes with ``apb_slverr`` high, changes nothing and
  reads zero.
- ``RUNNING`` is high from an accepted frame start until the block stops (a frame
  start seen while ``RUN`` is 0, a memory clear, a self-test or a core reset). A frame
  error leaves it high. ``CLEARING`` is high from a clear request reaching the core
  until the clear ends. Both cross from the core through synchronizers and lag it by
  up to three ``pclk`` cycles, ``CLEARING`` by one ``clk`` cycle more. Their synchronizers restart with either reset, so both
  read 0 until the fourth ``pclk`` edge after the reset ends (the later one where
  both assert), while ``CFG_BUSY`` reads 1.
- ``CFG_BUSY`` is high while the register image is on its way to the core, and
  ``SNAP_BUSY`` while a snapshot is. ``CORE_RESET`` is high while the core is in reset,
  as seen through its synchronizer. While ``rst_n`` is low ``STATUS`` reads 0x00000014,
  or 0x0000001C with a snapshot pending, since a pending snapshot survives a core
  reset.
- ``OFFSET_INIT`` and ``GAIN_INIT`` are the values that a memory clear writes to every
  sensor's offset and gain. The core takes them with the image that starts the clear.

Counters
~~~~~~~~

The six counters are 32-bit and wrap. They run in the core and are cleared by the core
reset. APB reads return copies taken by the last snapshot: write 1 to
``CMD.SNAPSHOT``, wait for ``STATUS.SNAP_BUSY`` to fall, then read. A snapshot takes
all six counters in one core cycle. Each counter's copy keeps its value through a core
reset and is cleared by ``presetn``. A read never waits for the core.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Every write to ``CTRL``, ``FRAME_LEN``, ``SHIFTS``, ``INIT`` or ``CMD.CLEAR`` sends the
whole register image to the core. A write made while an image is on its way is sent
in a second transfer once the first ends, so the core always ends with the last
value written. The core applies an image in one cycle, except that it takes ``INIT``
only from an image that starts a clear (see Memory clear after a core reset). Frame length then waits for
the next accepted frame start. Shifts and enables apply to the samples that enter
the normalizer from the next cycle, so a sample already in the normalizer may use the
old value of one field and the new value of another; the order is free within the
normalizer's seven cycles.

``CMD.CLEAR`` travels with the next image. ``CMD.SNAPSHOT`` waits until any image in
flight has reached the core, so a snapshot requested after a write sees the new
configuration in force. Writing both bits at once makes the snapshot follow the
clear request. It is taken after the clear has stopped acceptance, so ``ACCEPTED``
shows its count at the start of the clear, and the other counters may include events
since.

Resets
------

Both resets are asynchronous, active low, and must be held for at least 4 ``pclk``
cycles (80 ns) with both clocks running. They may be asserted in any order and at any
time.

============================ =============================================================
event                        effect
============================ =============================================================
``rst_n`` alone              The core data path, counters and the core's copy of the
                             configuration return to their reset values, the output
                             stream empties and ``m_axis_tvalid`` falls. No sample is
                             accepted during the reset. On release the APB side sends its
                             register image again, and the core runs a memory clear once
                             that image has arrived, so the clear writes the
                             ``OFFSET_INIT`` and ``GAIN_INIT`` that APB held when it sent
                             the image. The APB registers and the snapshot copies keep
                             their values, and APB accesses complete throughout.
``presetn`` alone            The APB registers and the snapshot copies return to their
                             defaults and ``apb_ready`` is low until up to four
                             cycles after release. The core keeps running with its last configuration
                             until the defaults arrive after release, and keeps its
                             ``INIT`` until the next clear. ``CTRL.RUN`` is then
                             0, so the core stops at the front-end's next frame start. The memories
                             are not cleared, unless a self-test had selected them
                             (release 3.1, see Memory self-test).
both                         as both rows above. The memory clear runs once, after both
                             resets have ended. It writes the defaults, unless ``INIT``
                             was written after ``presetn`` ended and before the image
                             was sent.
============================ =============================================================

In release 1.0 the clear after a core reset did not wait for the image, and every
image reloaded the core's copy of ``INIT``. The entries swept before the image
arrived, the first seven to ten sensors, got the reset values 0x8000 and 0x1000, and
the later ones got the programmed values. The first frame start could then be
accepted 260 cycles after the reset ended. At frame lengths up to about ten every sensor
in use started from the reset values, so software had to write ``CMD.CLEAR`` after
every core reset.

A transfer on a handshake that either reset interrupts is abandoned at both ends, and
the image is sent again once both resets have ended. A clear request that has not
reached the core when a reset asserts is dropped. A snapshot request that has not
completed when ``rst_n`` asserts waits for the resent image and then completes.
``presetn`` drops it.

Memory clear after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear that follows a core reset has three steps. It waits for the first image to
reach the core, then for the pipeline to drain (two ``clk`` cycles, since nothing was
accepted during the reset), and then sweeps the 256 entries in 256 cycles.
``STATUS.CLEARING`` is high throughout, as seen through its synchronizer.

The wait follows from the two synchronizers on the way. Let the later of the two
resets end at time *t0*, and let *Tc* and *Tp* be the ``clk`` and ``pclk`` periods.
The handshake reset synchronizer on the APB side releases at the second ``pclk``
edge after *t0*, and the image is sent at the third. The request then passes a
two-flop synchronizer in the core, which takes the image at the third ``clk`` edge
after it was sent. The take therefore comes more than 2 *Tp* + 2 *Tc* and at most
3 *Tp* + 3 *Tc* after *t0*, depending on the phase of the two clocks. Counted in
``clk`` edges after *t0*, the take is edge *W* and the first frame start can be
accepted at edge *W* + 258, with

   floor((2 *Tp* + 2 *Tc*) / *Tc*) + 1 <= *W* <= ceil((3 *Tp* + 3 *Tc*) / *Tc*)

The bounds hold at every phase of the two clocks, so they also hold where the two
periods have no short common multiple and the phase drifts from one reset to the
next. At the nominal periods and at the faster speed grade they give:

============= =========== ===================== ==============================
``clk``       ``pclk``    wait *W* (``clk``)    first acceptance (``clk``)
============= =========== ===================== ==============================
7.5 ns        20 ns       8 to 11               266 to 269
7.1 ns        20 ns       8 to 12               266 to 270
6.667 ns      20 ns       8 to 12               266 to 270
6.666 ns      20 ns       8 to 13               266 to 271
============= =========== ===================== ==============================

At exactly 150 MHz (*Tc* = 20/3 ns) the lower bound is 9. The upper bound of 12
holds for a ``clk`` period of 20/3 ns or more, and a period just under it (6.666 ns)
gives 13.

The bounds take the actual periods, and the two clocks come from different
oscillators. Where ``pclk`` runs up to 100 ppm slow against ``clk`` (which is the
ratio of the 6.666 ns row), the 150 MHz grade waits 8 to 13 cycles and first accepts
at edge 266 to 271, and the 133 MHz grade waits 8 to 12 cycles and first accepts at
edge 266 to 270. A top that counts on the first acceptance must allow for the upper
figure of its grade.

The core takes the initial values only
from an image that starts a clear, which is the first image after a core reset, an
image that carries ``CMD.CLEAR``, or in release 3.1 the first image after a
``presetn`` that ended a memory self-test (see Clear after a test in release 3.1).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - event
     - outcome
     - release 1.0
   * - ``rst_n`` during the wait or the sweep
     - The clear stops and the core resets again. The image in flight is abandoned
       and sent again after release, and one clear then runs with its values.
     - the same, with the mix of reset and programmed values above
   * - ``presetn`` during the wait for the image
     - The image in flight is abandoned. After ``presetn`` ends the default image
       arrives, and the clear writes the defaults, which APB then reads back.
     - the clear did not wait, and the default image reloaded the same values
   * - ``presetn`` after the image has arrived (drain or sweep)
     - The sweep completes with the programmed values. The default image that
       follows carries no clear request and leaves the core's initial values alone,
       so the memories keep the programmed values, as after ``presetn`` alone.
     - entries swept after the default image arrived got the defaults
   * - ``CMD.CLEAR`` written during the reset or before the first image is sent
     - The request is dropped, since the handshake is still held in reset (see
       Resets). The first image starts a clear anyway, so one clear runs with its
       values. A request written from the send edge on goes in a second image.
     - dropped in the same way
   * - ``CMD.CLEAR`` arriving during the drain
     - absorbed by the clear, which writes the values of the image that carried it.
       After a core reset this cannot happen, since the drain takes two cycles and
       a second image takes longer.
     - the same
   * - ``CMD.CLEAR`` arriving during the sweep
     - the sweep restarts at sensor 0 with the values of the image that carried it
     - the same
   * - a write to ``INIT`` without ``CMD.CLEAR`` arriving during a clear, the first
       image after a core reset still in flight included
     - The clear completes with the values that it started with, so the memories
       differ from what APB reads back. The new values apply at the next
       ``CMD.CLEAR`` or core reset.
     - entries swept after the image arrived got the new values
   * - samples before the clear ends
     - dropped and counted in ``DROPPED``, so no word leaves the stream for them
     - the same, over a wait that was shorter by the image's transfer
   * - a sample in the first cycle after the clear ends
     - accepted if it is a frame start with index 0 and ``CTRL.RUN`` is 1, and
       processed with the cleared offset and gain
     - the same

The counters restart from zero at the core reset, and a snapshot taken during the
clear shows the samples dropped so far. The output stream stays empty from the reset
until the first word of a sample accepted after the clear.

Memory self-test
----------------

The memory built-in self-test (MBIST) writes and reads all eight SRAMs through their
test ports with a March C- test in two data backgrounds, and reports a pass or fail
for each memory and the first failing memory and address. It runs at the core clock
while the core is stopped. The algorithm and the memory numbers are in the block
specification (Memory built-in self-test).

Procedure
~~~~~~~~~

1. Stop the core: write ``CTRL.RUN`` = 0 and wait until ``STATUS`` reads
   ``RUNNING``, ``CLEARING``, ``CFG_BUSY`` and ``CORE_RESET`` all 0. The block stops
   at the front-end's next frame start. Where the front-end may be idle, write
   ``CMD.CLEAR`` after ``RUN`` = 0, which stops it at once.
2. Write ``MBIST_CTRL`` with ``START`` = 1, and with ``CHECK`` = 0 for a production
   test. The write completes with ``apb_slverr`` low if the test starts.
3. Poll ``MBIST_STATUS`` until ``BUSY`` is 0. A test takes at most 5,144 ``clk``
   cycles plus the two crossings (35 us at 150 MHz, 39 us at 133 MHz).
4. ``DONE`` = 1 with ``PASS`` = 1 is a good part. ``DONE`` = 1 with ``PASS`` = 0
   names the failing memories in ``FAIL`` and the first fail in ``MBIST_FIRST``.
   ``DONE`` = 0 means that a reset ended the test, which must then be run again.
5. The register file then sends a clear by itself, as a ``CMD.CLEAR`` write would.
   Wait for ``CFG_BUSY`` and ``CLEARING`` to read 0 before the next start. ``RUN`` may
   be set at once, and acceptance waits for the clear to end.
6. In release 3.0, after a test that ``presetn`` alone ended (``DONE`` = 0 after the
   reset), write ``CMD.CLEAR`` before ``RUN``. Release 3.1 clears the memories by
   itself after such a test too, so this step is left out there (see Clear after a
   test in release 3.1).

Samples that arrive while a test runs are dropped and counted in ``DROPPED``.

Registers
~~~~~~~~~

===== ================= ====== ======== ===================================================
addr  name              access reset    fields
===== ================= ====== ======== ===================================================
0x44  ``MBIST_CTRL``    RW     0        0 ``START`` (write 1, reads 0); 1 ``CHECK``;
                                        6:4 ``CHECK_MEM``; 15:8 ``CHECK_ADDR``
0x48  ``MBIST_STATUS``  R      0        0 ``BUSY``; 1 ``DONE``; 2 ``PASS``;
                                        15:8 ``FAIL`` (bit n for memory n)
0x4C  ``MBIST_FIRST``   R      0        0 ``VALID``; 3:1 ``MEM``; 6:4 ``ELEMENT``;
                                        7 ``BACKGROUND``; 15:8 ``ADDR``
===== ================= ====== ======== ===================================================

- ``BUSY`` is 1 from an accepted start until the result has crossed back to APB. It
  is the APB end of the handshake, so it falls at once when either reset asserts,
  while the other fields keep their values through a core reset.
- An accepted start clears ``DONE``, ``PASS``, ``FAIL`` and ``MBIST_FIRST``. When the
  result arrives, ``DONE`` is 1, ``FAIL`` has a bit set for each memory in which any
  read differed from the expected word, ``PASS`` is 1 when ``FAIL`` is 0, and
  ``MBIST_FIRST`` gives the first failing read: its memory, address, element (1 to
  5, the March element M1 to M5) and background (0 solid, 1 checkerboard), with
  ``VALID`` = 1. Where several memories fail in the same cycle, the lowest memory
  number is given.
- With ``CHECK`` = 1 the expected word of every read of ``CHECK_ADDR`` in memory
  ``CHECK_MEM`` is inverted. A good part then ends with ``DONE`` = 1, ``PASS`` = 0,
  ``FAIL`` = 1 << ``CHECK_MEM``, and ``MBIST_FIRST`` = ``VALID``, ``MEM`` =
  ``CHECK_MEM``, ``ADDR`` = ``CHECK_ADDR``, ``ELEMENT`` = 1, ``BACKGROUND`` = 0.
- ``MBIST_CTRL`` reads back ``CHECK``, ``CHECK_MEM`` and ``CHECK_ADDR`` as last
  written, with ``START`` as 0. ``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FIRST``
  are reset by ``presetn`` and keep their values through a core reset.
- A write to ``MBIST_STATUS`` or ``MBIST_FIRST`` completes with ``apb_slverr`` high and
  changes nothing, like a write to ``STATUS``.

When a start is refused
~~~~~~~~~~~~~~~~~~~~~~~

A write of ``MBIST_CTRL`` completes with ``apb_slverr`` high and changes nothing,
the stored check fields included, when any of these holds at the write:

- ``BUSY`` is 1;
- ``START`` is 1 and ``CTRL.RUN`` is 1;
- ``START`` is 1 and ``STATUS`` shows ``RUNNING``, ``CLEARING``, ``CFG_BUSY`` or
  ``CORE_RESET``.

A write with ``START`` = 0 while no test runs only stores the check fields.

Where requests meet during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event while ``BUSY`` is 1
     - outcome
   * - a write of ``MBIST_CTRL``, with or without ``START``
     - ``apb_slverr``, nothing changes, and the test goes on
   * - a write of ``CTRL`` with ``RUN`` = 1
     - ``apb_slverr``, ``CTRL`` keeps its value and no image is sent
   * - a write of ``CTRL`` with ``RUN`` = 0, and writes of ``FRAME_LEN``, ``SHIFTS``
       and ``INIT``
     - complete normally and send the image, which the core applies as usual. No
       clear starts.
   * - a write of ``CMD`` with ``CLEAR`` = 1
     - ``apb_slverr``, and nothing happens, a ``SNAPSHOT`` bit in the same write
       included
   * - a write of ``CMD`` with ``SNAPSHOT`` = 1 and ``CLEAR`` = 0
     - the snapshot is taken as usual
   * - reads of any register
     - complete with no wait states. ``MBIST_STATUS`` reads 0x00000001 and
       ``MBIST_FIRST`` 0 until the result arrives.
   * - samples on ``fe_*``
     - dropped and counted in ``DROPPED`` alone, as during a clear, from the cycle
       after the core takes the request to the cycle in which it sends the result
   * - ``rst_n`` alone
     - The test ends at once, ``BUSY`` falls with the assertion, and ``DONE`` stays 0.
       After release the core runs its memory clear, as after every core reset.
   * - ``presetn`` alone
     - The test ends at once. The APB registers, ``MBIST_*`` included, return to their
       reset values. In release 3.0 the memories are not cleared, so software must
       write ``CMD.CLEAR`` before ``RUN``. In release 3.1 the image that follows the
       reset starts a clear, if the test had raised the select.
   * - a reset while the result crosses to APB
     - ``DONE`` stays 0 (``rst_n``) or reads 0 after the reset (``presetn``). The
       test must be run again.

Other cases:

- A start accepted while a clear had just begun in the core, before ``CLEARING``
  reached APB (the status bits and ``CFG_BUSY`` cross on separate synchronizers and
  may differ by one ``pclk`` cycle), waits in the core until the clear has ended and
  then runs. ``BUSY`` covers the wait.
- In the first cycle after ``rst_n`` ends, APB accesses complete as usual, and a start
  is refused while ``CORE_RESET``, ``CFG_BUSY`` or ``CLEARING`` reads 1 (the image
  after the core reset and its clear). After ``presetn`` ends, the first access completes once ``apb_ready`` is
  high, and a start is refused while ``CFG_BUSY`` reads 1 (the image that follows the
  reset).
- A completed test is followed by a clear that the register file sends with the
  result, so the memories hold the initial values of ``INIT`` once ``CLEARING`` falls.
  A test that ``rst_n`` ended is followed by the core reset's own clear. In release
  3.0 a test that ``presetn`` alone ended leaves a mix of patterns, and software must
  write ``CMD.CLEAR`` before ``RUN``. Traffic after a test and its clear gives exactly
  the words that the reference model gives with every sensor starting from the
  cleared memories. The frame count is not reset (only a core reset resets it), so
  which sensors give a word in each frame continues from the frames before the
  test.

Clear after a test in release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.1 every test that has selected the memories is followed by a clear
before the core accepts a sample, however the test ends. The select rises at the
second ``clk`` edge after the core takes the start on an idle core (the drain), and a
test owes a clear from the edge after that, which is the edge at which the memories'
wrappers first see the select. A test that ends with its result, or by ``rst_n``,
behaves as in release 3.0. After a test that
``presetn`` alone ended, the core treats the first register image that it takes, the
image that follows the reset, as one that carries ``CMD.CLEAR``: it loads that
image's ``INIT`` and starts the clear. The clear then writes the ``INIT`` that APB
reads back, which after ``presetn`` are the reset values 0x8000 and 0x1000, and never
an older copy that the core held. Software that uses its own ``INIT`` writes it and
then ``CMD.CLEAR``, as after both resets.

The clear follows the steps and times of the clear after a core reset (Memory clear
after a core reset), counted from the end of ``presetn``: the image is taken at
``clk`` edge *W*, in the same bounds, and the first frame start can be accepted at
edge *W* + 258. ``RUN`` is 0 after the reset, so no sample is accepted before
software sets it, and acceptance then waits for the clear to end.

A clear never starts while a test still selects the memories, whatever image
arrives. The core starts a clear for an image without ``CMD.CLEAR`` only once the
test has ended in the core, which is after the memories are released.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome in release 3.1
   * - a write of ``CTRL`` with ``RUN`` = 0, ``FRAME_LEN``, ``SHIFTS`` or ``INIT``
       during a test
     - applied as in release 3.0, and no clear starts, also where the image arrives
       between the select's fall and the result, or after the result and before the
       register file's clear image
   * - a write of ``CMD`` with ``CLEAR`` = 1 during a test
     - ``apb_slverr``, and nothing happens, as in release 3.0
   * - ``presetn`` alone before the select rises (the core still drains)
     - The test ends without touching a memory, and no clear follows, as in release
       3.0.
   * - ``presetn`` alone after the select has risen and before the result's clear
       reaches the core
     - The image that follows the reset starts a clear with the reset ``INIT``.
   * - a second ``presetn`` before that image reaches the core
     - The image in flight is abandoned. The image that follows the second reset
       starts the clear.
   * - ``presetn`` after that image has reached the core (drain or sweep)
     - The clear completes with the values that it started with. The image that
       follows this reset carries no clear request and starts no second clear.
   * - ``rst_n`` during that clear, or while the image is in flight
     - The clear stops and the core resets. The clear after the core reset then
       runs, as in release 3.0, with the ``INIT`` of the image that follows.
   * - ``rst_n`` together with ``presetn``
     - as both resets in release 3.0, one clear after both have ended
   * - ``CMD.CLEAR`` or a write of ``INIT`` arriving during that clear
     - as during any clear (see Memory clear after a core reset)
   * - a start while that clear runs
     - refused while ``STATUS`` shows ``CFG_BUSY`` or ``CLEARING``, as for every clear
   * - samples before that clear ends
     - dropped and counted in ``DROPPED``, as during any clear
   * - the first access after ``presetn`` ends
     - completes once ``apb_ready`` is high, as in release 3.0. ``STATUS.CLEARING``
       reads 1 once the image has reached the core, as seen through its
       synchronizer, until the sweep ends.
   * - the first access after ``rst_n`` ends
     - as in release 3.0

Registers, refusals, the result, the test time on an idle core, and the traffic after
a test and its clear are those of release 3.0. Traffic after a test that ``presetn``
ended, with ``RUN`` written and no ``CMD.CLEAR``, gives exactly the words that the
reference model gives with every sensor starting from memories cleared with the
reset ``INIT``, at the frame count that the core has reached.

Where requests meet
-------------------

- An APB write and a core update never meet on one register: the core never writes
  an APB register, and the snapshot copies change only on the snapshot's own
  acknowledge.
- A clear request while a clear waits for its image or for the pipeline to drain is
  absorbed by it. One that arrives during the 256-cycle sweep restarts the sweep at
  sensor 0 in the cycle after the core takes it, so every entry gets the ``INIT`` of
  the newest request. Apart from the
  first image after a core reset, which starts its clear, and in release 3.1 the
  first image after a ``presetn`` that ended a self-test, an image without a request
  never changes the values of a clear.
- A snapshot request while another is in flight is queued, and ``SNAP_BUSY`` stays high
  until the second snapshot has been copied. A request made while one is queued joins
  it.
- Samples that arrive during a clear are dropped and counted.
- A read of a counter while its snapshot is in flight returns the old copy, or the new
  one from one ``pclk`` cycle before ``SNAP_BUSY`` falls.
- A memory self-test and the core never meet on a memory: a test starts only with the
  core stopped and idle, holds acceptance off while it runs, and refuses a clear and
  ``RUN`` (see Memory self-test).
