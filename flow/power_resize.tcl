source flow/config.tcl
source flow/power_config.tcl
set stage_input $::env(POWER_START)
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc layout_name {name} {
    string map {\[ \\\[ \] \\\]} $name
}

# sizes from the list
# Each cell keeps the lower-left corner of its placement. A swap keeps the transform's origin, which
# for a mirrored cell is its right or top edge, so the location is set again after it.
set channel [open $build_dir/power_list.tsv]
set header [split [gets $channel] \t]
set report [open $reports/power_resize.rpt w]
set resized 0
set touched {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name role master size
    if {$size eq $master} continue
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
        error "$name is [[$inst getMaster] getName], not $master as listed"
    }
    lassign [$inst getLocation] x y
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]]} {
        error "$name could not take sky130_fd_sc_hd__$size"
    }
    $inst setLocation $x $y
    $inst setDoNotTouch $held
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        error "$name moved from $x $y to $new_x $new_y"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    puts $report [format "resized %s %s %s %s %.3f %.3f %s" $name $role $master $size \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    incr resized
}
close $channel
close $report

# The route stage takes every net on a resized cell's pins.
set channel [open $build_dir/power_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "resized $resized cells, [dict size $touched] nets on their pins"

# The freed sites stay empty until the finish stage fills the core again.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

write_db $build_dir/resized.odb
