source flow/config.tcl
set def_file $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set lists $::env(POWER_LISTS)
set report_file $::env(POWER_REPORT)
foreach file [concat $def_file $spef_file $activity_file $lists] {
    if {![file exists $file]} {
        puts "FAIL power estimate: $file is missing"
        exit 1
    }
}

# The typical corner, as sign-off's power check takes it.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $macro_views/$master.lef
}
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
    read_liberty $macro_views/$master.lib
}
read_def $def_file
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) typical
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
namespace eval ::so {}
source $activity_file

# classes
# Clock cells are those of the list with their role, flops and macros go by master, and every other
# cell counts as a data cell.
set roles {}
set sizes {}
foreach list_file $lists {
    set channel [open $list_file]
    set header [split [gets $channel] \t]
    set name_column [lsearch $header instance]
    set role_column [lsearch $header role]
    set size_column [lsearch $header size]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields $name_column]
        dict set roles $name [expr {$role_column < 0 ? "data" : [lindex $fields $role_column]}]
        dict set sizes $name sky130_fd_sc_hd__[lindex $fields $size_column]
    }
    close $channel
}

proc class_of {inst} {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $::roles $name] && [dict get $::roles $name] ne "data"} {
        return "clock [dict get $::roles $name] [string map {sky130_fd_sc_hd__ ""} $cell]"
    }
    if {[string match sky130_sram_* $cell]} { return "macros" }
    if {[regexp {__(sdf|df)} $cell]} { return "flops" }
    return "data cells"
}

proc power_by_class {} {
    set totals {}
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        set class [class_of $inst]
        dict set totals $class [expr {([dict exists $totals $class] ? [dict get $totals $class] : 0.0) + $total}]
    }
    return $totals
}

set before [power_by_class]

# Each listed cell's input activity on the workload and its own power before and after.
proc cell_power {name} {
    lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3
}
proc input_activity {name} {
    set pin [get_pins $name/[expr {[string match *sdlclkp* [get_property [get_cells $name] ref_name]] ? "CLK" : "A"}]]
    lindex [get_property $pin activity] 0
}
set cell_before {}
set cell_activity {}
dict for {name size} $sizes {
    if {[dict get $roles $name] eq "data"} continue
    dict set cell_before $name [cell_power $name]
    dict set cell_activity $name [input_activity $name]
}
set changed 0
dict for {name size} $sizes {
    set inst [get_cells $name]
    if {[get_property $inst ref_name] ne $size} {
        replace_cell $inst $size
        incr changed
    }
}
source $activity_file
set after [power_by_class]

set table [open [file rootname $report_file].tsv w]
puts $table [join {instance role size input_toggles_per_us power_before_uw power_after_uw} \t]
dict for {name power} $cell_before {
    puts $table [join [list $name [dict get $roles $name] [string map {sky130_fd_sc_hd__ ""} [dict get $sizes $name]] \
        [format %.2f [expr {[dict get $cell_activity $name] * 1e-6}]] [format %.3f [expr {$power * 1e6}]] \
        [format %.3f [expr {[cell_power $name] * 1e6}]]] \t]
}
close $table

set report [open $report_file w]
puts $report [format "%-34s %10s %10s %10s" class before_mw after_mw saved_mw]
set total_before 0.0
set total_after 0.0
foreach class [lsort [dict keys [dict merge $before $after]]] {
    set one [expr {[dict exists $before $class] ? [dict get $before $class] * 1e3 : 0.0}]
    set two [expr {[dict exists $after $class] ? [dict get $after $class] * 1e3 : 0.0}]
    puts $report [format "%-34s %10.3f %10.3f %10.3f" $class $one $two [expr {$one - $two}]]
    set total_before [expr {$total_before + $one}]
    set total_after [expr {$total_after + $two}]
}
set allowance [expr {7 * 5.0}]
puts $report [format "%-34s %10.3f %10.3f" "SRAM allowance" $allowance $allowance]
puts $report [format "%-34s %10.3f %10.3f %10.3f" total [expr {$total_before + $allowance}] [expr {$total_after + $allowance}] [expr {$total_before - $total_after}]]
puts $report "cells resized $changed"
close $report
puts "wrote $report_file"
