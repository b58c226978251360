source flow/config.tcl
source flow/power_config.tcl
source flow/metal_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $build_dir/routed.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/error_routing.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set start_places [cell_places]

# parasitics of the routed ECO
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $build_dir/routed_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/routed_$corner.spef
}

# repair
# Only the new cells' nets may take buffers: every other cell and net is held, and every placed cell
# locked, so that nothing else changes.
set new_nets [nets_of [read_lines $build_dir/error_new_cells.txt]]
set held_insts {}
set held_nets {}
set statuses {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    if {[$inst isPlaced] && ![$inst isFixed]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set hold_before [sta::worst_slack -min -corner fast]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $error_hold_margin
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend buffers $inst
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# room for the buffers
# Fill around each buffer goes first, and the legalizer places the buffers with every other cell
# locked. The finish stage fills the sites left over.
set reach [expr {round(20.0 * $dbu)}]
set fill_cleared 0
foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    foreach inst [$block getInsts] {
        if {![regexp {__fill_\d+$} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $bx) <= $reach && abs($y - $by) <= $reach} {
            odb::dbInst_destroy $inst
            incr fill_cleared
        }
    }
}
foreach inst $buffers {
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_places $start_places {}
check_placement -verbose

# route of the buffers' nets
set buffer_names [lmap inst $buffers { $inst getName }]
set touched {}
set crossing {}
if {[llength $buffers]} {
    set touched [nets_of $buffer_names]
    set crossing [crossing_nets $buffer_names $touched 0.14]
    set touched [dict merge $touched $crossing]
    route_touched $touched $reports/error_repair_drc.rpt
    check_routed error_repair
    check_places $start_places {}
}

set report [open $reports/error_repair.rpt w]
puts $report [format "hold_worst_fast %.3f %.3f" $hold_before [sta::worst_slack -min -corner fast]]
puts $report "buffers_added [llength $buffers]"
puts $report "fill_cleared $fill_cleared"
puts $report "nets_routed [dict size $touched]"
puts $report "nets_crossing [dict size $crossing]"
foreach inst $buffers {
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name [lsort [dict keys $touched]] {
    puts $report "[expr {[dict exists $crossing $name] ? "crossing" : "routed"}] $name"
}
close $report
write_lines $build_dir/error_buffers.txt [lsort $buffer_names]
puts "repair added [llength $buffers] buffers and routed [dict size $touched] nets again"

write_db $build_dir/eco.odb
