run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,txbf_top,synthesis,-4.708,-207.949,,,,,before: fabric reset bounded at one core period after its input delay
001,txbf_top,synthesis,-0.926,,,,,,after: fabric reset bounded at its input delay plus one core period
002,txbf_top,early sign-off,,,,,,,before: placed DEF unreadable (ODB-0421); after: lock sdc constrained exceptions pass
003,txbf_tile,4_1_global,0.218,0.000,0.196,0.0985,,453919,first tile placement from the RTL
003,txbf_tile,4_2_place,0.184,0.000,0.196,,,456643,first tile placement from the RTL
003,txbf_top,4_1_global,0.489,0.000,-0.726,0.0994,,226579,tiles placed as abstracts of the placed tile
003,txbf_top,4_2_place,0.460,0.000,-0.724,,,231409,tiles placed as abstracts of the placed tile
004,txbf_tile,5_1_cts,0.505,0.000,0.050,,,470799,tree of 948 buffers at 1.14 to 1.30 ns (slow); hold at the fast corner
004,txbf_tile,5_2_groute,0.488,0.000,0.061,0,,474222,global route without overflow
004,txbf_tile,final,0.573,0.000,0.058,0,0,474222,routed and extracted; no change needed
004,txbf_tile,sign-off,0.503,,0.057,,0,474220,first whole run FAIL: SRAM models and unread inputs missing from the configuration
004,txbf_tile,sign-off,0.376,,0.054,,0,474698,second whole run PASS with the port diodes of run 005
005,txbf_top,5_1_cts,0.353,0.000,0.098,,,255544,skew limit 0.15 ns; code register 0.3 ns early
005,txbf_top,5_2_groute,0.608,0.000,0.100,0,,258525,373 diodes at the tile pins; no overflow
005,txbf_top,final,0.600,0.000,0.077,0,0,258530,antenna 15 before the tile's port diodes and 0 after
005,txbf_top,sign-off slack electrical clocks,0.717,,0.058,,,,FAIL port_buffers on scan_in[1:5]
005,txbf_top,sign-off slack electrical clocks,0.408,,0.055,,,,PASS after the scan input buffers
006,txbf_tile,final,0.617,0.000,0.057,0,0,474257,rebuilt with dont_touch scan port buffers
006,txbf_top,final,0.823,0.000,0.075,0,0,257209,831 abutted nets joined by wires inside their pins
006,txbf_top,sign-off,1.050,,0.058,,0,258230,first whole run FAIL: crossings parasitics electrical
006,txbf_tile,sign-off,0.626,,0.054,,0,474260,whole run PASS
006,txbf_top,sign-off,1.455,,0.055,,0,257210,whole run FAIL: crossings (5 from ahb_hresetn through the merged reset bypass)
007,txbf_top,sign-off,0.836,,0.068,,0,258280,whole run PASS after the kept reset bypass and scan chain ends
007,txbf_tile,sign-off,0.642,,0.063,,0,476634,whole run PASS
007,txbf_tile,final,0.663,0.000,0.044,0,0,,rebuilt with via resistance in extraction
007,txbf_top,final,0.522,0.000,0.069,0,0,,rebuilt with via resistance in extraction
008,txbf_tile,sign-off,0.642,,0.063,,0,476634,whole run from an empty build PASS
008,txbf_top,sign-off,1.208,,0.065,,0,258713,whole run from an empty build FAIL: crossings (chain 4 ended on the core reset synchronizer's first stage)
008,txbf_tile,sign-off,0.526,,0.046,,0,476142,whole run from an empty build PASS after chain ends judged through buffers
008,txbf_top,sign-off,1.152,,0.059,,0,259828,whole run from an empty build PASS after chain ends judged through buffers
009,txbf_tile,sign-off,0.526,,0.046,,0,476142,frozen outline with the die area goal: whole run PASS
009,txbf_top,sign-off,1.152,,0.059,,0,259828,frozen die with the die area goal: whole run PASS
011,txbf_tile,final,0.585,0.000,0.057,,0,476142,before: one nominal extraction of the router read at both corners (functional mode)
011,txbf_tile,sign-off timing,0.526,,0.046,,,,before: the same layout (run 008)
011,txbf_tile,final,0.525,0.000,0.089,,0,477572,after: OpenRCX at each corner's RC and hold repaired to the 0.05 ns margin (functional mode)
011,txbf_tile,sign-off timing,0.526,,0.089,,,,after: the same layout
011,txbf_top,final,1.212,0.000,0.040,,0,259828,before: one nominal extraction of the router read at both corners (functional mode)
011,txbf_top,sign-off timing,1.152,,0.059,,,,before: the same layout (run 008)
011,txbf_top,final,1.272,0.000,0.123,,0,262473,after: OpenRCX at each corner's RC and hold repaired to the 0.1 ns margin (functional mode)
011,txbf_top,sign-off timing,1.272,,0.123,,,,after: the same layout
012,txbf_tile,final,0.525,0.000,0.089,,0,477572,flow's functional-mode figures of the closing build
012,txbf_tile,sign-off,0.526,,0.089,,0,477572,whole run with the die area goal PASS
012,txbf_top,final,1.272,0.000,0.123,,0,262473,flow's functional-mode figures of the closing build
012,txbf_top,sign-off,1.272,,0.123,,0,262473,whole run with the die area goal PASS
013,txbf_tile,sign-off,0.526,,0.089,,0,477572,release 1.0 from a fresh clone of fe99827: whole run PASS and release bars PASS
013,txbf_top,sign-off,1.272,,0.123,,0,262473,release 1.0 from a fresh clone of fe99827: whole run PASS and release bars PASS
014,txbf_top-element_mask,sign-off,0.844,,0.125,,0,266931,build 4 of the element mask change: whole run PASS; builds 2 and 3 passed sign-off but failed the fabric chain's scan shift and the flat skew
014,txbf_top-element_mask,repair,0.367,0.000,0.109,,0,266343,flow's routed change before repair (implementation mode)
014,txbf_top-element_mask,final,0.849,0.000,0.126,,0,266931,flow's functional-mode figures after repair and fill
015,txbf_tile-150,4_2_place,0.367,0.000,0.086,,,459036,release 1.1's RTL synthesized anew at 6.666 ns
015,txbf_tile-150,5_2_groute,0.373,0.000,0.058,0,,476503,grade baseline: four planned stages within 30 ps of each other
015,txbf_tile-150,4_2_place,0.030,0.000,0.086,,,473869,three-input add in the beam sum (experiment)
015,txbf_tile-150,5_2_groute,0.105,0.000,0.064,1,,494045,three-input add: 3.5% more synthesized area and 0.27 ns less slack; dropped
015,txbf_tile-150,sign-off,0.435,,0.097,,0,478183,grade tile: whole run PASS at 6.666 ns
015,txbf_top-150,5_2_groute,0.533,0.000,0.100,221,,261433,grade top on the grade's tile views; 221 tracks over the adjusted capacity on Metal2 and Metal4 (all with free tracks); routed clean
015,txbf_top-150,sign-off,0.524,,0.128,,0,265087,grade top: whole run PASS at 6.666 ns
015,txbf_tile-150,4_2_place,0.006,0.000,0.088,,,458466,high-effort synthesis (experiment)
015,txbf_tile-150,5_2_groute,0.126,0.000,0.059,0,,476710,high-effort synthesis: 0.7% less area and 0.25 ns less slack; dropped
015,txbf_top-150,sign-off,0.524,,0.128,,0,265087,fresh clone of cec851f: make all signoff PASS at all five configurations; release bars PASS on both grade levels
016,txbf_tile-lp,5_2_groute,0.389,0.000,0.060,1,,484151,gated from existing enables with inferred gates not behind the RTL's gates; workload estimate 11.970 mW
016,txbf_tile-lp,5_2_groute,0.391,,,,,,clock gates moved to their registers' centroid before the tree (experiment): 12.275 mW (+2.5%); dropped
016,txbf_tile-lp,5_2_groute,0.361,0.000,0.060,,,482447,power-aware placement and repair on the workload's ports (experiment): 11.833 mW (-1.1%); not taken
016,txbf_tile-lp,sign-off,0.391,,0.079,,0,484151,low-power tile: whole run PASS; 11.58 mW against 16.31 mW in release 1.1
016,txbf_top-lp,5_2_groute,0.477,0.000,0.100,,,260272,low-power top on the low-power tile's views; tree skew bound 0.25 ns
016,txbf_top-lp,sign-off,0.715,,0.125,,0,262830,low-power top: 53.82 mW for the block against 74.75 mW; faults check failed on the element mask's released fault patch (fixed by a copy for the gated register)
017,txbf_tile-spare,final,0.453,,0.061,,0,490383,spares movable after their step (attempt 1): 245 of 440 spares out of their regions after the tree's repair; locked
017,txbf_tile-spare,5_2_groute,0.260,0.000,0.050,2,,489095,spares locked and spare gates as tree sinks (attempt 2): estimate 12.340 mW against 11.970 mW for release 1.3
017,txbf_tile-spare,sign-off,0.444,,0.086,,0,,attempt 2: every check passed but the power goal, 11.926 mW against 11.75 mW
017,txbf_tile-spare,5_2_groute,0.411,0.000,0.055,1,,489821,spare gates hung on leaf nets after the tree (attempt 3): estimate 12.047 mW
017,txbf_tile-spare,sign-off,0.433,,0.053,,0,489821,release 1.4 tile: whole run PASS (30 checks); 11.654 mW
017,txbf_top-spare,5_2_groute,0.482,0.000,0.100,7,,271897,top synthesized on release 1.3's tile view, placed on release 1.4's
017,txbf_top-spare,sign-off,1.102,,0.126,,0,275535,release 1.4 top: whole run PASS (31 checks); block 54.29 mW; AHB-Lite outputs 110 to 278 ps off release 1.1's
017,txbf_top-spare,5_3_window,,,,,,271937,output window stage (attempt 4): AHB-Lite outputs -28 / +7 ps against release 1.1 at slow on the flow's extraction; slack figures in the functional mode without port drivers
017,txbf_top-spare,sign-off,1.102,,0.126,,0,275564,release 1.4 top with the output window stage (commit f66ca15): PASS (31 checks with the record); AHB-Lite outputs -30 to +10 ps against release 1.1
018,txbf_top-overrun,change,1.011,0.000,0.126,,0,275564,first change stage: control reset net chosen on random patterns alone (a clear on a register write); the project's equivalence run left the pulse register without partner
018,txbf_top-overrun,change,1.026,0.000,0.126,,0,275564,change stage with every net proven on its cone: 11 spares of spare_r07_c00; 27 nets rerouted; flow's extraction; functional mode
018,txbf_top-overrun,sign-off,,,,,,,first whole run: design check FAIL (13 bench runs; at most 12); stopped
018,txbf_top-overrun,sign-off,1.028,,0.126,,0,275564,release 1.5 top (commit 1d9be08): PASS (32 checks with the record); 54.31 mW; no cell changed; 27 nets rerouted
019,txbf_top-e8,placement,-0.033,,,,,,first placement: address decode into the memory wrappers' enables; targets: one feeder register 76 um east of the tile row
019,txbf_top-e8,sign-off timing,0.039,,0.121,,,,build 1: bridge registers' places lost by the scan swap; AHB-Lite outputs +152 ps late at slow
019,txbf_top-e8,sign-off timing,0.486,,0.111,,,,build 2: bridge output registers held; code bus +189 ps late at slow
019,txbf_top-e8,sign-off timing,1.055,,0.138,,,,build 3: code registers' lead 0.45 ns; AHB-Lite outputs +256 ps late at slow
019,txbf_top-e8,sign-off timing,0.665,,0.133,,,,build 4: output registers and port buffers held; mean insertion -144 ps at slow
019,txbf_top-e8,sign-off timing,0.981,,0.135,,,,build 5 (release): tiles' clock pins trimmed; port clocking within 92 ps of release 1.1
019,txbf_top-e8,sign-off timing,1.196,,0.124,,,,targets attempt: soft blockage under the first tile; code bus +148 ps late at slow; set aside
020,txbf_top-e8,bench,,,,,,,reset_core with 1.5 ns core reset pulses across three reads: pass with the checks bound; the earlier capture check fails 36 times
020,txbf_top-e8,flat timing,0.531,,0.094,,,,six SRAM clock pins counted among the sinks: slow skew 0.389 ns unchanged
