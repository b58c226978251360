source flow/config.tcl
source flow/eco_config.tcl
set stage_input $build_dir/joined.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# touched nets
# Every net of a new cell, and every net that lost a load to the patch, is routed again.
set touched {}
set channel [open $build_dir/eco_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
close $channel
set channel [open $build_dir/eco_new_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
close $channel

global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0
check_antennas -report_file $reports/eco_route_antennas.rpt

set report [open $reports/eco_route.rpt w]
puts $report "nets_routed [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "routed $name"
}
close $report
puts "routed [dict size $touched] nets again"

write_db $build_dir/eco_routed.odb
