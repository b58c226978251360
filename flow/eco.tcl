source flow/config.tcl
set stage_input $build_dir/balanced.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Runs the clock layer report on the current routes and returns its spacing faults, {net other x y
# layer} each in database units. A report that does not reach its spacing summary stops the stage.
# With a reroute reach, its faults of wires off met3 and met4 or under double width beyond the stub
# reach go to wire_faults, {net layer x y} each.
proc spacing_faults {round} {
    set def_file $::build_dir/eco_check.def
    write_def $def_file
    set log $::build_dir/logs/eco_report_$round.log
    catch {exec env REPORT_DEF=$def_file openroad -no_init -exit flow/report_clock_layers.tcl > $log 2>@1}
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp -line {^(PASS|FAIL) \d+ clock nets above the leaves, \d+ with met3 or met4 wires closer} $text]} {
        error "the clock layer report ended without its spacing summary, see $log"
    }
    set faults {}
    foreach {- net layer other x y} [regexp -all -inline -line {^FAIL (\S+): (met[34]) spacing [0-9.]+ um to (\S+) at \(([0-9.]+), ([0-9.]+)\)$} $text] {
        lappend faults [list $net $other [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $layer]
    }
    set ::wire_faults {}
    if {$::eco_reroute_reach > 0} {
        foreach {- net layer x y} [regexp -all -inline -line {^FAIL (\S+): (met\d) wire [0-9.]+ um wide, [0-9.]+ um long at \(([0-9.]+), ([0-9.]+)\), reaching [0-9.]+ um beyond a pin$} $text] {
            lappend ::wire_faults [list $net $layer [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
        }
    }
    return $faults
}

# Shifts the cells of the row that a mover's new place overlaps along the row, away from its middle,
# each by just enough, and returns {name {inst location}} of each shifted cell at its old place. It
# returns nothing and shifts nothing where a cell to shift was not merely placed before the stage
# locked it, drives a clock net, is a tie cell, is held by a don't-touch flag or would leave the
# room reach.
proc make_room {mover x y} {
    set reach [expr {round($::eco_room_reach * $::dbu)}]
    set left $x
    set right [expr {$x + [[$mover getMaster] getWidth]}]
    set middle [expr {($left + $right) / 2}]
    set before {}
    set after {}
    foreach inst [$::block getInsts] {
        if {$inst eq $mover || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $y + $::row_height || [$box yMax] <= $y} continue
        if {[$box xMax] <= $left - $reach || [$box xMin] >= $right + $reach} continue
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            lappend before [list [$box xMin] [$box xMax] $inst]
        } else {
            lappend after [list [$box xMin] [$box xMax] $inst]
        }
    }
    set shifts {}
    set edge $left
    foreach cell [lsort -integer -decreasing -index 1 $before] {
        lassign $cell x1 x2 inst
        if {$x2 <= $edge} break
        set edge [expr {$x1 - ($x2 - $edge)}]
        lappend shifts $inst $edge
    }
    if {$edge < $left - $reach} {
        return {}
    }
    set edge $right
    foreach cell [lsort -integer -index 0 $after] {
        lassign $cell x1 x2 inst
        if {$x1 >= $edge} break
        lappend shifts $inst $edge
        set edge [expr {$edge + $x2 - $x1}]
    }
    if {$edge > $right + $reach} {
        return {}
    }
    set shifted {}
    foreach {inst new_x} $shifts {
        set master [$inst getMaster]
        if {[dict get $::statuses [$inst getName]] ne "PLACED" || [$inst isDoNotTouch] || [$master isBlock]
            || [string match *__conb_* [$master getName]]} {
            return {}
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return {}
            }
        }
    }
    foreach {inst new_x} $shifts {
        dict set shifted [$inst getName] [list $inst [$inst getLocation]]
        $inst setPlacementStatus PLACED
        $inst setLocation $new_x [lindex [$inst getLocation] 1]
    }
    return $shifted
}

# Returns the names of the nets other than supply and clock nets with a wire on the layer within the
# reroute reach of a point.
proc nets_near {layer x y} {
    set reach [expr {round($::eco_reroute_reach * $::dbu)}]
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        set box [[$net getWire] getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
            if {[$shape xMax] >= $x - $reach && [$shape xMin] <= $x + $reach && [$shape yMax] >= $y - $reach && [$shape yMin] <= $y + $reach} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# Returns the cells with a pin of the net within the stub reach of a point, {inst distance} each.
proc near_cells {net x y} {
    set cells {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $::clock_stub_reach * $::dbu} {
            lappend cells [list [$iterm getInst] $distance]
        }
    }
    return $cells
}

# moves
# At each place the cell whose pin of a clock net lies nearest moves one to three sites along its
# row, or to the next row, from its own place, to the next offset ({sites rows}) each round, so that
# the router meets the pins afresh. Every other cell is locked for the legalizer, and every net of a
# moved cell is routed again. A cell that the legalizer keeps in place at every offset gives way to
# the next cell near the place.
set offsets {{1 0} {-1 0} {2 0} {-2 0} {0 1} {0 -1} {3 0} {-3 0} {1 1} {-1 -1} {-1 1} {1 -1}}
set eco_rounds 20
set tries {}
set origins {}
set stuck {}
set faults [spacing_faults 0]
set first_count [llength $faults]
puts "eco round 0: [llength $faults] spacing faults"
for {set round 1} {$round <= $eco_rounds && [llength $faults] + [llength $wire_faults]} {incr round} {
    set movers {}
    set reroutes $wire_faults
    set keeps {}
    foreach fault $faults {
        lassign $fault name other x y layer
        set cells [near_cells [$block findNet $name] $x $y]
        set other_net [$block findNet $other]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "CLOCK"} {
            lappend cells {*}[near_cells $other_net $x $y]
        }
        set mover ""
        foreach cell [lsort -real -index 1 $cells] {
            set inst [lindex $cell 0]
            if {![dict exists $stuck [$inst getName]]} {
                set mover $inst
                dict set movers [$inst getName] $inst
                break
            }
        }
        if {$mover eq "" && $eco_reroute_reach > 0} {
            lappend reroutes [list $name $layer $x $y]
            if {$eco_supply_keep > 0 && $other_net ne "NULL" && [$other_net isSpecial]} {
                lappend keeps [list $layer $x $y]
            }
        }
    }
    if {![dict size $movers] && ![llength $reroutes]} break

    global_route -start_incremental
    set statuses {}
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set touched {}
    set room {}
    dict for {name inst} $movers {
        if {![dict exists $origins $name]} {
            dict set origins $name [$inst getLocation]
        }
        set try [expr {[dict exists $tries $name] ? [dict get $tries $name] : 0}]
        dict set tries $name [expr {$try + 1}]
        lassign [dict get $origins $name] x y
        lassign [lindex $offsets [expr {$try % [llength $offsets]}]] sites rows
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $sites * $site_width}] [expr {$y + $rows * $row_height}]
        if {$eco_room_reach > 0} {
            set room [dict merge $room [make_room $inst {*}[$inst getLocation]]]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
        }
    }
    dict for {name inst} $movers {
        $inst setPlacementStatus [dict get $statuses $name]
        lassign [dict get $origins $name] x y
        if {[$inst getLocation] eq [list $x $y] && [dict get $tries $name] >= [llength $offsets]} {
            dict set stuck $name 1
        }
        lassign [$inst getLocation] new_x new_y
        puts [format "eco round %d: %s moved %+.2f %+.2f um" $round $name [expr {($new_x - $x) / double($dbu)}] [expr {($new_y - $y) / double($dbu)}]]
    }
    dict for {name cell} $room {
        lassign $cell inst location
        if {[$inst getLocation] eq $location} continue
        if {![dict exists $origins $name]} {
            dict set origins $name $location
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        puts [format "eco round %d: %s made room, %+.2f %+.2f um" $round $name [expr {($new_x - $x) / double($dbu)}] [expr {($new_y - $y) / double($dbu)}]]
    }
    foreach place $reroutes {
        lassign $place name layer x y
        foreach other [concat [list $name] [nets_near $layer $x $y]] {
            dict set touched $other [$block findNet $other]
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # A clock wire too close to a supply shape, with no cell to move, is kept off the place by a
    # routing obstruction for this route only.
    set blockages {}
    set keep [expr {round($eco_supply_keep * $dbu)}]
    foreach place $keeps {
        lassign $place layer x y
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x - $keep}] [expr {$y - $keep}] [expr {$x + $keep}] [expr {$y + $keep}]]
    }
    global_route -end_incremental
    detailed_route -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }

    set faults [spacing_faults $round]
    puts "eco round $round: [dict size $movers] cells moved, [dict size $touched] nets routed again, [llength $faults] spacing faults"
    if {$eco_reroute_reach > 0} {
        puts "eco round $round: [llength $reroutes] places routed again, [llength $wire_faults] wire faults"
    }
}
if {[llength $faults]} {
    error "[llength $faults] clock spacing faults left after [expr {$round - 1}] rounds"
}
if {[llength $wire_faults]} {
    error "[llength $wire_faults] clock wire faults left after [expr {$round - 1}] rounds"
}
file delete $build_dir/eco_check.def

check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt
set summary [open $reports/eco_summary.rpt w]
puts $summary "spacing_faults_before $first_count"
set moved 0
dict for {name origin} $origins {
    set inst [$block findInst $name]
    lassign [$inst getLocation] new_x new_y
    if {[list $new_x $new_y] eq $origin} continue
    incr moved
    puts $summary [format "moved %s %+.2f %+.2f" $name [expr {($new_x - [lindex $origin 0]) / double($dbu)}] [expr {($new_y - [lindex $origin 1]) / double($dbu)}]]
}
puts $summary "cells_moved $moved"
puts $summary "rounds [expr {$round - 1}]"
close $summary

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
