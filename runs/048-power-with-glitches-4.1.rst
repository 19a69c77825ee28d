Run 048: power with glitches counted, release 4.1
==================================================

The first measurement of the whole routed block's power with glitches counted
(specification, Power with glitches counted), on release 4.1's layout and sign-off
outputs: the clean clone of release run 047 (commit 2fe305d, its final database,
sign-off's typical parasitics and its fill estimate), with the measurement of commit
6ae3817 pulled in. Nothing of the layout was built again.

The first try (measurement of commit 6ae3817) ran the SDF step and both runs, but its
probe read the whole 4.3 GB timed dump in Python and had not ended after 16 minutes,
so it was stopped; the figures of that try equal the ones below. The record's figures
come from ``make timed-power-runs test-timed-power timed-power`` with the measurement
of commit 7806b34 on the same folder, which took 25 minutes, the 133 MHz runs and the
streaming window included.

Result
------

::

    sign-off power_mw (zero delay, its own engine)     108.713 mW
    glitch power (timed less zero delay)               +9.797 mW
    fill estimate's change                             +0.811 mW
    judged figure                                     119.321 mW   limit 110 mW, margin -9.321 mW
    this engine: zero delay 100.023 mW, timed 109.820 mW; sign-off's zero delay less this engine's +8.690 mW (+7.99%)
    timed_power: annotation: pass: 282556 of 282558 SDF entries applied (100.00%, at least 99%): iopath 103612/103612,
      interconnect 77262/77264, timingcheck 101682/101682; cells 28899/28899, macros 8/8 with 512 paths
    timed_power: bench: pass: both runs match the model: 10496 samples in 10496 cycles at 6.668 ns
    timed_power: probe: pass: clock insertion and read data within 20 ps of the timer's
    timed_power: violations: pass: 43 timing-check violations: 0 on synchronizers' first stages, 43 before the
      bench's first reset is released at 94300 ps, 0 after it elsewhere
    timed_power: activity timed: pass: 106920 of 106920 pins given activity (100.00%, at least 99%), 103121 from
      the timed run's dump and 3799 on free-running clock nets from the clock
    timed_power: figure: FAIL: 119.321 mW (sign-off 108.713 + glitch +9.797 + fill +0.811), limit 110 mW

Release 4.1 is 9.32 mW over the 150 MHz grade's limit with glitches counted. Sign-off's
own check passes it at 108.71 mW because its activity has no delays.

========================== ========= ========= ========= =========
class of cell (mW)          sign-off  zero      timed     glitch
========================== ========= ========= ========= =========
SRAM macros                 56.706    56.717    56.721    +0.004
flops                       31.994    23.385    26.175    +2.791
clock tree buffers          9.621     9.623     9.623     +0.000
clock gates                 0.213     0.210     0.212     +0.002
combinational logic         6.867     6.776     13.185    +6.409
other buffers, inverters    2.250     2.250     2.840     +0.590
hold delay cells            0.975     0.975     0.975     +0.000
spare cells                 0.088     0.088     0.088     +0.000
total                       108.713   100.023   109.820   +9.797
========================== ========= ========= ========= =========

========================== ========= ========= =========
unit (mW)                   zero      timed     glitch
========================== ========= ========= =========
CORDIC                      9.324     15.150    +5.826
normalizer slice 1          5.485     6.487     +1.002
normalizer slice 0          5.401     6.372     +0.971
normalizer slice 2          5.425     6.303     +0.878
combiner                    2.137     2.666     +0.529
input                       1.973     2.282     +0.310
CIC                         3.059     3.191     +0.132
unwrapper                   1.797     1.926     +0.129
every other unit            64.422    64.443    +0.020
========================== ========= ========= =========

In the CORDIC the glitches sit in the logic (3.83 mW), in the flops' data pins
(1.67 mW) and in repair buffers (0.33 mW). By the registers they feed, the y registers
of the nine stages take 2.47 mW, the angle registers 1.82 mW and the x registers
1.47 mW. The largest single stages are the normalizer's partial products of
``d * g``::

    +0.408 mW  u_norm1.trk_product_low_5
    +0.382 mW  u_norm0.trk_product_low_5
    +0.353 mW  u_cordic.g_step[7].g_rotate.g_held.y_held
    +0.345 mW  u_norm2.trk_product_low_5
    +0.335 mW  u_cordic.g_step[3].g_rotate.g_held.y_held
    +0.326 mW  u_cordic.g_step[13].g_rotate.g_held.y_held
    +0.322 mW  u_cordic.g_step[3].g_rotate.g_held.x_held
    +0.270 mW  u_cordic.g_step[11].g_angle_held.z_held
    +0.165 mW  u_norm0.trk_product_high_5
    +0.159 mW  u_norm0.trk_gain_step_7
    +0.156 mW  u_comb.part_q

The largest single cell is a repair inverter, ``rebuffer7245`` (``sg13g2_inv_4``,
+39 uW). The cells that reach several units (the clock tree above all) draw no glitch
power.

Our engine and sign-off's
-------------------------

Without delays our engine gives 100.02 mW, 8.69 mW (8.0%) under sign-off's 108.71 mW.
The flops hold the whole difference: a flop whose data holds draws about 3.2 uW by our
engine, which takes the clock pin's internal power of the state the flop is in, and
about 6.5 uW by sign-off's. Every other class agrees within 0.1 mW. The activity
agrees too: of 65,268 pins whose names we matched between sign-off's activity file
and the nets of a net-level dump of the same zero-delay run, 65,012 toggle at rates
within 1% of each other, and the other 256 by about three toggles in the whole run,
from the start at unknown values (sign-off's run is two-state, ours four-state). The
other 42,743 pins' names were not matched by that comparison. The glitch power is a difference within one engine and is added to
sign-off's figure as it stands. Sign-off's larger flop power would also weigh the
glitches on flop data pins more, so the 2.79 mW of the flops may be low.

Probe and pulses
----------------

::

    register u_cic.delay_p1[14]$_DFF_P_: 509 rising clock edges, insertion 1023 to 1023 ps in the run, timer 1023 ps
    macro u_mem_comb.u_macro/A_DOUT[0]: 66 rising changes, clock-to-output 3141 to 3141 ps in the run after the
      clock's arrival of 883 ps, timer 3142 ps
    macro u_mem_comb.u_macro/A_DOUT[0]: 67 falling changes, clock-to-output 3068 to 3068 ps ..., timer 3069 ps
    pulses all: 109961914 changes of 180613 signals of the block from 20 to 30 us after their first there,
      0.62% within 50 ps, 1.85% within 100 ps, 8.35% within 200 ps of the previous one
    pulses hold: 549900 changes of 1366 outputs of hold repair cells from 20 to 30 us ..., 0.00% within 50 ps,
      0.00% within 100 ps, 0.03% within 200 ps of the previous one

The register is the one that the clock reaches last. The simulator delays the SRAMs'
clock pins inside their models by up to 545 ps for their negative setup limits, so a
first probe that timed the read data from the macro's own clock pin read 2,597 ps;
from the testbench's clock the read data leaves at the timer's arrival plus 3,141 ps,
the Liberty arc. Of the kept changes 0.62% follow the previous change of the same
signal within 50 ps, so pulses near the simulator's limit are few. The outputs of the
1,366 hold repair cells (965 delay cells and 401 buffers), most of them in front of
SRAM inputs, pass no pulse under 200 ps, and the SRAMs draw 4 uW of glitch power. A
real cell passes part of a pulse that the simulator drops, which the figure leaves
out.

The 43 timing-check violations all fall between 17.0 and 18.0 ns, before the
testbench first releases the core reset at 94.3 ns, while the registers still settle
from unknown values. They are listed in the report by instance.

Runs
----

============================= ========== ===============
step                          seconds    dump
============================= ========== ===============
SDF, netlist, probe targets   1
zero-delay run, 150 MHz       25         1.45 GB
timed run, 150 MHz            518        4.28 GB
power of the timed dump       587        (window read beside it)
probe (awk, first 30 us)      587        (beside the power step)
runs at 133 MHz               27 and 557 1.45 and 4.29 GB
power of the 133 MHz dumps    187 and 572
whole measurement             about 19 minutes, faults and judgement 6 more
============================= ========== ===============

The zero-delay and 133 MHz runs go beside the timed one, and the probe and the
window's power step beside the timed dump's power step. Each dump is removed once it
is read.

As information
--------------

::

    at 7.5 ns: sign-off power_mw 96.911 mW + glitch +8.725 mW + fill +0.721 mW (the fill's change scaled by the period) = 106.358 mW
    at 7.5 ns, this engine: zero delay 89.161 mW, timed 97.887 mW
    at 7.5 ns, not trusted: the bench did not pass in build/demod/timed_power/timed133.log: BENCH FAIL: m_axis_tvalid
      is not low during a core reset [case workload, 15.0 ns]; BENCH FAIL: 1 errors
    over the streaming window, 2.597 to 72.578 us at 6.667 ns, this engine: zero delay 109.757 mW, timed 120.346 mW,
      glitch +10.589 mW
    over the streaming window with sign-off's engine difference of the whole run and the fill: 129.847 mW

At 133 MHz the block draws 106.36 mW with glitches and fill, but that figure is not
trusted: the timed run at 7.5 ns fails the testbench once, at 15.0 ns, where
``m_axis_tvalid`` is not yet low when the testbench first checks it during the
power-up core reset. Every output word of that run matches the model. The timed run at
6.667 ns passes the same check, so the reset's assertion reaching the port after the
check's moment at 7.5 ns is the likely cause, and it was not traced. While samples
stream without pause the block draws about 130 mW at 150 MHz with glitches (10.59 mW
of them), against sign-off's 117.24 mW without glitches for release 2.1's window.

Planted faults
--------------

``make test-timed-power`` on the same folder, 10 of 10 after the pending row's file
was moved out of the case folders (commit 5e88fae; the first try failed that case
only, since the file took the name of the case's folder):

::

    pass: good exits 0 with 'timed_power: pass'
    pass: wrong_scope exits 1 with 'annotation: FAIL'
    pass: other_netlist exits 1 with 'activity zero-delay: FAIL'
    pass: mismatch exits 1 with 'the bench did not pass'
    pass: probe_insertion exits 1 with 'the timed run's probe did not pass'
    pass: probe_arc exits 1 with 'the timed run's probe did not pass'
    pass: violation exits 1 with 'violations: FAIL'
    pass: bad_line exits 1 with 'cannot read the power line'
    pass: over_limit exits 1 with 'figure: FAIL'
    pass: pending exits 0 with 'figure: pass: OPEN'

The SDF at the testbench's top matched 1 of 28,899 cells. The synthesized netlist's
dump gave 81,703 of the routed netlist's 106,920 pins an activity (76%). The netlist
with ``m_axis_tdata[0]`` inverted failed the testbench 9 times in the timed run.

Not run
-------

- The 133 MHz runs' testbench failure at 15.0 ns was not traced.
- The toggle rates were compared with sign-off's on 65,268 of 107,000 pins only
  (above).
