run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,early_signoff,record
placed_trial_1,placed,0.228,0.000,0.048,0,not routed,,not run,placed_trial.rst
placed_trial_2,placed,0.226,0.000,0.048,0,not routed,,fail then pass,early_scan_ports.rst
placed_trial_3,placed,0.376,0.000,0.045,0,not routed,2274822,pass,placed_trial.rst
synth_effort_high,placed,0.226,0.000,0.048,0,not routed,,not run,placed_trial.rst
synth_setup_margin,placed,0.256,0.000,0.064,0,not routed,,not run,placed_trial.rst
trial_lanes_5,synthesis,,,,,,2491087,not run,trial_synthesis.rst
tree_module_taps,cts,,,,,not routed,,not run,clock_tree.rst
tree_center_only,cts,,,,,not routed,,not run,clock_tree.rst
tree_gates_lead,final,0.941,0.000,0.131,0,0,,fail (clocks),clock_tree.rst
route_1,cts,0.862,0.000,0.097,,not routed,,not run,first_route.rst
route_1,groute,0.765,0.000,0.105,0,not routed,,not run,first_route.rst
route_1,final,0.504,0.000,0.127,0,0,2305011,pass (partial),first_route.rst
signoff_first,signoff,0.898,0.000,0.131,0,0,4868257,full: record missing,signoff_first.rst
signoff_clean_fb00c61,signoff,0.747,0.000,0.130,0,0,4868257,full: PASS,signoff_clean.rst
clock_spacing_eco,final,0.504,0.000,0.127,0,0,,pass (partial),clock_spacing_eco.rst
signoff_clean_db81c84,signoff,0.746,0.000,0.130,0,0,4868257,full: PASS,signoff_clean.rst
outline_fixed_trial,signoff,0.798,0.000,0.119,0,0,4868257,partial: 20 passed (bench checks not built),outline_fixed.rst
signoff_577be7e,signoff,0.798,0.000,0.119,0,0,4868257,full: PASS,outline_fixed.rst
release_attempt_013e6c6,signoff,0.798,0.000,0.119,0,0,4868257,full: PASS (--release); CI failed on the commit,release_1_0.rst
release_attempt_bc5ce9e,signoff,,,,,,,ERROR: files written by a stopped run,release_1_0.rst
release_1_0,signoff,0.798,0.000,0.119,0,0,4868257,full: PASS (--release),release_1_0.rst
mutant_survivors,rtl,,,,,,,not a layout run,mutant_survivors.rst
eco_without_repair,eco routed,0.798,0.000,0.118,0,0,4868257,partial: electrical FAIL (389 slew pins at ss),eco_release_1_1.rst
eco_repair_before_route,eco routed,,,,0,0,4868257,not run: 17089 nets routed again,eco_release_1_1.rst
eco_repair_after_route,eco routed,0.798,0.000,0.111,0,0,4868257,partial: PASS (frozen equiv slack clocks electrical placement routing antenna),eco_release_1_1.rst
eco_record_2979898,signoff,0.798,0.000,0.111,0,0,4868257,full: PASS (--record),eco_release_1_1.rst
release_attempt_2979898,signoff,,,,,,,ERROR: ric_eco run with --release and --record together (ric PASS),release_1_1.rst
release_attempt_a960b6e,signoff,,,,,,,not ended: stopped with the machine,release_1_1.rst
release_attempt_ff457fd,signoff,0.798,0.000,0.111,0,0,4868257,full: PASS ric and ric_eco (--release); CI 21.6 min,release_1_1.rst
release_1_1,signoff,0.798,0.000,0.111,0,0,4868257,full: PASS ric and ric_eco (--release),release_1_1.rst
power_first_9b8862d,signoff,0.698,0.000,0.131,0,0,4868257,full: PASS but record (no ric_power row yet); 94.684 mW,power_release_1_2.rst
power_record_6497428,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric_power (--record); 94.686 mW,power_release_1_2.rst
release_1_2,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric ric_eco ric_power (--release); CI 18.2 min,release_1_2.rst
spare_record_49a43a2,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric_spare (--record); 94.688 mW; 1088 spares; 157 nets rerouted,spare_release_1_3.rst
release_1_3,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric ric_eco ric_power ric_spare (--release); CI 20.2 min (two lanes) and 13.7 min (three lanes),release_1_3.rst
metal_held_wires_first,metal routed,,,,0,289449,4868257,not run: held nets' own vias beside their special copies,metal_release_1_4.rst
metal_first_list,metal routed,,,,0,0,4868257,not run: eco_net_33181 0.755 ns at ss against 0.75,metal_release_1_4.rst
metal_dev_81dcc11,signoff,0.698,0.000,0.146,0,0,4868257,partial: PASS but goals (bench left out); 18 nets rerouted,metal_release_1_4.rst
metal_record_3dd5ea9,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric_metal (--record); 94.689 mW; 18 nets rerouted; 8 spares used,metal_release_1_4.rst
release_1_4,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric ric_eco ric_power ric_spare ric_metal (--release) at f3bb0e2; metal layout restored and its checks rerun at 41cff76; CI 13.0 min,release_1_4.rst
release_1_4_second,signoff,0.698,0.000,0.146,0,0,4868257,full: PASS ric ric_eco ric_power ric_spare ric_metal (--release) at 5378e51 in one run; checks handoff and 13 bad-input tests passed,release_1_4.rst
spare_count_c47c724,count,,,,,,,"not run: release 1.5 stopped before the edit; cluster 01 has 5 free logic cells, the two new flops need more than 5 together; 8 of 11 input nets beyond 0.75 ns with a branch to cluster 02",spare_count_release_1_5.rst
error_trial_met1,route,,,,,"stopped: 30 pins without access",,"not run: held met1 wires over new cells taken only within spacing of the cells' met1 shapes; the rule now takes the whole footprint",error_release_1_5.rst
error_trial_leaf0,final,0.457,0.000,0.136,0,0,,"project timing check only: both new flops on clknet_leaf_0_pclk took its typical slew from 122.5 to 144.5 ps, past 135 ps; the plan now picks a leaf with 25 ps of room",error_release_1_5.rst
error_record_f6664dc,signoff,0.698,0.000,0.150,0,0,4868257,"full: PASS ric_error (--record) at f6664dc in the working tree; 79 cells added, 25 removed, 239 nets rerouted; band check within 3.8 ps",error_release_1_5.rst
release_1_5,signoff,0.698,0.000,0.150,0,0,4868257,"full: PASS ric ric_eco ric_power ric_spare ric_metal ric_error (--release) at 74045e5 in one run beside the locked limits; checks, handoff, digests and 25 bad-input tests passed; CI 12.6 min",release_1_5.rst
fixes_trial_1_5_rtl,signoff,0.361,0.000,0.150,0,0,4868257,"full: FAIL goals (95.133 mW) and record; release 1.5's RTL as a new run, clock spacing stage skipped by a stand-in",fixes_release_1_6.rst
fixes_closure_4,spare final,0.699,0.000,0.159,0,0,,"sign-off subset: 96.16 mW, clk insertion 3.545 ns over 3.5, 3 clock layer faults; patched RTL",fixes_release_1_6.rst
fixes_closure_7,spare final,,,,0,0,,"sign-off subset: clock layers pass, 95.72 mW, slew and insertion (3.600 ns) fail, no pclk room for spares",fixes_release_1_6.rst
fixes_closure_10,spare final,0.721,0.000,0.128,0,0,,"sign-off subset: electrical pass, 95.088 mW",fixes_release_1_6.rst
fixes_closure_11,signoff,0.792,0.000,0.126,0,0,4868257,"full: FAIL gatesim (registers run: FRAMING set after power-up) and record; 94.854 mW, clk insertion 3.285 ns",fixes_release_1_6.rst
fixes_status_loaded,eco,,,,0,0,,"base clock spacing stage: 1 fault to a VDD via pad left after 20 rounds; cleared in round 13 with a 0.6 um routing obstruction for that route",fixes_release_1_6.rst
fixes_908ab3d,final,,,,0,0,,"project checks: clk insertion 3.937 ns and skew 0.814 ns (lane 0) fail, chain trace stops at a repair inverter pair; same in a fresh clone; release run refused --record",fixes_release_1_6.rst
fixes_dev_908ab3d,signoff,0.303,0.000,0.140,0,0,4868257,"full: FAIL frozen (clk and rst_n moved 3.4 um), goals (95.852 mW) and record; gatesim passes",fixes_release_1_6.rst
fixes_dev_03c4c7d,signoff,0.815,0.000,0.140,0,0,4868257,"full: FAIL electrical (3 pins of one net at 0.7537 ns) and record; pins copied from release 1.0, frozen passes; 94.721 mW; clk insertion 3.494 ns",fixes_release_1_6.rst
fixes_dev_4658b15,signoff,0.804,0.000,0.135,0,0,4868257,"full: OPEN record only, 30 passed; 94.733 mW; clk insertion 3.496 ns, skew 0.530 ns",fixes_release_1_6.rst
fixes_trial_lane0_three,spare final,0.414,0.000,0.126,0,0,,"trial copy: lane 0 in three clusters, clk insertion 3.359 ns, skew 0.381 ns; same final DEF as 4a499d1",fixes_release_1_6.rst
fixes_dev_4a499d1,signoff,0.683,0.000,0.131,0,0,4868257,"full: OPEN record only, 30 passed; 94.808 mW; clk insertion 3.359 ns, skew 0.381 ns",fixes_release_1_6.rst
release_1_6_8b39d38,signoff,0.683,0.000,0.131,0,0,4868257,"full with release bars: PASS ric_fixes (31 passed), project checks, hand-off (31 PASS), 8 bad-input targets and unit benches in a fresh clone; CI 7.9 min",release_1_6.rst
slew_check_release_1_6,clock report,,,,,,,"new network slew check on release 1.6's final DEF: FAIL, 19 of 8300 clk pins over 0.5 ns, worst clk_group_lane0_1_5/A 0.590 ns",slew_release_1_7.rst
slew_trial_spine_and_split,spare final,,,,0,,,"trial copy, tree builder changed: second spine driver and lane 0's first branch in two; 3 pins over, worst 0.600 ns; clk insertion 3.292 ns",slew_release_1_7.rst
slew_trial_with_repeater,spare final,,,,0,,,"trial copy: the same and a repeater for the farthest group; none over, worst 0.477 ns; clk insertion 3.372 ns, skew 0.481 ns",slew_release_1_7.rst
slew_eco_fill_kept,signoff,0.683,0.000,0.140,0,0,4868257,"full: FAIL electrical (110 pins over at ss, hold buffers legalized up to 330 um away) and goals (95.001 mW)",slew_release_1_7.rst
slew_dev_909c55c,signoff,0.683,0.000,0.140,0,0,4868257,"full: OPEN record only, 30 passed, then the record run with the same figures; 94.963 mW; worst clock pin 0.444 ns; clk insertion 3.434 ns, skew 0.514 ns",slew_release_1_7.rst
release_1_7_5fbcc30,signoff,0.683,0.000,0.140,0,0,4868257,"full with release bars: PASS ric_slew (31 passed, record 23 of 23), project checks, hand-off (31 PASS), slew-tests and fixes-unit in a fresh clone; CI 8.1 min",release_1_7.rst
