run,date,commit or state,stage reached,setup WNS ns,TNS ns,hold WNS ns,overflow,DRC count,core area um2,placed cells,power mW at the run's period,note
001,2026-12-25,dcb9e69 with routing stages,global_route,0.335,0.000,0.033,178,,2464017,28385,,south pins under row 4 overflow the strip below the macros; flow figures at global route
002,2026-12-25,dcb9e69 with south pins in the corner,signoff,0.184,0.000,0.035,0,0,2464017,29920,,first sign-off; port buffers missing; SRAM rows 2 and 3 abut (deck markers inside black boxes)
003,2026-12-25,dcb9e69 with port buffers and row gap,global_route,0.122,0.000,0.070,3,,2464017,28511,,centre passage mouths overflow by one track; soft blockages added
004,2026-12-25,dcb9e69 with port buffers row gap and passage blockages,signoff,0.146,0.000,0.064,0,0,2464017,28395,,layout checks all pass; testbench structure and crossing entries not yet configured
005,2026-12-25,10bdcca,signoff,0.146,0.000,0.064,0,0,2464017,28395,108.2,SIGNOFF PASS; drop 0.142%; tracker loop +0.572 ns; recorded in signoff.csv
006,2026-12-25,4db31d4,signoff,0.414,0.000,0.050,0,0,2539681,28750,107.9,RTL freeze; outline at 53% of the frozen scan netlist; SIGNOFF PASS; drop 0.121%; tracker loop +0.460 ns; recorded in signoff.csv
007,2026-12-25,f8b709c,signoff,0.414,0.000,0.050,0,0,2539681,28750,,make signoff on a clean clone; same figures as 006; SIGNOFF PASS with the record check (31 passed)
008,2026-12-25,2d9393d,signoff,0.295,0.000,0.050,0,0,2539681,27461,107.9,outline goal in force; CORDIC x and y registers at their derived widths; SRAM pins share ties; SIGNOFF PASS recorded in signoff.csv; drop 0.137%; tracker loop +0.469 ns on sign-off's parasitics
009,2026-12-25,2d9393d views,top,0.947,0.000,0.038,0,0,,2,,abstract at a top level: OVERLAP outline honoured; TopMetal2 straps joined; 209 nets routed clean; port timing through the Liberty views at slow and fast
010,2026-12-25,9ec7d9e,signoff,0.295,0.000,0.050,0,0,2539681,27461,107.9,release 1.0: SIGNOFF PASS with the release bars and the record check (31 passed); views equal run 008's byte for byte
011,2026-12-25,d4d139f,signoff,0.296,0.000,0.051,0,0,2539681,27502,107.9,ECO 1 on release 1.0's routed database (the clear after a core reset waits for the first image): 41 cells added; none moved or removed; 119 nets rerouted; both configurations SIGNOFF PASS and recorded; release 1.0 rebuilt byte for byte
012,2026-12-25,e1a0c63,signoff,0.296,0.000,0.051,0,0,2539681,27502,,release 1.1: both configurations SIGNOFF PASS with the release bars and the record check (31 and 32 passed); views equal run 011's byte for byte
013,2026-12-25,a2cebb2,signoff,0.296,0.000,0.051,0,0,2539681,27502,,release 1.1 after the ECO stage dropped two repair options that OpenROAD lacks: both configurations SIGNOFF PASS with the release bars (31 and 32 passed); views equal run 011's byte for byte
014,2026-12-26,205d673,signoff without the testbench checks,0.252,0.000,0.060,0,0,2539681,26297,107.6,mainline: fresh layout of release 1.1's function; pins from release 1.1's pin order; global route overflow (3 edges) cleared by soft blockages at the keep-out and the passage mouths
015,2026-12-26,739d232,testbench,,,,,,,,,testbench at 7.5 and 6.667 and 7.1 ns: 12 of 12 runs pass at each; release 1.0's clear planted fails runs 10 to 12 at each
016,2026-12-26,6ad9157,signoff,0.252,0.000,0.060,0,0,2539681,26297,107.6,mainline: SIGNOFF PASS (30 passed) from a clean clone with the project's checks; runs/signoff.csv renewed; not a release
017,2026-12-26,304711c,signoff,0.252,0.000,0.060,0,0,2539681,26297,107.6,mainline repeated from a clean clone: SIGNOFF PASS (31 passed) with the record check; views equal run 016's byte for byte
018,2026-12-26,3b335df with clk at 6.667 ns,signoff timing only,-0.172,-0.295,0.065,0,0,2539681,27478,,first layout at 150 MHz of the mainline RTL: only the comb SRAM's write word fails (subtract and hold delay cells); tracker loop +0.252 ns
019,2026-12-26,bf07e7e,signoff timing only,0.226,0.000,0.066,0,0,2539681,27078,,comb memory keeps the last two i2' values so its write word comes from registers; slack clocks and electrical pass at 6.667 ns; tracker loop +0.226 ns
020,2026-12-26,85f70df,signoff,0.226,0.000,0.066,0,0,2539681,27078,120.4,150 MHz layout: demod150 SIGNOFF PASS (29 passed) at 6.667 ns and demod SIGNOFF PASS (30 passed) at 7.5 ns from a clean clone; tracker loop +0.226 ns; both recorded in signoff.csv; top-level run at 150 MHz
021,2026-12-26,029659f,signoff,0.226,0.000,0.066,0,0,2539681,27078,120.4,release 2.0: demod150 and demod SIGNOFF PASS with the release bars and the record check (30 and 31 passed); views equal run 020's byte for byte but the timing summaries
022,2026-12-26,6028b4e,signoff power and timing only,0.199,0.000,0.057,0,,2539681,26229,107.98,"first layout of the power plan (two CORDIC iterations per stage, shared normalizer control, gated event counters): 107.98 mW at 150 MHz against 120.39 for release 2.0, streaming window 117.98 against 130.93; flow bounds the reset bypass at the shift period and buffers rst_n and test_mode"
023,2026-12-26,9917431,signoff power and timing only,0.313,0.000,0.034,0,,2539681,26535,106.92,"clock tree built from its sinks: buf_4 and buf_8 with a buf_16 root, leaves from buf_2 stepped up to 90 ps at slow; clock power 9.97 to 8.80 mW; skew 0.148 to 0.283 ns"
024,2026-12-26,9917431,top,,,,0,,2539681,26535,,"make signoff on a clean clone stopped in the top-level run: scan_in hold -0.011 ns at fast, since the sized tree puts the earliest register clock 0.17 ns before the mean; the flow now repairs the test and APB inputs against a launch 0.2 ns early"
025,2026-12-26,278b751,glitch estimate,,,,,,,,,"CORDIC alone, release 2.0 and current, timed and zero-delay runs at the typical corner: two iterations a stage add 1.08 to 1.93 mW of glitch power at 150 MHz, about 1.0 to 1.8 mW over the workload"
026,2026-12-26,a123768,signoff,0.273,0.000,0.071,0,0,2539681,25385,107.24,"power layout: demod150 SIGNOFF PASS (30 passed, lock passed) at 6.667 ns and demod SIGNOFF PASS (31) at 7.5 ns; 95.60 mW at 133 MHz; setup +1.106 ns at 7.5 ns; tracker loop +0.472 ns; drop 0.145%/0.148%; top-level run setup +0.491 ns slow, hold +0.135 ns fast; recorded in signoff.csv"
027,2026-12-26,f956eeb,signoff,0.273,0.000,0.071,0,0,2539681,25385,107.24,"release 2.1: demod150 and demod SIGNOFF PASS with the release bars, the lock check and the record check (31 and 32 passed); views equal run 026's byte for byte but the timing summaries"
028,2026-12-26,79fbc62 with the capture mode (8263ded),signoff timing and logic only,0.273,0.000,0.061,0,,2539681,25385,,"release 2.1's layout rebuilt byte for byte and timed in capture: every slack check passed in the three modes; capture's worst is the removal of rst_n at u_rst_core.held, +0.061 ns at fast; setup over 25 ns; no test-control change"
029,2026-12-26,a2c5ee5,signoff timing logic power ir only,0.309,0.000,0.095,0,,2539681,27118,107.69,"first layout with 32 spare groups (864 cells): five tries (reset nets of the spare registers, test_mode launch in the flow, synthesis kept at release 2.1's netlist, spares out of the chains); tracker loop +0.307 ns on sign-off's parasitics; top-level run setup +0.514, hold +0.154"
030,2026-12-26,b9d8a61 (trial scripts) on 265ab67's layout,signoff of a metal-only trial,0.295,0.000,0.084,0,0,2539681,27509,107.57,"metal-only trial of ECO 1's size on a copy of the release database: 32 spare mux2 spliced into control nets, one spare register clocked through its gate and spliced into a chain; 87 nets rerouted in Metal2 to Metal5, 0 router and antenna violations, no cell moved; sign-off frozen base_layers, pins, pin_order and outline passed, equiv, timing, DRC, LVS passed; rebuilt fails on the spares' list, which the change renews"
031,2026-12-26,265ab67,signoff,0.295,0.000,0.085,0,0,2539681,27509,107.55,"layout with 1,158 spare cells in 37 groups: demod150 SIGNOFF PASS (30, lock passed) and demod SIGNOFF PASS (31) in func, shift and capture; 95.88 mW at 133 MHz; setup +1.128 ns at 7.5 ns; tracker loop +0.404 ns; capture removal +0.121 ns; drop 0.183%/0.110%; top-level run setup +0.651, hold +0.149; recorded in signoff.csv"
032,2026-12-26,daa87e0,signoff,0.295,0.000,0.085,0,0,2539681,27509,107.55,"release 2.2: demod150 and demod SIGNOFF PASS with the release bars, the lock check and the record check (31 and 32 passed); views equal run 031's byte for byte but the timing summaries"
033,2026-12-26,3fffa5b and e6bfc41,signoff timing and power only,0.369,0.000,0.071,0,,2539681,30293,108.72,"first layout with the memory self-test: three tries (the reset bypass bound missed the new clock gates' enables, -0.644 ns and 2 overflows; scan_en's clk delay into pclk registers taken as a crossing, -0.724 ns and 1 overflow; then passed); 108.72 mW, 1.17 mW over release 2.2, 0.66 mW of it in the compare registers' inputs"
034,2026-12-26,31d7458,signoff timing and power only,0.196,0.000,0.076,0,,2539681,30064,107.79,"compare registers' inputs behind an AND with the read flag: 107.79 mW, 0.24 mW over release 2.2; worst setup the AND from u_mem_run A_DOUT[28], +0.196 ns; 35 spare groups, 1,106 cells"
035,2026-12-26,75d8456,signoff,0.196,0.000,0.076,0,0,2539681,30064,107.79,"layout with the memory self-test: demod150 SIGNOFF PASS (30, lock passed) and demod SIGNOFF PASS (31) in func, shift and capture; 96.09 mW at 133 MHz, 62.55 mW while the self-test runs; setup +1.029 ns at 7.5 ns; tracker loop +0.572 ns; capture removal +0.157 ns; drop 0.145%/0.122%; four planted memory faults named by the self-test; top-level run setup +0.323, hold +0.154; recorded in signoff.csv"
036,2026-12-26,6139b3d,signoff,0.196,0.000,0.076,0,0,2539681,30064,107.79,"release 3.0: demod150 and demod SIGNOFF PASS with the release bars, the lock check and the record check (31 and 32 passed); views equal run 035's byte for byte but the timing summaries"
037,2026-12-26,6c5b179,eco_metal and signoff logic/timing/layout,0.196,0.000,0.076,0,0,2539681,30064,107.80,"ECO 2 on release 3.0: four tries (group control_0 reach 806 um; clearing_q complement refuted by the equivalence checker; review row E1 tail gate); 9 spares of groups control_2 and input_1, splices within 228 um, 21 nets rerouted, no cell moved; worst through touched nets +2.284 setup, +0.112 hold; frozen, equiv, slack, crossings passed"
038,2026-12-26,6c5b179 and fdf0fea,signoff,0.196,0.000,0.076,0,0,2539681,30064,107.80,"release 3.0 rebuilt: demod150 and demod SIGNOFF PASS (30, 31); release 3.1 (ECO 2): demod150-eco2 and demod-eco2 SIGNOFF PASS (31 each) in func, shift and capture; frozen 0 changes, 22 nets rerouted; 96.10 mW at 133 MHz; tracker loop +0.572; mutants 29/30, 19/20; spare claims, traced chains, scan shift, clear-hold wrapper, layer comparison (8 metal and via layers) passed; ECO part resumed after a misnamed target; recorded in signoff.csv"
039,2026-12-26,51084d2,signoff,0.196,0.000,0.076,0,0,2539681,30064,107.80,"release 3.1: release 3.0 rebuilt and signed off (31, 32), then ECO 2: demod150-eco2 and demod-eco2 SIGNOFF PASS with the release bars, frozen, lock and record (32 and 32); views equal run 038 but the timing summaries; CI on the same commit 1,182 s"
040,2026-12-26,65dceb6 with the floorplan of 0332364,global_route and signoff,0.316,0.000,0.088,0,0,2024771,30337,108.65,"release 4.0's outline (die 1764.00 by 1175.58 um, 2,073,723 um2): three floorplans at global route (west passage mouth under 4W overflows by one track; with the passage at 110 um the corner at 4W's east end; with mouths there no overflow, +0.268 ns, tracker loop +0.33 ns); the third routed clean and passed sign-off at both grades but record (+0.316 ns, 108.65 mW; 133 MHz +1.149 ns, 96.86 mW)"
041,2026-12-26,8b18605,signoff,0.269,0.000,0.096,0,,2024771,30309,108.71,"after the floorplan's review: pins packed into the bands (second layout: rst_n to the handshakes' reset synchronizer's bypass mux -0.700 ns in func, u_mem_comb A_DOUT[3] 66 fF against 64); rst_n alone in the south band and repair 10% below capacitance limits (third layout: every check but record passed at both grades, tracker loop +0.269 ns, hold +0.096 ns, drop 0.11%/0.18%, 96.91 mW at 133 MHz)"
042,2026-12-26,12289ac,signoff,0.232,0.000,0.072,0,0,2024771,30309,108.71,"release 4.0 signed off from a clean checkout with the lock beside it: demod150 SIGNOFF PASS (30) and demod SIGNOFF PASS (31) in func, shift and capture; die 2,073,723 um2; tracker loop +0.269 ns; 96.91 mW and +1.065 ns at 133 MHz; drop 0.11%/0.18%; project checks and top-level run (setup +0.541, hold +0.129) passed; runs/signoff.csv renewed"
043,2026-12-26,01496a3,signoff,0.232,0.000,0.072,0,0,2024771,30309,108.71,"release 4.0: demod150 and demod SIGNOFF PASS with the release bars, the lock check and the record check (31 and 32 passed), 19 minutes; views equal run 042's byte for byte but the timing summaries; CI on 29497a9 passed in 1,017 s"
044,2026-12-27,d09ae67 to b36691c on release 4.0's layout,fill and decks,0.121,0.000,0.072,0,0,2024771,30309,109.52,"metal fill plans at the first filled GDS: the platform's rules gave Metal2 22.9%; the kit's spacings on every net met all but Metal2 and cost 0.350 ns on the tracker loop (estimate -0.118 ns at 150 MHz); clock nets and nets of paths under 0.6 ns guarded: plan H met every Metal1 to Metal5 rule at -0.079 ns but guarded only 749 clock nets (DEF parse fault); with all 1,244 guarded, 1.2 um and 0.5 um (plan I2): Metal2 35.14%, estimate setup +0.121 ns, tracker loop +0.157 ns, hold +0.072 ns, 109.52 mW; first DRC 218 fill-spacing markers, fixed; WNS, hold and power are estimates"
045,2026-12-27,a1e5113,signoff,0.232,0.000,0.072,0,0,2024771,30309,108.71,"release 4.1 signed off from a clean checkout with the lock beside it: demod150 SIGNOFF PASS (30) and demod SIGNOFF PASS (31) in func, shift and capture with the filled GDS, DRC and LVS clean with fill, die against the 2,075,575 um2 goal; figures equal run 042 (record unchanged); current density worst 22.99%; fill estimate +0.153 ns, +0.190 ns tracker loop, 109.58 mW; project checks, planted faults and top-level run (setup +0.541, hold +0.129) passed; 66 minutes"
046,2026-12-27,f1b8b07 (working build),trial signoff,0.232,0.000,0.072,0,0,2024771,30309,108.73,"trial of a metal-only change on release 4.1's database (a spare register and 32 spare mux2, 93 nets) with the release's fill: fill drawn again (2,547 boxes removed, 2,157 added on all five layers, Metal2 35.12%), frozen base layers, pins, pin order and outline unchanged, DRC and LVS clean with the fill; SIGNOFF FAIL on the spares' list alone, as a real change renews it; a first run on a1e5113 with plan H's fill gave the same; runs/signoff.csv trial rows renewed"
047,2026-12-27,2fe305d,signoff,0.232,0.000,0.072,0,0,2024771,30309,108.71,"release 4.1: demod150 and demod SIGNOFF PASS with the release bars, lock, rebuilt (density summary) and record checks (31 and 32 passed) on the filled GDS, 50 minutes; fill estimate +0.121 ns, +0.157 ns tracker loop, 109.52 mW; current density 22.99%; views equal release 4.0's but the GDS, timing summaries and density summary; CI on f1b8b07 passed in 1,548 s beside it"
048,2026-12-27,2fe305d's layout and sign-off outputs with 6ae3817 to 5e88fae,power with glitches,0.232,0.000,0.072,0,0,2024771,30309,119.32,"release 4.1 measured with glitches counted (make timed-power): sign-off 108.71 mW + glitch 9.80 mW + fill 0.81 mW = 119.32 mW judged against 110, over by 9.32; glitch in the CORDIC 5.83, normalizer slices 2.85, combiner 0.53; SDF 100.00% applied, all pins given activity, probe within 1 ps, 43 violations all before the first reset's release; planted faults 10 of 10; power column is the judged figure"
049,2026-12-27,7793a25 with global placement at 0.60 (experiment),power with glitches,0.162,0.000,0.052,0,,2024771,31047,119.81,"second layout of release 4.1's netlist for the spread between layouts: sign-off (slack and power only) 109.01 mW, glitch 9.93 mW, fill 0.86 mW, judged 119.81 mW, 0.48 mW above run 048; tracker loop +0.295 ns on sign-off's parasitics; 179 more hold cells; not signed off, not kept; power column is the judged figure"
050,2026-12-27,c9c21b1 with Metal4 adjustment 0.10 (fe51cec),power with glitches,0.211,0.000,0.068,0,,2024771,31262,118.42,"plan 1 of release 5.0 (CORDIC angle steered by registered directions, gain target from a trailing dither generator): sign-off (slack and power only) 108.06 mW, glitch 9.54 mW, fill 0.82 mW, judged 118.42 mW, 0.90 mW under release 4.1 and 8.42 over the limit; first global route overflowed one gcell by one track at Metal4 0.15; tracker loop +0.242 ns; Metal2 34.34% with fill fails the density rule; not signed off; power column is the judged figure"
051,2026-12-27,0fad17e with runs/051-plan-2.patch (experiment),power with glitches,0.246,0.000,0.067,0,,2024771,30813,118.34,"plan 2 of release 5.0 (plan 1 and the normalizer control's sample pipeline in six gated rows): sign-off (slack and power only) 107.81 mW, glitch 9.68 mW, fill 0.85 mW, judged 118.34 mW, 0.08 mW under plan 1, inside the 0.48 mW spread; tracker loop +0.311 ns; the older normalizer proof gave no answer in 30 minutes on it, so it is not on main; not signed off; power column is the judged figure"
052,2026-12-27,2957227 (CORDIC alone),unit power with glitches,0.521,0.000,,,,,4732,12.16,"the CORDIC's angle as one constant add a stage, unit alone at 6.667 ns with a pair every cycle (make glitch-power against plan 1's unit): timed 12.16 mW against 13.86 (uniform stream) and 9.21 against 10.19 (rotating), 684 fewer cells, setup at slow +0.521 ns; proved against release 4.1's unit; not laid out in the block; slack and cells are the unit's, power column is the unit's timed power, uniform stream"
053,2026-12-27,e6bb39a,power with glitches,0.270,0.000,0.064,0,,2024771,29542,116.30,"plan 3 of release 5.0 (CORDIC angle steps of a stage as one constant add chosen by the registered directions, gain target from a trailing dither generator): sign-off (slack and power only) 107.28 mW, glitch 8.18 mW (CORDIC 4.12), fill 0.83 mW, judged 116.30 mW, 3.02 mW under release 4.1 and 2.12 under plan 1, 6.30 over the limit; tracker loop +0.444 ns; Metal2 34.87% with the old fill boxes, 35.80% with boxes 3 and 4 um wide (3a34dfb); power column is the judged figure"
054,2026-12-27,86b624e (run 053's clone),signoff,0.270,0.000,0.064,0,0,2024771,29542,107.28,"make signoff SIGNOFF_FLAGS=--record on plan 3's layout with the fill's 3 and 4 um boxes: both grades SIGNOFF PASS with the DRC's extra rules (lock not compared, none beside); runs/signoff.csv renewed; every project check and planted fault passed; power with glitches 116.301 mW reported OPEN against the listed row; 81 minutes"
055,2026-12-27,fb2160a,release,0.270,0.000,0.064,0,0,2024771,29542,107.28,"release 5.0: make signoff SIGNOFF_FLAGS=--release on a clean clone with the lock beside it, 73 minutes: demod150 and demod SIGNOFF PASS, record 17 of 17, every project check passed; power with glitches 116.301 mW, 6.30 over the limit, OPEN as listed in signoff/pending; views equal run 054's but the timing summaries"
056,2026-12-27,run 054's build,trial,0.270,0.000,0.064,0,0,2024771,29542,107.29,"trial of a metal-only change on release 5.0's database (87 nets, 32 spare mux2 and a spare register): SIGNOFF FAIL on the spares' list alone, as a real change renews it; frozen, DRC (main and extra) and LVS pass; 13 of 39 layers differ, no base layer; trial rows of runs/signoff.csv renewed"
057,2026-12-27,a18b4f8 (release 5.1 RTL),route,0.171,0.000,0.061,0,0,2024771,29939,,"first layouts of release 5.1 (tracker shifts carried with the sample, one deciding element for each group of registers of one reset), flow only, flow extraction: repair margin at global route 0, 0.2 and 0.45 ns gave +0.014, +0.078 and +0.171 ns (tracker loop +0.31 ns; worst path test_mode into a self-test gate, flow only); 29,651, 29,633 and 29,939 cells; the 0.45 ns margin is kept (a18b4f8); a first form of the reset mend (far end reset through a synchronizer) failed the locked testbench in two runs and was dropped"
058,2026-12-28,4aa4219,signoff,0.133,0.000,0.077,0,0,2024771,30425,107.47,"release 5.1 layout (masked takes and acknowledges, CLEARING from a register of the view, repair margin 0.45 ns at global route) and make signoff SIGNOFF_FLAGS=--record on a clean clone: both grades SIGNOFF PASS with the DRC's extra rules (lock not compared, none beside); runs/signoff.csv renewed; tracker loop +0.439 ns; every project check and planted fault passed; power with glitches 116.836 mW (glitches 8.50, fill 0.87) OPEN against the listed row; four mutant survivors; 143 minutes"
059,2026-12-28,ba1c656,release,0.133,0.000,0.077,0,0,2024771,30425,107.47,"release 5.1: make signoff SIGNOFF_FLAGS=--release on a clean clone with the lock beside it, 115 minutes beside CI: demod150 and demod SIGNOFF PASS, record 17 of 17, DRC main rules 1,048 s, every project check and planted fault passed; power with glitches 116.836 mW, 6.84 over the limit, OPEN as listed in signoff/pending; views equal run 058's but the timing summaries"
060,2026-12-28,1a38950 (release 5.2 layout) and experiments on b218e3e to 1a38950,power with glitches,0.154,0.000,0.078,0,0,2024771,29609,106.88,"layouts of release 5.2 (normalizer shift registers on a gate of their own, test pins bounded at 32 ns in the flow): without pricing 116.41 mW judged (one gcell edge over, routed for the measurement), router's pricing at its default 116.49, at 3% of area 115.88, with 0.3 ns at global route 115.49; hold ECO of six named scan inputs (a margin repair left sign-off's hold unchanged); clean build of 1a38950: sign-off 106.88 mW, glitches 7.74, fill 0.83, judged 115.444 mW; setup +0.154/+0.987 ns, hold +0.078 ns; 29,609 cells; flow figures of the chosen layout"
061,2026-12-28,b355faf,layout checks,0.154,0.000,0.078,0,0,2024771,29609,,"release flow on a clean clone with the lock beside it, stopped after 27 minutes at the cell composition check: 247 buffers and delay cells named even* that the router's power pricing puts in front of early inputs matched no class; the check gained the class in 9739d55, and run 062 is the release run"
062,2026-12-28,9739d55,stopped,,,,,,,,,"release flow on a clean clone with the lock beside it, stopped by hand after 50 minutes: run 061's build, resumed with the composition fix, had failed sign-off of demod150 on the record check alone (excepted_endpoints 7,282 against the recorded 7,150), so this run would have failed too"
063,2026-12-28,run 061's build (b355faf with 9739d55's composition check),record,0.154,0.000,0.078,0,0,2024771,29609,106.88,"signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,bench for both grades: runs/signoff.csv renewed with release 5.2's figures (excepted endpoints 7,282, timed 36,104, synth cells 22,341, cell area 581,653 um2, wire 1.626 m, power 106.876 and 95.289 mW, setup +0.154 and +0.987 ns, hold +0.078 ns); the same build's sign-off of demod150 had passed every other check (DRC main rules 951 s, LVS, drop 0.113% and 0.180%, 28 of 30 and 18 of 20 mutants)"
064,2026-12-28,565a1d6,stopped after sign-off,0.154,0.000,0.078,0,0,2024771,29609,106.88,"release flow on a clean clone with the lock beside it, 68 minutes: demod150 and demod SIGNOFF PASS with the release bars (record 17 of 17, DRC main rules 823 s, LVS, drop, mutants), tracker loop +0.432 ns, current density and fill estimate passed; make test-check-final failed 2 of 43 cases: the tree builder had buffered both gated clocks of spare group control_5, so a metal-only change with a claims list fails the floorplan check; timing summaries, manifest and power measurement not run (by hand: 115.444 mW, OPEN)"
065,2026-12-28,5f4a3ab and its next commit,record,0.154,0.000,0.078,0,0,2024771,29607,106.88,"release 5.2's layout with the ECO round taking the tree's two buffers off spare group control_5's gated clocks (a first mend in the clock stage, 835e8a1, moved the layout: 107.29 mW, hold +0.057 ns); stages to routing equal run 060's; final floorplan check 43 of 43; signoff run --record on both grades renewed runs/signoff.csv (cell area 581,635 um2, wire 1.6257 m, other figures as run 063); fill estimate as run 060; power with glitches 115.444 mW OPEN within the row's 115.45 mW; CI 12 of 12 in 1,205 s"
066,2026-12-28,b34b48f,release,0.154,0.000,0.078,0,0,2024771,29607,106.88,"release 5.2: make signoff SIGNOFF_FLAGS=--release on a clean clone with the lock beside it, 78 minutes: demod150 and demod SIGNOFF PASS, record 17 of 17, DRC main rules 608 s, drop 0.113%/0.180% and 0.100%/0.160%, 28 of 30 and 18 of 20 mutants; tracker loop +0.432 ns; final floorplan check 43 of 43; top level +0.398/+0.130 ns; power with glitches 115.444 mW OPEN within the row's 115.45 mW; views equal run 065's but the timing summaries"
