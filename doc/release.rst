Release notes
=============

Each release is rebuilt from its own commit, since the mainline may move on. Release
2.0 is the 150 MHz speed grade, one layout signed off at 150 and at 133.33 MHz,
release 2.1 is that grade with its power recovered, release 2.2 adds spare cells
for metal-only changes and signs off the capture mode of full scan, and release 3.0
adds the memory built-in self-test of the eight SRAMs. Release 3.1 is release 3.0
with one change of function made in metal alone (ECO 2). Release 4.0 is release
3.1's function, with ECO 2 folded into the RTL, in an outline four fifths of the
size, and release 4.1 is release 4.0 with metal fill on Metal1 to Metal5. Release
5.0 is release 4.1's function with a netlist of lower power, laid out anew in the
same outline, pins and grid, release 5.1 is release 5.0 with two mends of its RTL,
laid out anew, and release 5.2 is release 5.1's function laid out anew at lower
power.

============ ========= ============ ==========================================================
release      commit    signed off   views that a rebuild repeats byte for byte
============ ========= ============ ==========================================================
5.2          b34b48f   run 066      all of build/demod/views but the two timing summaries
5.1          ba1c656   run 059      all of build/demod/views but the two timing summaries
5.0          fb2160a   run 055      all of build/demod/views but the two timing summaries
4.1          2fe305d   run 047      all of build/demod/views but the two timing summaries
4.0          01496a3   run 043      all of build/demod/views but the two timing summaries
3.1          51084d2   run 039      all of build/eco2/views but the two timing summaries
3.0          6139b3d   run 036      all of build/demod/views but the two timing summaries
2.2          daa87e0   run 032      all of build/demod/views but the two timing summaries
2.1          f956eeb   run 027      all of build/demod/views but the two timing summaries
2.0          029659f   run 021      all of build/demod/views but the two timing summaries
1.1          a2cebb2   run 013      all of build/eco1/views but ``demod.timing.txt``
1.0          9ec7d9e   run 010      all of build/demod/views but ``demod.timing.txt``
============ ========= ============ ==========================================================

The sign-off limits of the 150 MHz grade joined the locked limits after release 1.1.
A checkout of 9ec7d9e, a2cebb2 or 3b335df (the mainline signed off by runs 016 and
017) therefore fails sign-off's lock check wherever the locked limits are compared,
as in CI, since it lacks the new file. Those commits stay judged by their own runs
(010, 013, 016 and 017), and each still rebuilds its views byte for byte from its own
commit. After release 2.0 the locked limits of the 150 MHz grade gained a power goal
of at most 110 mW, which release 2.0 (120.4 mW) does not meet and which its copy of
the limits lacks. A checkout of 029659f therefore fails the lock check against the
grown lock, and release 2.0 stays judged by runs 020 and 021 and rebuilt byte for
byte from its own commit.

After release 2.1 both locked limits files gained the capture mode of full scan
(``clk`` and ``pclk`` at 40 ns, every port within 8 ns). A checkout of f956eeb lacks
those entries in its copies, so it fails the lock check against the grown lock.
Release 2.1 stays judged by runs 026 and 027 and is rebuilt byte for byte from its
own commit.

To rebuild one, clone the repository, check out the release commit in a clean
checkout, and run::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=NNN

with the tools of that commit's tools/README.rst and the ``signoff`` command.
At 029659f this builds the 150 MHz layout and signs it off in both grades. At 51084d2
it builds and signs off release 3.0 first, and then ECO 2 on its routed database,
so it repeats and signs off both releases. At
a2cebb2 it builds release 1.0 first and then the ECO on its routed database, so it
repeats both releases and signs off both. At 9ec7d9e it builds release 1.0 alone. The
timing summary names the run and the commit that wrote it, so it differs by that
line. Runs 011 to 013 rebuilt release 1.0 with the GDS checksum below, and run 013
rebuilt release 1.1 with the checksums of its table.

Release 5.2
-----------

Release 5.2 is commit b34b48f. It is release 5.1's function, ports, registers,
outline, keep-out, pins and pin order, supply grid, feed points and macro places,
laid out anew to take back the power that release 5.1's layout had added
(specification, Power of release 5.2; run 060):

- The normalizer control's 36 registers that carry the tracker shifts run on a
  clock gate of their own, open while any of them differs from its input, with a
  proof that the gate changes no value (``make norm-shift-gate``).
- The layout bounds the paths from ``test_mode`` and ``scan_en`` at the shift mode's
  32 ns, since sign-off never times them within the core period, and its repair
  after global route keeps 0.3 ns in hand where it kept 0.45 ns.
- Placement and repair price power by the router's play of the workload's ports,
  and an ECO round on the routed database pads the hold of six scan inputs and
  takes the clock tree's buffers off the spares' gated clocks, so that a metal-only
  change with its claims list passes the floorplan check.
- The measurement of the power with glitches fails on a figure above the one that
  signoff/pending lists, or 0.01 mW or more under it.

Software sees no change.

Release 5.2 is not signed off at its power budget with glitches counted, as
releases 5.0 and 5.1 were not. Sign-off's power check passes with 106.88 mW at
150 MHz, and the project's measurement with glitches and the fill's estimate gives
115.44 mW, 5.44 mW over the 110 mW limit, 0.86 mW under release 5.0's and 1.39 mW
under release 5.1's. The miss stays in signoff/pending as the row ``timed_power``,
now at 115.45 mW.

What changed, and what it cost:

- Timing at 150 MHz: setup +0.154 ns (5.1: +0.133 ns), hold +0.078 ns (+0.077 ns),
  the tracker loop +0.432 ns (+0.439 ns). With the fill, by our estimate, setup
  +0.137 ns and the tracker loop +0.372 ns. At 133 MHz setup +0.987 ns (+0.966 ns).
- Size: 29,607 placed cells against 30,425, 5,309 functional flops as before, 60
  clock gates against 59, 1,126 spare cells in 32 groups against 1,129 in 34.
- Power at 150 MHz: sign-off's 106.88 mW against 107.47 mW; with glitches and fill
  115.44 mW against 116.84 mW. At 133 MHz 95.29 mW against 95.81 mW by sign-off.
- Tests: the proof of the shift gate, the older normalizer proofs' guard on their
  open gate model, and the measurement's rule with cases for rows under and over the
  figure, without one and twice.

Views that change for a top that placed release 5.1: the pin order file and the feed
points equal release 5.1's byte for byte, and the LEF keeps its outline, pins, pin
shapes and obstructions, with only pin antenna figures changed. The Liberty views,
the netlist, the SPEF, the constraints, the GDS, the spares' list and the density
summary are new. The integration notes (Release 5.2) give what the top must redo.

The release run (run 066) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=066``, in 78 minutes, and signed off both grades with the release
bars::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal those that runs/signoff.csv holds (run 065), and every view but the
two timing summaries equals run 065's build byte for byte. The project's own checks
(the final floorplan check with the planted metal-only change among its 43 cases),
the fill's estimate, the current density, the top-level run (setup +0.398 ns at slow,
hold +0.130 ns at fast) and every planted fault passed in the same run, and the
measurement of the power with glitches reported 115.444 mW, OPEN as listed, with its
planted faults passing. DRC ran the main rules (608 s at 150 MHz), as a release of
over 10,000 cells does; the main and extra rules passed on the same GDS in a DRC run
of its own (1,461 s). The trial of a metal-only change was not run on release 5.2's
database.

The views, from the release run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            57,109,902 7f357cde44eb41cf521af4c2a7e44b0b098a3fd2bcdbb66d9c532de1e8da37ff
``demod.lef``               311,199 93ef31f606f8224475f2ca0a42d062fb3784611a54bc8b8480dd223740903808
``demod.pins``               13,230 a62998cd150059b127ca444874472fedc0984f16dcdea90eae646b682014f8ea
``demod.slow.lib``          661,440 dbc15f8d9ade7966a0a4035f6dac4d2145838f4f9dff7c6309e0885906d373f7
``demod.fast.lib``          661,403 64374aab20976b948a431b9e28d56f3fb8f7e7989dddc71cbf32304c62df1467
``demod.func.sdc``          219,659 b4ede2cf6153f85a5f26451dd4655c6d9a59399b06df6e569ea16750af19e009
``demod.func133.sdc``       219,659 fd0e2f2c2663ab95123e38f8e49cf8383cbcc4898c794b7de50cebd7b59dac5d
``demod.shift.sdc``         224,482 974bd757ba2849f393ddb6aed516bbc4ccc3ba00c95deccdfa9474ba93e438ab
``demod.capture.sdc``       224,873 4e7fd5427531f3240782003c5ae554ca24ecefd439f7d3a1930153207e1f2219
``demod.v``               4,448,229 0cf3aed649632a65a864ba122cea1a31f10d8803bf0cfcf613116fc0ca807ffb
``demod.slow.spef``      38,337,013 b11dcbf799ca369852433cfb61f2d1352cba7f1a7652a732d7a681bc69e74ae9
``demod.fast.spef``      38,337,013 865279ec748b9dde1e7755966e2ec00a32f484028a749849c49aed7b8aa37255
``demod.png``             2,485,006 8cbc44884b5d8f00eb60b1045846a5cf3e9190d4c2d2803b8ec9dd6b8735d5b0
``demod.timing.txt``          5,055 9c1a6d3011942b99f3d704d7947fa516b64001995e014217e481ea872920f3f6
``demod.timing133.txt``       5,052 d9b9796470c0506ba18dff780233d45ae677d557b65ee64d7317df206635c702
``demod.feeds.toml``         12,853 93bfef24e34a5ce23cdedc5b3841f2a11ed0a1217d3b3e07907dcf1fd1e03156
``demod.density.txt``         4,414 d509cfe3ed10c229e31d192a88ed26dae6c48c6cad8320cd31313b6c867bb516
======================= =========== ================================================================

Release 5.1
-----------

Release 5.1 is commit ba1c656. It is release 5.0's function, ports, registers,
outline, keep-out, pins and pin order, supply grid, feed points and macro places with
two mends of the RTL, laid out anew by the same flow:

- The normalizer carries each tracker shift with its sample from the cycle that masks
  its dither term, so a ``SHIFTS`` write while samples stream gives no sample in
  flight two values of one field (specification, The tracker loop).
- Every register that one reset alone clears takes the handshakes' state through one
  deciding gate or register, and each take and acknowledge that such an element
  samples is masked by the handshake reset, so a reset of the other side does not
  split a transfer (specification, Resets of one side). ``STATUS.CLEARING`` crosses
  from a register of the clearing view.

Software sees ``STATUS.CLEARING`` one ``clk`` cycle later, ``SNAP_BUSY`` falling one
``pclk`` cycle after the counters' copy, and a clear request during a sweep
restarting it one cycle after the take (interface description).

Release 5.1 is not signed off at its power budget with glitches counted, as release
5.0 was not. Sign-off's power check passes with 107.47 mW at 150 MHz, and the
project's measurement with glitches and the fill's estimate gives 116.84 mW, 6.84 mW
over the 110 mW limit, 0.54 mW over release 5.0's, about the spread between two
layouts. The miss stays in signoff/pending as the row ``timed_power``.

What changed, and what it cost:

- Timing at 150 MHz: setup +0.133 ns (5.0: +0.270 ns), now a memory's read data into
  its capture register, hold +0.077 ns (+0.064 ns), the tracker loop +0.439 ns
  (+0.444 ns), removal in capture +0.087 ns (+0.107 ns). With the fill, by our
  estimate, setup +0.108 ns and the tracker loop +0.398 ns.
- Size: 30,425 placed cells against 29,542, 5,309 functional flops against 5,285,
  1,129 spare cells in 34 groups against 1,028 in 32. The repair after global route
  keeps 0.45 ns in hand (record 057), and buffers, inverters and delay cells are 648
  of the 883 new cells.
- Power at 150 MHz: sign-off's 107.47 mW against 107.28 mW; with glitches and fill
  116.84 mW against 116.30 mW. At 133 MHz 95.81 mW against 95.64 mW by sign-off.
- Tests: the live configuration-change testbench (``SHIFTS``, the ``CTRL`` enables
  and a snapshot in traffic, each with a planted fault), the reset-domain check of
  the synthesized netlist, and the counter proofs adapted to the new sequencer.

Views that change for a top that placed release 5.0: the pin order file and the feed
points equal release 5.0's byte for byte, and the LEF keeps its outline, pins, pin
shapes and obstructions, with only pin antenna figures changed. The Liberty views,
the netlist, the SPEF, the constraints, the GDS, the spares' list and the density
summary are new. The integration notes (Release 5.1) give what the top must redo.

The release run (run 059) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=059``, in 115 minutes beside CI, and signed off both grades with
the release bars::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal those of run 058, which runs/signoff.csv holds, and every view but
the two timing summaries equals run 058's byte for byte. The project's own checks, the
fill's estimate, the current density, the top-level run (setup +0.576 ns at slow, hold
+0.135 ns at fast) and every planted fault passed in the same run, and the
measurement of the power with glitches reported 116.836 mW, OPEN as listed, with its
planted faults passing. DRC ran the main rules (1,048 s at 150 MHz), as a release of
over 10,000 cells does; the extra rules passed on the same GDS in run 058. The trial
of a metal-only change was not run on release 5.1's database.

The views, from the release run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            57,844,974 934918de6803a6993b1e8a29b5c44a20ffb9389d9d23da3855fdd86070bb5179
``demod.lef``               305,652 41d2c30dd608f9bb0891bc4ce9830c0df882e11f389415de7fa662476ae610b6
``demod.pins``               13,230 a62998cd150059b127ca444874472fedc0984f16dcdea90eae646b682014f8ea
``demod.slow.lib``          655,688 b8701b2644d56f6d536a9da29bdd460319250558fed75717f7125c3a4ac9504b
``demod.fast.lib``          654,295 1c156e093c509336f2f12795ce6a53e768f4372bffe0e5eca5462f4c5b3cfdec
``demod.func.sdc``          218,977 655d78539965dd9e6aca37897c600483fccb14d7bdaf5548e0bd5c6851079633
``demod.func133.sdc``       218,977 46b39d30f2e960a8a50827441a9e3be781701f7359c2fc929b0fdf625338ba58
``demod.shift.sdc``         223,752 ca9bcce01f8c94a85e55a68d1b7688ede33d62caf93bd2cbc15c7e5068e0687f
``demod.capture.sdc``       224,299 c7cfa785f09d0f3d98823020f36ac5b2cfef0d755bafb417d7b86ae1ff70d500
``demod.v``               4,531,238 16c7c3901d1da0f2e30b0e2d6c34d5400ad73e309608fa5658c23f1279aff3eb
``demod.slow.spef``      39,218,869 416fb542f2c17dfedabdea13b32f18b47f6e06458e69d6ded0c9f3792dc173e8
``demod.fast.spef``      39,218,869 240c00c8a39d19bc025d87b90423c549a63ead7423dff2c6f7eaa9116f1487cb
``demod.png``             2,481,086 acdcc1549e11136ccd43a934568a0eb728e99899ce5f7490d478ccb164b27845
``demod.timing.txt``          5,055 8b3ebb80bbfc1c223b0c3857e3c177a2df7765286f8f13807752511af025126b
``demod.timing133.txt``       5,052 718685dc47ce8def7ccdc60b9a5286b678bc2a8bf51e3f30fe6a3352eae1c70d
``demod.feeds.toml``         12,853 93bfef24e34a5ce23cdedc5b3841f2a11ed0a1217d3b3e07907dcf1fd1e03156
``demod.density.txt``         4,414 d571a0fa6dc3a86f48e6ce26a39bb73580c9dbb8109a3f46f5627b00a83c440c
======================= =========== ================================================================

Release 5.0
-----------

Release 5.0 is commit fb2160a. It is release 4.1's function, ports, registers,
outline, keep-out, pins and pin order, supply grid and macro places with a new
netlist of lower power, laid out anew by the same flow. Two units change, each proved
equal to release 4.1's unit (specification, RTL freeze): the CORDIC adds both angle
steps of a stage as one constant chosen by the two registered directions, and the
normalizer control takes its gain target from a trailing copy of the dither
generator. Software sees nothing new.

Release 5.0 is not signed off at its power budget with glitches counted. Sign-off's
power check, whose activity comes from a run without cell delays, passes with
107.28 mW at 150 MHz. The project's measurement of the routed block with glitches
and the fill's estimate gives 116.30 mW, 6.30 mW over the 110 mW limit. Three
recovery plans were laid out and measured (runs 050, 051 and 053); none reached the
limit, and release 5.0 is the best of them, 3.02 mW under release 4.1's 119.32 mW
(run 048), more than the 0.48 mW between two layouts of one netlist (run 049). The
miss stands in signoff/pending as the project's own row ``timed_power``, and the
measurement at the end of ``make signoff`` reports it as OPEN and exits 0.

What changed, and what it cost:

- Power at 150 MHz: sign-off's 107.28 mW against 108.71 mW; with glitches and fill,
  by our measurement, 116.30 mW against 119.32 mW. At 133 MHz 95.64 mW against
  96.91 mW by sign-off.
- Timing at 150 MHz: setup +0.270 ns (4.1: +0.232 ns), hold +0.064 ns (+0.072 ns),
  the tracker loop +0.444 ns (+0.269 ns), removal in capture +0.107 ns (+0.135 ns).
  With the fill, by our estimate, setup +0.210 ns and the tracker loop +0.392 ns.
- Size: 29,542 placed cells against 30,309, 5,285 functional flops against 5,317,
  1,028 spare cells in 32 groups against 1,256 in 37.
- Metal fill: boxes 3 and 4 um wide on Metal2 and Metal3 join the sizes, which this
  routing needed for Metal2's 35% (35.80% against 34.87% without them). Every Metal1
  to Metal5 density rule is met; Activ, TopMetal1 and TopMetal2 stay the chip's.
- ``make signoff`` ends with the measurement of the power with glitches and its ten
  planted faults (about 25 minutes), and runs the CORDIC's proof against release
  4.1's unit (about 10 minutes).

Views that change for a top that placed release 4.1: the pin order file and the feed
points equal release 4.1's byte for byte. The LEF keeps release 4.1's outline, pins,
pin shapes and obstructions line for line, and only the pins' antenna figures differ,
since the nets inside are routed anew, so the top's antenna check must run again.
The Liberty views (clock insertion up to 0.176 ns later), the netlist, the SPEF, the
constraints, the GDS, the spares' list and the density summary are new. The
integration notes (Release 5.0) give what the top must redo.

The release run (run 055) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=055``, in 73 minutes, and signed off both grades with the release
bars::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal those of run 054, which runs/signoff.csv holds, and every view but
the two timing summaries equals run 054's byte for byte. The project's own checks, the
fill's estimate, the current density, the top-level run (setup +0.521 ns at slow, hold
+0.148 ns at fast) and every planted fault passed in the same run, and the
measurement of the power with glitches reported 116.301 mW, OPEN as listed, with its
planted faults passing 10 of 10. DRC ran the main rules, as a release of over 10,000
cells does; the extra rules passed on the same GDS in run 054. The trial of a
metal-only change on release 5.0's database (run 056) fails sign-off on the spares'
list alone, as a real change would renew it, and passes DRC and LVS.

The views, from the release run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            57,833,634 11991da4bc22971d6fc126b74c3ac98110588bc70df3fb95413d1110d6434cdc
``demod.lef``               300,869 405e4fad6e19015b7fb219c2743bd4da2c833aa29b75d0e60b86a16d1914e4ee
``demod.pins``               13,230 a62998cd150059b127ca444874472fedc0984f16dcdea90eae646b682014f8ea
``demod.slow.lib``          654,014 483a229f1fc0d5c57819b7cdc3faa3db56c0e7183335a6ef2174bab86cff08ba
``demod.fast.lib``          658,767 b1d12fc75380a679acd6702129ad3f9e8699129642384e1ce7764609668d3b1a
``demod.func.sdc``          219,529 cc6f663bb415150bcf434835a59b6ccdede908e8d83c6def9ac3343892258d22
``demod.func133.sdc``       219,529 cece7fb472c65ed289cd4d96720b58892d7d7f95acd35fff1093ece9dc59ba8d
``demod.shift.sdc``         224,170 d88665d95ae29b21569392aea1b3d128b629fdd0bdf6b9925cb655c6f6d04d48
``demod.capture.sdc``       225,323 9e339f67e8382b1aaab89b4a3ba15902abf516ea9fc57623302972cceac1a03b
``demod.v``               4,442,231 a4691b14b580aa77740d7f5a42ff18f7157ef97c501bb42a6ef8e73994adab3d
``demod.slow.spef``      39,668,099 085a506dd8e7c051637fe23088009e35de9f92b9e2ffda3230105c62a8f0be4a
``demod.fast.spef``      39,668,099 f30cd803c5b66f1ec18be6d57e92703aa67bbbd2b27599d8d22bd44a6059b59c
``demod.png``             2,487,164 0ecddc497cf168adf39b3a32fbbe9832a6984799f68ed49905b9ed98d6e430a7
``demod.timing.txt``          5,055 b8677317ac9caeeffdd23cbbce20755babd749f5262593cf3d2ec7d36791bd9b
``demod.timing133.txt``       5,052 4806968b2cb199ae677ff75e638f2a1cc8c83073dc07325e79309862a423cf81
``demod.feeds.toml``         12,853 93bfef24e34a5ce23cdedc5b3841f2a11ed0a1217d3b3e07907dcf1fd1e03156
``demod.density.txt``         4,414 10094acaf5f505a7abad25c882e174a00e99c127baa32d9be964838f615f36cd
======================= =========== ================================================================


Release 4.1
-----------

Release 4.1 is commit 2fe305d. It is release 4.0 with metal fill on Metal1 to Metal5
in the block's own area, for a chip that takes the block for tape-out. The RTL,
testbench, netlist, cells and places, routing, grid, clock tree, pins and pin order,
outline, keep-out, spares and abstract are release 4.0's, and so is the database that
sign-off reads. The fill is drawn into the merged GDS's top cell after the last layout
stage (specification, Metal fill of release 4.1).

What changed, and what it cost:

- The GDS: release 4.0's merged layout byte for byte plus 335,450 fill boxes on the
  filler datatype of Metal1 to Metal5. The masks that change are the five metal
  masks. No base layer, via or TopMetal layer changes (``make compare-layers``: 5 of
  39 layers differ, all filler layers).
- The kit's density deck finds every Metal1 to Metal5 rule met (Metal2 35.14% over
  the die, every window at least 28.41%), where release 4.0 left 13 of 37 rules
  unmet. Activ, TopMetal1 and TopMetal2 stay below their global minima for the
  chip's fill. ``flow/demod/density.txt`` holds the summary, and sign-off holds it to
  the built view.
- Sign-off's timing, power and SPEF leave the fill out, as do the Liberty views. Our
  estimate with the fill taken as grounded and a TopMetal1 fill at the chip's minimum
  (run 044): setup +0.121 ns and the tracker loop +0.157 ns at 150 MHz, +0.954 ns and
  +0.990 ns at 133 MHz, hold +0.072 ns at fast and +0.285 ns at slow, power 109.52 mW
  at 150 MHz.
- New project checks in ``make signoff``: the supply grid's current density against
  the technology LEF (worst 22.99% of a limit), the fill's estimate against the
  margins, and the keep-out checks on the fill with their planted faults.
- Sign-off judges the die against this outline's goal of 2,075,575 um2 beside the
  locked bar.
- Found after the release: with glitches counted, release 4.1 draws 119.32 mW at
  150 MHz with the fill's estimate, 9.32 mW over the limit, where sign-off's figure
  without glitches is 108.71 mW (run 048, integration notes, Power). A top must budget
  about 120 mW for it.

The release run (run 047) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=047``, in 50 minutes, and signed off both grades with the release
bars, with nothing open::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal those of runs 042 and 045 that runs/signoff.csv holds, and the
fill's estimate, the current density, the keep-out checks with their planted faults
and the top-level run (setup +0.541 ns at slow, hold +0.129 ns at fast) passed in the
same run. DRC ran the main rules, as a release of over 10,000 cells does; the extra
rules, the fill's own among them, passed on the same GDS in run 044. Every view but
``demod.gds``, the two timing summaries and the new ``demod.density.txt`` equals
release 4.0's (run 043) byte for byte. Run 045 signed off the same layout with an
earlier fill, so its GDS and density summary differ. The layers that change against
release 4.0's GDS (``make compare-layers``, 0 of them base layers):

=================== ========== ========== ==========
layer                      old        new        xor
=================== ========== ========== ==========
Metal1.filler 8/22           0      35501      35501
Metal2.filler 10/22          0      63588      63588
Metal3.filler 30/22          0      51141      51141
Metal4.filler 50/22          0      81825      81825
Metal5.filler 67/22          0     103395     103395
=================== ========== ========== ==========

The views, from the release run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            58,485,828 ab0f54f5420eea9b80d23a1285b9e64c3612a734a241bc2508750816db4a8c13
``demod.lef``               306,068 8443c08fb6a46aeb5da031f6f48df3bcfdc9bd9d6440f2156611431eed27ccd5
``demod.pins``               13,230 a62998cd150059b127ca444874472fedc0984f16dcdea90eae646b682014f8ea
``demod.slow.lib``          654,273 1dfc0d21d5037bf27081987240ec65393df33b94a2785323457221757a4ecced
``demod.fast.lib``          664,436 d6a0d5d0837e3fd13a306d85b1dc832b2a070b5043e93f3c5404ced6be509735
``demod.func.sdc``          222,151 ecf17428983cc689677829ea047e9ef94e60852179a31ab5c360fa1bc5fd01b9
``demod.func133.sdc``       222,151 b3d2995475c25b46cac341a83ad51a2fc140f3df7181537ef91f0aff5d774a06
``demod.shift.sdc``         224,678 bf47e7448d3d950a67b157e41c255b81ff7f9f101b6ba63736815488d057749b
``demod.capture.sdc``       230,187 4a5df59b4a02d92d71f68c5ebd1b99fcfd9406dcbca6790ff6da8716ab1b1eb8
``demod.v``               4,528,351 785280c0bfe9a617623272252ddae1d92e1daab01de7dbe9d870a14a37950ebf
``demod.slow.spef``      39,444,120 a3e5e20d319dd48c81ed8e7eabc60b0e5adae175b87399554f427f8fdb125c22
``demod.fast.spef``      39,444,120 0f20b18c8249aaeec4e94e127cfb1ee5d73889d122aa95c316648388b41c19a8
``demod.png``             2,472,673 1c37d6289b66cd9adc337167b44a0f1293ee7d39011348f1fb03ca82a1223b8e
``demod.timing.txt``          5,055 ad092dcc40ed63f6dc832aca5cbc97a4e71783b2457272898af04fa67be2d6c9
``demod.timing133.txt``       5,052 34f930af9be41f53b22a8c8c84a42e3c86fe5cdf8a8e236a784bfd39fc771da2
``demod.feeds.toml``         12,853 93bfef24e34a5ce23cdedc5b3841f2a11ed0a1217d3b3e07907dcf1fd1e03156
``demod.density.txt``         4,414 2fd8b1c426fa97df0364f1b8adb19a21642fad816afc85448edeece660e54e54
======================= =========== ================================================================

Release 4.0
-----------

Release 4.0 is commit 01496a3. It is release 3.1's block for the next chip of the
family, in an outline of at most 2,075,575 um2 where release 3.1 had 2,594,469 um2.
The function is release 3.1's: ECO 2 is folded into the RTL (release 3.0's RTL with
release 3.1's change), the model is unchanged, and the testbench is release 3.1's
patched testbench, which the lock now holds.

What changed, and what it cost:

- The outline: die 1764.00 by 1175.58 um (2,073,723 um2), core 1744.80 by 1160.46
  um. The monitor's keep-out keeps release 3.1's size, 390.62 by 433.44 um at the
  core's north-east corner.
- The floorplan (specification, Floorplan of release 4.0): the eight macros in five
  rows, with row 1 on the south edge, a back-to-back pair of rows in both columns
  and a second pair in the west column, three bands of logic facing the pin edges
  and three passages, all derived from the outline and named margins. The grid keeps
  its layers and pitches, and the feed points are the chip's straps on the new
  outline.
- The pins keep release 3.1's edges and order along each edge at new places
  (``flow/demod/pin_order.txt``, held by sign-off), so a top must take the new
  coordinates from ``demod.pins``.
- The workload draws 108.71 mW at 150 MHz against 107.80 mW, and 96.91 mW at
  133 MHz against 96.10 mW, since wires are longer where units straddle a macro
  pair. The tracker loop keeps +0.269 ns at slow at 150 MHz, where release 3.1 had
  +0.572 ns.
- The spares' list is renewed for the new layout (37 groups, 1,256 cells, 43 of them registers).

The release run (run 043) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=043``, in 19 minutes, and signed off both grades with the release bars,
with nothing open::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal those of run 042 that runs/signoff.csv holds: at 150 MHz
108.71 mW, setup +0.232 ns at slow, ``tracker_loop`` +0.269 ns, hold +0.072 ns at
fast, capture removal +0.135 ns, drop 0.11% and 0.18%; at 133 MHz 96.91 mW and setup
+1.065 ns. The project's own checks and the top-level run on its views (setup
+0.541 ns at slow, hold +0.129 ns at fast) passed in the same run. Every view equals
run 042's byte for byte but the two timing summaries. The views, from the release
run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            37,017,028 6745d5192df6b69a32485ade1699042036975ad9798949c77847dc77dc8cd6bf
``demod.lef``               306,068 8443c08fb6a46aeb5da031f6f48df3bcfdc9bd9d6440f2156611431eed27ccd5
``demod.pins``               13,230 a62998cd150059b127ca444874472fedc0984f16dcdea90eae646b682014f8ea
``demod.slow.lib``          654,273 1dfc0d21d5037bf27081987240ec65393df33b94a2785323457221757a4ecced
``demod.fast.lib``          664,436 d6a0d5d0837e3fd13a306d85b1dc832b2a070b5043e93f3c5404ced6be509735
``demod.func.sdc``          222,151 ecf17428983cc689677829ea047e9ef94e60852179a31ab5c360fa1bc5fd01b9
``demod.func133.sdc``       222,151 b3d2995475c25b46cac341a83ad51a2fc140f3df7181537ef91f0aff5d774a06
``demod.shift.sdc``         224,678 bf47e7448d3d950a67b157e41c255b81ff7f9f101b6ba63736815488d057749b
``demod.capture.sdc``       230,187 4a5df59b4a02d92d71f68c5ebd1b99fcfd9406dcbca6790ff6da8716ab1b1eb8
``demod.v``               4,528,351 785280c0bfe9a617623272252ddae1d92e1daab01de7dbe9d870a14a37950ebf
``demod.slow.spef``      39,444,120 a3e5e20d319dd48c81ed8e7eabc60b0e5adae175b87399554f427f8fdb125c22
``demod.fast.spef``      39,444,120 0f20b18c8249aaeec4e94e127cfb1ee5d73889d122aa95c316648388b41c19a8
``demod.png``             2,472,673 1c37d6289b66cd9adc337167b44a0f1293ee7d39011348f1fb03ca82a1223b8e
``demod.timing.txt``          5,055 03a8d4528e04ff331de3e4fb8398dbe663159ecf8c9113af8a1e898b8d125d3c
``demod.timing133.txt``       5,052 33363e1e5bbfbd7e41f937a53ce1e11f99b2cea0eb04be52c2ac6bf5ea6d35c8
``demod.feeds.toml``         12,853 93bfef24e34a5ce23cdedc5b3841f2a11ed0a1217d3b3e07907dcf1fd1e03156
======================= =========== ================================================================

Release 3.1
-----------

Release 3.1 is release 3.0 with one change of function, ECO 2, made on release 3.0's
routed database in the metal and via masks alone. It is commit 51084d2, whose
``make signoff`` rebuilds release 3.0 from its unchanged RTL and scripts, signs it
off, and then applies the change with ``eco/edits.tcl`` and the patches in eco/.

After release 3.1 the change was folded into the mainline, and the lock now holds
release 3.1's patched testbench as the mainline's testbench. A checkout of 51084d2
keeps release 3.0's testbench in tb/ and patches only a copy, so it fails the lock
check against the current lock. Release 3.1 stays judged by run 039, and it is rebuilt
from its own commit as this section describes, but with no locked limits beside it.

What changed, and what it cost:

- The memories are cleared after every self-test that has selected them, a test
  that ``presetn`` alone ends included: the first image after such a reset starts a
  clear with the reset ``INIT`` (specification, Clear after every test in release
  3.1; interface description, Clear after a test in release 3.1). Software no
  longer writes ``CMD.CLEAR`` before ``RUN`` there. Nothing else changes at the ports
  or in the registers.
- Nine spares, from group ``control_2`` (the flag's register, its clock gate and
  high tie, an ``a21oi``, a ``nand2``, an ``or2``, a ``mux2`` and an ``and2``) and
  group ``input_1`` (a ``nand2b``), every splice within 228 um. No cell was placed,
  moved, resized or removed, and 22 nets were rerouted. The flag's register joins
  chain 3, which grows to 614 flops.
- The masks that change, from ``make compare-layers`` on the two GDS files (also
  committed as ``eco/layers.txt`` and held by sign-off)::

     layer                      old        new        xor
     Metal2.drawing 10/0    1936562    1936604        466
     Via1.drawing 19/0      1357579    1357587         38
     Via2.drawing 29/0       750581     750596        192
     Metal3.drawing 30/0     751900     751966        270
     Via3.drawing 49/0       397833     397846         33
     Metal4.drawing 50/0      94255      94289         73
     Via4.drawing 66/0       184842     184850         14
     Metal5.drawing 67/0      41686      41702         24

  No layer below Metal1 and neither Metal1 nor the top metals differ.
- The workload draws 107.80 mW at 150 MHz against 107.79 mW, and 96.10 mW at
  133 MHz against 96.09 mW. Timing, drop and the abstract are release 3.0's. The
  Liberty views differ in the last digit of some delays.
- The testbench is release 3.0's with a patch (``eco/tb.patch``): eight tests in
  eleven runs and one changed check, the clear that now follows ``presetn`` in the
  middle of a test.

The release run (run 039) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=039``, in 44 minutes. It rebuilt release 3.0 with the GDS checksum of
its own section (7b257ad1...) and signed it off, then made the change and signed
off release 3.1 with the release bars, with nothing open::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS demod150-eco2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS demod-eco2: 32 passed; not applicable: levels, faults

The figures equal those of run 038 that runs/signoff.csv holds: at 150 MHz
107.80 mW, setup +0.196 ns at slow, ``tracker_loop`` +0.572 ns, hold +0.076 ns at
fast, capture removal +0.157 ns; at 133 MHz 96.10 mW and setup +1.029 ns. The
project's own checks of release 3.1 and the top-level run on its views (setup
+0.323 ns at slow, hold +0.154 ns at fast) passed in the same run.

The pin order and the abstract (``demod.lef``) are release 3.0's byte for byte. The
views, from the release run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            39,729,732 92472a4c7b86df0ca025ccc2b68d6c1c0e269f930fa266040ee40b968dbaf823
``demod.lef``               386,981 cefdaaa52117b8e5c8e940465b5e0b19ffec45e846388c1721323231692b9ca4
``demod.pins``               13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``          651,580 0cc5c8ace73df0aa1465fc1717cf7c9b7e254daa252604570b57ed6652e5a087
``demod.fast.lib``          658,021 93d63087bfb478b967d7966421be7b869b63df2235fc5cf507237923e7b7a4a9
``demod.func.sdc``          222,039 871b8627ba3ed7199d1ffb77319d18c6c53c7a695f813ec2eced397cf9bb1a36
``demod.func133.sdc``       222,039 e81a0030b0cb4b3df6a2b4e589046254498df2323980fb42a7ee2242ceed225d
``demod.shift.sdc``         229,414 195559024f939f0041b3c9fa7f964f3ede8dd9a9d9e2d7969538b62e5ee28cd5
``demod.capture.sdc``       229,841 69af481a19cac8d29a7aeb5ec4b497350cdba8749e1c959c1c6e5979bab3f353
``demod.v``               4,507,304 fa95fe7d60fd84097ede229b199225dd0dc6476c7fec77a4d9435f19d491eeb9
``demod.slow.spef``      37,986,938 150d87220ac4a05395ec17a39fb898a866067efbcb179ea5851e7a3cb64b7bbc
``demod.fast.spef``      37,986,938 9360c6eb015873608fac9ce66ef81ae6d089760f4eb759aeb33df969d16af8f4
``demod.png``             3,045,305 683f4da37e6284b8fd7573226863e4a23b6f70c942cd4177cb715b635ff7399a
``demod.timing.txt``          5,059 7de08bc95282ef4aa40b751ee9740accd3114d056b4e6ec9589fd9b37458fc00
``demod.timing133.txt``       5,056 bac6631c32d04e445e512f14cf95cd54de03e186cc3d7eac1f642fe64c0740f7
``demod.feeds.toml``         16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
``demod.spares.tsv``        113,545 125c9a0e6661a6a0ce20ef12d2d8fb7b37dc2bf7c3f95ae4bdbcdcaf08bef6f3
``demod.layers.txt``            793 5440f6ef706e13d89913c3fbfba1178eed02a5bd06e6abd7b0a748761f2a00ca
======================= =========== ================================================================

Every view but the timing summaries equals run 038's byte for byte.

Release 3.0
-----------

Release 3.0 is release 2.2 with a memory built-in self-test of the eight SRAMs, which
runs at the core clock through the macros' BIST inputs and is started and read over
APB, with no new pin. It keeps release 2.2's ports, pin order, outline, memories, the
spares plan and the three modes, both grades on one fresh layout, and every other
unit's logic (the core control included, so its proofs stand). It is commit 6139b3d.

Since the lock now holds release 3.1's patched testbench as the mainline's
testbench, a checkout of 6139b3d, whose testbench is release 3.0's, fails the lock
check against the current lock. Release 3.0 stays judged by run 036, and it is rebuilt
from its own commit as this section describes, but with no locked limits beside it.

What changed, and what it cost:

- The self-test unit ``u_mbist``, a BIST stage in each SRAM wrapper (command,
  select chain and compare registers beside the macro), and the registers
  ``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FIRST`` at 0x44 to 0x4C (specification,
  Memory built-in self-test; interface description, Memory self-test). March C- in a
  solid and a checkerboard background, all memories at once, 5,137 ``clk`` cycles,
  34.2 us at 150 MHz and 38.5 us at 133 MHz. A completed test is followed by a clear.
- 724 flops and about 2,600 placed cells: 30,064 placed cells against 27,509, 53.4%
  of the core against 51.0%. The workload draws 107.79 mW at 150 MHz against
  107.55 mW, and 96.09 mW at 133 MHz against 95.88 mW. While the test runs the block
  draws 62.55 mW at 150 MHz.
- The testbench gains nine tests in eleven of its twelve runs, and four planted
  memory faults (a stuck-at bit, a transition, an address decoder and a coupling
  fault) in its own SRAM models, each named by the result registers. No line of
  release 2.2's testbench was changed.
- Two flow constraints: the reset bypass bound reaches the clock gates, and the scan
  and test pins' delay on one clock is no crossing into the other (run 033).
- 35 spare groups of 1,106 cells, with the self-test's unit in the control region,
  and a new spares' list.

The release run (run 036) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=036``, in 18 minutes, and the release bars gave, with nothing open::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The figures equal those of run 035 that runs/signoff.csv holds: at 150 MHz
107.79 mW, setup +0.196 ns at slow, ``tracker_loop`` +0.572 ns, hold +0.076 ns at
fast, capture removal +0.157 ns, drop 0.145%; at 133 MHz 96.09 mW, setup +1.029 ns,
drop 0.129%. The project's own checks and the top-level run at 150 MHz (setup
+0.323 ns at slow, hold +0.154 ns at fast) passed in the same run. For a release of
this size the sign-off's DRC leaves out the kit's extra rules. Run 035 ran them on
the same GDS, byte for byte, and passed.

The pin order is release 2.2's byte for byte. The abstract differs from release
2.2's only in the antenna figures of its pins (1,586 lines). The views, from the
release run, each equal to run 035's but the timing summaries:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            39,721,792 7b257ad102b4ac9e2c3bf3ce9219271d0469de3e56bbf38804b27835be410ac7
``demod.lef``               386,981 cefdaaa52117b8e5c8e940465b5e0b19ffec45e846388c1721323231692b9ca4
``demod.pins``               13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``          651,523 22f1e0cd1075d53a4285a69844faf2e8909003b160d333c2de0520c80e612d56
``demod.fast.lib``          658,025 f83ee12d49ee4629d7fb06210e86f879560ebf6bc4bc09154a15b0cd67762da6
``demod.func.sdc``          222,039 871b8627ba3ed7199d1ffb77319d18c6c53c7a695f813ec2eced397cf9bb1a36
``demod.func133.sdc``       222,039 e81a0030b0cb4b3df6a2b4e589046254498df2323980fb42a7ee2242ceed225d
``demod.shift.sdc``         229,414 195559024f939f0041b3c9fa7f964f3ede8dd9a9d9e2d7969538b62e5ee28cd5
``demod.capture.sdc``       229,841 69af481a19cac8d29a7aeb5ec4b497350cdba8749e1c959c1c6e5979bab3f353
``demod.v``               4,506,976 472fd2447a51ca426e563f9b7ee1e69e782b9b336a3d586864fdb380448931f2
``demod.slow.spef``      37,973,348 de70f22313f1c48fdc2c15dbdf8aabc3150808dbf16fece701fcdd5bac477cbf
``demod.fast.spef``      37,973,348 37499a538f738d00ea942992a12772e82b9ca389f51c331d12ce8edf81bc3245
``demod.png``             3,045,491 aa21bd8d4f42dfee623dcdd6651edb116a1e26a1b644b3b9f1a1ff6f0927f0f6
``demod.timing.txt``          5,055 943fb7dfa021ec9b8c0f99360abdeaee92fef7eae32b783c434620054147a5f0
``demod.timing133.txt``       5,052 60b3c5c43f991bc83fcc85a1dd346a434aa747e2182495d8688b661e44a20b34
``demod.feeds.toml``         16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
``demod.spares.tsv``        113,899 59aca7a217907bb0b803630d3a0957f19f7c0b88612ce6e00e179543e1590802
======================= =========== ================================================================

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells in its base layers, so that a later
change of function can be made in the metal and via masks alone, and with the
capture mode of full scan (``test_mode`` 1, ``scan_en`` 0) signed off beside ``func``
and shift. It keeps release 2.1's function, ports, pin order, outline and memories,
and its synthesized netlist byte for byte, in one fresh layout signed off at
6.667 ns (``demod150``) and 7.5 ns (``demod``). It is commit daa87e0.

What changed, and what it cost:

- 1,158 spare cells in 37 groups, each register of the block within 300 um of a
  group of its region, and two control groups each holding a change of ECO 1's size
  at the INIT registers (specification, Spare cells). They take 0.60% of the core
  and 0.29 mW at 150 MHz (0.09 mW in the spares, 0.20 mW in the clock tree for their
  41 gates): 107.55 mW against 107.24 mW, and 95.88 mW at 133 MHz against 95.60 mW.
  ``flow/demod/spares.tsv`` lists them for the next change.
- The capture mode in the constraints and both configurations, with the reset pins'
  recovery and removal timed through the bypasses on both clocks, and
  ``demod.capture.sdc`` among the views. No test control changed.
- The layout launches the static ``test_mode`` at the clock edge, and synthesis
  keeps its budget (specification, Timing).
- A metal-only ECO stage, and its trial of ECO 1's size on a copy of the routed
  database, which kept the base layers, pins, pin order and outline (run 030).

The release run (run 032) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=032``, in 14 minutes, and the release bars gave, with nothing open::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The lock check compared the project with the locked limits, capture entries
included, and passed in both configurations. The figures equal those of run 031 that
runs/signoff.csv holds: at 150 MHz 107.55 mW, setup +0.295 ns at slow,
``tracker_loop`` +0.404 ns, hold +0.085 ns at fast, capture removal +0.121 ns, drop
0.183%; at 133 MHz 95.88 mW, setup +1.128 ns, drop 0.163%; 27,509 placed cells, of
them 1,158 spares. The project's own checks and the top-level run at 150 MHz (setup
+0.651 ns at slow, hold +0.149 ns at fast) passed in the same run. For a release of
this size the sign-off's DRC leaves out the kit's extra rules. Run 031 ran them on
the same GDS, byte for byte, and passed.

The pin order is release 2.1's (and 1.1's) byte for byte. The abstract differs from
release 2.1's only in the antenna figures of its pins. The views, from the release
run, each equal to run 031's but the timing summaries:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            36,520,270 8346540a8aab447c5876fea5fa66b99e7c45f485766c4c4c97c323b9b3c764c5
``demod.lef``               386,169 e2c81c6d04987f66c6936fedb573030625da5099ef328af1e88ecfb3be531de2
``demod.pins``               13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``          652,800 14889259190348854d06f20279fd3f6dd1294867696d7614f1bea41cc0acc32f
``demod.fast.lib``          654,594 97c2a3fd2f097d855c9be58dfd8095806f5f06cf569cdd038964d0a716afcbff
``demod.func.sdc``          218,701 ed53838af13e0dba18b383cc8809dfcca0b070f2049aa84a195cc698173ad928
``demod.func133.sdc``       218,701 86255deb9e90cfd0017a5b79dd8829b7803bba9c89fec03e2deea71da59f8917
``demod.shift.sdc``         221,974 74fc22ff5316a19a33db93af0b174ba0ccb6151cdebfc5ecf818cbb79f7956d2
``demod.capture.sdc``       223,787 8205aaee58962f2bfa2b467c46c1bb073b114a7d1852ceffe2c2891a1509a257
``demod.v``               4,050,777 fa63e658a156a6bdf3850320bbffe7b4ad964684ffd78213db06f9db5f2adea7
``demod.slow.spef``      33,700,312 d5df8c11b553c72f3259de969e746133ea00e485f4ddd4156df5aa0d71bc7147
``demod.fast.spef``      33,700,312 baebd5d161d9cf83aa5f24233d56c2e25486372f9a923c997592f2362970e561
``demod.png``             3,030,644 c8d744a200e259e2135762e74e2cbfe087f76f19c477425df3e45b5334ddc925
``demod.timing.txt``          5,055 92fb65a0e71244dfb8170408a58f37ba2c67c1178dc8826a7f9e4399760be002
``demod.timing133.txt``       5,052 9bf359a827f337718a135dc2971f0a9286498ba9da0d2e1243069883fd3c781e
``demod.feeds.toml``         16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
``demod.spares.tsv``        118,819 b3e580fcd4fb48234a464d01f072abeb08cac8d8510f6daa60836ddc90d1af11
======================= =========== ================================================================

Release 2.1
-----------

Release 2.1 is release 2.0 with the workload power at 150 MHz brought under the
locked limit of 110 mW: release 2.0's function at the ports, its ports, pin order,
outline and memories, in one fresh layout signed off at 6.667 ns (configuration
``demod150``) and at 7.5 ns (configuration ``demod``). A top that placed release 2.0
places it in the same spot with the same pins, and rebalances its clock tree to the
new insertion delays (integration notes, Release 2.1). It is commit f956eeb.

What changed, and what each change saved at 150 MHz, by sign-off's power check of
the layouts of runs 022 and 023 against release 2.0's (run 020):

- The CORDIC holds two iterations in each register stage, so its latency falls from
  20 to 11 cycles and 584 of its 1,220 flops go: 5.46 mW of flops. Its logic adds
  about 1.0 to 1.8 mW of glitch power, which sign-off does not count (record 025).
- The three normalizer slices share one control for their sample pipeline, tags,
  bypass selects and dither terms, which were three equal copies: 488 flops and
  3.96 mW.
- The six event counters clock their low four bits on their event and the upper 28
  bits on a wrap: 1.18 mW.
- The tree shrank by 2.20 mW with those flops, and building it from its sinks (buf_4
  and buf_8, leaves sized to 90 ps at slow) took 1.17 mW more (run 023).
- The layout flow bounds the reset bypass at the shift period, buffers every input
  port, and repairs the test and APB inputs' hold against a launch 0.2 ns before the
  mean register clock, so that a top launching from the block's earliest register
  clock keeps a margin (runs 022 and 024).

The normalizer and the core control are proved equal to release 2.0's units (``make
norm-equivalence`` and ``make counter-equivalence``). The CORDIC's outputs are release
2.0's nine cycles earlier, which the testbench, the range check and sign-off's
netlist equivalence cover, and its proof against release 2.0's unit is open. The
layout draws 107.24 mW at 150 MHz and 95.60 mW at 133 MHz (run 026), against 120.39
and 107.30 mW.

The release run (run 027) built every result from a clean checkout of the commit,
with the locked limits beside it, with ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN=027``, and the release bars gave, with nothing open::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The lock check compared the project with the locked limits, power goal included, and
passed in both configurations. The figures equal those of run 026 that
runs/signoff.csv holds: at 150 MHz 107.24 mW, setup +0.273 ns at slow,
``tracker_loop`` +0.472 ns, hold +0.071 ns at fast, drop 0.148%; at 133 MHz 95.60
mW, setup +1.106 ns, drop 0.132%; 25,385 placed cells. The project's own checks and
the top-level run at 150 MHz (setup +0.491 ns at slow, hold +0.135 ns at fast) passed
in the same run. For a release of this size the sign-off's DRC leaves out the kit's
extra rules. Run 026 ran them on the same GDS, byte for byte, and passed.

The pin order is release 2.0's (and 1.1's) byte for byte. The abstract differs from
release 2.0's only in the antenna figures of its pins. The views, from the release
run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            35,119,662 7b1f765d83be4d8dbe7bc8c43942e8de1c083c2e789aa243778320d1d663c4db
``demod.lef``               387,698 a73ed89b954ccc57ae628be47d80383e2f0b87d0ce0873010d2f0219ccb471fc
``demod.pins``               13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``          651,339 f77fe55bc1892833d42cbf32001d3219ed823b636b7e636f1966751fb425ee7c
``demod.fast.lib``          661,385 d0047cd48505c35b3af1ce70a03a3ce9ac50c4c03f710e8ae40799a7e90ba09a
``demod.func.sdc``          219,521 4f6a8b026049435636f9d64a564a10b11757e59932cecf3e2f4b11073160f175
``demod.func133.sdc``       219,521 9c5f00dadfb46000941020a395ca1060d9873fcd0ca0457acb0d9852ea28f8d4
``demod.shift.sdc``         224,228 3a1d90c695648ec6715a0f162e9d867904675452405da105e2f17dfe06022ca7
``demod.v``               3,851,701 c9cf2a4e48a6658f30aa402edc33ec0356c071e80b6b8ba4546969a5e89e91d6
``demod.slow.spef``      32,198,927 c6c11645560560eb5f404857c877efb263d8166d69d2b7acf7aa74a3aed78b85
``demod.fast.spef``      32,198,927 9f26f7c0903bbc6b467589568095e2ca22739dc81158a1be99a39901bb3db842
``demod.png``             3,027,860 98d43f2af31edd1838e7f718fe5c09aced83597b3c0d0e62abf170591dc01b5b
``demod.timing.txt``          3,660 e76dad022789b4b2b3ecd99dc782654128ea7f01a064d0d177a9e48d38200979
``demod.timing133.txt``       3,657 b90ac47090e884b50f6ce384a797d99a357ba6cb83868a770ff68bafa7c9ab7e
``demod.feeds.toml``         16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
======================= =========== ================================================================

The release run took 19 minutes on 15 cores. Every view but the two timing summaries
is byte for byte that of run 026. ``make ci`` took 10 minutes on a clean clone of
the release commit with an empty HOME, beside the release run. Known limits are those
of release 2.0, and the README lists what is open. The CORDIC's proof against release
2.0's unit was open at the release. It was added after it (``make
cordic-equivalence``), on the same RTL, and passes.

Release 2.0
-----------

Release 2.0 is the speed grade at 150 MHz: release 1.1's function, ports, pin order
and outline, in one fresh layout that is signed off with the core clock at 6.667 ns
(configuration ``demod150``) and again at 7.5 ns (configuration ``demod``). A top that
placed release 1.1 takes it in place at either rate. It is commit 029659f.

What changed, and why:

- The comb memory of the CIC keeps the last two ``i2'`` values instead of the comb
  delays, so its write word comes from registers. The first layout at 6.667 ns (run
  018) failed only there, by 0.172 ns, on a subtract and the SRAM's hold delay cells in
  one cycle. The outputs are the same for every input sequence, and ``make
  cic-equivalence`` proves the unit equal to release 1.1's at every output.
- Synthesis and layout run at 6.667 ns. The constraints take the core period by grade
  (``CORE_PERIOD_NS``), with every port delay outside the block unchanged in absolute
  time, and the views hold a functional SDC and a timing summary for each grade.
- The interface description gives the wait after a core reset for clocks up to
  100 ppm apart, which at 150 MHz reaches 13 cycles (first acceptance at edge 271).
  The behaviour is release 1.1's.

The release run (run 021) built every result from a clean checkout of the commit
with ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=021``, and the release bars
gave, with nothing open::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod150: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: lock, frozen, levels

The figures equal those of run 020 that runs/signoff.csv holds: at 150 MHz setup
+0.226 ns at slow, ``tracker_loop`` +0.226 ns, hold +0.066 ns at fast, drop 0.126%,
120.4 mW; at 133 MHz setup +1.059 ns, drop 0.112%, 107.3 mW; 27,078 placed cells.
The project's own checks and the top-level run at 150 MHz (setup +0.610 ns at slow,
hold +0.083 ns at fast) passed in the same run. For a release of this size the
sign-off's DRC leaves out the kit's extra rules. Run 020 ran them on the same GDS, byte
for byte, and passed. The kit's density deck ran once on that GDS for the top's
information (integration notes, Metal fill).

The pin order is release 1.1's byte for byte. The abstract differs from release
1.1's only in the antenna figures of its pins, which follow the new routing inside.
The views, from the release run:

======================= =========== ================================================================
view                    bytes       SHA-256
======================= =========== ================================================================
``demod.gds``            37,406,302 6b65a23f9781a327608993f14f67cac295789f6f8b344e39835fed93cd6442ab
``demod.lef``               382,151 df65a50dcbd0a91ca6985e8137a2afe2f13d2a80eab45240edca97e8c7d35066
``demod.pins``               13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``          645,502 8df2553f847c1f57a0efc4f6db131db42a08b3ef7f67a12f30bba4b54cc60995
``demod.fast.lib``          649,769 88374d437c2823f5ed1106c15c4d7c256d9ae5afc0e7320b24f3b452b7451f78
``demod.func.sdc``          219,115 f7e1ce43236da794d0d3fe1dd4c0f3b3949520d70fba8ea2d812794044eed2d7
``demod.func133.sdc``       219,115 22d2f377f912897091870683c6c7919ed591523bb9033e428699018fb4cb4919
``demod.shift.sdc``         224,170 8fcf291d85c73f17907a652514aceff3f0a1fd0150f887daf85375e5dcb50042
``demod.v``               4,204,539 01161ab6329b42d026546443de9a58e301310cc7530cf6e4aab9d465eb5a15ba
``demod.slow.spef``      35,321,648 5a0a834fb019941e3e137160881661efa57f42a93abd2514a5b884819d20debe
``demod.fast.spef``      35,321,648 65c9ecc1c93eeb10b71c5a509eac1899ed6bd452b30113f06d5250e74d0c1b1c
``demod.png``             3,058,505 e13d44ada490bf62e3c599d6ee9192c13bf6732609f09b69d8207a86549e17fa
``demod.timing.txt``          3,660 06c22a3993e5b459fb44eee6f728ad438b43831827867166f27296bde1f77395
``demod.timing133.txt``       3,657 061fea5d59db2a5d17969215f2114596ced4e2fd1159dbadae54916770bb53e0
``demod.feeds.toml``         16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
======================= =========== ================================================================

The release run took 18 minutes on 15 cores. Every view but the two timing summaries
is byte for byte that of run 020. The lock check is not applicable in a clone that has
no locked limits beside it, and CI compares them on every landing. ``make ci`` took
7.5 minutes on a clean clone of the release commit with an empty HOME, beside the
release run.
Known limits are those of release 1.1, and the README lists what is open.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, and it is commit a2cebb2. After
``rst_n`` the memory clear now waits for the first register image and writes the
``OFFSET_INIT`` and ``GAIN_INIT`` that APB held when it sent that image, and the core
takes ``INIT`` only from an image that starts a clear. In release 1.0 the clear ran
before the image arrived, so the first seven to ten sensors restarted from the reset
values 0x8000 and 0x1000 until software wrote ``CMD.CLEAR`` again. The interface
description (Memory clear after a core reset) gives every outcome of the change,
with release 1.0's beside it, and the design review gives the review of the
change (rows E1 to E6).

The change was made as an ECO on release 1.0's routed database: the patch
eco/eco1.patch to a copy of the RTL, model and testbench, and the stage
flow/demod/eco1.tcl, which added 41 cells and moved, removed or resized none. The
release run (run 013) built both releases from a clean checkout of the commit with
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=013``, and the release bars gave,
with nothing open::

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod-eco1: 32 passed; not applicable: levels, faults

Release 1.0 passed in the same run (31 checks, its views byte for byte those of run
010 but the timing summary). A first release run (run 012) on commit e1a0c63 gave the
same verdicts and views. The commit after it took two options of timing repair that
OpenROAD does not have out of the ECO stage, which left the ECO's database byte for
byte as it was. The figures of release 1.1 equal those that run 011
recorded: setup +0.296 ns at slow, hold +0.051 ns at fast, drop 0.137%, 27,502
placed cells, 107.9 mW. The project's checks passed on the ECO layout in the same run,
and the top-level run on release 1.1's views gave the port timing of release 1.0
(setup +0.947 ns at slow, hold +0.038 ns at fast). As for release 1.0, the release
run's DRC left out the kit's extra rules, which run 011 ran on the same GDS and
passed, and neither checked metal density.

At its commit, ``make eco1-views`` writes the views into build/eco1/views, and ``make signoff`` lists
them in ``demod.manifest.txt`` there. The abstract, the pin order, both SDC files and
the feed points are byte for byte release 1.0's, so a top that placed release 1.0
takes release 1.1 without a change. The Liberty views have the same pins and arcs.
From the release run:

====================== =========== ==================================================================
view                   bytes       SHA-256
====================== =========== ==================================================================
``demod.gds``           37,524,006 64d48fd7bbbe198bfdb4499836c6ec95a944dfe3fb3eb48b732cba2e32306c1b
``demod.lef``              382,766 d4d66221c3ae8e91db67749372a177b13265f1d6e8174e5511afa49823075bb6
``demod.pins``              13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``         646,120 d42eaad4ce62d0f686645e08f6947539ea9543d1dec44b7c1c93d5f705b15b6d
``demod.fast.lib``         648,824 da6cd57156597b4ed0b80f95b764e581818bfdfb8d00b9d88ed2ce3c5035e983
``demod.func.sdc``         219,935 b343817b60bfea13a6014ec783ba0482897ad6eb15d454d32334ea7ae71a4049
``demod.shift.sdc``        224,990 f20a9bc1c559d4ab6979c4be690846b5d16771504a0da6d0207a2c0c6f6e1dc4
``demod.v``              4,268,021 33c16c790845a24db33052aec4c1105226d61bfea40f6808232aa0ec68add41a
``demod.slow.spef``     35,417,960 da2761908c41e457d3f9b283080e24fe20b786aa4f829c649b6e54bca4e9585b
``demod.fast.spef``     35,417,960 d60b039f340ff482ef9807804e434505df9634da81dcae0169af2f4668dfeb09
``demod.png``            3,072,875 6933854f583290380cbd2593bd10b5c74eedc836cd62963f24ce6194815702d5
``demod.timing.txt``         3,661 2816e1c2deb15eb16dca8c4ba5f56c7cfe17aeb5c3c1dfc8d2108fa8ec81e589
``demod.feeds.toml``        16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
====================== =========== ==================================================================

From a clean checkout of the release commit, ``make signoff SIGNOFF_RUN=NNN`` rebuilds
release 1.0 and then the ECO, with the project's checks, the top-level run on each
release's views and the sign-off of each. Run 013 took 15 minutes on 15 cores with
the release bars, and run 011 43 minutes without them, since the DRC then runs the
kit's extra rules on both GDS files. ``make ci`` takes about 6 minutes.

Known limits are those of release 1.0, and the README lists what is open. The ECO's
new testbench runs read one clear or two from polled ``STATUS.CLEARING``, and the
case of both resets with ``INIT`` written between their ends is stated but not run.

Release 1.0
-----------

Release 1.0 of ``demod`` is the hard macro of the 3x3-coupler phase demodulator in
IHP SG13G2 at 7.5 ns, signed off within the outline fixed at RTL freeze, with the
views that the chip's top level takes. It is commit 9ec7d9e. The release run
(run 010) built every result from a clean checkout of that commit with ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN=010``, and the sign-off's release bars
gave, with nothing open in tb/pending or signoff/pending::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, faults

The run's figures equal those recorded in runs/signoff.csv from run 008, and the
record check passed on them: setup +0.295 ns at slow, hold +0.050 ns at fast, static
drop 0.137%, 27,461 placed cells, 107.9 mW at the workload. The project's own checks
passed in the same run (scan shift through all nine chains, unknowns after reset,
CORDIC range, tracker loop +0.469 ns on sign-off's parasitics, floorplan, GDS, pin
order, top-level run).

For a release of this size the sign-off's DRC leaves out the kit's extra rules. Run
008 ran them on the same GDS, byte for byte, and passed. Neither run checked metal
density, which the sign-off's DRC notes as not checked.

Contents
~~~~~~~~

- The RTL (15 modules, ``CORDIC_ITERATIONS`` at 18), the testbench with its nine
  runs, the CORDIC range wrapper, the reference model and its test cases.
- The constraints by mode (``func``, ``shift``) and the top-level constraints of the
  integration run.
- The flow: synthesis, scan swap and stitching, floorplan, power grid, placement,
  clock tree, global and detailed routing, the scripted ECO stage, the final stage
  and the view writers, with the project's own checks.
- The sign-off configuration with the locked limits, the outline goal among them.
- The specification, the interface description, the design review, the integration
  notes and the run records.

Views
~~~~~

``make views`` writes the views into build/demod/views, and ``make signoff`` renews
the timing summary from the sign-off's own reports and lists every view with its size
and checksum (``demod.manifest.txt``). From the release run:

====================== =========== ==================================================================
view                   bytes       SHA-256
====================== =========== ==================================================================
``demod.gds``           37,469,016 b303a393e88f6102f4793a3db0fd59559528f435154fd2b73caecf964dc34ee9
``demod.lef``              382,766 d4d66221c3ae8e91db67749372a177b13265f1d6e8174e5511afa49823075bb6
``demod.pins``              13,230 f7c5cd462711659372363d455a55ae2490aa85c8885db0ea0cbb156a74549bf3
``demod.slow.lib``         646,067 d15d294b181718b8d0ab46492c2259da7be70129cdbc73e02f346c6c7832cf75
``demod.fast.lib``         648,916 d3c138b3c57cc3df13d3034adcac51083f1c7bf67153e00c9df3432e7ebeae44
``demod.func.sdc``         219,935 b343817b60bfea13a6014ec783ba0482897ad6eb15d454d32334ea7ae71a4049
``demod.shift.sdc``        224,990 f20a9bc1c559d4ab6979c4be690846b5d16771504a0da6d0207a2c0c6f6e1dc4
``demod.v``              4,259,674 07b6c19ad88f33283abfa3ec397380a6b49d6c9775bbacefc9c3128e5faf50b9
``demod.slow.spef``     35,345,226 106c09e883e2a37ece7a5cdf3d5d0ff2738fb7e2511bcdb0c1cb526598637c35
``demod.fast.spef``     35,345,226 ca6cfb842a7cec0108c34b5f46f35a0ee9a065abcfb15fa75c8c154f05471c28
``demod.png``            3,072,611 ba01fbac2969340eef4499b48897c069e8bb3069b04818d5a340d3b70bfe878a
``demod.timing.txt``         3,657 f6dbdb10c180a95088ace64313d58d50595f58a6ccfc832a5ad64acee8bc0f99
``demod.feeds.toml``        16,519 7e31d39a957890dba08d81941f15139f93776c8da971989a1e77750523493013
====================== =========== ==================================================================

Every view but the timing summary is built before sign-off and repeats from the same
commit, byte for byte. The timing summary names the run that wrote it, so it differs
between runs by that line.

Rebuilding
~~~~~~~~~~

From a clean checkout of the release commit, with the tools of tools/README.rst and
the ``signoff`` command installed::

   make signoff SIGNOFF_RUN=NNN

rebuilds synthesis, the layout, the views, the project's own checks, the top-level
run and the whole sign-off. With ``SIGNOFF_FLAGS=--release`` it applies the release
bars, as run 010 did in 9 minutes on 15 cores. Without them the sign-off's DRC also
runs the kit's extra rules, and the run takes about 25 minutes (run 008). ``make ci`` is the landing check and takes about 3 minutes.

Known limits
~~~~~~~~~~~~

- The SRAMs cannot be tested from the chip: their BIST ports are tied off, and the
  logic in front of their 419 functional inputs is not observed by scan.
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a signed-off mode.
- The Liberty views stand for ``func``. Scan shift is timed at a top with the netlist,
  the SPEF and the ``shift`` constraints. The reset ports have no hold arcs.
- The top-level run checked placement, supply connection, strap spacing, routing and
  port timing, but merged no top GDS and ran no deck on the top.
- 27,461 placed cells against the planned 31,000, and four mutant survivors within
  the bars. The README lists every open item.
