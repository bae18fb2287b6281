run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
place_first,8dc189d,placement,51.4,0,-3.3,0,not routed,7382
synth_first,8dc189d,synthesis,,,,,,6401
synth_lanes2,8dc189d,synthesis (LANES 2),,,,,,5732
route_abutted,d4ae6d1,detailed route,19.8,0,10.0,0,2,
route_first,303c938,final,33.0,0,10.4,0,0,7671
signoff_first,6600518,sign-off,37.2,0,9.1,0,0,7645
signoff_second,77914cc,sign-off,29.4,0,2.2,0,0,7627
signoff_third,303c938,sign-off,41.1,0,10.0,0,0,7671
signoff_freeze1,433567a,sign-off,met (not kept),0,met (not kept),0,0,not kept
signoff_freeze,fe1f7c1,sign-off,36.4,0,8.5,0,0,7658
signoff_outline,04cc862,sign-off (release bars; old feed points; record not renewed),38.6,0,8.2,,0,7697.7
eco_held_requests,9787c50,ECO on the route (router extraction),26.4,0,9.7,,0,
grid_east,a302f4d,ECO on the route (router extraction),29.8,0,5.7,,0,
signoff_record,edcd246,sign-off (record run),37.0,0,7.2,,0,7676.7
release_1_0,1754d35,sign-off (release bars),37.0,0,7.2,,0,7676.7
eco_layout,355e0c1,ECO on the release layout and timing stage (router extraction),14.1,0,5.7,,0,
eco_record,83b2460,sign-off of the ECO (record run),30.9,0,7.7,,0,7691.2
drc_draws,3b5883c,DRC on release 1.0 with seeds 1 to 7 (180 of 330 windows),,,,,0,
release_1_1,8e82a24,sign-off of release 1.0 and the ECO (release bars),30.9,0,7.7,,0,7691.2
spares_layout,a29e3ad,spare cells placed and routed on release 1.1,,,,,0,
spares_signoff,a29e3ad,sign-off of the spare layout (no record row yet),30.9,0,7.7,,0,7765.6
spares_record,cdb29fb,sign-off of the spare layout (record run),30.9,0,7.7,,0,7765.6
fix_first,af31c70,metal-only change with the framing term wired direct (partial sign-off),2.2,0,6.9,,,
fix_record,f7740c8,sign-off of the metal-only change (record run),21.4,0,7.5,,0,7765.6
drc_draws_1_2,5790509,DRC on release 1.2 with seeds 1 to 3 on the spare layout (141 of 330 windows) and seeds 1 to 7 on the SATURATED layout (180 of 330 windows),,,,,0,
release_1_2,4f60fff,sign-off of releases 1.0 and 1.1 and both layouts of 1.2 (release bars),21.4,0,7.5,,0,7765.6
grid_phases_1_2,288008f,drop at five phases of the assumed M8 grid on the SATURATED layout (worst 1.72% at 0.79),,,,,,
grade_plan_place,9226c21,grade synthesis and placement at 833 ps without the SLVT swap (plan),-128.1,-1472.3,-12.5,,not routed,
grade_trial_noslvt,9226c21,grade trial route without SLVT (partial sign-off: slack and drop),28.0,0,8.9,0,,
grade_record,bc2c7aa,sign-off of the grade (record run),35.3,0,8.1,0,0,8060.3
grade_grid_phases,0e5ec6a,drop at five phases of the assumed M8 grid on the grade (worst 1.95% at 0.79),,,,,,
grade_drc_draws,b8d1ee6,DRC on the grade with seeds 1 to 6 (183 of 330 windows),,,,,0,
release_1_3,6c26671,sign-off of releases 1.0 to 1.2 and the 1.2 GHz grade (release bars),35.3,0,8.1,,0,8060.3
wide_trial_stores_west,0f626f1,derivative trial route: stores beside the pairs (overflow on M6 at the norm store's pin edge),27.8,0,,40,0,
wide_trial_stores_east,0f626f1,derivative trial route: stores against the east edge (overflow over B1.2 from read registers behind it),,,,118,,
wide_trial_regions,f2edfed,derivative trial route: read registers held below their channels (plan; worst drop 1.06% at phase 0.19),24.4,0,,0,0,
wide_record,cadb0f3,sign-off of the derivative esm_wide (record run; drop at nine phases worst 1.06% at 0.19),29.4,0,9.7,0,0,7698.9
drc_draws_1_4,5f7c752,DRC draws on the three hand-off layouts (windows checked: SATURATED 228; grade 220; derivative 191 of 330),,,,,0,
grade_edge_phases,31f942a,drop at the south-edge phases 0.73 and 0.86 on the grade (1.88% and 1.85%) and the SATURATED layout (1.65% and 1.63%),,,,,,
release_1_4,31f942a,release run: all six configurations pass under the release bars (the grade and the derivative in make calls of their own after a full disk stopped the first),21.4,0,7.5,,0,
drop_sweep_saturated,75f600f,drop over the whole pitch of the SATURATED layout (16 phases; worst 1.72% VDD at 0.79 and 1.71% VSS at 0.92),,,,,,
drop_sweep_wide,75f600f,drop over the whole pitch of the derivative (16 phases; worst 1.00% VDD at 0.1667 and 1.06% VSS at 0.25),,,,,,
grade_mcs_trial,4244d62,grade trial route with the MCS store 18.09 um below the north edge (sweep worst 1.15% at 0.1667 VDD and 0.4167 VSS; spare distance 22.02 um with 31 groups),32.5,0,5.8,0,0,
grade_1_5_record,b99abb1,sign-off of the grade's new layout (record run; 32 area groups of spares; drop at five phases worst 1.15% at 0.1667),32.5,0,5.8,0,0,7939.8
drop_sweep_1200,1987cdf,drop over the whole pitch of the grade's final layout (16 phases; worst 1.15% VDD at 0.1667 and VSS at 0.4167),,,,,,
drc_draws_1_5,e19c9f7,DRC draws on the grade's new layout (record run and seeds 24 18 16; windows checked 148 of 330),,,,,0,
release_1_5,a24c102,release run: all six configurations pass under the release bars in one uninterrupted make signoff RELEASE=1 (221 minutes; peak disk 43.2 GiB),21.4,0,7.5,,0,
sector_write_bench,4631a0a,the two new testbench sequences on the function of release 1.2 (auto_frames and framing fail: pass on the old frame with the new sector; 49 beats dropped) and on the mended function (all twelve runs pass at 943 and 833 ps),,,,,,
saturated_1_6_record,91d23ed,sign-off of the 1.06 GHz hand-off layout from its own synthesis (record run; 37 spare groups 17.54 um; drop at five phases worst 1.72% at 0.79),38.0,0,6.5,0,0,7761.2
grade_1_6_record,91d23ed,sign-off of the grade's layout of the mended function (record run; 38 spare groups 17.71 um; drop at five phases worst 1.15% at 0.1667),44.0,0,9.0,0,0,8049.2
wide_1_6_record,91d23ed,sign-off of the derivative's layout of the mended function (record run; 37 spare groups 16.87 um; drop at nine phases worst 1.057% at 0.19),36.6,0,9.2,0,0,7668.1
drop_sweep_1_6,91d23ed,drop over the whole pitch of the three new layouts (16 phases each; 1.72% at 0.79; 1.15% at 0.1667; 1.05% at 0.25),,,,,,
saturated_1_6_release,91d23ed,sign-off of the 1.06 GHz layout under the release bars (faults 2 of 2; record 18/18),38.0,0,6.5,,0,7761.2
grade_1_6_release,91d23ed,sign-off of the grade under the release bars (faults 4 of 4; record 18/18),44.0,0,9.0,,0,8049.2
wide_1_6_release,91d23ed,sign-off of the derivative under the release bars (faults 5 of 5; record 19/19),36.6,0,9.2,,0,7668.1
drc_draws_1_6,91d23ed,DRC draws on the three new layouts (default and seeds 24 18; windows checked 135 134 129 of 330),,,,,0,
