source flow/config.tcl
source flow/power_config.tcl
set stage_input $build_dir/power_balanced.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $build_dir/balanced_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/balanced_$corner.spef
}

set start_places [cell_places]

# hold repair
# Every cell is held and locked, so the repair can only add buffers and its own legalization moves
# nothing else. The buffers are then legalized with every other cell locked, and only their nets are
# routed again.
set held {}
set statuses {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst isPlaced] && ![$inst isFixed]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
}
repair_timing -hold -hold_margin $hold_margin
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend buffers $inst
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}

foreach inst $buffers {
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
set touched {}
foreach inst $buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
check_places $start_places [lmap inst $buffers { $inst getName }]
global_route -end_incremental
if {[llength $buffers]} {
    detailed_route -output_drc $reports/power_hold_drc.rpt -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0
}

set report [open $reports/power_hold.rpt w]
puts $report "buffers_added [llength $buffers]"
puts $report "nets_routed [dict size $touched]"
foreach inst $buffers {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
    puts $report "routed $name"
}
close $report
puts "hold repair added [llength $buffers] buffers and routed [dict size $touched] nets again"

write_db $build_dir/power_held.odb
