source flow/config.tcl
source flow/power_config.tcl
source flow/slew_config.tcl
set stage_input $::env(SLEW_START)
source flow/open.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $build_dir/reports
file mkdir $reports
set start_places [cell_places]

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 1 }]] / $count}]
}
proc toward {from to length} {
    set share [expr {min(1.0, $length / max([distance $from $to], 1e-6))}]
    list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
}
# Moves a point out of every macro and its halo to the nearest free side, as the tree builder does.
proc clear_of_macros {point} {
    lassign $point x y
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] / $::dbu - $::macro_halo - 5.0}]
        set y1 [expr {[$box yMin] / $::dbu - $::macro_halo - 5.0}]
        set x2 [expr {[$box xMax] / $::dbu + $::macro_halo + 5.0}]
        set y2 [expr {[$box yMax] / $::dbu + $::macro_halo + 5.0}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
            [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    list $x $y
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

# Cuts {x y item} points into parts of equal count along their longer side, as the tree builder
# cuts its clusters.
proc cut_points {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first / $parts}]
    concat [cut_points [lrange $sorted 0 $cut-1] $first] [cut_points [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# New buffers are made at once and placed together at the end. Each takes the given loads from
# their nets onto its own output net.
set new_buffers {}
set touched {}
proc add_buffer {name from place loads} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] $name]
    if {$inst eq "NULL"} {
        error "could not make $name"
    }
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $loads {
        set iterm [$load findITerm A]
        dict set ::touched [[$iterm getNet] getName] 1
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $held
    }
    dict set ::touched [$from getName] 1
    dict set ::touched [$net getName] 1
    dict set ::new_buffers $name [list $inst [clear_of_macros $place] [lmap load $loads { $load getName }]]
    return $net
}

# spine
set trunk [find_inst clk_root]
for {set step 1} {[$block findInst clk_trunk_$step] ne "NULL"} {incr step} {
    set trunk [$block findInst clk_trunk_$step]
}
set feed_net [[$trunk findITerm A] getNet]
set trunk_place [place_of $trunk]
set far {}
foreach iterm [[[$trunk findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clk_branch_* [$inst getName]]} continue
    if {[distance [place_of $inst] $trunk_place] > $spine_cut} {
        lappend far $inst
    }
}
if {![llength $far]} {
    error "no branch buffer stands more than $spine_cut um from [$trunk getName]"
}
set spine_place [toward $trunk_place [centroid [lmap inst $far { place_of $inst }]] $spine_offset]
add_buffer clk_spine_2 $feed_net $spine_place $far
puts [format "clk_spine_2 at %.1f %.1f beside %s takes %d branch buffers" {*}$spine_place [$trunk getName] [llength $far]]

# branches
dict for {name parts} $branch_split {
    set branch [find_inst $name]
    set places {}
    foreach iterm [[[$branch findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend places [concat [place_of [$iterm getInst]] [list [$iterm getInst]]]
    }
    set letters {a b c d e f}
    set cut [cut_points $places $parts]
    for {set part 1} {$part < [llength $cut]} {incr part} {
        add_buffer ${name}_[lindex $letters $part] [[$branch findITerm A] getNet] [place_of $branch] \
            [lmap place [lindex $cut $part] { lindex $place 2 }]
    }
}
dict for {name reach} $branch_reach {
    set part 0
    set branches [list [find_inst $name] [place_of [find_inst $name]]]
    dict for {key entry} $new_buffers {
        if {[string match ${name}_? $key]} {
            lappend branches [lindex $entry 0] [lindex $entry 1]
        }
    }
    foreach {branch branch_place} $branches {
        set loads {}
        foreach iterm [[[$branch findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [distance [place_of [$iterm getInst]] $branch_place] > $reach} {
                lappend loads [$iterm getInst]
            }
        }
        if {![llength $loads]} continue
        set place [toward $branch_place [centroid [lmap load $loads { place_of $load }]] $reach]
        add_buffer clk_reach_[string range $name 11 end]_[incr part] [[$branch findITerm X] getNet] $place $loads
    }
}

# placement
# Every decap and fill cell of the start is removed, and the new buffers are legalized with every
# start cell locked.
set cleared 0
foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr cleared
    }
}
dict for {name entry} $new_buffers {
    lassign $entry inst place
    set x [expr {round([lindex $place 0] * $dbu)}]
    set y [expr {round([lindex $place 1] * $dbu)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $new_buffers [$inst getName]]} continue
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
check_places $start_places [dict keys $new_buffers]
check_placement -verbose

# clock rule
set upper_clock_nets {}
dict for {name entry} $new_buffers {
    lassign $entry inst
    $inst setDoNotTouch 1
    lappend upper_clock_nets ${name}_out
    assign_ndr -ndr clock_double -net ${name}_out
}
run_hook clock_layers

# report
set report [open $reports/slew_tree.rpt w]
dict for {name entry} $new_buffers {
    lassign $entry inst place loads
    set placed [place_of $inst]
    puts $report [format "buffer %s %s from %s at %.2f %.2f, %.2f um from its target, loads %s" $name \
        [[$inst getMaster] getName] [[[$inst findITerm A] getNet] getName] {*}$placed [distance $placed $place] [join $loads ,]]
}
puts $report "buffers_added [dict size $new_buffers]"
set strays [dict filter $new_buffers script {name entry} {
    expr {[distance [place_of [lindex $entry 0]] [lindex $entry 1]] > $slew_stray_limit}
}]
puts $report "fill_cleared $cleared"
puts $report "nets_touched [dict size $touched]"
close $report
puts "[dict size $new_buffers] clock buffers added, $cleared decap and fill cells cleared, [dict size $touched] nets to route again"

if {[dict size $strays]} {
    error "the legalizer put [dict keys $strays] more than $slew_stray_limit um from its place, see $reports/slew_tree.rpt"
}

# The route stage takes every net on a new buffer's pins.
set channel [open $build_dir/power_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $build_dir/resized.odb
