source flow/config.tcl
source flow/power_config.tcl
source flow/metal_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $build_dir/joined.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/error_routing.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set start_places [cell_places]
set start_cells [llength [$block getInsts]]

# touched nets
# The nets that the patch touched, and every net of a new cell, the new cluster's tie included.
set new_cells [concat [read_lines $build_dir/error_new_cells.txt] [read_lines $build_dir/error_cluster_cells.txt]]
set touched {}
foreach name [read_lines $build_dir/error_touched.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
set touched [dict merge $touched [nets_of $new_cells]]
# A test case may plant a wire before the route.
if {[info exists ::env(ROUTE_EDIT)] && $::env(ROUTE_EDIT) ne ""} {
    source $::env(ROUTE_EDIT)
}

set crossing [crossing_nets $new_cells $touched 0.14]
set touched [dict merge $touched $crossing]
puts "routing [dict size $touched] nets, [dict size $crossing] of them crossing new cells"

check_places $start_places {}
route_touched $touched $reports/error_route_drc.rpt
check_routed error
check_places $start_places {}
if {[llength [$block getInsts]] != $start_cells} {
    error "the route changed the cell count from $start_cells to [llength [$block getInsts]]"
}

set report [open $reports/error_route.rpt w]
puts $report "nets_routed [dict size $touched]"
puts $report "nets_crossing [dict size $crossing]"
foreach name [lsort [dict keys $touched]] {
    puts $report "[expr {[dict exists $crossing $name] ? "crossing" : "routed"}] $name"
}
close $report
write_lines $build_dir/error_routed_nets.txt [lsort [dict keys $touched]]
puts "routed [dict size $touched] nets"

write_db $build_dir/routed.odb
