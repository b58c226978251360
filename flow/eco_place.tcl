source flow/config.tcl
source flow/eco_config.tcl
set stage_input $build_dir/room.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# new cells
# Each new cell starts at the mean of the placed pins on its nets, in a few passes so that cells that
# only meet other new cells follow them, and the legalizer then finds the free sites nearest to it.
# Every start cell is locked for the legalizer.
set new_cells [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
set placed_cells {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || (![$other_inst isPlaced] && $other_inst ni $placed_cells)} continue
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$inst ni $placed_cells} {
            lappend placed_cells $inst
        }
    }
}
if {[llength $placed_cells] != [llength $new_cells]} {
    error "[expr {[llength $new_cells] - [llength $placed_cells]}] new cells meet no placed cell"
}

# Legalizes the new cells with every other placed cell locked.
proc legalize_new {} {
    set statuses {}
    foreach inst [$::block getInsts] {
        if {$inst in $::new_cells} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst isPlaced] && ![$inst isFixed]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    dict for {name status} $statuses {
        [$::block findInst $name] setPlacementStatus $status
    }
}
legalize_new



# Fill beside the released tie cells abuts them, so the check runs without their padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

set report [open $reports/eco_place.rpt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "placed %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
set channel [open $build_dir/eco_new_cells.txt w]
puts $channel [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $channel
puts "placed [llength $new_cells] new cells"

write_db $build_dir/eco_placed.odb
