source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
set stage_input $::env(SPARE_START)
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set start_places [cell_places]

proc dbu {value} { expr {round($value * $::dbu)} }

# room
set windows {}
set cells {}
set cleared 0
set channel [open $build_dir/spare_plan.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cluster {
            lassign $fields - number region x0 y0 x1 y1
            dict set windows $number [lmap value [list $x0 $y0 $x1 $y1] { dbu $value }]
        }
        cell {
            lappend cells [lrange $fields 1 end]
        }
        clear {
            set inst [$block findInst [lindex $fields 2]]
            if {$inst eq "NULL" || ![regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
                error "[lindex $fields 2] is no decap or fill cell of the start"
            }
            odb::dbInst_destroy $inst
            incr cleared
        }
    }
}
close $channel

# spares
set spares {}
set ties {}
foreach cell $cells {
    lassign $cell number name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    dict set spares $name [list $inst $number [dbu $x] [dbu $y]]
    if {[string match *__conb_1 $master]} {
        set net [odb::dbNet_create $block spare_${number}_lo]
        [$inst findITerm LO] connect $net
        dict set ties $number $net
    }
}
dict for {name entry} $spares {
    lassign $entry inst number
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [dict get $ties $number]
    }
}
global_connect

# The spares are legalized with every start cell locked, under the tie cells' padding.
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]]} continue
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
check_places $start_places [dict keys $spares]

# Every spare must stand inside its cluster's window, and the legalizer should not have moved it.
set report [open $reports/spare_place.rpt w]
set outside 0
set moved 0
dict for {name entry} $spares {
    lassign $entry inst number x y
    set box [$inst getBBox]
    lassign [dict get $windows $number] x0 y0 x1 y1
    set inside [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
    if {!$inside} {
        incr outside
    }
    if {[list [$box xMin] [$box yMin]] ne [list $x $y]} {
        incr moved
    }
    puts $report [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {$inside ? "inside" : "outside"}]]
    set_dont_touch [get_cells $name]
}
puts $report "spares_placed [dict size $spares]"
puts $report "spares_outside $outside"
puts $report "spares_moved_by_legalization $moved"
puts $report "fill_cleared $cleared"
close $report
if {$outside} {
    error "$outside spares lie outside their windows, see $reports/spare_place.rpt"
}
puts "placed [dict size $spares] spares in [dict size $windows] clusters, $moved moved by the legalizer, $cleared decap and fill cells cleared"

set channel [open $build_dir/spare_nets.txt w]
puts $channel [join [lmap net [dict values $ties] { $net getName }] \n]
close $channel
write_db $build_dir/spare_placed.odb
