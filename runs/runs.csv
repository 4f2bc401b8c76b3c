run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,power_mw,placed_cells,record
first_synthesis_32taps,uncommitted,synthesis,,,,,,1566911,,,first_synthesis.rst
first_synthesis_24taps,a65afda,synthesis,,,,,,1461725,,,first_synthesis.rst
grid_metal5_over_logic,uncommitted,floorplan,,,,,,,,,grid_channels.rst
ci_placement,d1df23a,detailed placement,0.560,0.000,-0.275,0.099 (placement),,,,,ci_placement.rst
clock_tree,f33d01b,clock tree,1.896,0.000,0.100,,,1649671,,,clock_tree.rst
global_route,f33d01b,global route,1.927,0.000,0.101,0,,1659420,,,first_route.rst
detailed_route,f33d01b,detailed route,1.942,0.000,0.031,0,0,1659425,,,first_route.rst
final_eco,f33d01b,final after ECO,1.947,0.000,0.131,0,0,1680131,,,first_route.rst
first_signoff,eb723e5,sign-off,1.524,0.000,0.129,0,0,1670393,,,first_signoff.rst
full_signoff_extra_rules,ef4c9e3,sign-off,1.524,0.000,0.129,0,0,1670393,,,first_signoff.rst
rtl_check_synthesis,eb6f0ed,synthesis,,,,,,1461790,,,rtl_proof.rst
handoff_views,8044904,hand-off views,,,,,,,,,handoff_views.rst
decap_fill_after_route,uncommitted,fill after routing (trial),,,,,0,,,,pins_and_decap.rst
decap_abutment_array,uncommitted,cell array (trial),,,,,0,,,,pins_and_decap.rst
port_registers_a,uncommitted,final after ECO,1.837,0.000,0.101,,,,,,pins_and_decap.rst
port_registers_b,uncommitted,final after ECO,1.924,0.000,0.102,,,,,,pins_and_decap.rst
port_registers_c,uncommitted,final after ECO,1.929,0.000,0.102,,,,,,pins_and_decap.rst
port_registers_d_clock_tree,7e2b0a0,clock tree,1.979,0.000,0.100,,,,,,pins_and_decap.rst
port_registers_d_global_route,7e2b0a0,global route,1.886,0.000,0.100,0,,,,,pins_and_decap.rst
port_registers_d_detailed_route,7e2b0a0,detailed route,1.935,0.000,0.043,0,0,,,,pins_and_decap.rst
port_registers_d_final,7e2b0a0,final after ECO,1.933,0.000,0.100,0,0,,,,pins_and_decap.rst
port_registers_d_signoff,7e2b0a0,sign-off (slack electrical layout drc),1.834,0.000,0.112,0,0,1674349,,,pins_and_decap.rst
closure_signoff,ea63aa9,sign-off,1.885,0.000,0.121,0,0,1670655,33.65,43566,release_1_0.rst
release_1_0,e805021,sign-off (clean checkout),1.885,0.000,0.121,0,0,1670655,33.65,43566,release_1_0.rst
rtl_idle,1a3a692,rtl check alone (idle machine),,,,,,,,,rtl_proof.rst
rtl_loaded,1a3a692,rtl check alone (one shared core),,,,,,,,,rtl_proof.rst
release_1_1,4e0e686,sign-off (clean checkout),1.885,0.000,0.121,0,0,1670655,33.65,43566,release_1_1.rst
base,4e0e686,"final, power check",,,,,,,33.652,43566,power_and_area.rst
corr,uncommitted,"final, power check",,,,,,,29.430,42761,power_and_area.rst
gate,uncommitted,"final, power check",,,,,,,31.086,43471,power_and_area.rst
hold,uncommitted,"final, power check",,,,,,,33.527,41332,power_and_area.rst
all,uncommitted,"final, power check",,,,,,,29.192,41138,power_and_area.rst
cts1,uncommitted,"final, power check (window missed)",,,,,,,24.965,41258,power_and_area.rst
all2,uncommitted,"final, power check",,,,,,,27.547,40588,power_and_area.rst
cI,uncommitted,"final, power check",,,,,,,28.865,39771,power_and_area.rst
cL,uncommitted,"final, power check",,,,,,,27.063,39593,power_and_area.rst
cP,uncommitted,"final, power check (divider moved, dropped)",,,,,,,27.669,40660,power_and_area.rst
cR,uncommitted,"final, power check",,,,,,,27.066,39694,power_and_area.rst
v1,uncommitted,"sign-off slack (ties shared, dropped)",1.400,0.000,0.001,,,,27.035,39555,power_and_area.rst
cand,uncommitted,"sign-off (whole, in a copy; views and record not renewed yet)",1.306,0.000,0.048,,,,27.063,39687,power_and_area.rst
release_1_2,2e6de80,sign-off (clean checkout),1.306,0.000,0.048,0,0,1629076,27.06,39687,release_1_2.rst
eco_check,a24629c,"sign-off of the ECO configuration (copy of an earlier patch, record not written)",1.308,0.000,0.048,,0,1629684,27.09,39721,release_1_3.rst
release_1_3_frozen,2f9a669,sign-off of release 1.2 design (clean checkout),1.306,0.000,0.048,0,0,1629076,27.06,39687,release_1_3.rst
release_1_3,2f9a669,sign-off of the ECO (clean checkout),1.308,0.000,0.048,0,0,1629684,27.09,39721,release_1_3.rst
grade_baseline,uncommitted,"timing of the release 1.3 layout at the grade's periods, sign-off's library (kit library: -0.494, 67 endpoints)",-0.102,-0.453,0.014,,,,,,release_1_4_baseline.rst
grade_synth1,uncommitted,synthesis of the grade's copy at 6.982 ns,,,,,,1431206,,,release_1_4_grade.rst
grade_first,uncommitted,"sign-off of the grade's first layout (pins placed afresh: frozen failed; record not written)",0.666,0.000,0.041,0,0,1625859,32.63,39543,release_1_4_grade.rst
grade_check,ea4603a-dirty,"sign-off of the grade in release 1.3's slot (record not written)",0.638,0.000,0.028,0,0,1627011,32.93,39695,release_1_4_grade.rst
density_1_3,uncommitted,density deck on the release 1.3 layout 2dd2215f4676,,,,,,,,,release_1_4_grade.rst
release_1_4_frozen,368936c,sign-off of release 1.2 design (clean checkout),1.306,0.000,0.048,0,0,1629076,27.06,39687,release_1_4.rst
release_1_4_eco,368936c,sign-off of the release 1.3 ECO (clean checkout),1.308,0.000,0.048,0,0,1629684,27.09,39721,release_1_4.rst
release_1_4,368936c,"sign-off of the 143.22 MHz grade (clean checkout; floorplan check from cfae40e, same build)",0.638,0.000,0.028,0,0,1627011,32.93,39695,release_1_4.rst
grade_release,cfae40e,signoff run --release of the grade on the release_1_4 build,0.638,0.000,0.028,0,0,1627011,32.93,39695,release_1_4.rst
compact_synth1,uncommitted,synthesis of the compact derivative's copy,,,,,,1428593,,,release_1_5_compact.rst
compact_place_1,uncommitted,global route of the plan's macro arrangement (compact),0.669,0.000,0.043,145 tracks,,,,,release_1_5_compact.rst
compact_place_2,uncommitted,global route of the final macro arrangement (compact),0.696,0.000,0.040,0,,,,,release_1_5_compact.rst
compact_1,094d979,sign-off of the compact derivative's first layout,1.003,0.000,0.045,0,0,1625950,26.91,39567,release_1_5_compact.rst
release_1_5_frozen,cdb1bef,sign-off of release 1.2 design (clean checkout),1.306,0.000,0.048,0,0,1629076,27.06,39687,release_1_5.rst
release_1_5_eco,cdb1bef,sign-off of the release 1.3 ECO (clean checkout),1.308,0.000,0.048,0,0,1629684,27.09,39721,release_1_5.rst
release_1_5_143,cdb1bef,sign-off of the 143.22 MHz grade (clean checkout),0.638,0.000,0.028,0,0,1627011,32.93,39695,release_1_5.rst
release_1_5,cdb1bef,sign-off of the compact derivative (clean checkout),1.003,0.000,0.045,0,0,1625950,26.91,39567,release_1_5.rst
tree_levels_2,5855c1c,tree level report of the compact layout written again with its generator line,,,,,,,,,release_1_5.rst
p1_synth_1,uncommitted,first synthesis of the single-port derivative's copy (cell budget),,,,,,1291912,,,release_1_6_1p.rst
p1_place_1,uncommitted,global placement of the 4230 x 358 site outline (floorplan check 51.88%),,,,,,,,,release_1_6_1p.rst
p1_place_2,uncommitted,placement of the 4230 x 357 site outline (52.03%); word register read missed with ideal clocks,-0.007,-0.007,,,,,,,release_1_6_1p.rst
p1_place_3,uncommitted,word registers at the banks' output pins; global route without overflow,0.458,0.000,0.039,0,,,,,release_1_6_1p.rst
p1_final_1,uncommitted,first routed layout; first tree crossing clk_div2 to clk 0.601 ns,0.447,0.000,0.000,0,,,,,release_1_6_1p.rst
p1_final_2,uncommitted,buffer before each capture bank clock pin; crossing 0.489 ns,0.453,0.000,0.006,0,0,,,,release_1_6_1p.rst
p1_signoff_2,uncommitted,working sign-off of p1_final_2 (all but the record),0.781,0.000,0.025,0,0,1481667,26.74,39423,release_1_6_1p.rst
p1_density_1,fed3532,metal density of the single-port derivative (layout cdc730118920),,,,,,,,,release_1_6_1p.rst
release_1_6_frozen,fed3532,sign-off of release 1.2 design (clean checkout),1.306,0.000,0.048,0,0,1629076,27.06,39687,release_1_6.rst
release_1_6_eco,fed3532,sign-off of the release 1.3 ECO (clean checkout),1.308,0.000,0.048,0,0,1629684,27.09,39721,release_1_6.rst
release_1_6_143,fed3532,sign-off of the 143.22 MHz grade (clean checkout),0.638,0.000,0.028,0,0,1627011,32.93,39695,release_1_6.rst
release_1_6_compact,fed3532,sign-off of the compact derivative (clean checkout),1.003,0.000,0.045,0,0,1625950,26.91,39567,release_1_6.rst
release_1_6,fed3532,sign-off of the single-port derivative (clean checkout),0.781,0.000,0.025,0,0,1481667,26.74,39423,release_1_6.rst
e17_signoff1,0e4402f,sign-off of the release 1.7 ECO (working checkout),0.781,0.000,0.028,0,0,1481736,26.75,39429,release_1_7_eco.rst
release_1_7_frozen,55d609c,sign-off of release 1.2 design (clean checkout),1.306,0.000,0.048,0,0,1629076,27.06,39687,release_1_7.rst
release_1_7_eco,55d609c,sign-off of the release 1.3 ECO (clean checkout),1.308,0.000,0.048,0,0,1629684,27.09,39721,release_1_7.rst
release_1_7_143,55d609c,sign-off of the 143.22 MHz grade (clean checkout),0.638,0.000,0.028,0,0,1627011,32.93,39695,release_1_7.rst
release_1_7_compact,55d609c,sign-off of the compact derivative (clean checkout),1.003,0.000,0.045,0,0,1625950,26.91,39567,release_1_7.rst
release_1_7_1p,55d609c,sign-off of the single-port derivative (clean checkout),0.781,0.000,0.025,0,0,1481667,26.74,39423,release_1_7.rst
release_1_7,55d609c,sign-off of the release 1.7 ECO (clean checkout),0.781,0.000,0.028,0,0,1481736,26.75,39429,release_1_7.rst
r18_layout_1,uncommitted,four layouts with the HOLD reset and chip line changes; derivative pins moved,0.726,0.000,0.010,,,,,,release_1_8_layout.rst
r18_pre_signoff,uncommitted,whole sign-off of the first 117.6 MHz layout (6b5bf60a4738): all but rebuilt and record passed,1.080,0.000,,,0,,27.33,,release_1_8_layout.rst
r18_race_1,uncommitted,reset race bench on the first RTL: answer gate read by 33 flops,,,,,,,,,release_1_8_layout.rst
r18_race_2,uncommitted,reset races at every edge: partial answer load and full flag without payload,,,,,,,,,release_1_8_layout.rst
r18_layout_2,1766bf7,final layouts 8d6f3f2875b0 dffe52ea3684 f37a944206a7 dbf9ff4f9e27 (flow slacks of the 117.6 MHz layout),0.955,0.000,0.014,,,,,,release_1_8_layout.rst
r18_layout_3,5b7ee8b,117.6 MHz layout with the clk pin rows free of port chains (f9f48549333a),0.959,0.000,0.013,,,,,,release_1_8_layout.rst
release_1_8_eco,bf86537,sign-off of the 117.6 MHz layout as level manakin_sqm_eco,1.330,0.000,0.011,0,0,1633924,27.48,39817,release_1_8.rst
release_1_8_143,bf86537,sign-off of the 143.22 MHz layout,0.697,0.000,0.056,0,0,1635002,33.77,39930,release_1_8.rst
release_1_8_compact,bf86537,sign-off of the compact layout,1.544,0.000,0.039,0,0,1630687,27.00,39875,release_1_8.rst
release_1_8_1p,bf86537,sign-off of the single-port layout as level manakin_sqm_1p,0.921,0.000,0.034,0,0,1494771,27.69,39629,release_1_8.rst
r19_bench,uncommitted,sign-off bench with the port monitor of release 1.9 on the mended two-port and single-port copies: 17 of 17 items each,,,,,,,,,release_1_9.rst
r19_race,uncommitted,reset races on the mended copy with the release 1.8 expectations: handshake edge 14 of 14 failed; expectations now follow the interface rule,,,,,,,,,release_1_9.rst
r19_ready_edge,uncommitted,ready-edge bench: 108 of 108 cases pass on the mended and single-port copies and fail on the release 1.8 copy,,,,,,,,,release_1_9.rst
r19_layout,5760c03,four layouts f2386da56e51 adf63837f917 fd0f30a19997 949b5826a010 with the ready flag change,,,,,,,,,release_1_9.rst
release_1_9_eco,870a9d9,sign-off of the 117.6 MHz layout as level manakin_sqm_eco,0.942,0.000,0.041,0,0,1632618,27.59,39803,release_1_9.rst
release_1_9_143,870a9d9,sign-off of the 143.22 MHz layout,0.690,0.000,0.039,0,0,1639168,33.96,39948,release_1_9.rst
release_1_9_compact,870a9d9,sign-off of the compact layout,0.955,0.000,0.042,0,0,1630504,27.37,39555,release_1_9.rst
r19_1p_first,870a9d9,sign-off of the single-port layout 949b5826a010: FAIL on hold from scan_in[4] (shift fast),0.849,0.000,-0.003,0,0,1493067,27.66,39829,release_1_9.rst
r19_hold_round,uncommitted,hold round in the layout tool with sign-off's library: 412 to 478 buffers on AXI outputs and not the failing path; dropped,,,,,,,,,release_1_9.rst
r19_hold_pad,7e4933f,single-port layout c290298f7f52 with one hold pad: sign-off slack passes (--only parasitics slack antenna),0.849,0.000,0.015,,,,,,release_1_9.rst
release_1_9_main,858fd1c,sign-off of the 117.6 MHz layout as level manakin_sqm,0.942,0.000,0.041,0,0,1632618,27.59,39803,release_1_9.rst
release_1_9_1p,47f6ef6,sign-off of the single-port layout c290298f7f52 as level manakin_sqm_1p,0.849,0.000,0.015,0,0,1493081,27.66,39830,release_1_9.rst
r19_1p_eco_first,47f6ef6,sign-off of level manakin_sqm_1p_eco on c290298f7f52 read a stale release 1.8 copy of its sources: FAIL gatesim and rtl; the sign-off now builds the copy,0.849,0.000,0.015,0,0,,,,release_1_9.rst
r19_1p_eco_second,c2f45ed,sign-off of level manakin_sqm_1p_eco with its copy rebuilt: FAIL on faults alone (the three fault patches took the old comments as context),0.849,0.000,0.015,0,0,1493081,27.66,39830,release_1_9.rst
release_1_9_1p_eco,251fcd8,sign-off of the single-port layout c290298f7f52 as level manakin_sqm_1p_eco (three release 1.7 faults caught),0.849,0.000,0.015,0,0,1493081,27.66,39830,release_1_9.rst
