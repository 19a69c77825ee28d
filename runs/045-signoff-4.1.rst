Run 045: sign-off of release 4.1 with the filled GDS
====================================================

``make signoff SIGNOFF_RUN=045 SIGNOFF_FLAGS=--record`` on a clean clone of a1e5113
with the locked limits beside it and an empty HOME, in 66 minutes beside the trial's
sign-off (run 046) and CI. It rebuilt every result from the committed files: the
layout to its final database, the merged GDS and its fill, the views with the density
summary, then the sign-off of both grades, the project's own checks, the top-level
run, the current density and the fill's estimate.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  lvs          11 of 11 items passed, 523 s
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS demod150: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, record

The goals now hold the die (2,073,723 um2) to this outline's 2,075,575 um2 beside the
locked 2,594,469 um2, and ``rebuilt`` holds the committed density summary to the one
built from the filled GDS. DRC (main and extra rules) and LVS ran on the filled GDS
with no waiver. Every figure equals run 042's, so the record left runs/signoff.csv as
it was.

=============================== ================== ==================
figure                          run 042 (4.0)      run 045 (4.1)
=============================== ================== ==================
setup at 150 MHz, slow          +0.232 ns          +0.232 ns
tracker loop at 150 MHz         +0.269 ns          +0.269 ns
hold at fast                    +0.072 ns          +0.072 ns
setup at 133 MHz, slow          +1.065 ns          +1.065 ns
power at 150 MHz, 133 MHz       108.71, 96.91 mW   108.71, 96.91 mW
drop VSS at 150 MHz             0.18%              0.18%
DRC, LVS on the GDS             clean, unfilled    clean, filled
DRC time, 150 MHz configuration 1,119 s            1,286 s
LVS time, 150 MHz configuration 470 s              523 s
current density, worst share    not checked        22.99%
fill estimate, setup 150 MHz    none               +0.153 ns
fill estimate, power 150 MHz    none               109.58 mW
=============================== ================== ==================

The DRC and LVS times of both runs depend on what else the machine ran, so the fill's
share of them is not separable here (run 044 took 1,152 s and 362 s for the same GDS
with less beside it).

Project checks after sign-off::

    tracker_loop slack at slow: 0.269 ns (build/signoff/demod150/parasitics/slow_1p08V_125C.spef)
    current_density: pass: 8 checks on VDD and VSS, worst 22.99 % of the limit (Metal1, VSS cell pin), 20 s
    fill_estimate: pass, every margin holds with fill (an estimate), report build/demod/final/fill_estimate.txt

The planted-fault tests passed in the same run: current density 10 of 10, fill
estimate 7 of 7, GDS check 12 of 12 and the final floorplan check 43 of 43.

The keep-out checks found no fill shape in the blocked keep-out with its band (GDS
check on 321,457 fill shapes, final floorplan check on the fill list), and each failed
on a box planted in the band. The top-level run placed the abstract at 150 MHz: setup
+0.541 ns at slow and hold +0.129 ns at fast, as in run 042. Every view equals release
4.0's (run 043) byte for byte but ``demod.gds``, the two timing summaries and the new
``demod.density.txt``.
