Run 045: sign-off of release 4.1 with the filled GDS
====================================================

This run signed off the layout with plan H's fill of run 044. The review that followed
(design review rows F1 to F9) found that fill guarding only 749 of the 1,244 clock
nets, and the release's fill is plan I2, which the release run 047 signed off. The
layout, its database and every figure that sign-off takes from it are the same in
both runs.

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

Current density
---------------

Sign-off's drop analysis at the workload at 150 MHz gives the current of every segment and
via of both nets at the typical corner. The check holds each to the technology LEF's DC
limits, used as given at that current (mA per um of width on wires, mA per cut on vias),
and each SRAM supply pin to the cuts of the vias that feed it. The ten worst of each net
(``build/demod/final/current_density.txt``)::

    VDD worst segments
      layer                   from (um)                to (um)       mA  width um  limit mA  share %  shape
      Metal1        (1037.470, 616.640)    (1037.515, 616.140)   0.0494     0.260     0.260    19.00  cell pin
      Metal1        (1037.255, 615.400)    (1037.470, 616.640)   0.0494     0.260     0.260    19.00  cell pin
      Metal1         (477.190, 639.560)     (477.310, 638.820)   0.0471     0.260     0.260    18.11  cell pin
      Metal1         (477.050, 638.485)     (477.190, 639.560)   0.0471     0.260     0.260    18.11  cell pin
      Metal1         (481.725, 721.980)     (481.770, 721.310)   0.0462     0.260     0.260    17.78  cell pin
      Metal1        (1313.550, 835.380)    (1313.690, 834.640)   0.0355     0.200     0.200    17.75  cell pin
      Metal1        (1230.260, 615.470)    (1230.370, 616.140)   0.0395     0.260     0.260    15.20  cell pin
      Metal1        (1230.110, 616.640)    (1230.260, 615.470)   0.0395     0.260     0.260    15.20  cell pin
      Metal1        (1022.110, 616.140)    (1022.415, 616.140)   0.0610     0.440     0.440    13.87  followpin
      Metal1        (1538.950, 305.680)    (1538.965, 306.180)   0.0359     0.260     0.260    13.79  cell pin
    VDD worst vias
      layer                     at (um)       mA  cuts  limit mA  share %  rows  via
      TopVia1        (708.900, 788.560)   0.1420     2     2.800     5.07     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (179.700, 788.560)   0.1412     2     2.800     5.04     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (708.900, 590.830)   0.1408     2     2.800     5.03     1  via5_6_2200_2000_1_2_840_840
      TopVia1       (1011.300, 590.830)   0.1401     2     2.800     5.00     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (482.100, 949.310)   0.1401     2     2.800     5.00     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (179.700, 590.830)   0.1399     2     2.800     5.00     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (1389.300, 32.560)   0.1394     2     2.800     4.98     1  via5_6_2200_2000_1_2_840_840
      TopVia1       (1540.500, 590.830)   0.1393     2     2.800     4.98     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (482.100, 969.310)   0.1392     2     2.800     4.97     1  via5_6_2200_2000_1_2_840_840
      TopVia1        (255.300, 788.560)   0.1387     2     2.800     4.95     1  via5_6_2200_2000_1_2_840_840
    VSS worst segments
      layer                   from (um)                to (um)       mA  width um  limit mA  share %  shape
      Metal1         (897.295, 937.000)     (897.295, 938.667)   0.0368     0.160     0.160    22.99  cell pin
      Metal1         (897.300, 960.615)     (897.360, 959.680)   0.0547     0.260     0.260    21.03  cell pin
      Metal1         (897.100, 960.120)     (897.300, 960.615)   0.0547     0.260     0.260    21.03  cell pin
      Metal1        (1045.085, 944.450)    (1045.155, 945.000)   0.0512     0.260     0.260    19.68  cell pin
      Metal1        (1044.895, 945.215)    (1045.085, 944.450)   0.0512     0.260     0.260    19.68  cell pin
      Metal1         (897.775, 922.815)     (897.840, 922.320)   0.0466     0.260     0.260    17.92  cell pin
      Metal1         (896.560, 922.320)     (896.655, 922.815)   0.0464     0.260     0.260    17.83  cell pin
      Metal1        (1557.205, 619.625)    (1557.310, 619.920)   0.0437     0.260     0.260    16.82  cell pin
      Metal1        (1557.050, 620.387)    (1557.205, 619.625)   0.0437     0.260     0.260    16.82  cell pin
      Metal1         (881.915, 922.630)     (882.060, 922.320)   0.0433     0.260     0.260    16.65  cell pin
    VSS worst vias
      layer                     at (um)       mA  cuts  limit mA  share %  rows  via
      Via4            (66.300, 839.160)   0.1045     5     2.000     5.23     1  via4_5_2200_440_1_5_410_410
      Via3            (66.300, 839.160)   0.1045     5     2.000     5.23     1  via3_4_2200_440_1_5_410_410
      Via2            (66.300, 839.160)   0.1045     5     2.000     5.23     1  via2_3_2200_440_1_5_410_410
      Via1            (66.300, 839.160)   0.1045     5     2.000     5.23     1  via1_2_2200_440_1_5_410_410
      Via4           (897.900, 423.360)   0.0994     5     2.000     4.97     1  via4_5_2200_440_1_5_410_410
      Via3           (897.900, 423.360)   0.0994     5     2.000     4.97     1  via3_4_2200_440_1_5_410_410
      Via2           (897.900, 423.360)   0.0994     5     2.000     4.97     1  via2_3_2200_440_1_5_410_410
      Via1           (897.900, 423.360)   0.0994     5     2.000     4.97     1  via1_2_2200_440_1_5_410_410
      Via4            (66.300, 945.000)   0.0982     5     2.000     4.91     1  via4_5_2200_440_1_5_410_410
      Via3            (66.300, 945.000)   0.0982     5     2.000     4.91     1  via3_4_2200_440_1_5_410_410

The worst SRAM pin is ``VDD!`` of ``u_mem_integ2`` with 3.35 mA on 120 vias of 3,648 cuts
(0.23%). A cell's own supply pin carries the largest share, 22.99% of its 0.16 um
width's limit, and the followpin rails at most 13.91%.
The LEF gives each cut layer one value, which the check reads as mA per cut. Read as
mA per um2 of cut area, a Via1 cut would carry 0.014 mA, a tenth of what the
narrowest Metal1 wire may, and 68 VSS vias would be over it. The integration notes
give the reason for the per-cut reading.
