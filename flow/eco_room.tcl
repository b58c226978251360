source flow/config.tcl
source flow/eco_config.tcl
set stage_input $build_dir/patched.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# window
# The registers of the changed modules, the new ones included, bound the window, widened by a margin
# so that the copied cones find room beside them.
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![regexp $eco_module_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {round($eco_window_margin * $dbu)}]
set core [$block getCoreArea]
set window [list [expr {max([$core xMin], $x_min - $margin)}] [expr {max([$core yMin], $y_min - $margin)}] \
    [expr {min([$core xMax], $x_max + $margin)}] [expr {min([$core yMax], $y_max + $margin)}]]

# Decap and fill cells in the window go. Taps stay, and the finish stage fills again after routing.
set deleted 0
set freed 0
foreach inst [$block getInsts] {
    if {![regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign $window left bottom right top
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
    incr freed [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    odb::dbInst_destroy $inst
    incr deleted
}

set report [open $reports/eco_room.rpt w]
puts $report [format "window %.2f %.2f %.2f %.2f" {*}[lmap value $window { expr {$value / double($dbu)} }]]
puts $report "cells_deleted $deleted"
puts $report [format "area_freed_um2 %.1f" [expr {$freed / double($dbu * $dbu)}]]
close $report
puts [format "deleted %d decap and fill cells, %.1f um2, in the window %.2f %.2f %.2f %.2f" $deleted \
    [expr {$freed / double($dbu * $dbu)}] {*}[lmap value $window { expr {$value / double($dbu)} }]]

write_db $build_dir/room.odb
