source flow/config.tcl
source flow/power_config.tcl
set stage_input $build_dir/resized.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Every net on a resized cell's pins is routed again. The upper clock nets among them keep the
# clock rule and layers that the database holds.
set touched {}
set channel [open $build_dir/power_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the resized database"
    }
    dict set touched $name $net
}
close $channel

set start_places [cell_places]

# A test case may edit the design before the route.
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
check_places $start_places {}
global_route -end_incremental
detailed_route -output_drc $reports/power_route_drc.rpt -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0

set report [open $reports/power_route.rpt w]
puts $report "nets_routed [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "routed $name"
}
close $report
puts "routed [dict size $touched] nets again"

write_db $build_dir/power_routed.odb
write_def $build_dir/power_routed.def
