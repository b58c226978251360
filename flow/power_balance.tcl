source flow/config.tcl
source flow/power_config.tcl
set stage_input $build_dir/power_routed.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_trace.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $build_dir/resized_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/resized_$corner.spef
}

proc pin_name {iterm} { string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc late_arrival {iterm} { get_property [get_pins [pin_name $iterm]] arrival_max_rise }
proc leaf_input {inst} {
    $inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# leaves of the core clock
# The input of every clock buffer or gate that drives registers, with its registers' mean arrival at
# the slow corner, and every macro clock pin with its own.
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
                && [clock_source $iterm] eq $clock_port} {
                lappend leaves [list $iterm [late_arrival $iterm]]
            }
        }
        continue
    }
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|sdlclkp)_\d+$} [$master getName]]} continue
    set output [$inst findITerm [expr {[string match *sdlclkp* [$master getName]] ? "GCLK" : "X"}]]
    if {[$output getNet] eq "NULL"} continue
    set times {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend times [late_arrival $iterm]
        }
    }
    if {[llength $times] && [clock_source [leaf_input $inst]] eq $clock_port} {
        lappend leaves [list [leaf_input $inst] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}
set times [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
set target [lindex $times [expr {int($pad_share * ([llength $times] - 1))}]]
puts [format "%d leaves, earliest %.3f ns, target %.3f ns, latest %.3f ns" [llength $leaves] [lindex $times 0] $target [lindex $times end]]

# pads
# A leaf whose registers arrive more than pad_least before the target gets a pad at its input, as
# release 1.0's balancing gave them. The decap and fill cells within room_reach of the input are
# deleted first, so that the pad finds free sites beside the leaf.
set start_places [cell_places]
set room_reach 6.0
set report [open $reports/power_balance.rpt w]
set pads {}
set cleared 0
set touched {}
set leaf_places {}
set pad_width [[[ord::get_db] findMaster $pad_buffer] getWidth]

# Returns 1 where the sites of a pad's width right of a cell, in its row, hold no cell.
proc room_right {inst width} {
    set box [$inst getBBox]
    foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] + $width && [$other_box xMax] > [$box xMax]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            return 0
        }
    }
    return 1
}
foreach leaf $leaves {
    lassign $leaf iterm time
    if {$target - $time <= $pad_least} continue
    set box [$iterm getBBox]
    if {$pad_in_leaf_place && [[[$iterm getInst] getMaster] isBlock]} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set box [$other getBBox]
            }
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {round($room_reach * $dbu)}]
    foreach inst [$block getInsts] {
        if {![regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} continue
        set cell_box [$inst getBBox]
        if {[$cell_box xMax] < $x - $reach || [$cell_box xMin] > $x + $reach
            || [$cell_box yMax] < $y - $reach || [$cell_box yMin] > $y + $reach} continue
        odb::dbInst_destroy $inst
        incr cleared
    }
    set index [llength $pads]
    while {[$block findInst power_pad_[incr index]] ne "NULL"} {}
    set name power_pad_$index
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set feed [$iterm getNet]
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    set leaf [$iterm getInst]
    if {$pad_in_leaf_place && ![[$leaf getMaster] isBlock] && [room_right $leaf $pad_width]} {
        lassign [$leaf getLocation] leaf_x leaf_y
        set leaf_box [$leaf getBBox]
        $pad setOrient [$leaf getOrient]
        if {2 * $x < [$leaf_box xMin] + [$leaf_box xMax]} {
            $pad setLocation $leaf_x $leaf_y
            $leaf setLocation [expr {$leaf_x + $pad_width}] $leaf_y
        } else {
            $pad setLocation [$leaf_box xMax] $leaf_y
        }
        dict set leaf_places [$leaf getName] [list $leaf $pad [list $leaf_x $leaf_y]]
    } else {
        $pad setLocation $x $y
    }
    $pad setPlacementStatus PLACED
    lappend pads $pad
    dict set touched [$feed getName] $feed
    dict set touched [$net getName] $net
    puts $report [format "pad %s before %s, %.3f ns early" $name [pin_name $iterm] [expr {$target - $time}]]
}

# The pads are legalized with every other cell locked, and take the clock rule on their nets. A pad
# in its leaf's place, and the leaf beside it, stay where they are.
set statuses {}
set held_pads [lmap entry [dict values $leaf_places] { lindex $entry 1 }]
foreach inst [$block getInsts] {
    if {$inst in $pads && $inst ni $held_pads} continue
    if {[$inst isPlaced] && ![$inst isFixed]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
foreach pad $pads {
    set_dont_touch [get_cells [$pad getName]]
}
dict for {name entry} $leaf_places {
    lassign $entry leaf pad location
    foreach leaf_iterm [$leaf getITerms] {
        if {[$leaf_iterm getNet] ne "NULL" && ![[$leaf_iterm getNet] isSpecial]} {
            dict set touched [[$leaf_iterm getNet] getName] [$leaf_iterm getNet]
        }
    }
    puts $report [format "leaf %s moved %+.2f %+.2f um for %s" $name \
        [expr {([lindex [$leaf getLocation] 0] - [lindex $location 0]) / double($dbu)}] \
        [expr {([lindex [$leaf getLocation] 1] - [lindex $location 1]) / double($dbu)}] [$pad getName]]
}
set upper_clock_nets [lmap pad $pads { [[$pad findITerm X] getNet] getName }]
foreach name $upper_clock_nets {
    assign_ndr -ndr clock_double -net $name
}
run_hook clock_layers

global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
check_places $start_places [concat [lmap pad $pads { $pad getName }] [dict keys $leaf_places]]
global_route -end_incremental
detailed_route -output_drc $reports/power_balance_drc.rpt -or_seed $seed -bottom_routing_layer met1 -top_routing_layer $top_signal_layer -verbose 0

puts $report "pads_added [llength $pads]"
puts $report "fill_cleared $cleared"
puts $report "nets_routed [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "routed $name"
}
close $report
puts "balance: [llength $pads] pads, $cleared decap and fill cells cleared, [dict size $touched] nets routed again"

write_db $build_dir/power_balanced.odb
