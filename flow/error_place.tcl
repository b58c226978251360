source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $build_dir/patched.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set start_places [cell_places]

proc dbu {value} { expr {round($value * $::dbu)} }

# room
set cleared {decap 0 fill 0}
set planned {}
set spares {}
foreach line [read_lines $build_dir/error_plan.tsv] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        clear {
            set inst [$block findInst [lindex $fields 2]]
            if {$inst eq "NULL" || ![regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName] -> kind]} {
                error "[lindex $fields 2] is no decap or fill cell of the start"
            }
            odb::dbInst_destroy $inst
            dict incr cleared $kind
        }
        place {
            lassign $fields - name master x y orient
            dict set planned $name [list $master [dbu $x] [dbu $y] $orient]
        }
        cell {
            lassign $fields - number name master x y orient
            dict set spares $name [list $master [dbu $x] [dbu $y] $orient]
        }
    }
}

# spare cluster
# Every input is tied to the cluster's conb_1 LO and every output stays open, as in release 1.3.
set tie_net NULL
dict for {name entry} $spares {
    lassign $entry master
    if {[$block findInst $name] ne "NULL"} {
        error "the layout already holds an instance named $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {[string match *__conb_1 $master]} {
        set tie_net [odb::dbNet_create $block spare_${error_cluster}_lo]
        [$inst findITerm LO] connect $tie_net
    }
}
dict for {name entry} $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect $tie_net
    }
}
global_connect

# places
set owned [concat [dict keys $planned] [dict keys $spares]]
foreach name $owned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "planned cell $name is not in the layout"
    }
    lassign [expr {[dict exists $planned $name] ? [dict get $planned $name] : [dict get $spares $name]}] master x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set unplaced [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]
if {[llength $unplaced]} {
    error "[llength $unplaced] cells have no planned place, first [lrange $unplaced 0 4]"
}

# The plan is legal already; the legalizer runs with every start cell locked and must move nothing.
set statuses {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $owned} continue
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
check_places $start_places $owned
check_placement -verbose

set moved {}
set report [open $reports/error_place.rpt w]
foreach name [lsort $owned] {
    set inst [$block findInst $name]
    lassign [expr {[dict exists $planned $name] ? [dict get $planned $name] : [dict get $spares $name]}] master x y
    lassign [$inst getLocation] px py
    if {$px != $x || $py != $y} {
        lappend moved $name
    }
    puts $report [format "placed %s %s %.3f %.3f" $name $master [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}
puts $report "cells_placed [llength $owned]"
puts $report "decap_cleared [dict get $cleared decap]"
puts $report "fill_cleared [dict get $cleared fill]"
puts $report "moved_by_legalization [llength $moved]"
close $report
if {[llength $moved]} {
    error "the legalizer moved [llength $moved] planned cells: [lrange $moved 0 4]"
}
foreach name [dict keys $spares] {
    set_dont_touch [get_cells $name]
}
write_lines $build_dir/error_cluster_cells.txt [lsort [dict keys $spares]]
puts "placed [llength $owned] cells, cleared [dict get $cleared decap] decap and [dict get $cleared fill] fill"

write_db $build_dir/placed_cells.odb
