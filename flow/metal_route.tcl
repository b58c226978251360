source flow/config.tcl
source flow/power_config.tcl
source flow/metal_config.tcl
set stage_input $build_dir/edited.odb
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set start_places [cell_places]
set start_cells [llength [$block getInsts]]

set touched {}
set channel [open $build_dir/metal_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# held wires
# The router moves neighbours' wires of ordinary nets. Every net that the list does not touch is
# therefore made special for the route, with a copy of its wires as special wires, which the router
# keeps as they are. Its own wires are set aside meanwhile and given back after the route, and the
# copy is dropped.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                odb::dbSBox_create $copy [$shape getVia] $x $y NONE
            } else {
                odb::dbSBox_create $copy $via $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "held [expr {[llength $held] / 2}] nets with $held_shapes shapes"

# clock guard
set guard [expr {round($clock_extra_spacing * $dbu)}]
set guards {}
foreach {net wire} $held {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach copy [$net getSWires] {
        foreach box [$copy getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $clock_guard_layers} {
                continue
            }
            lappend guards [odb::dbObstruction_create $block [$box getTechLayer] \
                [expr {[$box xMin] - $guard}] [expr {[$box yMin] - $guard}] \
                [expr {[$box xMax] + $guard}] [expr {[$box yMax] + $guard}]]
        }
    }
}
puts "covered [llength $guards] upper clock wires"

# route
check_places $start_places {}
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer -clock $metal_bottom_layer-$metal_top_layer
global_route
# The hook keeps the router from adding any cell: antennas are cured by layer changes alone.
set route_options {}
run_hook metal_route_options
if {![llength $route_options]} {
    error "no route options from the layout tool: the router could add cells"
}
detailed_route -output_drc $reports/metal_route_drc.rpt -or_seed $seed -bottom_routing_layer $metal_bottom_layer \
    -top_routing_layer $metal_top_layer -verbose 0 {*}$route_options

# held wires back
foreach obstruction $guards {
    odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    $wire attach $net
}

set unrouted {}
dict for {name flag} $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] touched nets have no wire after the route: $unrouted"
}

# rules on the whole layout
# The held wires met the rules in release 1.3, so every violation found now is the new wires'.
set rule_report $reports/metal_check_drc.rpt
file delete $rule_report
run_hook metal_rule_check
if {![file exists $rule_report]} {
    error "no rule check of the routed layout: the layout tool gave no report"
}
set channel [open $rule_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations} {
    error "$violations rule violations after the route, see $rule_report"
}

# antennas
set violations [check_antennas -report_file $reports/metal_antennas.rpt]
if {$violations} {
    error "$violations nets break the antenna rule after the route, see $reports/metal_antennas.rpt"
}
check_places $start_places {}
if {[llength [$block getInsts]] != $start_cells} {
    error "the route changed the cell count from $start_cells to [llength [$block getInsts]]"
}
puts "routed [dict size $touched] nets, no antenna violations"

# A test case may plant a wire before the checks that follow the stage.
if {[info exists ::env(ROUTE_EDIT)] && $::env(ROUTE_EDIT) ne ""} {
    source $::env(ROUTE_EDIT)
}

write_db $build_dir/route_trial.odb
write_def $build_dir/route_trial.def
