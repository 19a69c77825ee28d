Run 056: trial of a metal-only change on release 5.0's database
================================================================

The trial change (``make trial``, ``flow/demod/trial_edits.tcl``) on a copy of the
final database of run 054, which is release 5.0's layout, then its sign-off
(``signoff/demod150-trial.toml`` with ``-D build=build/trial --record``). It is no
release. The change is the one of runs 030 and 046: a spare register spliced between
two core control registers on its clock leaf and reset net, and 32 spare ``mux2`` of
the control groups spliced into 32 register nets of ``u_regs`` and ``u_ctrl``, chosen
by the script from this layout's spares; 87 nets touched. The ECO stage edits the
database without fill, and ``make gds`` then merges the GDS again and draws the fill
again from the changed database, with the guarded nets renewed from its timing (2,754
nets under 0.6 ns, against 2,752). ``make trial`` took 585 s and the sign-off 1,400 s,
beside the release run.

Result
------

::

    eco_metal: 87 nets touched
    eco_metal: through the touched nets, worst setup slack 1.248 ns (slow), worst hold slack 0.102 ns (fast)
    PASS  frozen       4 of 4 items passed
    FAIL  rebuilt      2 of 3 items passed
            fail flow/demod/spares.tsv: differs from build/trial/views/demod.spares.tsv
    PASS  drc          3 of 3 items passed, 1394 s
    PASS  lvs          11 of 11 items passed, 633 s
    SIGNOFF FAIL demod150-trial (not signed off): 29 passed; failed: rebuilt; not applicable: lock, levels, faults, record

Every check passed but the spares' list, which a real change renews since it uses
spares, as in runs 030 and 046. The frozen base layers, pins, pin order and outline
show no change against release 5.0's DEF, and DRC (main and extra rules) and LVS
passed on the trial's filled GDS. The record check is not applicable under
``--record``, which renewed the trial's rows of runs/signoff.csv (they held release
4.1's trial).

================================= ===================== =====================
figure                            release 5.0 (054)     trial
================================= ===================== =====================
worst setup, whole layout, slow   +0.270 ns             +0.270 ns
worst hold, whole layout, fast    +0.064 ns             +0.064 ns
power at 150 MHz                  107.28 mW             107.29 mW
wire length                       1,637,956 um          1,641,969 um
fill boxes                        326,518               326,347
Metal1 to Metal4 over the die     40.99, 35.80, 36.49,  40.99, 35.79, 36.49,
                                  38.99%                38.96%
density rules unmet               3 (the chip's)        3 (the chip's)
================================= ===================== =====================

``make compare-layers`` between the two GDS files finds 13 of 39 layers changed, none
of them a base layer: Metal2 to Metal5 and Via1 to Via4 drawn, and the filler of all
five metals (Metal1 14 shapes of xor, Metal2 785, Metal3 793, Metal4 1,284, Metal5
290), since the fill gives way to the new wires on every layer (design review row
F2). Metal2 keeps its 35% by 0.79 points.

Not run: the fill's estimate and the power with glitches on the trial, which a real
change would run through ``make signoff``.
