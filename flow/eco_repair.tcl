source flow/config.tcl
source flow/eco_config.tcl
set stage_input $build_dir/eco_routed.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# parasitics of the routed ECO
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $build_dir/eco_routed_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_routed_$corner.spef
}

# electrical repair
# The copied cones come without the buffers that the flow's repair gave release 1.0, and their nets
# reach across the window. They are repaired on the extracted routes, with every start cell and
# every net that no new cell touches held, so that nothing else changes.
set new_cells {}
set channel [open $build_dir/eco_new_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    dict set new_cells $name 1
}
close $channel
set new_nets {}
foreach name [dict keys $new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set new_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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

# The buffers are legalized with every other cell locked, and every net of a buffer is routed again.
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $buffers} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst isPlaced] && ![$inst isFixed]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
global_route -end_incremental
detailed_route -output_drc $reports/eco_repair_drc.rpt -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0

set report [open $reports/eco_repair.rpt w]
puts $report "buffers_added [llength $buffers]"
puts $report "nets_routed [dict size $touched]"
foreach inst $buffers {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts "repair added [llength $buffers] buffers and routed [dict size $touched] nets again"

write_db $build_dir/eco_repaired.odb
