run,netlist,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_tracks,drc_count,die_mm2,cell_area_um2,utilization_pct,record
icache_1_place,first full synthesis (113654 cells),3_place,-1.88,-7772.9,-0.45,,,5.748,2553265,65.6,icache_first_layout.rst
icache_1_grt,first full synthesis (113654 cells),5_1_grt,-3.63,-3498.3,0.015,11377,,5.748,2812100,70.3,icache_first_layout.rst
icache_2_grt,first full synthesis with Metal3 adjustment 0.3,5_1_grt,-3.63,-2082.2,0.011,5419,,5.748,2785150,69.8,icache_first_layout.rst
icache_3_place,first full synthesis (113654 cells),3_place,-2.10,-2501.7,-0.43,,,5.748,2545260,65.5,icache_bank_gap.rst
icache_3_grt,first full synthesis (113654 cells),5_1_grt,-3.55,-1133.2,0.037,1450,,5.748,2821540,70.5,icache_bank_gap.rst
icache_4_place,RTL 9d3cfbd5f6ee (116782 cells),3_place,-1.73,-3448.4,-0.48,,,5.865,2634270,65.7,icache_valid_array.rst
icache_4_grt,RTL 9d3cfbd5f6ee (116782 cells),5_1_grt,-3.18,-735.5,-0.001,1205,,5.865,3060620,73.3,icache_valid_array.rst
icache_5_gp,RTL 9d3cfbd5f6ee (116782 cells) with slice regions,3_3_place_gp,,,,,,5.865,,,icache_valid_array.rst
icache_6_place,RTL 3c2e69621a28 (117370 cells),3_place,-2.83,-106.5,-0.48,,,5.895,2642190,65.5,icache_valid_array.rst
icache_6_grt,RTL 3c2e69621a28 (117370 cells),5_1_grt,-2.99,-397.7,0.069,361,,5.895,2955130,71.1,icache_valid_array.rst
icache_7_place,RTL 85841a0d925d (98466 cells),3_place,-0.64,-89.6,-0.36,,,5.113,2155630,65.8,icache_openings.rst
icache_7_grt,RTL 85841a0d925d (98466 cells),5_1_grt,0.033,0.0,0.100,674,,5.113,2234990,67.5,icache_openings.rst
icache_8_place,RTL 85841a0d925d (98466 cells),3_place,-1.02,-829.6,-0.37,,,5.113,2161360,65.9,icache_openings.rst
icache_8_grt,RTL 85841a0d925d (98466 cells),5_1_grt,0.002,0.0,0.089,623,,5.113,2234290,67.4,icache_openings.rst
icache_9_gp,RTL 85841a0d925d (98466 cells) with tag pipe regions,3_3_place_gp,,,,,,5.113,,,icache_openings.rst
icache_10_place,RTL 85841a0d925d (98466 cells),3_place,-1.61,-612.2,-0.38,,,5.113,2153400,65.8,icache_openings.rst
icache_10_grt,RTL 85841a0d925d (98466 cells),5_1_grt,-1.64,-356.6,0.084,956,,5.113,2237290,67.5,icache_openings.rst
icache_11_place,RTL e1c29a5048ea (98466 cells),3_place,-0.97,-706.0,-0.46,,,5.113,2166530,66.1,icache_tag_copies.rst
icache_11_grt,RTL e1c29a5048ea (98466 cells),5_1_grt,0.031,0.0,0.100,670,,5.113,2225940,67.3,icache_tag_copies.rst
tree_1_cts,first full synthesis (113654 cells),4_cts,-1.22,-1242.5,0.037,,,5.748,2644820,67,icache_clock_tree.rst
tree_2_cts,first full synthesis (113654 cells),4_cts,-1.45,-11264.9,0.009,,,5.748,2668919,68,icache_clock_tree.rst
tree_3_cts,RTL 9d3cfbd5f6ee (116782 cells),4_cts,0.090,0.0,0.100,,,5.865,2779068,68,icache_clock_tree.rst
tree_3_grt,RTL 9d3cfbd5f6ee (116782 cells),5_1_grt,-0.061,-0.2,0.098,1170,,5.865,2784364,68,icache_route.rst
tree_3_route,RTL 9d3cfbd5f6ee (116782 cells),6_final,-0.398,-2.6,0.077,,0,5.865,2784696,68,icache_route.rst
tree_3_eco,RTL 9d3cfbd5f6ee (116782 cells),6_final (ECO),0.005,0.0,0.119,,0,5.865,2808742,69,icache_route.rst
tree_4_cts,RTL 85841a0d925d (98466 cells),4_cts,-0.272,-0.3,0.100,,,5.113,2253641,68,icache_clock_tree.rst
tree_4_route,RTL 85841a0d925d (98466 cells),6_final,0.059,0.0,0.013,,0,5.113,2234494,67,icache_clock_tree.rst
tree_5_cts,RTL 85841a0d925d (98466 cells),4_cts,-0.205,-0.5,0.100,,,5.113,2252972,68,icache_clock_tree.rst
tree_5_grt,RTL 85841a0d925d (98466 cells),5_1_grt,-0.532,-249.7,0.096,409,,5.113,2234294,67,icache_route.rst
tree_5_route,RTL 85841a0d925d (98466 cells),6_final,0.030,0.0,-0.007,,0,5.113,2234479,67,icache_route.rst
tree_5_eco,RTL 85841a0d925d (98466 cells),6_final (ECO),0.018,0.0,0.102,,0,5.113,2254469,68,icache_route.rst
icache_12_place,RTL e1c29a5048ea (98466 cells),3_place,-0.67,-745.1,-0.47,,,5.113,2166510,66.1,icache_tag_copies.rst
icache_12_grt,RTL e1c29a5048ea (98466 cells),5_1_grt,-0.079,-0.2,0.100,459,,5.113,2234780,67.5,icache_tag_copies.rst
tree_6_cts,RTL e1c29a5048ea (98466 cells),4_cts,0.076,0.0,0.099,,,5.113,2259850,68,icache_route.rst
tree_6_grt,RTL e1c29a5048ea (98466 cells),5_1_grt,0.028,0.0,0.100,670,,5.113,2225943,67,icache_route.rst
tree_6_route,RTL e1c29a5048ea (98466 cells),6_final,-0.524,-6.4,0.080,,0,5.113,2226177,67,icache_route.rst
tree_6_eco,RTL e1c29a5048ea (98466 cells),6_final (ECO),-0.055,-0.3,0.113,,0,5.113,2246161,68,icache_route.rst
tree_6_eco2,RTL e1c29a5048ea (98466 cells),6_final (second ECO),0.025,0.0,0.113,,0,5.113,2255922,68,icache_route.rst
icache_13_place,RTL e1c29a5048ea (98466 cells),3_place,-1.50,-1304.6,-0.48,,,5.113,2167880,66.1,icache_tag_copies.rst
icache_13_grt,RTL e1c29a5048ea (98466 cells),5_1_grt,0.059,0.0,0.100,209,,5.113,2223980,67.2,icache_tag_copies.rst
icache_14_place,RTL e1c29a5048ea (98466 cells),3_place,-0.84,-280.6,-0.35,,,5.113,2174990,66.2,icache_tag_copies.rst
icache_14_grt,RTL e1c29a5048ea (98466 cells),5_1_grt,-0.037,-0.1,0.100,454,,5.113,2242760,67.6,icache_tag_copies.rst
icache_15_place,RTL e1c29a5048ea (98466 cells),3_place,-0.76,-480.6,-0.45,,,5.113,2160340,65.9,icache_tag_copies.rst
icache_15_grt,RTL e1c29a5048ea (98466 cells),5_1_grt,0.027,0.0,0.100,660,,5.113,2252330,67.8,icache_tag_copies.rst
icache_16_grt,RTL e1c29a5048ea (98466 cells) final settings by make ci-flow,5_1_grt,0.059,0.0,0.100,209,,5.113,2223980,67.2,icache_tag_copies.rst
icache_16_route,RTL e1c29a5048ea (98466 cells) final settings by make ci-flow,5_route,,,,,0,5.113,,,icache_tag_copies.rst
icache_17_place,RTL e1c29a5048ea (98466 cells) bank channel 140 um,3_place,-1.44,-3883.3,-0.48,,,5.113,2172340,66.2,icache_tag_copies.rst
icache_17_grt,RTL e1c29a5048ea (98466 cells) bank channel 140 um,5_1_grt,0.038,0.0,0.095,743,,5.113,2257960,67.9,icache_tag_copies.rst
icache_18_eco2,RTL 0b4fd9c8dd89 (98389 cells) frozen outline,6_final,-0.419,,0.082,,0,5.124,,,icache_freeze_layout.rst
icache_19_grt,RTL 0b4fd9c8dd89 (98389 cells) feed-through placement and area price,5_1_grt,0.142,,,178,,5.124,,,icache_freeze_layout.rst
icache_19_eco2,RTL 0b4fd9c8dd89 (98389 cells) feed-through placement and area price,6_final,0.033,,0.070,,0,5.124,,,icache_freeze_layout.rst
icache_20_grt,RTL 0b4fd9c8dd89 (98389 cells) voters kept,5_1_grt,0.107,,,168,,5.124,,,icache_freeze_layout.rst
icache_20_eco2,RTL 0b4fd9c8dd89 (98389 cells) voters kept,6_final,0.023,,0.055,,0,5.124,,,icache_freeze_layout.rst
icache_21_place,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,3_place,-1.385,-2496.2,-0.461,,,5.124,2165580,65.9,icache_adjustments.rst
icache_21_grt,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,5_1_grt,0.107,0.0,0.017,168,,5.124,2287240,68.4,icache_adjustments.rst
icache_21_route,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,5_route,,,,,0,5.124,,,icache_adjustments.rst
icache_21_eco2,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,6_final,0.023,0.0,0.055,,0,5.124,,,icache_adjustments.rst
icache_22_place,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.5/0.15/0.15/0.15 on 6 threads,3_place,-1.489,-3286.5,-0.464,,,5.124,2165770,65.9,icache_adjustments.rst
icache_22_grt,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.5/0.15/0.15/0.15 on 6 threads,5_1_grt,0.105,0.0,0.035,27,,5.124,2281540,68.3,icache_adjustments.rst
icache_22_route,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.5/0.15/0.15/0.15 on 6 threads,5_route,,,,,0,5.124,,,icache_adjustments.rst
icache_23_place,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.5/0.1/0.1/0.1 on 6 threads,3_place,-1.341,-2586.9,-0.416,,,5.124,2167080,65.9,icache_adjustments.rst
icache_23_grt,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.5/0.1/0.1/0.1 on 6 threads,5_1_grt,0.110,0.0,0.057,9,,5.124,2280470,68.2,icache_adjustments.rst
icache_23_route,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.5/0.1/0.1/0.1 on 6 threads,5_route,,,,,0,5.124,,,icache_adjustments.rst
icache_24_place,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.1/0.1/0.1 on 6 threads,3_place,-1.531,-2736.3,-0.420,,,5.124,2166910,65.9,icache_adjustments.rst
icache_24_grt,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.1/0.1/0.1 on 6 threads,5_1_grt,0.131,0.0,0.044,2,,5.124,2280150,68.2,icache_adjustments.rst
icache_24_route,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.1/0.1/0.1 on 6 threads,5_route,,,,,0,5.124,,,icache_adjustments.rst
icache_25_place,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,3_place,-1.531,-2736.3,-0.420,,,5.124,2166910,65.9,icache_adjustments.rst
icache_25_grt,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,5_1_grt,0.131,0.0,0.044,2,,5.124,2280150,68.2,icache_adjustments.rst
icache_25_route,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,5_route,,,,,0,5.124,,,icache_adjustments.rst
icache_25_eco2,RTL 0b4fd9c8dd89 (98389 cells) committed flow by make layout,6_final,0.018,0.0,0.083,,0,5.124,,,icache_adjustments.rst
icache_26_place,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.05/0.05/0.05,3_place,-1.886,-5131.6,-0.394,,,5.124,2168970,66.0,icache_adjustments.rst
icache_26_grt,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.05/0.05/0.05,5_1_grt,0.112,0.0,0.059,0,,5.124,2282810,68.3,icache_adjustments.rst
icache_26_route,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.05/0.05/0.05,5_route,,,,,0,5.124,,,icache_adjustments.rst
icache_26_eco2,RTL 0b4fd9c8dd89 (98389 cells) adjustments 0.3/0.05/0.05/0.05,6_final,0.033,0.0,0.103,,0,5.124,,,icache_adjustments.rst
icache_27_place,RTL after freeze (99686 cells) committed flow by make layout,3_place,-1.343,-3194.2,-0.364,,,5.124,2174820,66.1,icache_refetch_walker.rst
icache_27_grt,RTL after freeze (99686 cells) committed flow by make layout,5_1_grt,0.164,0.0,0.030,1,,5.124,2282150,68.3,icache_refetch_walker.rst
icache_27_route,RTL after freeze (99686 cells) committed flow by make layout,5_route,,,,,0,5.124,,,icache_refetch_walker.rst
icache_27_eco2,RTL after freeze (99686 cells) committed flow by make layout,6_final,0.028,0.0,0.083,,0,5.124,,,icache_refetch_walker.rst
icache_28_place,RTL after freeze (99686 cells) with slice regions of named cells,3_place,-2.56,-5840.7,,,,5.124,,,icache_slices.rst
icache_28_grt,RTL after freeze (99686 cells) with slice regions of named cells,5_1_grt,0.10,0.0,,430,,5.124,,,icache_slices.rst
icache_28_finish,RTL after freeze (99686 cells) with slice regions of named cells,6_finish,-0.64,-7.0,,,0,5.124,,,icache_slices.rst
icache_29_place,RTL after freeze (99686 cells) with suggested slice regions,3_place,-2.56,-5840.7,,,,5.124,,,icache_slices.rst
icache_30_place,RTL after freeze (99686 cells) with slice regions of the slices' logic,3_place,-2.47,-5623.8,,,,5.124,,,icache_slices.rst
icache_30_grt,RTL after freeze (99686 cells) with slice regions of the slices' logic,5_1_grt,-0.50,-182.0,,47,,5.124,,,icache_slices.rst
icache_31_eco1,RTL after freeze (99686 cells) routed layout of icache_27 with the flow's LEF via resistance,6_final,-0.098,-0.55,-0.060,,,5.124,,,icache_correlation.rst
icache_31_eco2,RTL after freeze (99686 cells) routed layout of icache_27 with the flow's LEF via resistance,6_final,0.023,0.0,0.012,,0,5.124,,,icache_correlation.rst
icache_35_place,RTL after freeze (99686 cells) with slice tag pipe and valid array regions,3_place,-4.80,-14453.7,,,,5.124,,,icache_slices.rst
icache_36_place,RTL after freeze (99686 cells) with slice and valid array regions,3_place,-6.83,-15439.0,,,,5.124,,,icache_slices.rst
icache_32_place,RTL slot order (100318 cells) make layout of commit 1e7771d,3_place,-1.36,-1040.0,,,,5.124,,,icache_slot_order.rst
icache_32_grt,RTL slot order (100318 cells) make layout of commit 1e7771d,5_1_grt,0.106,0.0,0.019,1,,5.124,,,icache_slot_order.rst
icache_32_route,RTL slot order (100318 cells) make layout of commit 1e7771d,5_route,,,,,0,5.124,,,icache_slot_order.rst
icache_32_eco2,RTL slot order (100318 cells) make layout of commit 1e7771d,6_final,0.004,0.0,0.003,,0,5.124,,,icache_slot_order.rst
icache_33_grt,RTL slot order (100318 cells) global route of icache_32 with 100 congestion rounds,5_1_grt,,,,1,,5.124,,,icache_slot_order.rst
icache_34_grt,RTL slot order (100318 cells) Metal2 reserve 0.25,5_1_grt,,,,5,,5.124,,,icache_slot_order.rst
signoff_6,RTL slot order (100318 cells) release run of commit 1e7771d on icache_32,signoff,0.125,,0.137,1,0,5.124,2320287,69.1,icache_release.rst
icache_37_place,RTL install fix (100498 cells) make layout of commit c72dfbb,3_place,-0.600,,,,,5.124,,,icache_install_fix_layout.rst
icache_37_grt,RTL install fix (100498 cells) make layout of commit c72dfbb,5_1_grt,0.104,,0.042,2,,5.124,,,icache_install_fix_layout.rst
icache_37_route,RTL install fix (100498 cells) make layout of commit c72dfbb,5_route,,,,,0,5.124,,,icache_install_fix_layout.rst
icache_37_eco2,RTL install fix (100498 cells) make layout of commit c72dfbb,6_final,0.052,0.0,0.012,,0,5.124,,,icache_install_fix_layout.rst
ov1_grt,RTL install fix (100498 cells) partial blockage before companion pin edges,5_1_grt,0.110,,0.054,1,,5.124,,,icache_install_fix_layout.rst
signoff_7,RTL install fix (100498 cells) release run of commit 1dfc4f8 on icache_37,signoff,0.141,,0.131,2,0,5.124,2327190,,icache_release.rst
drc_extra_37,RTL install fix (100498 cells) drc with the kit's extra rules on icache_37,signoff,,,,,0,5.124,,,icache_release.rst
icache_eco_final,SRAM scan hold ECO (patched RTL 100663 cells) make eco on icache_37,6_final,0.052,0.0,0.012,,0,5.124,,,icache_eco_scan_hold.rst
icache_eco,SRAM scan hold ECO whole sign-off with --record (first shift constraints),signoff,0.123,,0.131,,0,5.124,2327197,69.2,icache_eco_scan_hold.rst
eco_shift_fix,SRAM scan hold ECO corrected shift constraints (exceptions constrained sdc slack clocks),signoff,0.123,,0.131,,,5.124,,,icache_eco_scan_hold.rst
signoff_8,SRAM scan hold ECO release run of commit 19077b1 on icache_eco,signoff,0.123,,0.131,,0,5.124,2327197,69.2,icache_release.rst
r2a,release 2.0 first netlist 9a2b104 (100731 cells) no regions,5_1_grt,0.00,,,2,,5.124,,,icache_slices_2.rst
r2b,release 2.0 first netlist; slice regions with logic and tag pipe strips,5_1_grt,-1.77,,,119,,5.124,,,icache_slices_2.rst
r2c,release 2.0 first netlist; as r2b at density 0.55,5_1_grt,-2.32,,,843,,5.124,,,icache_slices_2.rst
r2j,release 2.0 first netlist; wider tag strips and centre box,5_1_grt,-2.44,,,248,,5.124,,,icache_slices_2.rst
r2r,release 2.0 first netlist; tag strips without sequencers,5_1_grt,-3.22,,,118,,5.124,,,icache_slices_2.rst
r2s,release 2.0 first netlist; as r2r with centre box,5_1_grt,-2.57,,,1026,,5.124,,,icache_slices_2.rst
icache_38,release 2.0 RTL 017a5a7 (100838 cells) make layout,6_final,0.075,0.0,-0.014,0,0,5.124,2345020,69.6,icache_release.rst
bench2,release 2.0 RTL 017a5a7; sign-off bench with the fill group check in its file list (design check fails on it),signoff,,,,,,,,,icache_release.rst
mutants3,release 2.0 RTL 017a5a7 mutants only (24 of 30 all; 17 of 20 control),signoff,,,,,,,,,icache_release.rst
rec3,icache_38 size placement routing power slack constrained exceptions with --record,signoff,0.223,,0.123,,0,5.124,2345020,,icache_release.rst
rec3b,release 2.0 bench and goals with --record,signoff,,,,,,,,,icache_release.rst
views_38,icache_38 hand-off views and views check (62 of 62),views,,,,,,5.124,,,icache_release.rst
signoff_9,release 2.0 commit 66cc6b8 make signoff in a clean clone; release command killed (out of memory) after 7 checks,signoff,,,,,,5.124,,,icache_release.rst
drc_extra_38,icache_38 drc with the kit's extra rules; stopped unfinished at the landing,signoff,,,,,,5.124,,,icache_release.rst
mutants4,dev build commit eea2113 bench with macro access checks: lock design bench mutants (26 of 30 all; 17 of 20 control),signoff,,,,,,,,,icache_release.rst
signoff_10,release 2.0 commit 0359640 make signoff in a clean clone: SIGNOFF PASS (30 passed) on icache_38,signoff,0.223,,0.123,0,0,5.124,2345023,69.6,icache_release.rst
drc_extra_38d,icache_38 drc with the kit's extra rules: PASS 3 of 3 no marker,signoff,,,,,0,5.124,,,icache_release.rst
icache_39,release 2.1 RTL ee763c6 (100593 cells) make layout,6_final,0.056,0.0,-0.019,0,0,5.124,2359570,69.9,icache_release.rst
slack_39,icache_39 slack and electrical (development build),signoff,0.148,,0.132,,,5.124,,,icache_release.rst
cross_39,icache_39 crossings with the narrowed reset entry (development build): 8 of 8,signoff,,,,,,5.124,,,icache_release.rst
func_39,commit ee763c6 bench coverage mutants (development build): 16 of 16; 3 of 3; mutants pass (survivors 9 13 14 23 all; 90 98 108 control),signoff,,,,,,,,,icache_release.rst
rec4,icache_39 size placement routing power slack constrained exceptions with --record,signoff,0.148,,0.132,,0,5.124,2359570,,icache_release.rst
views_39,icache_39 hand-off views and views check (62 of 62),views,,,,,,5.124,,,icache_release.rst
signoff_11,release 2.1 commit d3e9e4a make signoff in a clean clone: SIGNOFF PASS (30 passed) on icache_39,signoff,0.148,,0.132,0,0,5.124,2359571,69.9,icache_release.rst
icache_40,release 2.2 RTL c92ab8c (100077 cells) make layout,6_final,0.021,0.0,0.004,3,0,5.124,2349990,69.7,icache_release.rst
e1_40,icache_40 structure equiv crossings: 7 of 7; 6 of 6; 8 of 8 (slack and electrical killed for memory beside other runs),signoff,,,,,,5.124,,,icache_release.rst
func_40,commit c92ab8c's RTL bench coverage mutants (development build): coverage 3 of 3; mutants pass (survivors 9 13 22 23 all; 90 98 109 control); bench build killed for memory,signoff,,,,,,,,,icache_release.rst
rec5,icache_40 size placement routing power slack constrained exceptions with --record,signoff,0.123,,0.134,,0,5.124,2349990,,icache_release.rst
views_40,icache_40 hand-off views and views check (62 of 62),views,,,,,,5.124,,,icache_release.rst
signoff_12,release 2.2 commit 1a88ba1 make signoff in a clean clone: SIGNOFF PASS (30 passed) on icache_40,signoff,0.123,,0.134,3,0,5.124,2349987,69.7,icache_release.rst
icache_41,release 2.3 RTL fdd67ec (99821 cells) make layout,6_final,0.050,0.0,-0.024,0,0,5.124,2347560,69.6,icache_release.rst
views_41,icache_41 hand-off views and views check (62 of 62),views,,,,,,5.124,,,icache_release.rst
rec6,icache_41 size placement routing power slack constrained exceptions with --record,signoff,0.193,,0.135,,0,5.124,2347560,,icache_release.rst
signoff_13,commit 98904aa make signoff in a clean clone in the cache folder: SIGNOFF FAIL (28 passed; record failed on snoop stale cycles 3 against 2; lock not applicable) on icache_41,signoff,0.193,,0.135,0,0,5.124,2347556,69.6,icache_release.rst
rec7,icache_41 lock design bench with --record (snoop stale cycles 3),signoff,,,,,,,,,icache_release.rst
signoff_14,release 2.3 commit 81ca750 make signoff in a clean clone: SIGNOFF PASS (30 passed) on icache_41,signoff,0.193,,0.135,0,0,5.124,2347556,69.6,icache_release.rst
icache_42,release 2.3 RTL fdd67ec make layout with ECO rounds 3 and 4 (port hold) on icache_41,6_final,0.034,0.0,0.013,0,0,5.124,2347570,69.6,icache_port_hold.rst
views_42,icache_42 hand-off views and views check (62 of 62),views,,,,,,5.124,,,icache_release.rst
rec8,icache_42 size placement routing power slack constrained exceptions with --record,signoff,0.193,,0.135,,0,5.124,2347570,,icache_release.rst
signoff_15,release 2.4 commit 6e0f935 make signoff in a clean clone: SIGNOFF FAIL (29 passed; rtl failed on six synchronizer registers) on icache_42,signoff,0.193,,0.135,0,0,5.124,2347567,69.6,icache_release.rst
rtl41,icache_41 final netlist signoff run --only rtl (same signoff 1.6d that passed it in signoff_14): FAIL on six synchronizer registers,signoff,,,,,,,,,icache_release.rst
rtl42,icache_42 final netlist signoff run --only rtl: FAIL on the same six synchronizer registers,signoff,,,,,,,,,icache_release.rst
rtl42b,icache_42 final netlist signoff run --only rtl (replaced machine): FAIL on the same six synchronizer registers,signoff,,,,,,,,,icache_release.rst
signoff_16,release 2.4 clean clone of 56e5b0d (build inputs of 6e0f935) make signoff: SIGNOFF PASS (30 passed) on icache_42,signoff,0.193,,0.135,0,0,5.124,2347567,69.6,icache_release.rst
