run,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
r01_standin,placement,func,33.5,0.0,15.0,0.099,,8049,none (stand-in netlist)
r02_first_synthesis,synthesis,func,2,,,,,12818,6260f83
r03_first_placement,placement,func,35.4,0.0,15.1,0.0995,,16318,6260f83
r03_first_placement,placement,shift,6051.6,0.0,5.2,0.0995,,16318,6260f83
r04_check_bad_input,placement check,,,,,,,,e362f24
r05_band_fences,placement,func,-128.3,-413.5,15.0,0.1006,,,e362f24
r05_band_fences,placement,func,42.1,0.0,15.0,0.1006,,,e362f24
r06_gated_dividers,placement,func,43.1,0.0,15.0,0.091,,16792,e362f24
r06_gated_dividers,placement,shift,4708.5,0.0,15.0,0.091,,16792,e362f24
r07_scan_and_own_checks,placement (stitched chains),func,-1849.8,-53973.6,,,,,ec594eb
r07_channel_widths,global route,func,51.8,0.0,15.1,7069,,16343,bb58ec7
r07_channel_widths,global route,shift,3036.5,0.0,3.0,7069,,16343,bb58ec7
r08_freeze_outline,placement,func,50.6,0.0,-1.3,,,14803,c596eaf
r08_freeze_outline,global route,func,,,,469,,,c596eaf
r09_clock_trees,clock tree,func,27.3,0.0,14.9,,,16328,012891c
r10_first_route,detailed route,func,37.4,0.0,11.1,36,0,16745,012891c
r11_signoff,sign-off,func,49.9,0.0,9.9,78,0,16805,c3d8ffd
r11_signoff,sign-off,shift,5298.6,0.0,6.9,78,0,16805,c3d8ffd
r12_power_grid,sign-off (ir grid macros routing slack electrical),func,46.0,0.0,11.4,117,0,16319,f8cfeac
r12_power_grid,sign-off (slack),shift,5256.1,0.0,11.4,117,0,16319,f8cfeac
r15_handoff_views,final (hand-off views),func,40.0,0.0,11.7,79,0,16805,d3f8375
r15_handoff_views,final (hand-off views),shift,5281.3,0.0,7.6,79,0,16805,d3f8375
r16_coefficient_exponent,placement,func,43.0,0.0,17.7,,,,b777e8b
r16_coefficient_exponent,placement,shift,5517.5,0.0,-1.6,,,,b777e8b
r13_clock_tree,detailed route (designed tree),func,,,,,0,,290ce48
r14_hold_classes,sign-off (slack electrical),func,57.8,,-2.3,44,0,,0a8a26b
r14_hold_classes,sign-off (slack electrical),shift,,,-3.2,44,0,,0a8a26b
r17_clean_rebuilds,ECO (stopped in sign-off),func,18.8,0.0,-17.6,,0,,1f2230a
r17_clean_rebuilds,sign-off,func,22.0,0.0,4.2,,0,15803,3e16741
r17_clean_rebuilds,sign-off,shift,5125.6,0.0,2.0,,0,15803,3e16741
r18_signoff_pass,sign-off,func,21.9,0.0,5.2,,0,15805,d4577b4
r18_signoff_pass,sign-off,shift,5127.5,0.0,2.1,,0,15805,d4577b4
r19_clock_trials,clock tree (placement estimate),func,,,,,,,10fa41e
r20_cloned_gates,sign-off,func,52.2,0.0,-0.4,,0,16229,3f9290f
r20_cloned_gates,sign-off,shift,,0.0,-0.4,,0,16229,3f9290f
r21_designed_trees,final (own clock checks),func,,,,,,,bd27328
r23_capture_buffers,sign-off (slack passed; stopped in gatesim),func,,0.0,,,,,4d7f67f
r23_capture_buffers,sign-off (slack passed; stopped in gatesim),shift,,0.0,,,,,4d7f67f
r24_cloned_gates_feed,sign-off (timing),func,,0.0,-2.4,,,,7fdd87a
r24_cloned_gates_feed,sign-off (timing),shift,,0.0,-2.4,,,,7fdd87a
r25_t6_clk_est_ahead,final (trial; flow timing both corners),func,36.5,0.0,6.8,,,,trial
r25_t7_upper_macro_taps,final (trial; flow timing both corners),func,44.8,0.0,0.4,,,,trial
r25_t8_leaves_before_taps,final (trial; flow timing both corners),func,30.5,0.0,6.7,,,,trial
r25_t11_leaves_after_taps,final (trial; flow timing both corners),func,56.6,0.0,2.5,,,,trial
r25_t12_leaves_one_at_a_time,final (trial; flow timing both corners),func,32.3,0.0,5.0,,,,trial
r25_t13_leaves_one_at_a_time,final (trial; flow timing both corners),func,42.3,0.0,8.2,,,,trial
r25_t14_finer_launch_delay,final (trial; flow timing both corners),func,32.8,0.0,10.1,,,,3b0d00a
r26_release_1_1,sign-off,func,39.2,0.0,8.9,,0,15980,eeb6b1e
r26_release_1_1,sign-off,shift,4787.5,0.0,8.9,,0,15980,eeb6b1e
r26_t27_macro_pin_repeaters,final (trial; flow timing both corners),func,41.1,0.0,6.7,,,,trial
r27_t38_macro_branches,final (trial; flow timing both corners),func,22.6,0.0,11.3,,,,trial
r27_t46_macro_branches_eco_trim,final (trial; flow timing both corners),func,22.2,0.0,11.3,,,,1c63d7c
r28_release_1_2,sign-off,func,28.8,0.0,8.3,,0,15999,1c63d7c
r28_release_1_2,sign-off,shift,4866.8,0.0,8.3,,0,15999,1c63d7c
r29_t1_eco1_values_only,eco 1 patch (trial; router timing both corners),func,-213.0,-745.7,11.3,,,,trial
r29_t1_eco1_rare_nets_unmatched,eco 1 (trial; partial sign-off: equiv fails 6 registers),func,28.3,0.0,8.3,,,,trial
r29_t2_eco1_proved_matches,eco 1 (trial; router timing; partial sign-off: frozen fails 1 moved cell),func,22.0,0.0,11.4,,,,trial
r29_t3_eco1_start_cells_locked,eco 1 (trial; router timing; partial sign-off: electrical 4 pins over slew),func,22.1,0.0,,,,,trial
r29_t4_eco1_nearest_driver,eco 1 (trial; partial sign-off passes),func,28.8,0.0,8.2,,0,,f7ace0b
r30_release_1_3,sign-off (ECO 1 on release 1.2),func,28.8,0.0,8.2,,0,16003,561a493
r30_release_1_3,sign-off (ECO 1 on release 1.2),shift,4866.7,0.0,8.2,,0,16003,561a493
r31_t1_eco2_spare_flop,eco 2 (trial; router timing; partial sign-off: frozen clock_tree lists the spare flops),func,22.1,0.0,11.2,,,,trial
r31_t3_eco2_review_fixes,eco 2 (trial; partial sign-off passes but goals without bench figures),func,28.8,0.0,8.2,,0,16069,trial
r32_release_1_4,sign-off (ECO 2 on release 1.3),func,28.8,0.0,8.2,,0,16069,41d5157
r32_release_1_4,sign-off (ECO 2 on release 1.3),shift,4866.7,0.0,8.2,,0,16069,41d5157
r32_metal_trial_minor_5,metal trial (not released; frozen base_layers and equiv pass),func,28.8,0.0,8.2,,,,41d5157
r33_t1_eco3_first_layout,eco 3 (trial; router timing; partial sign-off: equiv fails on the arm gate's leaf copy),func,22.1,0.0,10.3,,,,trial
r33_t2_eco3_leaf_copies,eco 3 (trial; router timing; partial sign-off passes frozen equiv rtl slack electrical),func,22.1,0.0,9.3,,,,trial
r33_t3_eco3_coefficient_check,eco 3 (trial; router timing; partial sign-off: frozen figures for the goals),func,21.9,0.0,10.6,,,,trial
r34_release_1_5,sign-off (ECO 3 on release 1.4),func,28.6,0.0,7.1,,0,16070,431ee65
r34_release_1_5,sign-off (ECO 3 on release 1.4),shift,4865.5,0.0,7.1,,0,16070,431ee65
r35_t1_eco4_handover,eco 4 (trial; router timing; hand-over mend alone; not signed off),func,21.5,0.0,10.6,,,,trial
r35_t2_eco4_start_window,eco 4 (trial; router timing; partial sign-off: frozen figures for the goals),func,22.1,0.0,10.5,,,,trial
r36_release_1_6,sign-off (ECO 4 on release 1.5),func,28.6,0.0,7.1,,0,16072,ae4361f
r36_release_1_6,sign-off (ECO 4 on release 1.5),shift,4867.9,0.0,7.1,,0,16072,ae4361f
