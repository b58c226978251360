# design
set design ric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ric"}]
set macro_views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "$build_dir/kit"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_file constraints/ric_flow.sdc
set threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]
set seed 7

# kit
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set corners {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set site unithd
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
}

# floorplan
# The outline is fixed at RTL freeze. 46% starting utilization at 1.6:1 gave a core of 641 rows of
# 6,070 sites, and the die adds whole rows and sites around it, with its lower-left corner at the origin.
# Utilization counts cells with their scan flops, taps and macros over the core area.
set die_area {0.0 0.0 2811.98 1762.56}
set core_area {10.12 10.88 2802.32 1754.40}
set utilization 0.46
set aspect 1.6
set outer_strip 60.0
set edge_gap 30.0
set min_channel 50.0
set macro_halo 10.0
set mouth_depth 40.0
set pin_layer_side met3
set pin_layer_south met2
set pin_pitch 3.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 40.0
set strap5_width 3.2
set strap5_pitch 60.0

# routing
set routing_layers {li1 met1 met2 met3 met4 met5}
set top_signal_layer met4
set top_supply_layer met5
set signal_layers met1-$top_signal_layer
set clock_layers met3-$top_signal_layer

# scan
set scan_chains 8
set scan_apb_chain 7
set scan_enable scan_en
set scan_band 40.0
set scan_first_stages {*.stage *.stage$*}

# placement
set place_density 0.62
# The share of cell area that one percent of power is worth to placement and repairs, in percent; at
# 0 they weigh area and timing alone.
set place_power_worth 0.0
# A box {x1 y1 x2 y2} in um into which global placement puts every register of the APB clock, and
# no other cell; empty for none.
set apb_region {}

# gate cloning
set clone_limit 32
set clone_least 16
# Registers far from the rest of their group get a gate of their own, or the gate's edge is too slow.
set clone_span 250.0
set clone_pattern {*.u_gate*.u_cell}

# repair
set slew_margin 10
set cap_margin 10

# clock tree
set clock_port clk
set apb_clock_port pclk
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set root_offset 15.0
set trunk_reach 1100.0
set branch_offset 40.0
set tree_input_pattern {^sky130_fd_sc_hd__(clkbuf_\d+/A|clkinv_\d+/A|buf_\d+/A|inv_\d+/A|sdlclkp_\d+/CLK)$}

# clusters, each a module's register center cut into parts
set clock_clusters {
    lane0 {g_lane\[0\].*} 2
    lane1 {g_lane\[1\].*} 2
    lane2 {g_lane\[2\].*} 2
    lane3 {g_lane\[3\].*} 2
    input {u_input.*} 3
    packetizer {u_packetizer.*} 3
}
set cluster_rounds 10

# groups and leaves below each branch
set group_size 10
set group_span 400.0
set branch_loads 6
set branch_near 700.0
set flops_per_leaf 20
set leaf_span 120.0

# tree builder
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_cluster_size 24
set leaf_cluster_diameter 400
set leaf_max_skew 0.45

# balance on the routed design
set pad_buffer sky130_fd_sc_hd__clkbuf_2
set pad_least 0.15
set pad_share 0.75
set pad_rounds 3
# repair_design on the extracted routes before the last timing repair
set balance_repair_design 0

# timing repair after the tree
set hold_margin 0.1

# extraction
# Slow timing takes the kit's maximum RC rules and fast timing its minimum ones.
set extraction_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# clock limits
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set clock_slew_limit 0.5
# Wires of upper clock nets below met3 or under double width pass as pin access within this reach
# of a pin, about two rows.
set clock_stub_reach 5.0
# The clock spacing stage may shift the cells beside a cell that it moves by this much along their
# rows; at 0 it locks every other cell.
set eco_room_reach 0.0
# Given a reach, the stage also acts on the report's wires off met3 and met4 or under double width,
# and on spacing faults with no cell to move: it routes the clock net again with the nets beside it.
set eco_reroute_reach 0.0
# Given a keep, a spacing fault to a supply shape with no cell to move is routed again with a routing
# obstruction of this half width around the place, for that route alone.
set eco_supply_keep 0.0

# global route
# met1 carries the rails and most pin access, and met2 the ways down to it, so they keep the
# largest reserve. The clock trunks take part of met3 and met4 at double width.
set route_adjustments {met1 0.3 met2 0.3 met3 0.1 met4 0.1}
set route_iterations 100
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# fill
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
