Run 047: release 4.1
====================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=047`` on a clean clone of 2fe305d
with the locked limits beside it and an empty HOME, in 50 minutes, beside the trial's
sign-off (run 046) and CI. It built every result from the committed files, the
release's fill (plan I2 of run 044) included, and signed off both grades with the
release bars::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        60 of 60 items passed, 180 s
    PASS  lvs          11 of 11 items passed, 856 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The project's checks after sign-off::

    tracker_loop slack at slow: 0.269 ns (build/signoff/demod150/parasitics/slow_1p08V_125C.spef)
    current_density: pass: 8 checks on VDD and VSS, worst 22.99 % of the limit (Metal1, VSS cell pin), 24 s
    fill_estimate: setup demod150: pass: estimate +0.121 ns at slow (sign-off +0.232, change with fill -0.112)
    fill_estimate: tracker_loop demod150: pass: estimate +0.157 ns at slow (sign-off +0.269, change with fill -0.112)
    fill_estimate: hold_slow demod150: pass: estimate +0.285 ns at slow (sign-off +0.285, change with fill +0.010, ...)
    fill_estimate: power demod150: pass: estimate 109.52 mW (sign-off 108.71, change with fill +0.81, limit 110)
    fill_estimate: pass, every margin holds with fill (an estimate), report build/demod/final/fill_estimate.txt

The planted-fault tests passed: current density 10 of 10, fill estimate 8 of 8, GDS
check 12 of 12, final floorplan check 43 of 43. The top-level run gave setup +0.541 ns
at slow and hold +0.129 ns at fast.

=============================== ================== ==================
figure                          run 043 (4.0)      run 047 (4.1)
=============================== ================== ==================
setup at 150 MHz, slow          +0.232 ns          +0.232 ns
hold at fast                    +0.072 ns          +0.072 ns
setup at 133 MHz, slow          +1.065 ns          +1.065 ns
power at 150 MHz, 133 MHz       108.71, 96.91 mW   108.71, 96.91 mW
drop, worst rail at 150 MHz     0.18%              0.18%
DRC (main rules), LVS           390 s, 364 s       949 s, 856 s
GDS                             6745d519...        ab0f54f5..., filled
density rules unmet             13 of 37           3 of 37 (the chip's)
=============================== ================== ==================

The DRC and LVS times of the two runs are not comparable, since run 047 shared the
machine with the trial's sign-off and CI; the GDS with fill took 1,101 s of DRC with
the extra rules and 345 s of LVS in run 044, and release 4.0's unfilled GDS 1,119 s
and 470 s in run 042. Every view but ``demod.gds``, the two timing summaries and the
new density summary equals run 043's byte for byte. The release notes give the
checksums.
