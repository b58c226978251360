source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
set stage_input $build_dir/spare_placed.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set ties {}
set channel [open $build_dir/spare_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the placed database"
    }
    lappend ties $net
}
close $channel
set start_places [cell_places]

# tie nets
global_route -start_incremental
check_places $start_places {}
global_route -end_incremental
detailed_route -output_drc $reports/spare_route_drc.rpt -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0

set unrouted [lmap net $ties { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
if {[llength $unrouted]} {
    error "[llength $unrouted] tie nets have no wire after the route: [lrange $unrouted 0 4]"
}

# antennas
set violations [check_antennas -report_file $reports/spare_antennas.rpt]
if {$violations} {
    error "$violations nets break the antenna rule after the tie nets' route, see $reports/spare_antennas.rpt"
}

# The clock spacing stage legalizes its moves before any fill, so the finish stage fills the whole
# core again.
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
set report [open $reports/spare_route.rpt w]
puts $report "nets_routed [llength $ties]"
puts $report "antenna_violations $violations"
puts $report "fill_removed $removed"
close $report
puts "routed [llength $ties] tie nets, no antenna violations, removed $removed decap and fill cells"

write_db $build_dir/balanced.odb
