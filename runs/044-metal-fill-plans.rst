Run 044: metal fill plans at the first filled GDS
=================================================

Release 4.0's final database (run 042's layout, rebuilt byte for byte on the working
build) with fill drawn into its merged GDS by ``scripts/metal_fill.py``. Each plan was
judged by the fill script's own density count and by the fill estimate
(``make fill-estimate`` against release 4.0's sign-off outputs of run 043), before any
other decision. The merged GDS without fill is release 4.0's, 6745d519..., and every
plan changes only the five filler layers (``make compare-layers``: 5 of 39 layers
differ, 0 base layers).

Plans
-----

The first plan (A) took the platform's fill rules as they stand: 2 by 5 um boxes,
1.2 um apart, 1 um from signal metal and 2 um from clock wires. It reached only
22.9% on Metal2 over the die. The budget showed why. The SRAMs close Metal1 to Metal4
over 37% of the die, the logic routes little on Metal2, and so Metal2 reaches 35% only
if fill takes over half of what can take it. Every later plan uses the kit's own
spacings (0.42 um to metal, 0.42 to 0.8 um between boxes) and boxes of several sizes,
largest first.

Plan B put the kit's spacings on every net. It met the densities but for Metal2 and
cost 0.350 ns on the tracker loop at 150 MHz. The worst path
(``u_norm0.trk_diff_4[2]`` to ``trk_product_low_5[24]``) gained 46 fF, 27 fF of it on
one long net, and the clock nets gained 3.5 pF, which alone is about 0.7 mW at the
workload. Plan C, with 0.6 um to signals and 1.5 um to clocks, still lost 0.270 ns and
fell to 31% on Metal2. A wider spacing for every net costs density everywhere to save
a few nets, so from plan D on the clock nets and the nets of paths under 0.6 ns of
setup slack (2,859 of 30,630, from the final stage's own timing) are guarded: fill
keeps further from them on their layer and stays off a margin beyond their edges on
the layers above and below. The other nets keep the kit's 0.42 um.

==== ============================= ======= ======= ======= ======= ======= ======== ======== =========
plan settings                      Metal1  Metal2  Metal3  Metal4  Metal5  Metal2   setup    power
                                   %       %       %       %       %       lowest   change   change
                                                                           window   ns       mW
==== ============================= ======= ======= ======= ======= ======= ======== ======== =========
A    platform's: 2x5, 1.2, 1 / 2   31.75   22.89   26.58   30.41   31.22   17.43    not run  not run
B    kit's: 0.42 all, 0.6 apart    40.66   34.17   36.06   42.95   47.10   27.13    -0.350   +1.20
C    0.6 signal, 1.5 clock, 0.8    39.24   30.96   32.74   39.52   42.10   24.37    -0.270   +0.90
D    B, guard 2.0 / cover 1.0      40.26   31.44   33.39   37.16   43.96   24.47    -0.066   +0.75
E    B, guard 1.2 / cover 0.5      40.63   32.99   34.73   39.63   45.55   25.88    -0.105   +0.88
F    E's sizes + 5x5, 0.5 apart,   40.74   33.98   35.30   39.36   46.38   26.95    -0.078   +0.85
     guard 1.5 / cover 0.75
G    F, guard 2.0 / cover 1.0      40.64   32.94   34.51   38.03   45.86   26.02    -0.067   +0.78
H    F, crosswise sizes on Metal2  40.94   35.05   35.94   40.16   48.10   27.84    -0.079   +0.87
     and Metal3, 0.42 apart
I1   H with every clock net        40.73   34.02   35.23   39.30   47.77   26.98    -0.082   +0.74
     guarded, 1.5 / 0.75
I2   I1, guard 1.2 / cover 0.5     40.98   35.14   36.12   40.75   48.64   28.12    -0.112   +0.81
I3   I1, guard 1.0 / cover 0.42    41.02   35.65   36.47   41.38   49.03   28.49    -0.133   +0.86
==== ============================= ======= ======= ======= ======= ======= ======== ======== =========

Densities are the fill script's count over the die; the estimate's changes are for
setup at 150 MHz at slow and for power at 150 MHz, each the worst path's or the
block's change with fill (from plan I on, the largest change of the ten worst paths
where it exceeds the worst path's). The guard's width moves the cost little between
1.5 and 2 um, while the kit's spacing on every net costs four times as much, so the
cost sits on a few long nets of the paths closest to the clock. Plans B and C fail
the estimate at 150 MHz (-0.118 and -0.038 ns); the 133 MHz grade passes every plan.

Plans D to H guarded only 749 of the 1,244 clock nets. The script took a clock net
from the DEF line that names it, and a net whose pins run over several lines carries
its ``USE CLOCK`` on a later one, so most leaf nets of the tree were missed (found
while reconciling the guarded nets' count, 3,514, with the lists that it came from).
The script now reads each net's whole statement. With every clock net guarded at plan
H's 1.5 and 0.75 um (I1) the clock nets gain 0.76 pF in place of 1.8 pF, but Metal2
falls to 34.0%. Plan I2 narrows the guard to 1.2 and 0.5 um, keeps Metal2 at 35.1%
and costs 0.112 ns; I3 gains half a point more on Metal2 for another 0.021 ns. Plan I2
is the release's (``flow/demod/metal_fill.tcl``).

First DRC
---------

Sign-off's DRC on plan B's GDS failed on the kit's fill spacing alone, with 218
markers (M2Fil.b 110, M3Fil.b 76, M4Fil.b 29, M5Fil.b 3), such as two 1 by 2 um
boxes on Metal2 at (1243.405, 836.785) and (1244.680, 834.800) um, 0.275 um apart.
The fill step gives each polygon of the fillable region its own origin, and two
polygons that nearly touch then get boxes closer than the spacing. The script now
drops the smaller or later box of every such pair (49 on Metal2, 36 on Metal3, 21 on
Metal4 in plan H), and DRC of plan H's GDS passed, main and extra rules.

Release 4.1's fill
------------------

Plan I2 draws 335,450 boxes: 35,501 on Metal1, 63,588 on Metal2, 51,141 on Metal3,
81,825 on Metal4 and 103,395 on Metal5. The kit's density deck (``make density``,
227 s) finds every Metal1 to Metal5 rule met::

    layer        global      min      max   lowest  highest  win min  win max  under   over
    Metal1      41.00 %  35.00 %  60.00 %  32.74 %  44.59 %  25.00 %  75.00 %      0      0
    Metal2      35.14 %  35.00 %  60.00 %  28.41 %  39.36 %  25.00 %  75.00 %      0      0
    Metal3      36.12 %  35.00 %  60.00 %  29.57 %  40.85 %  25.00 %  75.00 %      0      0
    Metal4      39.03 %  35.00 %  60.00 %  31.71 %  43.73 %  25.00 %  75.00 %      0      0
    Metal5      48.64 %  35.00 %  60.00 %  40.03 %  55.05 %  25.00 %  75.00 %      0      0
    density: 37 rules checked, 3 with violations, 3 violations

The three are the chip's: Activ 33.15%, TopMetal1 5.29% and TopMetal2 0%.

=========================== ====================== ======================
figure                      4.0 unfilled           4.1 filled
=========================== ====================== ======================
Metal1 global, lowest       28.54%, 21.56%         41.00%, 32.74%
Metal2 global, lowest       18.40%, 13.16%         35.14%, 28.41%
Metal3 global, lowest       22.27%, 14.80%         36.12%, 29.57%
Metal4 global, lowest       19.93%, 12.91%         39.03%, 31.71%
Metal5 global, lowest       13.16%, 8.40%          48.64%, 40.03%
density rules unmet         13 of 37               3 of 37 (the chip's)
DRC, main and extra rules   1,119 s (run 042)      1,101 s, clean
LVS                         470 s (run 042)        345 s, clean
setup 150 MHz, estimate     +0.232 ns              +0.121 ns
tracker loop 150 MHz        +0.269 ns              +0.157 ns
hold at fast, at slow       +0.072, +0.285 ns      +0.072, +0.285 ns
setup 133 MHz               +1.065 ns              +0.954 ns
tracker loop 133 MHz        +1.102 ns              +0.990 ns
power at 150 MHz            108.71 mW              109.52 mW
clock nets, added at slow   0                      0.97 pF, largest 27 fF
=========================== ====================== ======================

The filled column's timing and power are estimates: sign-off's figures of run 043 plus
the change that the grounded fill and a TopMetal1 fill at the chip's minimum of 25%
make in the flow's own extraction and timing. Without fill the flow's timing gives
+0.183 ns on the worst path against sign-off's +0.232 ns. The fill adds 39.4 pF at
slow (15%), and the registers' ``clk`` arrives 0.046 ns later at slow. DRC and LVS
ran through sign-off's own checks (``--only drc,lvs``) on the filled GDS. Plan H's
GDS took 1,152 s and 362 s for the same checks, clean, with less beside it, so the
fill adds little to either.

.. image:: 044-fill-metal2-metal3.png

Metal2 (white) and Metal3 (red) with their fill (hatched) in the north band's corner
from (120, 1080) to (180, 1120) um (``make fill-picture``).

Not checked here: the estimate's grounded fill gives the most that floating fill can
add and leaves out the coupling between signals through it. Plan A was not estimated,
since its densities ruled it out.
