Run 046: trial of a metal-only change on release 4.1's database
================================================================

The trial change (``make trial``, ``flow/demod/trial_edits.tcl``) on a copy of
release 4.1's final database, on the working build of f1b8b07 with the release's fill
(plan I2 of run 044), then its sign-off
(``signoff/demod150-trial.toml`` with ``-D build=build/trial --record``). It is no
release. The change is the one of run 030: a spare register spliced between two core
control registers on its clock leaf and reset net, and 32 spare ``mux2`` of the
control groups spliced into 32 register nets of ``u_regs`` and ``u_ctrl``, 93 nets
touched. The ECO stage edits the database without fill, and ``make gds`` then merges
the GDS again and draws the fill again from the changed database, with the guarded
nets renewed from its timing (2,863 nets under 0.6 ns, against 2,859).

Result
------

::

    eco_metal: 93 nets touched
    eco_metal: through the touched nets, worst setup slack 1.670 ns (slow), worst hold slack 0.183 ns (fast)
    PASS  frozen       4 of 4 items passed
    FAIL  rebuilt      2 of 3 items passed
            fail flow/demod/spares.tsv: differs from build/trial/views/demod.spares.tsv
    PASS  drc          3 of 3 items passed, 1816 s
    PASS  lvs          11 of 11 items passed, 882 s
    SIGNOFF FAIL demod150-trial (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

DRC and LVS took 1,816 s and 882 s beside the release run and CI (1,332 s and 534 s
in the first run). Every check passed but the spares' list, which a real change renews since it uses
spares, as in run 030. The frozen base layers, pins, pin order and outline show no
change against release 4.1's DEF. DRC and LVS passed on the trial's filled GDS, main
and extra rules. The record check is not applicable under ``--record``, which renewed
the trial's rows of runs/signoff.csv (they held release 2.2's trial). A first run on a1e5113 with plan H's fill gave the same
verdict.

================================= ===================== =====================
figure                            release 4.1           trial
================================= ===================== =====================
worst setup, whole layout, slow   +0.232 ns (045)       +0.232 ns
worst hold, whole layout, fast    +0.072 ns (045)       +0.072 ns
power at 150 MHz                  108.71 mW (045)       108.73 mW
wire length                       1,638,900 um          1,643,449 um
fill boxes                        335,450               335,060
Metal1 to Metal5 over the die     41.00, 35.14, 36.12,  40.99, 35.12, 36.11,
                                  39.03, 48.64%         39.01, 48.63%
lowest windows                    32.74, 28.41, 29.57,  32.74, 28.41, 29.57,
                                  31.71, 40.03%         31.71, 40.03%
density rules unmet               3 (the chip's)        3 (the chip's)
================================= ===================== =====================

The fill redrawn after the change removed 2,547 boxes and added 2,157 (Metal1 39 and
41, Metal2 521 and 450, Metal3 586 and 496, Metal4 1,015 and 870, Metal5 386 and 300):
it gives way to the new wires and fills what the old ones left, on all five layers,
although the change's wires lie on Metal2 to Metal5 (design review row F2). Metal2
keeps its 35% by 0.12 points. A larger change could take it under, which the density
summary, held by sign-off, would show. The touched nets keep +1.670 ns of setup and +0.183 ns of
hold in the flow's own timing, and the whole layout's worst paths are untouched.

Not run: the fill's estimate on the trial, which a real change would run through
``make signoff``.
