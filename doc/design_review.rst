Design review
=============

The plan was reviewed before design work by reading it against the block's
requirements and working concrete cases through it. A second review of the plan
added cases C1 to C4, and the timing plan of the 150 MHz grade had a review of its
own, rows S1 to S8. The power recovery of release 2.1 had one more, rows P1 to P15,
the spare cells and capture mode of release 2.2 another, rows Q1 to Q13, the
memory self-test of release 3.0 another, rows M1 to M11, and the clear after every
self-test of release 3.1 (ECO 2) another, rows E1 to E7, and the floorplan of
release 4.0 another, rows L1 to L14, the fill plan of release 4.1 rows F1 to F9,
the power plan of release 5.0 rows G1 to G13, the reset and shift mends of
release 5.1 rows H1 to H13, and the power mends of release 5.2 rows J1 to J17. Each row gives the failing case as found, the fix that
the specification now carries, and the test or run that covers it. The result names the
run that gave it. Testbench runs are numbered in the order of the bench's run list in
the design description.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Frame length 7, one sensor at cycles 0 and 7. The second read comes before the
       first write lands, and its bypass stage finds the update register already
       holding the next sensor, so it uses state from two visits back. Length 8 fails
       the same way.
     - serious
     - Each normalizer slice holds three tagged updates after its update register,
       with the sensor compare registered a cycle ahead. The unwrapper and the
       integrators write within four cycles, before any later read of the sensor,
       and assert that spacing.
     - Bit-exact cases ``six``, ``len7``, ``len8``, ``len9``
     - passes, testbench run 1 (bench check at ff89752)
   * - R2
     - Configuration crossed by a bare toggle. An enable write then a frame length
       write leaves the toggle at 0, ``presetn`` alone resets the registers with no
       toggle edge, and ``rst_n`` alone reloads or not by the parity of earlier
       writes. The snapshot toggle has the same fault.
     - serious
     - Each reset is synchronized into the other domain, both ends of every
       handshake are held while either side is in reset, the whole image is sent
       once both are out, and a snapshot waits for it.
     - Testbench reset runs: each reset alone after odd and even write counts, both
       together, at minimum length, in each cycle of a handshake, access in the first
       cycle after each reset
     - passes, testbench runs ``reset_traffic`` and ``reset_sweep``
   * - R3
     - A running phase ramping through +2^25 wraps by 2^26. The outputs whose CIC
       window spans the wrap are off by a multiple of 2^26 that does not cancel
       modulo 2^32.
     - serious
     - The running phase stays 26 bits. A wrap sets the sensor's settling count, and
       its next two outputs carry the settling bit.
     - Case ``ramp``
     - passes, testbench run 2
   * - R4
     - At 256 sensors an index error drops sensors 100 to 255 for one frame while the
       frame number advances. Their decimation windows get seven samples and 312
       outputs are wrong with no flag. A raised frame length and a stop do the same.
     - serious
     - Any frame that follows an incomplete frame, or starts a new frame length,
       forces the settling count of each of its samples (the frame gap bit, C2).
     - Cases ``drop256``, ``raise_len``, ``stop_restart``
     - passes, testbench runs 4 and 6
   * - R5
     - Tracker cycle 8 held abs, a subtract, a shift, a 17-bit add and a clamp, about
       8.5 ns at the slow corner. Cycle 4 held a subtract, shift, add and clamp.
     - serious
     - The loop is split over the same six cycles so that no cycle holds more than
       one carry chain and a mux level.
     - ``tracker_loop`` group slack at the slow corner, placed and at sign-off
     - +0.460 ns at the slow corner on the signed-off layout (run 006)
   * - R6
     - A clear requested at six sensors starts at once. Normalizer write-backs and
       integrator writes land after the clear has passed their addresses and compete
       with it for port B.
     - moderate
     - Stop acceptance, drain the pipeline and the comb queue, invalidate the bypass
       entries, then clear.
     - Case ``clear_mid``
     - passes, testbench run 4
   * - R7
     - ``n = -32768`` has no positive 16-bit magnitude, so the gain rises while the
       signal clips and ratchets to its clamp.
     - moderate
     - ``|n|`` is taken in 17 bits.
     - Case ``negfull``
     - passes, testbench run 2
   * - R8
     - 0.46 mm2 for 31,000 cells leaves 6.6 um2 per logic cell once scan flops and
       macro tie cells are counted.
     - moderate
     - Estimate raised to 0.54 mm2. The outline is computed from the first scan
       netlist at RTL freeze, and the macro slots follow it by parameters.
     - First synthesis area, outline at RTL freeze
     - 581,265 um2 of scan netlist at RTL freeze, core 1953.12 x 1300.32 um (run 006)
   * - R9
     - After the 5.33 ns SRAM read, derate, uncertainty and setup leave 1.3 ns, not
       1.6 ns. The macro inputs need 0.85 to 1.03 ns of hold at the slow corner.
     - minor
     - No logic in front of a capture register, hold delay cells budgeted at the
       macro pins, hold repaired at the slow corner too.
     - Placed and signed-off timing, setup and hold at both corners
     - setup +0.414 ns, hold +0.050 ns at sign-off (run 006)
   * - R10
     - The comb read data is captured before use, so a job holds the single port for
       three cycles. A change from 11 to 6 sensors brings three jobs in eight cycles.
     - minor
     - Three-cycle service with a two-entry queue, and an assertion on the queue.
     - Case ``len11to6`` with the queue assertion
     - passes, testbench run 2 with the queue assertion
   * - C1
     - A plain arithmetic shift rounds every tracker update down. At an offset shift
       of 12 an output swinging 3000 codes about its mean drives the offset 3000 codes
       low, and at a gain shift of 15 a gain can never rise. The error differs between
       slices, so the phase is wrong.
     - serious
     - A dither word from a 16-bit LFSR is added before each shift, so the update is
       an unbiased stochastic rounding. The adds sit outside the loop.
     - Model checks of offset bias and gain recovery; case ``dither``
     - model checks pass (42 of 42), testbench run 5
   * - C2
     - A stop and restart without a clear, or one lost frame start, leaves every
       stamp at the previous frame, so the outputs that span the gap carry no flag.
       An 8-bit stamp also aliases after 256 frames at a shorter length.
     - serious
     - The frame gap bit: a frame that follows an incomplete frame or starts a new
       frame length forces the settling count of every sample. It makes the stamp
       redundant, and the stamp was removed.
     - Case ``stop_restart`` with the 256-frame alias, model gap checks
     - passes, testbench run 4 and model checks
   * - C3
     - A carry out of 26 bits is not a wrap of a signed running phase. ``0x1FFFFFF +
       1`` gives no carry but jumps by 2^26 once sign-extended, and ``5 - 1`` gives a
       carry with no jump.
     - serious
     - The running phase is signed and sign-extended into the CIC, and a signed
       overflow sets the settling count.
     - Case ``ramp`` (upward overflow flagged, downward zero crossing not flagged)
     - passes, testbench run 2
   * - C4
     - ``presetn`` asserting just before the core copies the held configuration
       clears its bits at different times, so the core can store a torn image and
       apply it to the memories. ``rst_n`` can tear a snapshot in the same way.
     - serious
     - The held configuration and snapshot words have no reset. They are loaded only
       while their handshake is idle, and only the control flops are reset. The APB
       copies of the counters keep their values through a core reset.
     - Crossing check (qualified held data), testbench resets in each cycle of both
       handshakes
     - crossings check passes (8 of 8, run 006), testbench ``reset_sweep`` passes

Memory clear change of release 1.1
----------------------------------

The change of release 1.1 (the memory clear after a core reset waits for the first
register image, and the core takes ``INIT`` only from an image that starts a clear)
was reviewed before its ECO was built, from the requirements, the interface
description and the change alone. The review found no fault in the logic. Its rows
concern verification and the interface description, which now carries each fix. The
testbench runs named here are runs 10 to 12 of the design description. Each one
failed on the release 1.0 RTL in run 011, and on the mainline the release 1.0
behaviour is a planted fault that they must catch (row F1 below).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - ``INIT`` is programmed to 0x20007000, then ``rst_n`` alone. The release 1.1
       core normalizes the first samples with 0x7000 and 0x2000, but a model that
       follows release 1.0 expects 0x8000 and 0x1000, and the samples dropped in
       the longer wait change ``DROPPED``. No model or testbench change was planned.
     - moderate
     - The model's core reset clears with the APB registers' ``INIT``, with a model
       check against the release 1.0 rule. New testbench runs judge the words after
       the reset bit for bit, and all are in the ECO's patch.
     - Model check "clear after a core reset", runs ``reset_init``, ``clear_end``
     - passes, run 011
   * - E2
     - In release 1.0 every image reloaded the core's ``INIT``. The resent image
       arrived within the sweep, so only the first sensors got 0x8000 and 0x1000.
       The description of release 1.0 said that every entry did.
     - minor
     - The description of release 1.0 gives the mix: the first seven to ten
       sensors at the reset values, the rest at the programmed ones.
     - Run ``reset_init`` on the release 1.0 RTL mismatches sensors 0 to 6 only
     - seen, run 011
   * - E3
     - The handshake reset synchronizer releases on one of two ``pclk`` edges and
       the request synchronizer adds up to a ``clk`` cycle, so the wait spans about
       47 ns, not the 13 to 15 cycles first stated.
     - minor
     - The wait is given from the synchronizers' edges, with the measured range of
       8 to 11 ``clk`` cycles and a first acceptance 266 to 269 cycles after the
       reset. The first draft's figure failed run ``clear_wait``. The description
       now gives the wait as a rule of both periods (rows T1 and T2).
     - Run ``clear_wait``, 16 phases of the two clocks
     - passes, run 011
   * - E4
     - Both resets, ``presetn`` released first and ``INIT`` written while ``rst_n``
       is still low. The first image carries the written value, and the clear writes
       it, not the defaults that the row for both resets stated.
     - minor
     - The row says that the clear writes the defaults unless ``INIT`` was written
       after ``presetn`` ended and before the image was sent.
     - Run ``clear_init_write`` (``INIT`` written before the first image, after
       ``rst_n`` alone). The order with both resets is not run.
     - passes, run 011
   * - E5
     - ``INIT`` written while the first image after ``rst_n`` is in flight. The core
       keeps the first image's values, so the memories differ from what APB reads
       back, against the row for ``rst_n`` alone.
     - minor
     - The row says that the clear writes the values that APB held when it sent the
       image, and the table of outcomes gives this case.
     - Run ``clear_init_write``
     - passes, run 011
   * - E6
     - An ``INIT`` write with no clear reaches the core, which keeps its old copy,
       while the description said that the core applies every image.
     - minor
     - The configuration transfer and the row for ``presetn`` alone say that the
       core takes ``INIT`` only from an image that starts a clear.
     - Runs ``clear_init_write``, ``clear_apb_reset``
     - passes, run 011

Mainline after release 1.1
--------------------------

The mainline folds release 1.1's change into the RTL, model and testbench. Its
testbench was reviewed for a faster core clock (6.667 ns, with ``pclk`` at 20 ns),
since the next speed grade will take it unchanged. The result of each row is from
run 015 (testbench at three periods) or run 016 (sign-off of the mainline).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - The runs for the memory clear after a core reset assume that eight ``clk``
       and three ``pclk`` cycles share one 60 ns period. At 6.667 ns the half
       period rounds to 1 ps, so the clocks drift 2 to 4 ps per ``pclk`` period.
       The boundary search of ``clear_end``, ``clear_wait`` and the four
       ``clear_*`` event runs takes about 19 probes of about 3 us, over which the
       phase moves one or two ``clk`` cycles, so its re-probe disagrees. The image
       arrives about 8.7 cycles after the release, not 7.7, so the wait reaches 12
       and the first acceptance 270, beyond the fixed 11 and 269. The testbench,
       gate simulation and mutants would all fail at that period.
     - moderate
     - Every window is derived from the simulated periods: the wait by the rule of
       the interface description, the first acceptance from it, the clear-end
       tolerance and the late-request bound from the wait's range. Each core reset
       moves the ``clk`` grid to a fixed phase of the ``pclk`` edge at which
       ``rst_n`` falls, so every probe of a release phase meets both clocks alike.
       ``clear_wait`` checks each wait against the rule's mechanism for that
       release. A clear placed -1 to 48 cycles behind a burst was added, since a
       mutant of the CIC's idle flag survived at 7.1 and 6.667 ns without it.
     - ``make bench-periods``: all twelve runs at 7.5, 6.667 and 7.1 ns
     - 12 of 12 at each period, run 015
   * - T2
     - The rule as first written gave ceil((2 *Tp* + 2 *Tc*) / *Tc*) as the least
       wait. The take comes strictly later than 2 *Tp* + 2 *Tc*, so at exactly
       150 MHz the least wait is 9, not 8. The figures for 6.667 ns also need a
       period of at least 20/3 ns, since 6.666 ns gives a wait of 13.
     - minor
     - The lower bound is floor((2 *Tp* + 2 *Tc*) / *Tc*) + 1, and the description
       states the condition on the period. The testbench rounds the half period
       up, so 6.667 ns runs as 6.668 ns.
     - ``clear_wait``, 48 releases at each period
     - every wait inside the rule, run 015
   * - F1
     - With the change folded in, nothing in the mainline shows that the testbench
       still tells release 1.1's clear from release 1.0's, which release 1.1's
       build showed by running the new runs on both RTLs.
     - minor
     - Release 1.0's core controller is a planted fault
       (tests/faults/clear_before_image.patch), which sign-off's faults check and
       ``make bench-fault`` plant in a copy of the RTL.
     - sign-off's faults check at 7.5 ns, ``make bench-fault`` at 7.5, 6.667 and
       7.1 ns
     - runs 10 to 12 fail at each period, run 015, and the faults check passes,
       run 016
   * - A1
     - From a random start state the assertions of the normalizer, the unwrapper
       and the CIC fire at the first ``clk`` edge, before the testbench's first
       reset (6 of 8 seeds), so a random-start run with assertions on fails on a
       correct design.
     - minor
     - Each unit's checks start at its first reset, through a flag that only
       simulation builds. The netlist does not change.
     - ``make random-start`` (8 seeds), its planted fault in sign-off and in
       ``make test-random-start``
     - 8 of 8 pass, and the fault fails 6 of 8, run 016
   * - S1
     - The wait after a core reset was stated for exact nominal periods. With
       ``pclk`` 100 ppm slow against ``clk`` (20.002 ns at 6.667 ns) the rule gives
       a wait of 13 and a first acceptance at edge 271 at 150 MHz, and 12 and 270 at
       133 MHz, beyond the stated 12/270 and 11/269.
     - moderate
     - The interface description gives the bounds for ``pclk`` up to 100 ppm slow
       (8 to 13 and 266 to 271 at 150 MHz, 8 to 12 and 266 to 270 at 133 MHz) and
       adds a row for 6.666 ns, which has that ratio. The behaviour is unchanged.
     - ``make bench-periods`` with 6.666 ns added, ``clear_wait``
     - 12 of 12 runs at 7.5, 6.667, 7.1 and 6.666 ns, and the planted fault fails
       runs 10 to 12 at each, run 020
   * - S2
     - The interface's port table gave ``clk`` as 133.33 MHz only.
     - moderate
     - The row gives both grades.
     - reading
     - fixed
   * - S3
     - The plan had no power or drop figure at 150 MHz. Dynamic current grows by
       150 / 133.33 on the same grid, so a rail above 2.67% at 133 MHz would fail
       the 3% limit.
     - moderate
     - The specification and the integration notes give the drop and the power of
       both grades from their sign-off runs.
     - sign-off's ir and power checks of both configurations
     - drop 0.126% VDD and 0.121% VSS at 150 MHz, 0.112% and 0.108% at 133 MHz,
       120.4 and 107.3 mW, run 020
   * - S4
     - The plan said every SRAM input has at most a clear mux in front of it. The
       enables pass OR gates and the test-mode hold.
     - minor
     - The rule names address and data pins, and the enables' margin is given.
     - sign-off's setup at slow
     - SRAM enables and addresses +1.120 ns, data +1.166 ns at 150 MHz, run 020
   * - S5
     - The plan said the comb subtract moves behind the output register. ``y`` is
       still formed in front of it, and only the write word changes.
     - minor
     - Reworded.
     - reading
     - fixed
   * - S6
     - The fallback for the tracker loop said cycle 4 has one subtract, and that
       recoding the gain there adds no register. Cycle 4 has two subtractors side
       by side, and the recoded gain needs flops.
     - minor
     - Reworded: no new stage, but more flops in cycle 4.
     - reading
     - fixed
   * - S7
     - "Every budget at 7.5 ns is 0.833 ns wider" also covered APB, scan shift and
       hold budgets, which do not change.
     - minor
     - Only the ``clk`` setup budgets widen, and the text says so.
     - reading
     - fixed
   * - S8
     - The SDC took ``CORE_PERIOD_NS`` from the environment first, so a value left
       in the shell could time the 150 MHz grade at 7.5 ns. The hand-off SDC per
       grade was unstated.
     - minor
     - The SDC takes the configuration's variable first, make pins the built grade
       and clears the variable for sign-off, and sign-off's sdc check fails a clock
       longer than the grade's limit. The views hold one functional SDC per grade.
     - sign-off's sdc check of both configurations
     - 21 of 21 items in each grade, run 020

Power recovery of release 2.1
-----------------------------

The power plan of release 2.1 (specification, Power) and its RTL change were reviewed
against the requirements and the specification by working cases through them: the
same sensor 6, 7, 8 and 9 cycles apart through the shared bypass selects, a clear
with samples in flight, a configuration change between cycles 1 and 8, the CORDIC's
cuts on an iteration without a register and at odd ``CORDIC_ITERATIONS``, and the
counters at their wraps, at reset release and under a snapshot. None of these showed
a wrong result. The rows are the gaps that a run, a proof or a rewording closes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - P1
     - The plan's tree column added up to 2.6 mW while its text said 2.3, and it
       priced a sink that leaves the tree at the tree's average of 2.1 uW, trunk and
       wire included. The counters were credited with all of their 1.23 mW although
       the accepted counter's low bits still clock in 92% of the cycles.
     - moderate
     - A sink that leaves is priced at a leaf's share, 1.5 uW. The tree column and
       the counters' saving are corrected (about 12.3 mW before the tree is planned),
       and each change has its measured saving beside it.
     - power check of the layouts
     - expected 108 mW, measured 107.98 mW (run 022) and 106.92 mW with the planned
       tree (runs 023, 024)
   * - P2
     - The glitch estimate of the CORDIC was promised and missing, and the total was
       quoted without it.
     - moderate
     - The unit alone, old and new, is laid out and simulated with and without the
       typical corner's delays; the specification and the integration notes give the
       added glitch power beside the figure.
     - make glitch-power, record 025
     - 1.08 to 1.93 mW added at 150 MHz, about 1.0 to 1.8 mW over the workload; the
       limit holds with it
   * - P3
     - The CORDIC's closure was quoted at global route, named no run, and the timing
       table still held one iteration a stage. At 0.1 ns the pair would become the
       worst path.
     - moderate
     - The closure is quoted on sign-off's parasitics with its run, and a fallback is
       stated (one iteration in the stage at fault).
     - sign-off's setup at slow
     - CORDIC stage +0.201 ns beside the tracker loop's +0.199 ns (run 022); block
       setup in run 024
   * - P4
     - The shared control has no place in the floorplan, and its selects, dither
       terms and write address now cross rows 2 and 3 from one register to three
       slices, through a passage that overflowed in run 006. The gain target enters
       cycle 7 from afar.
     - moderate
     - The floorplan section says where the placer puts the control. The trial's
       overflow and the slack of the paths named are read from the layout.
     - global route and sign-off's parasitics
     - no overflow; cycle 7 from the gain target +0.787 ns; write address of the
       slices' memories +3.713 ns setup, hold above +0.160 ns at fast (run 022)
   * - P5
     - The table of RTL changes since the freeze left out the change, said that no
       other unit changed, and named no proof.
     - moderate
     - Rows for the change and its follow-up, and one proof for each changed unit
       against release 2.0.
     - make norm-equivalence, make counter-equivalence, make cordic-equivalence
     - all three unbounded (45 s, 13 s and about 260 s) with their planted faults
       caught; the CORDIC's came after release 2.1, on the same RTL
   * - P6
     - The split counter's carry into the upper 28 bits is never reached by the
       testbench, which cannot preload a counter.
     - moderate
     - The counter proof starts from any state and shows every counter equal to
       release 2.0's plain 32-bit counter, the wrap from 0xFFFFFFFF included; a
       planted fault in the wrap enable fails it.
     - make counter-equivalence
     - unbounded with scan_en low, the wrap reached by a cover; a planted fault in
       the wrap enable fails it
   * - P7
     - The pipeline is nine cycles shorter, and the change did not say whether any
       stated latency moves.
     - moderate
     - The specification gives the 40-cycle latency against 49 and states that the
       interface description fixes no such latency. The clear's waits do not depend
       on it.
     - testbench at both grades
     - 16 of 16 runs, the clear wait and first acceptance checks among them (run 024)
   * - P8
     - The pipeline table gave N/2 + 2 for even N only, while the RTL builds odd N.
     - minor
     - ceil(N/2) + 2.
     - reading
     - fixed
   * - P9
     - The tracker loop table still put x + r_o in cycle 1.
     - minor
     - Cycle 1 holds r_o and A_REF + r_g in the shared control, and x + r_o is formed
       on the way into cycle 3.
     - reading
     - fixed
   * - P10
     - The gating section did not name the counters' gates, and no gate count was
       given.
     - minor
     - Named, with 47 gates against 44.
     - reading
     - fixed
   * - P11
     - The table of flops by unit summed to 5,656, not 5,664, and had no row for the
       shared control.
     - minor
     - Rows for the reset synchronizers (8) and the shared control.
     - scripts/power_table.py
     - fixed
   * - P12
     - The idle-only lever was put at 0.8 mW and said to add logic.
     - minor
     - About 1.1 mW with the leaves, and its cost is the gates' insertion delay on
       the loop's registers.
     - reading
     - fixed
   * - P13
     - The planned tree had no figure and cited a record that did not exist, and the
       trial layout named no run.
     - minor
     - Runs 022 and 023 named, with the tree's figure.
     - reading
     - fixed
   * - P14
     - Three wordings: the held updates' lifetime, the SRAMs' accesses (the comb SRAM
       is used once per output), and an idle correction that was never applied.
     - minor
     - Reworded, and the idle sentence dropped.
     - reading
     - fixed
   * - P15
     - The counter gates' reason for opening in reset pointed at the configuration
       gate, the control's context width was written as 2 with the context sliced by
       hand, and the file lists were not in the change.
     - minor
     - The reason is stated, the width comes from the block's CTX_W, and both design
       descriptions and the unit sizes list the new file.
     - testbench, make unit-size
     - 16 of 16 runs at both grades (run 024); unit sizes 2,604 and 337 cells

Spare cells and capture mode of release 2.2
-------------------------------------------

The spare-cell plan of release 2.2 (specification, Spare cells) and the capture mode's
constraints were reviewed against the requirements and the specification by working
cases through them: a change of ECO 1's kind in the control region, the smaller change
at the worst-placed register of each other region, a spare register in shift and
capture before and after use, a cut tie, and the power limit with the glitch estimate.
The rows are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - Q1
     - The group sites came from registers at the first global placement, and the
       legalizer moved a group's cells up to 50 um from its site, so a worst-placed
       register could lie about 350 um from its spares. Nothing measured the reach on
       the layout.
     - major
     - The cover keeps 20 um of the 300 um reach for the legalizer, the slots are
       centred on the site, the spares are FIRM once legalized, and the floorplan
       check measures every register against its region's group means on the placed
       and on the final layout, with a planted group moved away.
     - make check-floorplan, check-final, test-check-floorplan
     - farthest register 283.0 um on the final layout (run 031); the moved group
       fails
   * - Q2
     - ECO 1's 32 mux2 come from one group, so the 32 register bits must all be
       within reach of that group, which the cover did not promise.
     - moderate
     - The control region's first two groups stand at the centres of
       ``u_regs.init_q`` and ``u_ctrl.init_q``, ahead of the cover, and the floorplan
       check holds every bit of each bus to one group.
     - check spare_buses, planted group moved
     - 183.4 and 228.4 um (run 031); the moved group fails
   * - Q3
     - The mix named inverters, xnor2 and AND-OR gates that the kit lacked, and
       counted the drivers among the twelve gates.
     - moderate
     - The twelve gates are nand2, nor2, and2, or2, xor2, xnor2, nand2b, a21oi, o21ai
       and mux2, with the inverter and the buf_4 as drivers on top.
     - specification, Spare cells; check spare_kits
     - kits of 26 and 75 cells in every group (run 031)
   * - Q4
     - The reach was set against the period, not against a path's slack. A net
       spliced out and back over 300 um cannot fit on the tracker loop, the CORDIC
       stages or an SRAM read.
     - moderate
     - The specification gives the slack that a change may spend by class of path,
       and where a change needs its spares closer or a new base.
     - specification, What they serve; trial on nets with 1 ns of slack
     - trial timing met (run 030)
   * - Q5
     - The kit held no delay cell, and a metal change cannot add one, so a spliced
       path or an SRAM input had no hold repair.
     - moderate
     - Two ``dlygate4sd3_1`` in every group.
     - check spare_kits
     - 74 delay cells in 37 groups (run 031)
   * - Q6
     - In capture the reset pins clear registers of both domains, but each had an
       input delay on one clock only, so the removal into the other domain fell under
       the crossing's unchecked hold.
     - moderate
     - In capture each reset pin has its 8 ns budget on both clocks. The integration
       notes state that the patterns pulse the two clocks in separate capture cycles.
     - sign-off slack in capture; make reset-ports
     - capture removal +0.183 ns at fast (run 031)
   * - Q7
     - The flow's own mode takes hold off the reset pins, so no stage repairs a
       removal miss in capture, and the constraints' comment said capture paths were
       repaired.
     - moderate
     - The comment names what the flow repairs. Removal through the bypasses is left
       to sign-off, which times it in capture at every corner; the margins are in the
       integration notes.
     - sign-off slack in capture
     - positive at every corner (run 031)
   * - Q8
     - The layout launches ``test_mode`` at the edge while synthesis keeps 3.75 ns,
       through a flag, and the 783 more cells of synthesis with the relaxed pin were
       unexplained.
     - moderate
     - The reason is stated: the pin's paths were synthesis's worst (FLOW-046), and
       without them it rebuilt the next ones, so keeping the budget keeps release
       2.1's netlist byte for byte. The flag is the layout session's own, as the
       macro hold margin is.
     - record 029
     - synthesis netlist equal to release 2.1's
   * - Q9
     - Record 029 mixed the tries, gave no sign-off of the layout with spares, and
       its utilization rise did not add up.
     - moderate
     - The tries are listed one by one, the release layout is signed off whole, and
       the utilization is split into spares and repair.
     - records 029 and 031
     - see record 031
   * - Q10
     - Nothing said which masks a metal-only change may touch, compared the base
       layers, or kept a change from moving cells.
     - moderate
     - The specification lists the base and metal layers. The metal-only ECO stage
       places, moves and resizes nothing, and the trial's sign-off holds its base
       layers, pins, pin order and outline to the release's database.
     - trial, frozen base_layers
     - passed (run 030)
   * - Q11
     - The chain that a ``pclk`` spare may join, the spares' place in the fault list
       and the chain lengths were not stated.
     - minor
     - Stated: a ``pclk`` register joins chain 8, the chains keep release 2.1's
       lengths, and the spare gates' faults are untestable until used.
     - specification, How a change reaches them
     - fixed
   * - Q12
     - A tie net is routed as a tree, so cutting a pin at a branch point would leave
       the loads beyond it open.
     - minor
     - The metal-only stage destroys the whole wire of every net it touches, tie nets
       included, and routes the remaining pins again.
     - trial, routing and LVS
     - passed (run 030)
   * - Q13
     - The margin at the top of the glitch range was thin, the 133 MHz figure was
       missing, and 0.10 mW of the rise was unexplained.
     - minor
     - The specification gives both grades, the margin, and the rise by class.
     - sign-off power, both grades
     - 107.55 and 95.88 mW (run 031)

Memory self-test of release 3.0
-------------------------------

The memory self-test (specification, Memory built-in self-test, and the interface
description, Memory self-test) was reviewed against the requirements, the
specification and the change, with the macros' datasheet and Liberty beside them, by
working cases through it: a start in each state of the core, each reset in each
cycle of the start and result crossings and in the middle of a BIST write, the BIST
select in each mode, the read data of the farthest macro and the BIST inputs from the
unit at slow, the power at the workload with the idle BIST clock pins, and the
algorithm's faults by port and direction. The rows are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - M1
     - The wrapper's clock gate was open only while the unit selected. The select
       registers behind the select would then stop with the clock at the select's
       fall, so ``*_BIST_EN`` would stay high and the functional enables held off.
     - major
     - The gate is open while the unit selects, while any select register is set,
       and in reset, so the chain always clears.
     - bench runs 1 and 5 (``mbist`` then traffic, ``mbist_requests``), run 8
       (``mbist_resets``), the wrappers' select assertion
     - passed, six-sensor traffic bit for bit after a test (run 035)
   * - M2
     - The select changes while both copies of the clock are high, where a
       multiplexer without a consensus term can give a runt pulse. Nothing times
       the pin.
     - moderate
     - None in the logic. The datasheet does not show the select's structure, so a
       falling-edge launch would not remove the doubt and would put a falling-edge
       register into the chains. With every enable low in the cycles before and
       after the change any pulse is a no-operation, which the wrappers' assertion
       holds. Stated in the specification as a residual risk.
     - the wrappers' select assertion in every run
     - held in every run (run 035); the risk stays listed
   * - M3
     - Background 1 followed address bit 0 only. The datasheet puts the rows on
       ``ADDR[7:2]``, so words ``a`` and ``a + 4`` were equal in both backgrounds,
       which gives column stripes, not a checkerboard.
     - moderate
     - The checkerboard follows ``a[0] ^ a[2]``, so neighbours in a row and in a
       column hold opposite words.
     - the model's tests, ``make mbist-test`` with the coupling fault planted
     - passed (run 035)
   * - M4
     - The function reads port A and writes port B in the same cycle, and the test
       never does, so a write that disturbs a read of another address escapes.
     - moderate
     - Listed as not covered, with the other fault classes that March C- does not
       target.
     - specification, Algorithm
     - listed
   * - M5
     - The test reaches the array through the BIST inputs and the macro's own
       select, so the 419 functional inputs and the logic in front of them stay
       untested, as they are unobserved by scan.
     - moderate
     - Stated and listed, with the cost of observing them.
     - specification, BIST select and clock
     - listed
   * - M6
     - The bound of 5,144 cycles held only for an idle core: a start that meets a
       clear just begun in the core waits for the clear's drain and sweep. The
       overhead's parts also did not add up.
     - moderate
     - The specification gives the parts and the bound with the clear's wait, 5,402
       cycles. The RTL takes 5,137 cycles on an idle core.
     - bench run 1 (``mbist``, the time from the start to ``BUSY`` falling)
     - passed at both grades (run 035); the wait for a clear is not reached in
       simulation, where the two status crossings resolve in one order
   * - M7
     - After a test, a write of ``RUN`` without a clear is accepted, and the
       trackers then start from the test's patterns.
     - moderate
     - The register file sends a clear with every result, as a ``CMD.CLEAR`` write
       does, so a completed test is always followed by a clear.
     - bench run 5 (``mbist_requests``, traffic after a test)
     - passed (run 035)
   * - M8
     - The compare stage duplicates the functional capture registers (288 flops,
       about 8 ps of the read margin and 0.07 mW).
     - minor
     - Kept, so that the units that capture the read data keep their logic. Its
       inputs pass an AND with the read flag, since they drew 0.66 mW at the
       workload without it (run 033).
     - sign-off power and timing
     - 0.24 mW for the whole self-test (run 034)
   * - M9
     - The plan gave no size, power or placement figure for the self-test.
     - minor
     - The specification gives the estimate (Cost) and the layout's figures and the
       unit's place.
     - sign-off placement and power
     - run 035
   * - M10
     - ``BUSY`` falls when either reset asserts, yet ``MBIST_STATUS`` was said to keep
       its values through a core reset.
     - minor
     - The interface description says that ``BUSY`` is the handshake's bit and falls,
       while the other fields keep their values.
     - bench run 8 (``mbist_resets``)
     - passed (run 035)
   * - M11
     - Test engineers expect the failing bit, a fail count, and retention or
       double-read elements.
     - minor
     - Listed as not covered.
     - specification, Algorithm
     - listed

Clear after every self-test of release 3.1
------------------------------------------

ECO 2 (specification, Clear after every test in release 3.1, and the interface
description, Clear after a test in release 3.1) was reviewed against the
requirements, the specification and the change, the RTL patch included, by working
cases through it cycle by cycle: an image or ``CMD.CLEAR`` in each phase of a test,
``presetn`` alone in each phase and during the result's crossing, a second
``presetn``, ``presetn`` and ``rst_n`` during the clear, both resets, a refused start,
the first access after each reset, and the ``INIT`` that the clear writes. The
rows are what the review found, rows E1 to E7.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - A write of ``SHIFTS`` while ``BUSY`` still reads 1 after the core has sent
       the result. Its image reaches the core with the unit idle, and the owed flag
       turns it into a clear about eight cycles before the register file's clear
       image, which then restarts the sweep. Release 3.0 started no clear there.
     - major
     - The owed clear opens only once the unit is idle and out of its tail phase,
       which it leaves only at a handshake reset or the next start. After a
       result the flag therefore changes nothing.
     - bench tests ``owed_result`` and ``owed_writes``, the clear-hold wrapper
     - see run 038
   * - E2
     - Traffic after a test and its clear was said to give the words that it gives
       after a core reset, but the frame count survives ``presetn`` and the
       result, so which sensors give a word continues from before the test.
     - major
     - The interface description gives the words as the model's from the cleared
       memories at the frame count that the core has reached, for release 3.0's
       sentence too.
     - bench tests ``owed_march`` and ``owed_tail``, six-sensor traffic bit for bit
     - see run 038
   * - E3
     - The flag's reset and scan were not given. A spare register on the
       handshake reset would be cleared by ``presetn`` and do nothing, and a
       spliced register lengthens a chain.
     - moderate
     - The specification (Spare cells, ECO 2) names the register, its reset from
       ``u_rst_core`` through the test-mode bypass, and its chain link. The chains
       are traced again from the final database (chain 3, 613 to 614 flops).
     - edit script's reset and chain report, scan shift on the traced chains,
       equivalence to the patched RTL
     - passed, run 037
   * - E4
     - The specification argued from ``u_mbist.busy_q``, while the patch wires in
       the unit's acceptance hold.
     - moderate
     - The specification says that the acceptance hold is the same register.
     - equivalence to the patched RTL
     - passed, run 037
   * - E5
     - The edge at which a test starts to owe a clear was not given, so a
       ``presetn`` near the select's rise had no stated outcome.
     - moderate
     - The flag is set at the edge after the select rises, the second edge after
       the take on an idle core, which is the edge at which the wrappers' first
       select register sees it. A test that selected a memory always owes a clear.
     - bench tests ``owed_drain`` and ``owed_march``
     - see run 038
   * - E6
     - The verification plan had no case of release 3.1.
     - moderate
     - The plan lists them, with the assertion on the select chains.
     - bench tests ``owed_*``, the clear-hold wrapper
     - see run 038
   * - E7
     - Sentences of release 3.0 left standing: the core control unchanged, a clear
       after every core reset and on request, the images from which the core
       takes ``INIT``, and samples dropped only once ``RUN`` is 1.
     - minor
     - Each is brought up to release 3.1.
     - documents
     - done

Floorplan of release 4.0
------------------------

The floorplan of release 4.0 (specification, Floorplan of release 4.0) was reviewed
against the requirements, the specification and the change, the floorplan script and
its settings included, before any layout was accepted. The review worked the areas
and pin counts of each band, the wires through each passage against its tracks, the
tracker loop's wire delay at the slow corner with a buffered wire of about 0.6 ns a
millimetre, the grid's drop and the east edge under the keep-out. Its figures were
estimates from the documents alone, and each row's result gives the layout figure
that settled it. The rows are L1 to L14.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - L1
     - The outline is no longer set from 53% at RTL freeze, and the keep-out is
       22.4% by 37.4% of the core, not a fifth by a third. The final utilization
       limit rose to 0.70 with no stated base.
     - major
     - The specification states that release 4.0's outline is set by the next
       chip's room for the block, and that the monitor's keep-out keeps its size in
       um, more than the fifth by a third. The final limit is 60% of the area for
       cells, the core less the macros and the keep-out.
     - floorplan and scan check (outline, utilization, keep-out), each rule with
       its planted fault
     - passes, runs 042 and 043
   * - L2
     - The middle band (164.54 um) faces two pin edges, and two slices of about
       52,600 um2 each do not fit in it with their wrappers and hold cells.
     - major
     - The bands hold the capture registers, wrappers and hold cells, and the
       slices' datapaths spread east into the open region beside the shared
       control, as the specification now describes with the placed medians.
     - global route overflow, ``tracker_loop`` at slow
     - 0 overflow; +0.269 ns at 150 MHz, run 041
   * - L3
     - The gain target's 185 um farthest load contradicts the slices' medians, and
       the loop's wire delay was not given.
     - moderate
     - The figure is the farthest first gate, since the placer puts every slice's
       cycle-7 gates beside the target. The specification gives the paths' slack
       and the spread of the loop's margin over three layouts.
     - timing from the gain target and the selects on sign-off's parasitics
     - +0.743 ns and +2.057 ns, run 041
   * - L4
     - The unwrapper's memories stand on either side of the centre passage, its
       farthest read bits about 900 um apart.
     - moderate
     - Kept: the unwrapper stands in the centre passage beside the CORDIC's
       output, and its read data are captured at each macro's edge.
     - setup into the unwrapper's registers at slow, sign-off's parasitics
     - +0.250 ns, run 041
   * - L5
     - The south-west corner (217 um) holds about 1,100 control and self-test
       flops, which must spill over slot 1W's pin edge.
     - moderate
     - Found on the layout too: the control logic pushed a capture register of
       ``u_mem_comb`` 240 um east of its pin, whose net reached 66 fF against the
       macro's 64 fF. Repair at global route now keeps 10% below every
       capacitance limit, and the specification gives where the control units
       stand.
     - sign-off's electrical check
     - failed in run 041 (second layout), passes on the third
   * - L6
     - The 60 west pins at 5.88 um span 347 um, twice the middle band, so their
       registers sit in the west passage.
     - moderate
     - The west pins are at 1.68 um between the middle band's mouths, and the
       script stops if they leave them. ``rst_n`` stands alone in the south band,
       since at the middle band its path to the handshakes' reset synchronizer
       missed the core period by 0.700 ns.
     - floorplan script's checks, sign-off's slack check
     - passes, run 041 (third layout)
   * - L7
     - Ten of the 50 east pins at 4.2 um stand beside slot 2E, away from the FIFO,
       and the script checks them only against the keep-out's band.
     - moderate
     - The east pins are at 2.94 um, all facing the south band, and the script
       stops if they reach row 2 east.
     - floorplan script's checks, setup at slow
     - passes, run 041
   * - L8
     - The 99 south pins at 1.92 um take about 71% of the Metal2 capacity in the
       south edge's gcells.
     - minor
     - Kept on Metal2, since global routing shows no overflow there.
     - global route congestion
     - 0 overflow, runs 040 and 041
   * - L9
     - The net counts through each passage are not derived, though the requirements
       ask for the main margins to be derived.
     - minor
     - The review's count (no passage over about 45% of its upright tracks) stands
       as the estimate, and the layout's figure is given.
     - global route congestion
     - 0 overflow, tightest gcells 85%, run 041
   * - L10
     - The script rounds every margin down, so the placed bands and passages differ
       from the named values, and the log printed the settings.
     - minor
     - Margins are rounded up to the grid and the script prints the placed values
       and checks the row 1 halo.
     - floorplan log
     - done, run 041
   * - L11
     - The script's checks miss a shallow pocket under the keep-out, the pins'
       spans, an edge with no pins and columns of unequal macros, and the plan
       used release 3.0's cell area.
     - minor
     - Each is checked. The plan takes the stitched netlist's 587,094 um2 and the
       blocked keep-out.
     - floorplan script
     - done, run 041
   * - L12
     - No drop figure for the new outline, whose feed points east of the stripes'
       end and in row 1's halo were not described.
     - minor
     - The specification describes the feed points, and sign-off's drop analysis
       gives the figure.
     - sign-off's drop check
     - 0.11% VDD, 0.18% VSS at 150 MHz, run 042
   * - L13
     - No power figure for the new layout, where release 3.0's margin to 110 mW was
       0.4 to 1.2 mW with the glitch estimate.
     - minor
     - Sign-off's power check on each layout. The rise over release 3.1 and the
       glitch estimate's range are in the integration notes.
     - sign-off's power check
     - 108.71 mW at 150 MHz, 96.91 mW at 133 MHz, run 042
   * - L14
     - Slips in the text: the height under the keep-out, the blocked area, the old
       section's 53% and 58%, the base of the two points of repair.
     - minor
     - Corrected.
     - documents
     - done

Metal fill of release 4.1
-------------------------

The fill plan of release 4.1 (specification, Metal fill of release 4.1) was reviewed
against the requirements, the plan and the change (the fill script and its settings,
the list of guarded nets, the fill's estimate and the current density check) after the
first sign-off of the filled GDS. The review recomputed the density budget, the
windows, the fill's shapes against the kit's fill rules and the estimate's figures,
and tried the fill step on small layouts of its own. The rows are F1 to F9.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - No step judges the density that the fill reaches. Metal2 is 0.05 points over
       its 35%, and a change that adds about 2,000 um of guarded Metal2 wire would
       take it under while ``make gds`` and ``make signoff`` pass.
     - moderate
     - None to the gate: the density is the chip's measurement, and the block's
       sign-off does not judge it. Sign-off holds the committed density summary to
       the built one, so any change of the density fails ``rebuilt`` until the summary
       is renewed and read. The final guard keeps Metal2 at 35.14%.
     - ``rebuilt`` of ``flow/demod/density.txt``; trial of run 046
     - the trial kept 35.12% (run 046)
   * - F2
     - A metal-only change moves fill on layers whose wires it leaves alone, through
       the cover above and below a new wire and through nets that cross the guard's
       slack, so a change drawn in Metal2 and Metal3 changes the Metal1 and Metal4
       masks.
     - moderate
     - The specification's step 7 of a metal-only change now says that the fill may
       change on every metal layer and that the change's masks are all five metal
       masks. A fill frozen outside the change is not done.
     - trial of run 046
     - fill changed on all five layers (run 046)
   * - F3
     - The estimate leaves out hold at slow and the scan modes, and the fill delays
       the clock.
     - moderate
     - Hold at slow joins the estimate and its pass or fail (+0.285 ns, change
       +0.010). The scan modes share the functional mode's tree and flops, and the
       fill moves the earliest and latest clock arrival together within 0.004 ns
       against +0.072 ns of shift and capture hold at fast.
     - ``make fill-estimate``
     - passes, runs 044 and 047
   * - F4
     - The TopMetal1 fill of the estimate is the kit's minimum, not the most a chip
       may draw, so the claim that it is the chip's fill is unsupported.
     - moderate
     - The specification and the integration notes state the assumption: a chip
       that fills TopMetal1 over the block above the kit's minimum must time the
       block with its own fill.
     - integration notes, Effect of the fill
     - documented
   * - F5
     - The estimate adds the change of the worst slack, which can come from another
       path than sign-off's worst, so a path that loses more can be missed.
     - moderate
     - The change is the larger loss of the worst path and of each of the ten worst
       paths, timed through the same pins.
     - ``make fill-estimate``
     - -0.112 ns, the worst path's own
   * - F6
     - The power step passes when the activity names no pin, since the timer then
       takes default rates.
     - moderate
     - The estimate fails under 99% of pins annotated or when the router's change
       and the sum by hand differ by over 10%, and a planted activity file that names
       nothing fails it.
     - ``make test-fill-estimate``
     - 8 of 8 planted cases
   * - F7
     - The current density check takes the typical corner's current, about 10% under
       the fast corner's, and reads a cut layer's value as mA per cut, where the LEF
       reference gives a density over the cut's area.
     - moderate
     - None to the corner: the drop analysis gives the typical corner, and the worst
       share is 22.99%. The per-cut reading stays, since per um2 a Via1 cut would
       carry under a tenth of the narrowest Metal1 wire's current. Both stand in the
       integration notes and the README.
     - ``make current-density``
     - listed
   * - F8
     - The guarded nets' count does not add up (2,859 plus 1,244 clock nets against
       3,514), and the clock nets' share of the power's change is nearer 40% than
       half.
     - minor
     - The count exposed a fault: the fill script took a clock net only from the DEF
       line that names it and missed 495 clock nets whose statement runs over several
       lines. It now reads the whole statement, every clock net is guarded, and the
       guard is 1.2 and 0.5 um (run 044, plans I1 to I3). The share is now about a
       quarter, and the documents give it so.
     - fill script's count of clock nets
     - 1,244 clock nets, 3,964 guarded nets
   * - F9
     - Activ and GatPoly are dismissed by their windows alone, while their global
       rules are not addressed.
     - minor
     - The specification leaves both global rules to the chip with the block's
       figures (33.15% and 19.01%).
     - ``make density``
     - documented


Review of the power plan of release 5.0
---------------------------------------

The power plan of release 5.0 (specification, Power of release 5.0) was reviewed
against the requirements, the specification and release 4.1's measurement, before
any of its RTL. The review worked the CORDIC's stages, the tracker loop's six
cycles, the context of each unit through bubbles, frame changes, the comb queue and
resets, and split the measured glitch power by the cells' fan-in and fan-out with
scripts of its own. It ran no simulation, proof or layout. The rows are G1 to G13.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - Lever A's 1.0 to 1.5 mW. Of the 1.8 mW that feeds the angle registers, 0.89 mW
       sits behind the late sign, 0.27 mW in each stage's first, register-steered add,
       and 0.56 mW at the registers' data pins. After the change one add a stage
       remains, and its ripple reaches the registers. The nine new flops cost 0.07 to
       0.1 mW by sign-off's figure.
     - moderate
     - The plan states about 1.0 to 1.2 mW net, and each stage adds one constant,
       chosen from four by the two registered directions, so that no add follows
       another.
     - unit glitch measurement against release 4.1 (make glitch-power), plan 1's layout
       (run 050)
     - two adds (plan 1): 0.19 to 0.37 mW in the unit, the CORDIC 0.36 mW in the block
       (run 050); one constant add a stage (main since 2957227): a further 0.98 to
       1.70 mW in the unit, and in the block (plan 3, run 053) the CORDIC's glitches
       1.35 mW under plan 1's, the judged figure 2.12 mW under
   * - G2
     - Lever A cycle by cycle: stage 1 holds z0 plus or minus atan 0 (one of four
       constants), the rounding stage forms (z + 7 or 9) >> 4. The regrouping commutes
       with the wrap modulo 2^20 and the half turn. The direction flops must take
       release 4.1's very bits (bit 18 of the cut sum, the full sign for iteration 17),
       since a proof that leaves the inputs free also sees inputs out of range. The
       generator handles an even ITERATIONS only.
     - moderate
     - The plan fixes ITERATIONS at 18 and names the bits. The unit proof leaves
       in_valid and the inputs free.
     - make cordic-angle-equivalence (inputs free, ITERATIONS 18), make bench-periods
     - proved, 16 min; bench passes at four periods
   * - G3
     - Lever A: a direction flop clocked with the stage that uses it misses the
       direction of a sample that follows a bubble, since that stage's gate is closed
       when the direction is formed. Back-to-back samples hide it.
     - moderate
     - The flop sits on the gate of the stage that forms the direction. It needs no
       reset (read only behind valid), and it lengthens a scan chain.
     - make cordic-angle-equivalence with in_valid free and its planted fault; scan
       shift in make signoff
     - direction flops on the forming stage's gate; proved; scan shift not yet run on
       plan 1
   * - G4
     - The plan names an open proof for each lever but no method, and every lever
       changes what the registers hold, so the equivalence checker cannot pair them.
     - moderate
     - Sequential proofs with the stage gates as enables, checked while out_valid is
       high, bounded from reset to past the latency and then by induction with the
       invariant of each lever, and one planted fault each. An undecided proof fails.
     - proofs of plan 1 and of lever B with their planted faults
     - sequential proofs by induction, each fault caught (runs of plan 1, lever B at
       unit level)
   * - G5
     - Lever C adds 27 flops a slice on the free-running clock whose digits change with
       every sample: 0.6 to 0.9 mW against 0.3 to 0.6 mW saved, and whether synthesis
       built a recoder at all was not checked.
     - moderate
     - Lever C is dropped. The partial products are left as they are.
     - none
     - taken
   * - G6
     - Lever C in the tracker loop: the gain is final in cycle 4, but a digit register
       outside the ``trk_`` names leaves the loop's paths, and nine digits over 16 bits
       straddle the byte split of the two partial products.
     - moderate
     - Dropped with lever C (G5).
     - none
     - taken
   * - G7
     - Lever B cannot serve the unwrapper's and CIC's sensor taps, which address SRAMs
       at several stages from registers, nor the CIC's comb queue, whose latency grows
       with waiting jobs. Only about 0.1 mW of their context could move.
     - major
     - Lever B is confined to the CORDIC's and the combiner's context, which ride at a
       fixed latency. The SRAM address taps and the queue stay as they are.
     - bench runs, unit proofs of the CORDIC and combiner against c9c21b1, unit glitch
       measurement
     - built in the CORDIC and combiner and proved; the unit saves 0.10 mW timed (row
       gates 19 uW each), so it is not taken
   * - G8
     - Lever B's pointers: a write pointer stepped on in_valid and a read pointer on
       out_valid lose step after a core reset in traffic, and a pointer without reset
       is unknown in a four-state run.
     - major
     - One pointer a unit, counting every cycle modulo the latency, on the core reset,
       the read row equal to the write row, a row's gate opened by in_valid at its row.
       Its cost (row gates about 47 uW, the pointer, a read mux) is netted in the
       estimate, 0.6 to 0.8 mW for the CORDIC.
     - unit proofs with the planted read row one off
     - one pointer on the core reset, proved; not taken (G7)
   * - G9
     - A larger lever is missing: the normalizer's delay lines on the free-running
       clock (the gain target's six stages, 110 flops, the sensor's seven, 64 flops,
       and each slice's gain copies, about 114 flops), about 2.5 mW without glitches by
       our engine.
     - moderate
     - Added to the plan as lever D: the target's delay line rebuilt from a trailing
       copy of the dither generator or a buffer, and the copies that carry a value
       unchanged gated on valid, with the mask's timing kept as release 4.1's.
     - make norm-dither-equivalence, make norm-equivalence, plan 1's layout
     - the target from a trailing generator in plan 1 (-43 flops, run 050); the sample
       pipeline's rows in plan 2, 0.08 mW under plan 1 (run 051), not on main
   * - G10
     - A second missing lever: the CORDIC's late iterations keep 19-bit y registers
       where sampled ranges fit 18 down to 5 bits, and from iteration 10 the x update
       is an increment built as a 20-bit add. Cells that are quiet without delays
       glitch 0.59 mW in the CORDIC.
     - moderate
     - Added as lever E, narrowed widths from a range proof (sampling is no proof),
       with the model's and the wrapper's range checks extended to them.
     - range proof, cordic-range check, unit glitch measurement
     - open
   * - G11
     - rebuffer7245 draws 39 uW timed and nothing without delays: a chain of repair
       buffers from the core control's enable through a gate into the input stage
       pulses every cycle.
     - minor
     - Added as lever F: that decision taken from a register.
     - the timed and zero-delay dumps of run 048
     - not built: accept glitches from the sensor compare, both sides changing at one
       edge, not from the enable
   * - G12
     - The plan's total with G1, G5 and G7 is about 1.3 to 2.2 mW, and with the missing
       levers about 3 to 6 mW more at best, which still leaves the block over 110 mW.
     - moderate
     - The plan nets every added flop at sign-off's cost and ranks its plans: plan 1
       lever A, plan 2 adds B in the CORDIC and combiner and E, plan 3 adds D and F.
     - the plans' layouts and records
     - open
   * - G13
     - Resets and the self-test: A, E and F add or narrow data flops behind valid only.
       B's pointer must take the core reset and stay off the SRAM address and self-test
       paths.
     - minor
     - As G8, and B touches no SRAM path.
     - bench reset runs, clear after a core reset, four-state reset run, scan shift
     - open

Review of the reset and shift mends of release 5.1
--------------------------------------------------

Release 5.1 mends two faults of release 5.0 in the RTL. The normalizer carries each
tracker shift with its sample from the cycle that masks its dither term (5d3f2be), and
the registers that one reset alone clears take the handshake state through one
deciding element for each group (1882412, specification, Resets of one side). We read
both against the specification (The tracker loop, Resets of one side, Memory clear,
Clear after every test in release 3.1) and the interface description (Resets,
Registers, Where requests meet), and worked cases through the RTL cycle by cycle:
clear images at each point of a sweep, each reset at the edges of the three
handshakes, snapshot requests in a row, the self-test's start and result at
``presetn``, and ``SHIFTS`` and ``CTRL`` written while samples stream. For each line of
the reset-domain check's allow list we asked whether its element is the only one that
samples the racing input, whether that input is a single flop, and whether either
value is safe.

Cases that only a simulation could settle were run as short probes on the simulator,
of the core control or the register file alone or of the block. The probes are not
kept in the repository. RTL simulation clears two flops of one reset at the same
instant, so where a probe needed the skew of the reset tree it forced the later flop
to its old value for 150 ps after the assertion, with the assertion 100 ps before a
clock edge. At 6c108fc we ran ``make shift-change`` (8 of 8 runs pass, 3,024 words
judged), ``make test-shift-change`` (release 5.0 mismatches in all four cases at both
periods), ``make clear-hold`` (12 of 12 runs pass, no clear write under a set chain)
and ``make reset-domains`` (pass, 829 allowed pairs into 313 flops, 4,300 flops
without a reset skipped). No proof, layout or sign-off was run. The rows are H1 to
H13.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - H1
     - ``SHIFTS`` written while samples stream. ``offset_dither_1`` and
       ``offset_shift_1`` take ``cfg_offset_shift`` at the edge where a sample enters
       cycle 1, and ``offset_shift`` reaches the offset step beside ``x_dithered_3``.
       ``gain_shift_stage[1]`` takes ``cfg_gain_shift`` at the same edge, stage 5 masks
       ``r_g``, and ``gain_shift``, registered beside ``gain_target``, sets the gain
       step. A sample in flight at a take therefore uses the value of each field that it
       entered with, for its mask and its step alike. Since ``r_o`` is below 2^s for the
       shift s that masked it, the offset sum stays within 0 to 65535 and the clamp in
       cycle 5 can no longer act. It holds.
     - none
     - As in the specification (The tracker loop).
     - ``make shift-change`` (four cases at 7.5 and 6.667 ns, every word against the
       model), ``make test-shift-change`` on release 5.0, the normalizer proofs with
       both shifts held constant
     - holds, both checks pass at 6c108fc, proofs not run again
   * - H2
     - ``CTRL`` written while samples stream. Each slice reads its ``OFFSET_EN`` bit
       once, into ``trk_offset_step_4``, and its ``GAIN_EN`` bit once, into
       ``trk_gain_step_7``, so a sample in flight takes one value of each enable,
       possibly the new enable with the old shifts, as the interface allows. The RTL
       holds, but no test changes an enable while words are judged. The shift-change
       testbench writes ``SHIFTS`` alone and its model offers choices for the two shift
       fields only, and the bench's ``CTRL`` writes in traffic keep the enables.
     - minor
     - We proposed two more cases for ``make shift-change``, ``OFFSET_EN`` and
       ``GAIN_EN`` cleared while 24 sensors stream, with the model's choice extended to
       the enable fields. Five were added, turning tracking off and on.
     - ``make shift-change``, five ``CTRL`` cases (0x7F to 0x71 and to 0x0F, 0x01 and
       0x71 to 0x7F, 0x7F to 0x2B), each in-flight sample on the old or the new value of
       each enable field, with a planted fault in which one slice takes both enables
       as the sample enters (dfe5e19)
     - mended, 18 of 18 runs pass and the fault fails all 10 of its runs
   * - H3
     - A clear image taken at the edge E at which a sweep takes its last address
       (``active_q`` = 1 and ``addr_q`` = 255 before E). ``clear_toggle_q`` flips at E,
       so ``sweep_last`` is still true there and ``clearing_q`` and ``active_q`` fall.
       ``clear_started`` holds acceptance in the next cycle and sets ``clearing_q`` at
       E + 1, and the new sweep writes every entry with the new ``INIT``. But
       ``status_clearing``, which is ``clearing_q``, is low for that one ``clk`` cycle.
       When the first ``pclk`` edge after E falls in it, about one time in three at
       150 MHz, ``STATUS`` reads ``CLEARING`` = 0 for one ``pclk`` cycle from the edge
       at which ``CFG_BUSY`` falls for that image, although a clear has just started. A
       poll that waits for both to read 0 (interface description, Procedure, step 5) can
       end there, and a start is then accepted and waits in the core, as for a clear
       just begun. Release 5.0 set ``clearing_q`` at the take.
     - minor
     - ``STATUS.CLEARING`` crosses from ``clearing_status_q``, a flop of the core reset
       that copies ``clearing_now`` and resets to 1 (d393098). It has no dip and lags by
       one ``clk`` cycle.
     - a probe of the core control with the take at each sweep address from 250 to 255
       and in the two cycles after the sweep, in which the dip appears at 255 alone.
       Bench test ``clear_request`` accepts two rises of ``CLEARING``, so it cannot see
       the dip.
     - mended in d393098, the locked testbench and ``make clear-hold`` pass on it
   * - H4
     - A clear image taken in the middle of a sweep, or while the sequencer waits with
       ``drained_q`` set. At address k, ``addr_q`` steps to k + 1 at the take edge E
       while ``init_q`` takes the new ``INIT``, so entry k + 1 gets the new value, and
       ``clear_started`` restarts the sweep at entry 0 from E + 1. In the wait,
       ``active_q`` rises at E with the new ``INIT`` already in ``init_q``, so entry 0
       is written with the new value at once and again after the restart. Acceptance
       stays held throughout, and every entry ends with the new ``INIT``. It holds.
     - none
     - As in the specification (Memory clear), a restart one cycle after the take.
     - bench test ``clear_request`` (a ``CMD.CLEAR`` at every ``pclk`` step through the
       wait, the drain and both ends of the sweep), a probe of the core control with
       takes at addresses 250 to 255, after the sweep and in the wait with ``drained_q``
       set (all 256 entries hold the new ``INIT``). The counter proof of 1882412 leaves
       out requests that meet a sweep, so only simulation covers the restart.
     - holds, ``make clear-hold`` 12 of 12 runs at 6c108fc and the probe
   * - H5
     - ``presetn`` asserted at the edge of a pending take (``cfg_req_sync`` differs from
       ``cfg_ack``). Only the flop that is 1 clears, so ``cfg_take`` falls once and
       ``u_cfg_gate`` gives one pulse or none. The image, ``INIT``, ``image_pending_q``
       and ``clear_toggle_q`` go together, and the APB end reloads the held image with
       the reset values only at the first ``pclk`` edge after the assertion. A clear
       taken there sweeps with the image's ``INIT`` and the default image that follows
       starts none (interface, ``presetn`` after the image has arrived), and one not
       taken is dropped with its image. It holds.
     - none
     - As in the specification (Resets of one side).
     - bench tests ``reset_sweep`` (each reset in each ``clk`` cycle of a handshake,
       after odd and even write counts) and ``clear_apb_reset``
     - holds, ``make clear-hold`` 12 of 12 runs at 6c108fc
   * - H6
     - ``presetn`` with no take pending, after an odd number of images since both resets
       ended, so that ``cfg_req_sync`` = ``cfg_ack`` = 1. ``u_cfg_gate``'s enable is
       their XNOR in the netlist (``make reset-domains`` lists both as its sources), and
       each clears at its own reset pin, so ``cfg_take`` pulses for the skew between
       them. A pulse that covers the ``clk`` edge E at which the gate's latch closes
       gives ``cfg_clk`` a pulse, and the copy takes the held image again. Its fields
       are the copy's own, but ``clear_image`` is ``cfg_hold[0] | clear_owed``. When the
       last image carried ``CMD.CLEAR`` (software that writes ``INIT`` and then
       ``CMD.CLEAR``, or the register file's image after a result), ``clear_toggle_q``
       flips and a whole clear runs in ``presetn`` alone, dropping samples and resetting
       every tracker while the core streams. In a self-test the pulse starts the owed
       clear with that image's ``INIT`` and clears ``clear_owed_q`` at E + 1, so the
       image after ``presetn`` starts no clear and the memories keep the programmed
       ``INIT`` while APB reads back the reset values. Where a wrapper's ``select_q``
       clears after that edge, its chain still holds the memory at the first sweep
       write, and entry 0 keeps a March word.
     - major
     - We proposed that the gate take its enable from one flop that registers
       ``cfg_req_sync ^ cfg_ack``. That moves the take one ``clk`` edge later, which the
       locked testbench's wait after a core reset does not allow (interface description,
       Memory clear after a core reset). Instead the comparison is ANDed with the
       handshake reset (d393098), which is low from the assertion until both flops have
       cleared, and ``make reset-domains`` requires that mask (9c5a58b). The mask holds
       where the reset reaches the AND before the earlier clear reaches the comparison,
       through that flop's clear arc, and no check measures that margin.
     - probes with ``cfg_ack`` cleared 150 ps late and ``presetn`` 100 ps before a
       ``clk`` edge. The core control alone makes 256 clear writes in ``presetn`` (none
       without the skew). The block, in a March element after ``INIT`` 0x20004000 and
       ``CMD.CLEAR``, ends with entry 0 of ``u_mem_norm0`` at 0x20004000 and no clear
       after ``presetn`` (0x10008000 without the skew), and with ``select_q`` of
       ``u_mem_norm0`` also late, one clear write under a set chain and entry 0 at
       0xFFFFFFFF. ``make reset-domains`` passes (H13).
     - mended in d393098 but for the margin of the mask, which is listed
   * - H7
     - ``rst_n`` while a snapshot is owed and not yet taken by the core, after an odd
       number of completed snapshots, so that
       ``u_snap_ack_sync.q`` = ``snap_ack_seen_q`` = 1 and ``snap_again_q`` = 0. The
       counter gate's enable is their XNOR and can pulse at a ``pclk`` edge as the two
       clear, as in H6. ``counters_q`` then takes ``snap_hold``, which still holds the
       previous snapshot, ``snap_copied_q`` toggles, and ``snap_copy`` clears
       ``snap_owed_q`` at the next edge. ``SNAP_BUSY`` falls during the core reset and
       the six counters read values taken before the request, where the interface has
       the request wait for the resent image and then complete.
     - major
     - As H6, ``snap_done`` is ANDed with the APB end's handshake reset (d393098), and
       the check requires the mask.
     - a probe of the register file with ``snap_ack_seen_q`` cleared 150 ps late, in
       which ``SNAP_BUSY`` falls and ``ACCEPTED`` reads 100, the previous snapshot,
       where it reads 200, taken after the request, without the skew
     - mended in d393098 but for the margin of the mask, which is listed
   * - H8
     - ``rst_n`` during a second self-test, the first having ended with its result, so
       that ``u_mbist_ack_sync.q`` = ``mbist_ack_seen_q`` = 1 while ``BUSY`` reads 1.
       The result gate's enable holds their XNOR and can pulse as they clear.
       ``mbist_done_q`` is then set and ``mbist_result_q`` takes
       ``u_mbist.mbist_result``, which has no reset and still holds the first test's
       result. ``MBIST_STATUS`` reads ``DONE`` with the first test's ``PASS``, ``FAIL``
       and ``MBIST_FIRST`` for a test that the reset ended. The interface has ``DONE``
       stay 0, and the procedure then does not run the test again.
     - major
     - As H6, ``mbist_done`` is ANDed with the APB end's handshake reset (d393098), and
       the check requires the mask. ``BUSY`` still falls at the copy's edge.
     - a probe of the register file, in which a second test with ``CHECK`` set, which a
       good part must fail, ended by ``rst_n`` reads ``MBIST_STATUS`` 0x00000006
       (``DONE``, ``PASS``) with ``mbist_ack_seen_q`` cleared 150 ps late, and 0 without
       the skew
     - mended in d393098 but for the margin of the mask, which is listed
   * - H9
     - ``presetn`` with the self-test unit idle after an odd number of tests
       (``u_req_sync.q`` = ``mbist_ack`` = 1). ``busy_next`` is
       ``take | (busy_q & ~finish)`` with ``take = (req_sync ^ mbist_ack) & ~busy_q``,
       so it pulses as the two clear, and ``mbist_busy_q`` can take 1 at one edge though
       ``busy_q`` is 0 before and after. ``accept_enable`` then falls for one cycle
       while the core streams, ``synced`` and ``running`` clear, and the rest of the
       frame is dropped and counted in ``DROPPED``, with the gap bit on the next frame.
       The allow list and the specification's table say that the copy gives the old or
       the new value. During a test ``busy_next`` can only fall, since ``finish`` cannot
       rise while ``count_q`` and ``phase_q`` clear.
     - minor
     - The busy copy's input is ANDed with the handshake reset (d393098), so the copy
       takes the old value or 0 at the assertion. The allow list names it as a masked
       register, and the check requires the mask.
     - reading, and ``make reset-domains``, which lists nine sources for
       ``mbist_busy_q`` (``u_req_sync.q``, ``mbist_ack``, ``busy_q``, ``phase_q``,
       ``count_q``)
     - mended in d393098 but for the margin of the mask, which is listed
   * - H10
     - Snapshots at a core reset and in a row. A ``rst_n`` that meets a send clears
       ``snap_req`` and ``snap_sent_q`` together, and ``snap_owed_q``, on ``presetn``
       alone, keeps the request for the resend after the image. A ``rst_n`` at a copy
       edge, while ``snap_done`` is 1, clears the one flop of the two that is 1, so the
       gate gives one copy of a snapshot taken after the request, with its toggle, or
       none and a resend. A ``CMD.SNAPSHOT`` written in the cycle of a copy sets
       ``snap_again_q``, since ``snap_copy`` comes a cycle later, and one written in the
       ``snap_copy`` cycle sets ``snap_owed_q`` again, so both get one more snapshot. Of
       three or four requests in a row the first is sent, the second after the send sets
       ``snap_again_q`` and later ones join it, and ``SNAP_BUSY`` falls only after a
       copy sent after the last. ``snap_again_q`` samples ``snap_sent_q`` alone, and
       either value serves a request that meets a ``rst_n``, the 1 by one more snapshot
       and the 0 by the resend, which follows the write. It holds.
     - none
     - As in the specification (Resets of one side).
     - bench tests ``registers``, ``reset_sweep`` and ``reset_traffic``, and a probe of
       the register file with two to four requests 0 to 14 idle ``pclk`` cycles apart
       (45 cases, each served by a snapshot taken after the last request). No bench test
       queues a snapshot.
     - holds, ``make clear-hold`` 12 of 12 runs at 6c108fc and the probe
   * - H11
     - The self-test at ``presetn`` and the owed clear's registers. A start that meets
       ``presetn`` clears the unit and both handshake ends, ``mbist_busy_q`` holds
       acceptance for at most one cycle of a stopped core, and the select never rose, so
       no clear is owed. A result that meets ``presetn`` leaves ``DONE`` at 0 after the
       reset, and ``clear_owed_q`` stays set unless the register file's clear image was
       taken, so the image after ``presetn`` starts the owed clear. ``mbist_tail_q``
       copies ``phase_q`` = 3, an AND of two flops that a reset only clears, so it can
       fall but never rise at the assertion. ``clear_owed_q`` samples ``bist_select``
       alone, and at a ``presetn`` that meets the select's first edge the wrappers'
       ``select_q`` clears before ``settle_q`` samples it, so ``BIST_EN`` never rises
       and either value is safe. It holds, apart from the take at the assertion of H6,
       which the specification's sentence that no image can be taken until two ``clk``
       edges after the reset ends (Clear after every test in release 3.1) leaves out.
     - none
     - As in the specification. The sentence on the take is mended with H6.
     - ``make clear-hold`` (``presetn`` 4 times in the drain, 31 in the March elements,
       6 after the select's fall and 13 with the result in flight), bench tests
       ``mbist_resets`` and ``owed_*``
     - holds, ``make clear-hold`` 12 of 12 runs at 6c108fc
   * - H12
     - An APB access whose capture edge meets ``rst_n``. ``rdata_q`` and ``slverr_q``
       take ``BUSY`` and the refusals from ``mbist_req ^ mbist_ack_seen_q``. After an
       odd number of tests both flops are 1 while idle, and as they clear a read can
       show ``BUSY`` = 1 though it is 0 before and after, and a write of ``CTRL`` with
       ``RUN`` set or of ``CMD`` with ``CLEAR`` can be refused with ``PSLVERR`` once.
       The allow list says that a status bit reads its value from before or after the
       assertion.
     - minor
     - The allow list and the specification's table say so. The refused write changes
       nothing and ends with ``PSLVERR``, which software handles already.
     - reading, and ``make reset-domains``, which lists the sources of ``rdata_q`` and
       ``slverr_q``
     - mended in the documents
   * - H13
     - The reset-domain check lets a listed gate or register take any cone of flops that
       the other reset clears, so the XNOR enables of H6 to H8 and the function behind
       ``mbist_busy_q`` pass as single deciding elements. It also skips the flops
       without a reset as destinations and stops at them as sources. ``snap_hold`` is
       such a word. ``u_snap_gate``'s enable is ``snap_req_sync ^ snap_ack``, which
       pulses at either reset as in H6, so the held snapshot can change at a reset with
       no request (at ``rst_n`` to a mix of cleared and running counts), although the
       specification says that a reset can never change it. The counter copy takes it
       only on its own acknowledge, so harm needs that copy and this pulse at the same
       instant. Macros are opaque to the check. The memories' read data enters registers
       without a reset, and what a self-test leaves in the memories is the owed clear's
       concern (specification, Clear after every test in release 3.1).
     - moderate
     - The check now fails where a gate's enable, or the data of a register listed as
       masked, can still be changed by a source flop with the sources' reset asserted
       and the others released (9c5a58b). A copy of the RTL with the take unmasked is its
       planted fault. ``u_snap_gate``'s take is masked as well (d393098), so the held
       snapshot no longer changes at a reset. Flops without a reset stay outside the
       check as destinations, and the held words are argued in the specification
       (Resets of one side).
     - ``make reset-domains`` at 6c108fc
     - mended in 9c5a58b for the gates and masked registers; flops without a reset are
       not checked

Review of the power mends of release 5.2
----------------------------------------

Release 5.2 mends the power regression of release 5.1. The normalizer control's 36
shift registers run on a clock gate of their own, ``u_shift_gate``, with a new proof
``make norm-shift-gate`` (b218e3e). The layout's own mode bounds the paths from
``test_mode`` and ``scan_en`` at 32 ns (71a1b9f), and the power measurement with
glitches reports OPEN only while the pending row lists a figure that the judged one
does not exceed (fd0b80c). The working tree adds, uncommitted, a dump of the ports over
the workload's first 2,048 cycles, by which placement and repair price power. We read
these against the specification (The tracker loop, Test and clock gating, Timing,
Power with glitches counted, Power of release 5.0), the README and the RTL. We worked
through ``demod_norm_control`` edge by edge, with the cell's latch open while ``clk``
is low: an image in traffic, images back to back, a core reset in traffic, power-up
without a reset, scan shift and capture, and ``offset_dither_1`` against
``offset_shift_1``. We compared the flow's requirement on each test pin with shift
mode's for setup and hold, took each overlapping exception in turn, and fed the
measurement's row parser rows that could let a listed miss grow.

Probes ran in a clone at fd0b80c and are not kept. ``make norm-shift-gate`` passed
(k-induction in 2 of 3 steps, cover reached, 20 s), ``make test-norm-shift-gate``
failed its fault at step 1, ``make norm-dither-equivalence`` passed in 44 s, ``make
shift-change`` passed 18 of 18 runs (6,804 words), ``make xcheck-rtl`` passed both
starts, ``make random-start`` passed 8 seeds, and ``make reset-domains`` passed
(1,009 flops checked, 4,300 without a reset skipped, 1,106 allowed pairs). Its
synthesized netlist holds 60 ``sg13g2_slgcp_1`` cells and 5,309 flops. Our own
probes were a monitor of the 36 registers in the unknowns testbench (on fd0b80c, on
ffba44d's control, and without the enable's reset term), the proof's fault through
``make shift-change``, three variants of the proof, the timer on a one-flop netlist
with ``set_max_delay -from`` an input port at a reference pin, and the row parser on
written rows. For the flow we applied the working tree as a patch, ran ``make
workload``, and had the router play the dump on fd0b80c's synthesized netlist
(``report_power_profile -input_vcd ... -glitch``, both clocks only, twice at 4
threads and once at 2). ``make norm-equivalence``, ``make test-shift-change``,
``make test-reset-domains``, ``make test-xcheck``, ``make xcheck-netlist``, ``make
test-timed-power``, a layout, CI and sign-off were not run, so no sign-off check saw
the gated control and the pricing was not tried in a layout. The rows are J1 to J17.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - J1
     - An image taken while samples stream. ``cfg_offset_shift`` and
       ``cfg_gain_shift`` change only at a rising edge of ``cfg_clk``, a gated copy of
       ``clk``. During the following low phase the latch passes ``shifts_moving``,
       which compares each of the nine 4-bit registers with its input. At the next
       edge the gate is open exactly when some register would change. Closed, every
       register already equals its D input, so the edge would change nothing. Images
       back to back, at the handshake's fastest rate, follow the same rule each cycle.
       No sample gets a stale shift while the enable path meets the gate's setup. That
       path runs from ``cfg_clk`` and ``shift_clk`` registers through the 44-bit
       compare into a gate whose clock arrives early. It holds.
     - none
     - As in the RTL. The enable's setup at the gate is sign-off's clock-gating check
       in ``func``.
     - ``make norm-shift-gate`` (every input free, clock and latch stepped apart),
       ``make shift-change``. With the proof's fault (enable without ``offset_shift !=
       offset_shift_2``), ``offset_down`` fails at both periods (185 of 378 words).
       ``both_up`` and ``both_down`` pass, because the gain line holds the gate open
       longer.
     - holds, both pass at fd0b80c. Sign-off not run.
   * - J2
     - A core reset in traffic, and power-up without a reset. The assertion clears
       ``valid`` and sets the configuration copy to 8 and 10 between edges. The enable
       holds the gate open through ``!rst_n``. An assertion inside the latch's window
       can give ``shift_clk`` a runt pulse, as at ``u_cfg_gate``. The 36 registers have
       no reset and reload in six edges, within the 12 ``clk`` cycles of the shortest
       reset, and no sample flows until the clear after the first image. From any
       power-up state the gated control steps exactly like the open one, so the
       registers need no reset. In RTL simulation the registers are known 56 ns after
       time zero from a low start. From an unknown start they are unknown for 11 edges
       after the core reset, exactly as with ffba44d's ungated control. Without
       ``!rst_n`` the simulator gives the same result, because an unknown enable still
       gives the gated clock an edge. It holds.
     - none
     - None needed. The reset term keeps the rule that a gate is open in reset
       (specification, Test and clock gating), although no check depends on it.
     - The proof with ``rst_n`` free and asynchronous; ``make xcheck-rtl`` and ``make
       random-start``; the monitor probe on fd0b80c, ffba44d and the copy without the
       term
     - holds
   * - J3
     - Scan shift and capture. In shift ``SCE`` holds the gate open, so the 36 flops
       shift on their chains (5,309 flops, as in release 5.1). In capture the gate
       follows the enable from the loaded state, and closed it holds flops that equal
       their D input, so each capture matches the ungated control's. ``test_mode``
       reaches the enable only through ``rst_core_n``'s bypass, which capture times
       at 40 ns, like every gate that opens in reset. The cell's latch is the kit's
       model (``ihp_latch`` on the inverted clock behind ``GATE | SCE``), the model
       that the proof uses. It holds.
     - none
     - As in the RTL.
     - The proof with ``scan_en`` free. Scan shift simulation and sign-off's
       ``shift`` and ``capture`` were not run.
     - holds by reading
   * - J4
     - ``offset_dither_1`` masks ``in_dither`` with ``cfg_offset_shift`` on the free
       clock, and ``offset_shift_1`` takes the same field through the gate. At every
       edge both see the same value of the field, which changes only at a ``clk``
       edge or at a reset's assertion (where the gate is open). Either the gate is
       open or ``offset_shift_1`` already holds that value, so mask and shift agree
       for every sample. The gain side is the same: ``gain_target`` and
       ``gain_shift`` both follow ``gain_shift_stage[5]``. It holds.
     - none
     - As in the RTL.
     - The miter's lemma on ``offset_dither_1`` and ``gain_target``; ``make
       shift-change`` (``offset_down``, ``gain_down``)
     - holds
   * - J5
     - The open gate model in ``make norm-equivalence`` and ``make
       norm-dither-equivalence``. It replaces the module ``demod_clock_gate`` by
       name. Of the files those proofs read, only ``u_shift_gate`` instantiates it.
       Release 2.0's and 4.1's units and the slices have no gate. The new proof shows
       the gated control equal to the open one at every register and output, for
       every input sequence with asynchronous reset. The older proofs show the open
       one equal to the older units. The two compose, with ``scan_en`` tied low in
       the older proofs, a case of the new one. Nothing is hidden today. A gate
       added later to a slice would be opened silently by the same file, with no
       proof behind it.
     - none
     - Each of the two proofs now fails unless the units under proof hold exactly
       one clock gate, ``u_shift_gate`` (1187d62), seen to fail on a copy with a
       second gate.
     - ``make norm-shift-gate``; ``make norm-dither-equivalence`` (pass, 44 s);
       ``make norm-equivalence`` not run
     - holds; the guard added
   * - J6
     - The miter. ``same_shifts`` and ``same_rest`` name every register of the
       control, since ``checks_on`` is left out by ``SYNTHESIS``, so the induction has
       complete lemmas. The cover needs a change of both shifts after a reset with
       ``scan_en`` low at the sampled edges, both values through the gate, and then
       ``clk`` high with the latch closed. That last state follows a skipped edge, so
       the cover shows the gate closing. The planted fault (last offset compare
       removed) fails at step 1. In our variants, a one-cycle-late enable fails at
       step 1. The enable without ``!rst_n`` passes, because that term changes no
       value. The cell as an AND without its latch was refused by the proof tool
       (logic loop), so that variant gave no verdict. It holds.
     - none
     - None. The reset term is covered by the simulation of J2, not by the proof.
     - ``make norm-shift-gate``, ``make test-norm-shift-gate`` and the variants
     - holds, at fd0b80c
   * - J7
     - Scan faults of the gate's enable. In fd0b80c's synthesized netlist the
       enable cone is 72 cells (30 XOR and XNOR, 13 inverters, NAND and NOR trees and
       the bypass mux), fed by the 36 registers, the 8 configuration bits,
       ``u_rst_core`` and ``rst_n``. Any fault that holds the enable or a compare at
       "different" leaves the gate open, and with the gate open no value changes, as
       the proof shows. A pattern generator therefore finds those stuck-at faults
       untestable, about half of the cone's. The integration notes name only the
       spare gates' faults as untestable.
     - minor
     - Name these faults in the integration notes (Test, Open items) beside the spare
       gates', so that a top's coverage target allows for them. The design stays as
       it is.
     - reading of the netlist. No pattern generation was run.
     - named in the integration notes (Test, Open items)
   * - J8
     - Other readers of the 36 registers. The shift-change testbench reads only the
       take strobe and the stream. ``scripts/reset_domains.py`` skips flops without
       a reset as destinations (4,300 skipped, as at 6c108fc), and the gate's enable
       comes from the core reset's flops and ``u_rst_core``, so the allow list needs
       no entry. The chains keep 5,309 flops. The flow's 40 ns bypass bound picks up
       the new gate, because it collects every ``sg13g2_slgcp_1``. The power tables
       file the cell under clock gates. No script counts gates or expects these
       registers on the free clock. Sign-off's crossing and structure checks were not
       run.
     - none
     - None
     - ``make reset-domains`` (pass), ``make shift-change`` (18 of 18), reading
     - holds, sign-off not run
   * - J9
     - Sentences made untrue. At fd0b80c the specification (Test and clock gating)
       counts 59 gates and leaves the shift gate out of its list. Timing lists three
       settings of the flow's own mode without the 32 ns bound. Power with glitches
       counted says that any pending row of the key makes the figure open. The
       uncommitted working tree mends these four. Still untrue there: Power of
       release 5.0 ("the measurement reads the row, reports the figure as open and
       exits 0") and the README's Status ("reads it and reports the figure as OPEN"),
       both now true only while the judged figure does not exceed the row's. No
       document names ``make norm-shift-gate``. The specification's RTL freeze does
       not say that the two normalizer proofs take the gate as open, and the tools
       README's step table has no row for the new proof. Already untrue before this
       change: the integration notes (Open items) say that the row "still gives
       release 5.0's 116.30 mW", but since 50fc4a9 it gives 116.84 mW.
     - minor
     - Make the two OPEN sentences conditional on the listed figure. Name ``make
       norm-shift-gate`` and the open model under RTL freeze, and add its row to the
       tools README. Give the row's present figure in the integration notes.
     - reading at fd0b80c and of the working tree
     - mended in the specification, README, integration notes and tools README
   * - J10
     - The 32 ns bound against shift mode. The timer, on a one-flop probe with an
       input delay at a reference pin, still adds the external delay and the
       reference pin's clock arrival to the arrival under ``set_max_delay -from`` the
       port. It takes the capture clock's latency, uncertainty and setup as usual.
       With the same ``at_mean_arrival`` reference, the flow's requirement for
       ``scan_en`` is 32 ns less its 3.75 ns input delay. Shift mode's is 40 ns less
       8 ns, on both clocks. So every setup path that sign-off times from ``scan_en``
       is held 3.75 ns tighter in the layout. Across clocks, shift mode bounds
       ``scan_en`` at 40 ns less 8 ns without latency, and the flow's same-clock
       launch on ``pclk`` is again tighter, by about its 3.75 ns input delay. Hold is untouched by
       ``set_max_delay`` and keeps the -0.2 ns launch, 0.2 ns stricter than shift's 0.
       It holds.
     - none
     - None needed. The specification might note that the pins' own input delay still
       counts, so the flow's budget for ``scan_en`` is 28.25 ns.
     - the timer probe and reading of the constraints
     - holds; the specification (Timing) gives the 28.25 ns
   * - J11
     - What the bound could hide or meet. ``func`` and ``capture`` hold both pins by
       case analysis, and ``shift`` holds ``test_mode``, so no path that sign-off times
       starts at ``test_mode``, and only shift times ``scan_en``. The 40 ns bypass
       bound starts at ``rst_n`` and ``presetn``, so it cannot overlap. The
       ``test_mode`` paths into the bypass select, once the flow's worst within the
       core period, are untimed in every sign-off mode. The flow's false paths from
       one clock through the pins to the other outrank a path delay in the timer, so
       those pairs stay false. Each endpoint keeps the bound through its own clock's
       launch. The -0.2 ns hold launch is unchanged. It holds.
     - none
     - None
     - reading of the constraints
     - holds
   * - J12
     - The pending row's rule lets a listed miss grow in four ways.

       - Rounding: 116.845 mW is OPEN against a row of 116.84, and a row written
         ``117 mW`` passes 117.49 mW.
       - Duplicates: ``read_pending`` takes the first row of the key, so an old row at
         120.00 mW above a new one at 116.84 mW allows 120 mW.
       - The first figure: the parser takes the first figure after the key, so a row
         that opened with the streaming figure (127.31 mW) would allow that.
       - The row does not follow the figure down: once a layout measures under the
         row, a later one can rise back to it unseen, which is release 5.1's
         0.54 mW rise again.

       A figure in another unit, a figure without its space, and a longer key such as
       ``timed_power_133`` find no figure and fail, which is safe.
     - minor
     - Compare the judged figure unrounded with the listed one. Refuse a second row of
       the key and a row with fewer than two decimal places. Fail, asking for the row
       to be renewed, when the judged figure is more than 0.01 mW under it, so the row
       always states the last measured figure.
     - the parser probe; ``make test-timed-power`` after the mend, with cases for a
       second row and rows 0.01 mW under and over the figure
     - mended as proposed (fe482a5, e38c7d9); 14 of 14 cases pass on run 058's
       files
   * - J13
     - The planted pending case in ``tests/cases/timed_power/run.sh`` rounds twice.
       It reads the report's 3-place figure and writes the row through awk ``%.2f``,
       while the rule rounds the unrounded figure. For a judged 116.8354 mW the
       report gives 116.835, awk gives 116.83 (the binary value lies under the half),
       and ``round(116.8354, 2)`` is 116.84 > 116.83. The case that must be OPEN then
       fails. This happens for about one layout in forty.
     - minor
     - Write the planted row rounded up, or have the judgement print the figure at
       full precision for the test to read.
     - reading, with awk and Python on the values above
     - mended: the rule and the planted row both round up (fe482a5)
   * - J14
     - The flow's pricing (uncommitted), for the SRAMs' read data. The SRAM views give
       no function for the macro outputs. On fd0b80c's netlist the router reports
       "Outputs with no function: 512. They move at random, 0.100 times a cycle at
       duty 0.50". In the workload a state word changes at nearly every sample. All
       logic behind the capture registers is therefore priced on invented activity:
       the normalizer slices, combiner, CORDIC, unwrapper and CIC. That logic holds
       the glitch power that the plan went after (the CORDIC's 4.12 mW, the slices'
       2.9 mW). The played netlist without a tree drew 76.0 mW, macros 65%,
       glitches 4.7%. Repair that trades 1% of power for 1% of area may therefore
       shrink or delay cells on the tracker loop, whose margin is 0.439 ns.
     - major
     - Do not commit the pricing until a layout with it and one without are measured
       on the judged figure and the tracker loop. Compare the router's energy by unit
       with the timed measurement of run 058 over the same cycles. State in the
       specification that the macros' outputs are random in the pricing.
     - run 060: layouts without the pricing, at the router's default price and at
       3% of area, each measured on the judged figure
     - measured: at the default price +0.08 mW, within the spread between layouts;
       at 3% -0.53 mW, and the tracker loop +0.347 ns on the flow's extraction. The
       specification (Power of release 5.2) states the random macro outputs. The
       router's energy by unit was not compared with run 058's
   * - J15
     - The dump's span. Over its 2,048 cycles the dump holds the core reset
       (``rst_core_n`` high from edge 17), the image and the clear (256 cycles from
       edge 29), and samples from edge 388: 1,659 samples, 81% of the cycles.
       Sign-off's workload streams 10,496 samples in 11,360 cycles (92%), from
       2,597 ns on. The dump is its first 18%, so reset, APB and clear activity carry
       about five times their weight.
     - minor
     - Given the router's limit of 2,048 cycles and its play from the dump's start,
       state the span and the weights in the specification beside J14's measurement.
     - the dump probe (``make workload`` on the working tree)
     - stated in the specification (Power of release 5.2); the span stays
   * - J16
     - Reproducibility of the dump. The file's ``$date`` is "unknown" and it holds no
       path. Its content depends on the RTL, the testbench, ``tb/workload_ports.sv``,
       the design description and the simulator, which its rule hashes. The router's
       play gave 1.0613e-06 J at 4 threads twice and at 2 threads. The layout stays
       reproducible from committed files, once ``mk/workload.mk`` and
       ``tb/workload_ports.sv`` are committed with the Makefile that includes them.
     - none
     - Commit the untracked files with the Makefile change.
     - the dump and router probes
     - holds
   * - J17
     - ``price_workload_power`` fails each stage without a dump, even where no hook
       prices it, so the open flow now depends on the simulator's run. Its own
       comment says that without a hook the steps use the timer's estimate. The
       pricing is not described outside the tools README.
     - minor
     - Check for the dump only where the hook exists, or say that the dump is
       required. Describe the pricing with J14 and J15 in the specification's Timing
       or Power once it is committed.
     - reading
     - mended: the dump is needed only where the hook prices (75ec983), and the
       specification describes the pricing
