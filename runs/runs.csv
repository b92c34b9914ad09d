run,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_b64,synthesis,118176,0.02,0,,,,4654926,first full synthesis at NUM_BEAMS = 64; slack is the synthesis estimate
place_b64,placement,157161,-3.95,-3206.6,,18% of die over 100%,,5259963,first full placement at NUM_BEAMS = 64; check_routability fails
place_b46_regions,placement,,-8.49,-22111.7,,not routable,,5152940,46 beams; units held in their bands by placement regions; abandoned
place_b46_flat,placement,,-2.06,-1301.7,,routable,,4967912,46 beams; flat netlist; output registers under the macro pins; no timing repair
place_b46_held,placement,,-1.95,-2709.9,,routable,,5021839,as place_b46_flat with setup repair while scan_en is held at 0
place_b46,placement,136293,0.00,0,,7% of die over 100%,,5034573,column floorplan; setup repair with scan_en free; worst slack +0.13 ns
fp_columns_s1,placement,,-0.58,-0.59,,6% of die over 100%,,5015616,column floorplan against fp_array on one netlist; seed 0
fp_columns_s7,placement,,-0.72,-91.3,,8% of die over 100%,,5055854,column floorplan; seed 7
fp_array_s1,placement,,0.00,0,,2% of die over 100%,,4964925,4 x 4 strip array in the north half; seed 0; worst slack +0.52 ns
fp_array_s7,placement,,0.00,0,,2% of die over 100%,,4959948,4 x 4 strip array; seed 7; worst slack +0.39 ns
place_b46_r2,placement,135959,-0.58,-0.59,,6% of die over 100%,,5015616,as place_b46 on the later RTL (109220 cells); two failing endpoints in the flush select
gr_columns,global route,135959,-0.52,-0.52,,46203 tracks short (40632 on tracks),,5015616,column floorplan as committed; route stage adjustments; ideal clocks; 32329 in the channels; HPWL 11.11 m
gr_array,global route,132159,0.00,0,,8753 tracks short (9193 on tracks),,4968726,4 x 4 array with the small macros under the strip columns; 5695 in the gaps; worst slack +0.23 ns; HPWL 9.27 m
gr_split,global route,130390,0.00,0,,1792 tracks short (3177 on tracks),,4957493,split array with equal gaps; 1357 in the gaps; worst slack +0.52 ns; HPWL 9.16 m
gr_split_wide,global route,130503,0.00,0,,626 tracks short,,4959585,split array with 20 um edge gaps and 78.6 um inner gaps; none in the gaps; 561 over the queue state; worst slack +0.06 ns; HPWL 9.16 m
cts_b46_r2,clock tree,145550,0.450,0,0.031,,,5182165,tree from each clock pin; macros lead their output registers by 0.25 to 0.5 ns; 3602 hold buffers; setup at slow and hold at fast corner
route_b46_r2,global route,145550,-0.002,0,-0.273,494 tracks,,5182165,stops on overflow in the strip channels; slack on global routes before the global step's repair
grid_core_metal5,floorplan,,,,,,,,Metal5 core straps 1.2 um in mid-row; rails to TopMetal1 by stacked vias; PDN-0179 gone; drop 0.57% VDD and 0.73% VSS in place_split
fg_columns,global route,143803,-1.24,-390.31,,94745 tracks short,,5086840,full grid and hold padding; column floorplan; 15% of die over capacity; placement -1.38 ns
fg_array_s1,global route,132655,0.00,0,,6739 tracks short,,4968149,4 x 4 array with five 55 um gaps; 4395 in the gaps; worst slack +0.23 ns (placement +0.26)
fg_array_s7,global route,131206,0.00,0,,6096 tracks short,,4963840,as fg_array_s1 with placement seed 7; 5129 in the gaps; worst slack +0.37 ns
fg_array_flush,global route,129709,0.00,0,,2743 tracks short,,4949680,4 x 4 array with outer columns on the core edges and 92 um inner gaps; 1869 in the gaps; worst slack +0.39 ns
fg_split_band_s1,global route,130882,0.00,0,,5263 tracks short,,4959707,split array over a 14-row band for the ring; five 55 um gaps; 3134 in the gaps; worst slack +0.26 ns
fg_split_band_s7,global route,132381,0.00,0,,6133 tracks short,,4968249,as fg_split_band_s1 with seed 7; 4087 in the gaps; worst slack +0.26 ns
fg_split_wide_s7,global route,131546,0.00,0,,379 tracks short,,4962407,committed floorplan with seed 7; none in the gaps; worst slack +0.28 ns (placement +0.48)
place_split,placement,130646,0.00,0,,905 tracks short at global route,,4957060,committed flow; split array with 78.8 um inner gaps; worst slack +0.43 ns (+0.41 at global route); drop 0.57% and 0.73%
cts_split,clock tree,137204,0.046,0,0.030,,,5079824,place_split; tie-net chains taken off; every switching port buffered; scan enable free in repair; estimates on the kit's extraction rules
route_split,detailed route,142083,0.371,0,0.060,0,0,5124505,first routed run; extracted as sign-off does; sign-off slack +0.391 setup and +0.048 hold; electrical passes; 509 pins over the ECO's 0.7 ns at slow
signoff_9fdc9e4,sign-off,140322,0.421,0,0.035,0,0,5135987,first full sign-off at 9fdc9e4; 29 checks pass; record fails for want of runs/signoff.csv
signoff_bbdf75b,sign-off,110430,0.527,0,0.083,0,0,,full sign-off at bbdf75b; 28 checks pass; crossings fails on rst_n through and-or bypass gates (6412 registers); record fails on moved figures
cts_tap,clock tree,,,,,,,,macro clock buffers beside their taps' drivers; clk spread 0.371 ns at the tree stage against 0.507 ns with the buffers at the macro pins; estimates from placement
route_tap,detailed route,,0.245,0,0.045,0,0,,tap buffers routed at 41e7c50; clk spread 0.210 ns and latest register 2.057 ns at slow (was 0.509 and 2.408); 4 pins over 1.0 ns at slow on the flow's extraction
route_tap_post,detailed route,,0.245,0,0.062,0,0,,route_tap with post-route repair at 0.9 ns transition and 0.05 ns hold margin; no pin over 1.0 ns; macro inputs +0.097 ns hold at fast
route_tap_skew008,detailed route,,0.192,0,0.089,0,0,,route_tap with the builder's skew bound at 0.08 ns; clk spread 0.182 ns slow and 0.169 ns fast; ring_clk latest 1.241 ns over its 1.22 ns; not taken
signoff_b430fa6,sign-off,113184,0.297,0,0.107,0,0,,"frozen RTL from a clean clone; SIGNOFF PASS (29 checks); target check fails clk insertion 2.339 ns, clk spread 0.215 ns and ring_clk insertion 1.229 ns"
route_bigcells,detailed route,,0.375,0,0.108,0,0,,frozen netlist with tree cells buf_8 and buf_16 only; clk latest register 2.267 ns and spread 0.220 ns at slow; ring_clk 1.121 ns; not taken into the flow
clock_root16,detailed route,,0.406,0,0.107,0,0,,buf_8 and buf_16 with buf_16 at the root; clk latest 2.029 ns; payload piece 0 lags its registers by 10 ps at slow; not taken
clock_ndr_full,detailed route,,0.262,0,0.100,0,0,,buf_8 and buf_16 with a non-default rule on every level; clk latest 2.220 ns and spread 0.224 ns; not taken
clock_root16_ndr,detailed route,,0.317,0,0.099,0,0,,"root buf_16, macro taps within 600 um and the rule on every level; spread 0.194 ns; not taken"
clock_root16_reach600,detailed route,,0.343,0,0.110,0,0,,"root buf_16 and macro taps within 600 um (commit 5df7541); clk 1.839 to 2.026 ns, spread 0.187 / 0.160 ns, ring_clk 1.165 ns; taken"
clock_skew011,detailed route,,-0.009,-0.01,0.102,0,0,,as clock_root16_reach600 with the builder's skew bound at 0.11 ns; spread 0.206 ns; setup missed; not taken
clock_skew008,detailed route,,0.479,0,0.103,0,0,,as clock_root16_reach600 with the builder's skew bound at 0.08 ns; clk latest 2.363 ns and ring_clk 1.288 ns over their limits; not taken
signoff_5df7541,sign-off,113184,0.368,0,0.058,0,0,2523801,commit 5df7541 from a clean clone; SIGNOFF PASS (29 checks); target check fails only the clk spread 0.182 ns at slow; insertion 2.024 ns and ring_clk 1.165 ns pass
clock_trim,detailed route,,0.341,0,0.062,0,0,,clock_root16_reach600 with the clock skew trim: 133 buf_8 before early clk leaves; spread 0.146 / 0.144 ns by the check's own extraction; taken
signoff_8ad1128,sign-off,113184,0.366,0,0.060,0,0,2526231,"commit 8ad1128 from a clean clone with the clock skew trim; SIGNOFF PASS (29 checks) and every own check passes: clk spread 0.149 / 0.141 ns, insertion 2.024 ns; signed off"
eco_transition_hold,ECO,145604,0.365,0,0.061,0,0,2529433,make eco on the routed base of 8ad1128: 554 pins over 0.7 ns to none in four rounds with 256 wire buffers and 146 resized cells; 15 hold buffers; 38 cells moved; frozen equiv slack electrical routing antenna placement macros grid pass; placed cells
swap_walk,bench,,,,,,,,bench case of a swap 16 to 500 cycles after its commit with 128-entry plans: fails at word 64 of the swap superframe on the frozen RTL; passes on the 520-cycle rule
rtl_swap_rule,synthesis,113537,,,,,,4618048,RTL change after freeze: swap at the first pulse 520 cycles after the commit; synthesis's own count and area with the macros
route_tap_clock,detailed route,,0.273,0,0.050,0,0,,first routing of the new netlist: payload strip 14 had taken a ring_clk leaf as its clock tap (crossings and equiv failed); taps now from the macro's own clock; 2411 trim buffers; ECO-size report figures
trim_late_leaves,detailed route,,,,,,,,buf_16 on the 27 leaves of the latest clk registers before the trim: latest register 2.035 to 2.098 ns; not kept
trim_window_135,detailed route,,,,,,,,trim window 0.135 ns: 2567 leaves trimmed and the spread still 0.145 ns; not kept
eco_clock_length,ECO,,,,,,,,length bound on every clock net in the ECO steps: the same 19 clock nets changed by short jogs and the clk spread stayed 0.166 ns by the stage's extraction; not kept
eco_spacing,ECO,,0.254,0,0.065,0,,,twice the spacing on every net the ECO routes: 10 pins over 0.7 ns (worst 1.19 ns) after four rounds; not kept
signoff_9556d19,sign-off,113516,0.300,0,0.053,0,0,2585039,commit 9556d19 from a clean clone; base SIGNOFF PASS (29 checks) and every own check passes: clk spread 0.141 / 0.157 ns; 2411 trim buffers; signed off
signoff_9556d19_eco,sign-off,147853,0.303,0,0.067,0,0,2587525,same make signoff: ECO revision SIGNOFF PASS (30 checks) at 60 ps hold uncertainty and 0.7 ns transition; 31 cells moved; 239 cells added; signed off
ci_140af74,CI,,0.300,0,0.053,0,0,,bash .ci/run in a clean clone with an empty HOME and alone on the machine (8 threads): passed in 30.6 min with the ECO revision and its checks; routed DEFs of both revisions have the SHA-256 of signoff_9556d19
release_1_0,sign-off,113516,0.300,0,0.053,0,0,2585039,make signoff SIGNOFF_ARGS=--release at 4326f04 (tag v1.0) from a clean clone: base SIGNOFF PASS (30 checks) and ECO revision SIGNOFF PASS (31 checks; setup 0.303 and hold 0.067 ns at 60 ps) with the release bars; record compared; own checks pass; 72.7 min
power_1_0,power report,113516,0.300,0,0.053,0,0,2585039,power of the release 1.0 build from sign-off's instance power and activity: 106.13 mW; registers 48.88 mW (8708 ungated 47.96 mW); tree buffers 27.46 mW; trim 9.29 mW; hold buffers at SRAM inputs 4474 of 4938
rtl_gating_ff56911,detailed route,107466,0.169,0,0.110,0,0,,clock-gating RTL through routing with the flow of 1.0 and sign-off's power check alone: 47.47 mW; 2655 trim buffers; hold buffers 1.04% of cell area; worst setup at the head cache gate's enable; flow's own extraction
clock_layers_run3,detailed route,113516,0.415,0,0.070,0,0,,1.0 netlist with vias priced at 20 ohm and clock nets above the leaves on Metal4-Metal5 and 100 um leaf clusters: 247 trim buffers; clk latest 2.226 ns; flow's own extraction
gated_clusters_100,detailed route,109549,0.545,0,0.092,0,0,,RTL of 76b170d with the record clock_layers settings: 2421 trim buffers; clk latest 2.280 ns over the 2.26 ns limit; not kept
gated_no_bound,detailed route,109549,0.510,0,0.102,0,0,,same without the leaf-cluster bound: 2284 trim buffers; clk latest 2.197 ns; spread 0.145 ns
record_6221985,sign-off,109549,,,,,,,make signoff --record in a clean clone of 6221985: equiv and the final netlist's gatesim failed because the scan order moved payload 13's A_REN and read_q onto addr_q[5]; stopped before the ECO revision
branch_trim,detailed route,109549,,,,,,,trim at the highest early branch on the routed database of gated_no_bound: 124 to 371 buffers but a spread of 0.153 to 0.218 ns; not kept
scan_chain_end,detailed route,109549,0.327,0,0.100,0,0,,scan order joins a new last flop at the port's own buffer: equivalence with the RTL proved; 2187 trim buffers; trim ended at 0.154 ns; setup at a beam gate's enable
beam_gate_open,detailed route,,0.463,0,0.105,0,0,,beam gate open for every beam with a head (686cf87): 330 trim buffers; clk latest 2.316 ns over the 2.26 ns limit; not kept
beam_gate_buf16,detailed route,,0.397,0,0.091,0,0,,the same with trees of buf_16 alone: 833 trim buffers; clk latest 2.264 ns over the limit; not kept
tree_buf16,detailed route,,0.576,0,0.108,0,0,,RTL of 76b170d with trees of buf_16 alone: 2108 trim buffers; clk latest 2.191 ns; spread 0.145 ns; hold buffers 0.62% of cell area; kept
signoff_9c12edf,sign-off,109530,0.602,0,0.114,0,0,2483600,make signoff --record at 9c12edf from a clean clone: base SIGNOFF PASS (29 checks); own target check fails on the ring_clk insertion delay (1.227 to 1.264 ns against 1.22 ns); 2108 trim buffers; 52.01 mW
signoff_9c12edf_eco,sign-off,139938,0.601,0,0.071,0,0,2487111,same make signoff: ECO revision SIGNOFF FAIL on electrical (4 pins of two scan inputs' wires up to 0.876 ns against 0.7 ns) after the hold step sized a port buffer down; 49 cells moved; 6 hold buffers
ci_d48e43b,CI,,,,,,,,bash .ci/run in a clean clone with an empty HOME and 8 threads while the sign-off record run shared the machine: passed in 29.6 min with the ECO revision and its checks
ci_2e74cb3,CI,,,,,,,,bash .ci/run in a clean clone of the release commit with an empty HOME and 8 threads while the release run shared the machine: passed in 26.6 min with the ECO revision and its recheck step
release_1_1,sign-off,109530,0.602,0,0.114,0,0,2483600,make signoff SIGNOFF_ARGS=--release at 2e74cb3 (tag v1.1) from a clean clone: base SIGNOFF PASS (30 checks) and ECO revision SIGNOFF PASS (31 checks; setup 0.601 and hold 0.071 ns at 60 ps; 49 moved) with the release bars; record compared; own target check fails the ring_clk insertion delay on both; 64 min
ring_one_box,clock tree,109530,,,,,,,ring_clk registers and gates in one box at the middle gap's head with the spare cells: ring registers 1.253 to 1.463 ns after the tree (estimate; 1.1 1.222 to 1.306 ns); root 680 um from the pin; not kept
ring_root_at_pin,clock tree,109530,,,,,,,same with the ring root moved to the row nearest the pin: 1.253 to 1.421 ns after the tree; not kept
ring_gate_boxes,clock tree,109530,,,,,,,a box for each ring gate with its registers: 0.989 to 1.254 ns after the tree; the builder's buffers were legalized out of the boxes; not kept
ring_groups,detailed route,109530,0.524,0,0.064,0,0,,tree buffers joined to the groups of their loads: ring_clk 1.027 to 1.057 ns after the tree and 0.989 to 1.017 ns routed (flow's extraction); clk 2.099 to 2.244 ns; 1248 trim buffers; OpenROAD's placement check read 625 group members outside their regions
tail_direct,detailed route,109530,,,,,,,seven late-tail gates moved to earlier nets without a buffer: latest clk register 2.245 ns; 1573 trim buffers; not kept
ring_boxes_dropped,detailed route,109530,0.483,0,0.095,0,0,,ring boxes dropped after the tree step: clk 2.109 to 2.254 ns; 1779 trim buffers; ECO revision's clk latest 2.261 ns over the 2.26 ns limit
tail_buffer_any,detailed route,109530,0.463,0,,0,0,,a buf_16 for each of five late-tail gates at any earlier net: clk latest 2.235 ns but spread 0.153 ns after the trim; 1025 trim buffers; not kept
tail_buffer_kept,detailed route,109530,0.463,0,0.097,0,0,,late-tail buffer only where the tap's registers come 30 ps before the latest and one a tap: payload 5's low gate; clk 2.091 to 2.236 ns; spread 0.145 ns; 1090 trim buffers; ECO revision clk latest 2.242 ns spread 0.151 ns; kept
tail_buffer_guard,detailed route,109530,0.463,0,0.097,0,0,,late-tail guard walks through each gate's clock pin: four of five gates moved; clk 2.091 to 2.236 ns; spread 0.145 ns; 1104 trim buffers; ECO revision 2.091 to 2.236 ns spread 0.145 ns hold 0.072 ns at 60 ps (flow's extraction); kept
signoff_1_2,sign-off,109530,0.499,0,0.096,0,0,2490300,make signoff --record at 4a66d48 from a clean clone: base SIGNOFF PASS (29 checks); every own check passes and make exits 0; ring_clk 0.980 to 1.012 ns; clk 2.087 to 2.235 ns; 1104 trim buffers; 95 spare clusters; 52.23 mW; 64 min
signoff_1_2_eco,sign-off,142130,0.499,0,0.070,0,0,2492400,same make signoff: ECO revision SIGNOFF PASS (30 checks); hold at 60 ps; 41 moved; 48 hold buffers; worst transition 0.685 ns against 0.7 ns; 52.25 mW
release_1_2,sign-off,109530,0.499,0,0.096,0,0,2490300,make signoff SIGNOFF_ARGS=--release at 947f3fc (tag v1.2) from a clean clone: base SIGNOFF PASS (30 checks) and ECO revision SIGNOFF PASS (31 checks) with the release bars; record compared; every own check passes; make exit 0; routed DEFs equal the record's; 77 min beside the extra DRC runs
signoff_1_3,sign-off,109530,0.499,0,0.096,0,0,2490300,make signoff --record in the working build before 6de5ec5: base SIGNOFF PASS (29 checks)
signoff_1_3_metal,sign-off,109810,0.499,0,0.096,0,0,2490300,same run: fixed base SIGNOFF PASS (30 checks); frozen with Metal5 TopVia1 TopMetal1 unchanged; nets_rerouted 26; 52.22 mW
signoff_1_3_eco,sign-off,142130,0.504,0,0.019,0,0,2492600,same run: ECO revision from the fixed base SIGNOFF FAIL (frozen grid routing: 123 nets on TopMetal1 and 382702 supply pins on no net after reading the fixed base from DEF); 52.21 mW
signoff_1_3_eco_start,sign-off,,0.497,0,0.047,0,0,,ECO revision rebuilt after its start was mended (29ae4af): signoff --only frozen routing grid slack electrical all PASS; 180 cells added 133 resized 41 moved; 1357 nets rerouted; no signal wiring on TopMetal1
mutants_1_3_patched,sign-off,,,,,,,,signoff --only lock design bench mutants coverage on the fixed base config at 1101ae6 (patched RTL and bench with idle and flood extra runs): all PASS; same six survivors 2 10 93 94 105 110; 28/30 and 16/20; lines 100% branches 93.8% by the design file runs
drc_extra_1_3,drc,,,,,,0,,make drc-extra at 29ae4af layouts: fixed base and ECO revision side by side; 862 KLayout rules main and extra; 0 markers each; 3 h 44 min and 3 h 36 min; extra jobs flat one core 13.2 and 13.3 GB; machine peak 37.2 GB
signoff_1_3_eco_mended,sign-off,142134,0.497,0,0.047,0,0,2492400,signoff of the mended ECO revision (DEF e365e9eb) in the working build at 3bd67dd: SIGNOFF PASS 31 checks; 52.25 mW; worst slew 0.685 ns; 180 added 133 resized 41 moved; 32 min
record_1_3,sign-off,,0.499,0,0.096,0,0,2490300,make signoff --record THREADS=8 in a clean clone of 7899008: base PASS 28 checks; fixed base PASS 29 (frozen 9/9; 26 nets rerouted); ECO PASS 29 (setup 0.497 hold 0.047 at 60 ps; 52.246 mW); lock not applicable in that folder and --only lock passed in a second clone; own checks and self-tests pass; make exit 0; 113 min
release_1_3,sign-off,,0.499,0,0.096,0,0,2490300,make signoff --release THREADS=8 in a clean clone of 2473410 (tag v1.3): base PASS 30 checks; fixed base PASS 31 (frozen 9/9; 26 nets rerouted); ECO PASS 31 (setup 0.497 hold 0.047 at 60 ps; 52.246 mW); lock and record compared; own checks and self-tests pass; make exit 0; 107 min; DEFs equal the record's
route_1_4,routed,144142,0.582,0,0.098,0,0,,make gds eco THREADS=8 at cde5203 (idle kind and the four mends in the RTL; first version of the core-reset mend): synthesis 110604 cells; routed with 0 router markers and 0 antenna violations; flow report setup slow +0.582 hold fast +0.098 at 40 ps (+0.078 at 60 ps); ECO 54 hold and 93 wire buffers; 113 resized; 33 moved; about 6 min
route_1_4b,routed,144623,0.390,0,0.080,0,0,,make gds eco THREADS=8 at 290a6c2 (second version of the core-reset mend: a second copy of the core up flag with a reset of its own): synthesis 109896 cells; routed with 0 router markers; flow report setup slow +0.390 hold fast +0.080 at 40 ps (+0.060 at 60 ps); ECO 236 hold and 113 wire buffers; 122 resized; 36 moved; about 6 min
record_1_4a,sign-off,,,,0.104,0,0,2565180,make signoff --record THREADS=8 in the working build at cde5203 layout (first core-reset mend): base SIGNOFF FAIL on rtl alone (469 of 20203 registers unmatched after the RTL side named the command FIFO ring-side registers otherwise); 28 checks passed; equivalence tool EQUIVALENT on the same netlist; the ECO run was stopped once the second version passed --only rtl
route_1_4c,routed,143544,0.390,0,0.073,0,0,,make gds eco THREADS=8 at 25b5a41 (slew margins of 10% in the design repairs after global routing and 5% in the repair on the extracted design): routed with 0 router markers; flow report setup slow +0.390 hold fast +0.073 at 40 ps (+0.053 at 60 ps); ECO 4 hold and 115 wire buffers; 122 resized; 39 moved; about 8 min
record_1_4b,sign-off,,,,,0,0,,make signoff --record THREADS=8 in the working build at 290a6c2 layout: base electrical failed on one SRAM data input (A_DIN[54] of payload 9 at 0.5962 ns against 0.5952); 22 other checks passed, crossings among them; stopped before rtl and mutants reported, to mend the margin
record_1_4,sign-off,,0.415,0,0.122,0,0,2529949,make signoff --record THREADS=8 in the working build at 25b5a41: base PASS 29 checks; ECO PASS 30 (frozen 7/7; 39 moved; hold 0.065 at 60 ps; 50.55 mW); runs/signoff.csv renewed; own checks missed: clk targets (skew 0.160-0.175 ns) and four-state bench runs (3 of 35 fail on RTL and 8 on each netlist); make exit 1; 77 min
clock_strips_base,routed,,0.377,0,0.121,0,,,make route THREADS=8 at 7212450 (flow of release 1.4 on its netlist): clk 2.224 to 2.381 ns; skew 0.157 slow 0.166 fast (flow extraction); 2702 trim cells; check-targets fails
clock_strips_layers,global route,,0.611,0,,,,,scratch: clock priced on Metal4-Metal5 at the tree step; builder 1713 to 1851 ps; clk 1.814 to 2.079 ns on a detailed route before the trim (2.027 to 2.277 before)
clock_strips_v1,routed,,,,0.069,0,,,first strip step (registers allowed onto buffer nets): trim stopped at 0.314 ns with 1185 cells; skew 0.314 slow 0.200 fast; not kept
clock_strips_one_round,routed,,0.401,0,0.097,0,,,layers and strip step with one late-tail round: 552 trim cells; clk 1.862 to 2.007 ns; skew 0.145 slow 0.145 fast; ECO revision 0.147 and 0.146
clock_strips,routed,,0.406,0,0.055,0,,,two late-tail rounds: 379 trim cells; clk 1.862 to 2.007 ns; skew 0.145 slow 0.141 fast; ECO revision 0.143 and 0.140; ECO setup +0.279; sign-off electrical failed on a plan macro A_DIN[13] (0.6001 ns)
clock_strips_window130,routed,,0.401,0,,0,,,trim window 0.130 ns: 942 trim cells; skew 0.130 slow 0.140 fast; not kept
clock_strips_slew10,routed,,0.406,0,,0,,,post-route repair keeps 10% of slew limits: signoff --only slack electrical clocks sdc PASS (setup +0.396 hold +0.071); check-targets on sign-off SPEF: clk 1.861 to 2.007 ns; skew 0.146 slow 0.138 fast; ECO revision 0.143 and 0.140 (flow)
route_1_4d,routed,,0.178,0,0.059,0,0,,make gds eco THREADS=8 at 9385fd2 (second layout of release 1.4: zero-slot skip from the walk of the armed plan; crossing FIFOs kept across a core reset; clock tree of record clock_strips): flow report base setup slow +0.178; ECO left 4 pins over 0.7 ns after five rounds (an ingress register's net at 0.76 ns)
record_1_4c,sign-off,,,,,0,0,,make signoff --record THREADS=8 in the working build at 9385fd2: base electrical failed on payload 14's A_DIN[37] at 0.6008 ns against 0.5952 ns (a buf_2 driving both halves of the macro); stopped after the base checks had reported
route_1_4e,routed,,0.404,0,0.086,0,0,,make gds eco THREADS=8 at the commit that aims the design repairs after global routing at 0.65 ns and gives drive 4 to 236 drivers of shared SRAM inputs: flow report base setup slow +0.404 hold fast +0.106 at 40 ps; ECO 0 pins over 0.7 ns; 30 hold buffers
record_1_4b,sign-off,114048,0.484,0,0.075,0,0,2718031,make signoff --record THREADS=8 in the working build at 06d1a4c: base PASS 29 checks; ECO PASS 30 (frozen 7/7; 19 moved; 54 added; hold 0.082 at 60 ps; 52.76 mW); runs/signoff.csv renewed; own checks missed: walk-7 in the four-state runs on RTL and both netlists and the ECO revision's clk skew 0.169 ns; make exit 2; 88 min
record_1_4d,sign-off,115048,0.675,0,0.117,0,0,2688756,make signoff --record THREADS=8 in a clean clone of 39ff273 (third layout of 1.4: walker records; clock trim at both corners): base PASS 29 checks; ECO PASS 30 (frozen 7/7; 34 moved; 31 added; hold 0.097 at 60 ps; 52.56 mW); every own check passes; make exit 0; 112 min
