# Returns the met1 boxes of a placed cell, pins and obstructions, in the layout's coordinates. Rows
# hold cells in R0 or MX alone.
proc met1_boxes {inst} {
    set master [$inst getMaster]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set flipped [expr {[$inst getOrient] eq "MX"}]
    set boxes {}
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach box $shapes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met1"} continue
        if {$flipped} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
        } else {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Returns the nets outside touched whose met1 wire or via lies over a new cell or within spacing of
# its met1. Release 1.0 routed before decap and fill were placed, so held met1 wires can run over
# freed sites, where they would short the cell's met1 or shut in its li1 pins, which the router reaches
# through mcon and met1 above them.
proc crossing_nets {cells touched spacing} {
    set block [ord::get_db_block]
    set grow [expr {round($spacing * [$block getDbUnitsPerMicron])}]
    set areas {}
    foreach name $cells {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        foreach box [concat $boxes [met1_boxes $inst]] {
            lassign $box x0 y0 x1 y1
            lappend areas [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        }
    }
    set bound [list [tcl::mathfunc::min {*}[lmap a $areas { lindex $a 0 }]] [tcl::mathfunc::min {*}[lmap a $areas { lindex $a 1 }]] \
        [tcl::mathfunc::max {*}[lmap a $areas { lindex $a 2 }]] [tcl::mathfunc::max {*}[lmap a $areas { lindex $a 3 }]]]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set crossing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        $shapes begin [$net getWire]
        set found 0
        while {!$found && [$shapes next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] vx vy
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
                        lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "met1"} {
                set box [$shape getBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach box $boxes {
                if {![overlaps $box $bound]} continue
                foreach area $areas {
                    if {[overlaps $box $area]} {
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
        }
        if {$found} {
            dict set crossing [$net getName] $net
        }
    }
    return $crossing
}

# Routes the touched nets with every other wire held. Held nets are made special for the route, with
# a copy of their wires as special wires, which the router keeps as they are, and each upper clock
# wire is covered on met3 and met4 by its double spacing, since held wires carry no non-default rule.
proc route_touched {touched drc_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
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
        }
        set wire [$net getWire]
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }

    set guard [expr {round($::clock_extra_spacing * $dbu)}]
    set guards {}
    foreach {net wire} $held {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach copy [$net getSWires] {
            foreach box [$copy getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $::clock_guard_layers} continue
                lappend guards [odb::dbObstruction_create $block [$box getTechLayer] \
                    [expr {[$box xMin] - $guard}] [expr {[$box yMin] - $guard}] \
                    [expr {[$box xMax] + $guard}] [expr {[$box yMax] + $guard}]]
            }
        }
    }
    puts "holding [expr {[llength $held] / 2}] nets, [llength $guards] upper clock wires covered"

    set_routing_layers -signal $::metal_bottom_layer-$::metal_top_layer -clock $::metal_bottom_layer-$::metal_top_layer
    global_route
    set ::route_options {}
    run_hook metal_route_options
    if {![llength $::route_options]} {
        error "no route options from the layout tool: the router could add cells"
    }
    detailed_route -output_drc $drc_report -or_seed $::seed -bottom_routing_layer $::metal_bottom_layer \
        -top_routing_layer $::metal_top_layer -verbose 0 {*}$::route_options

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
    dict for {name net} $touched {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} {
        error "[llength $unrouted] touched nets have no wire after the route: [lrange $unrouted 0 9]"
    }
}

# Checks the whole layout against the routing rules and the antenna rule.
proc check_routed {name} {
    set ::rule_report $::reports/${name}_check_drc.rpt
    file delete $::rule_report
    run_hook metal_rule_check
    if {![file exists $::rule_report]} {
        error "no rule check of the routed layout: the layout tool gave no report"
    }
    set channel [open $::rule_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations} {
        error "$violations rule violations after the $name route, see $::rule_report"
    }
    set violations [check_antennas -report_file $::reports/${name}_antennas.rpt]
    if {$violations} {
        error "$violations nets break the antenna rule after the $name route, see $::reports/${name}_antennas.rpt"
    }
}
