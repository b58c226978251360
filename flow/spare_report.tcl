source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
set corners [dict create typical [dict get $corners typical]]
set stage_input $build_dir/final.odb
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
extract_parasitics -ext_model_file [dict get $extraction_rules typical]
write_spef $build_dir/final_typical.spef
read_spef $build_dir/final_typical.spef

proc um {value} { expr {$value / double($::dbu)} }
proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# clusters
set clusters {}
set faults 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> number]} continue
    incr spare_count
    dict lappend clusters $number $inst
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr faults 2
        }
    }
}
set centres {}
dict for {number insts} $clusters {
    set boxes [lmap inst $insts { $inst getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    dict set centres $number [list [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
}

# leaves and registers
set leaves {}
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?df\w+$} $master] && ![regexp $spare_pattern [$inst getName]]} {
        lappend registers [list [$inst getName] {*}[centre [$inst getBBox]]]
        continue
    }
    if {![regexp {__clkbuf_\d+$} $master]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set drives 0
    foreach iterm [$output getITerms] {
        if {[regexp {__s?df\w+$} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set drives 1
            break
        }
    }
    if {!$drives} continue
    set input [$inst findITerm A]
    lassign [clock_kind $input] port gate
    set kind [expr {$gate ne "-" ? [list gate $gate] : [list $port -]}]
    dict lappend leaves $kind [list $inst {*}[centre [$input getBBox]] [$input getNet]]
}

# Returns the worst slew at the typical corner over the net's loads.
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set regions {}
set needs {}
set plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$build_dir/spare_plan.tsv"}]
set channel [open $plan]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cluster { dict set regions [lindex $fields 1] [lindex $fields 2] }
        need { dict lappend needs [lindex $fields 1] [lrange $fields 2 3] }
    }
}
close $channel

# spares of the change list
set used {}
if {[info exists ::env(SPARE_CHANGES)]} {
    set channel [open $::env(SPARE_CHANGES)]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "spare"} {
            lappend used [lindex $fields 1]
        }
    }
    close $channel
    if {![llength $used]} {
        error "$::env(SPARE_CHANGES) names no spare"
    }
}

# spares freed by the patch
set freed {}
if {[info exists ::env(SPARE_FREED)]} {
    set channel [open $::env(SPARE_FREED)]
    while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        if {[lindex $fields 0] ne "freed"} continue
        set name [lindex $fields 1]
        if {$name in $used} {
            error "$name is freed in $::env(SPARE_FREED) and used in the change list"
        }
        if {[$block findInst $name] eq "NULL"} {
            error "$name of $::env(SPARE_FREED) is not in $stage_input"
        }
        lappend freed $name
    }
    close $channel
    if {![llength $freed]} {
        error "$::env(SPARE_FREED) frees no spare"
    }
}

set report [open $reports/spare_report.rpt w]
if {[llength $freed]} {
    puts $report "# spare cells of release 1.5: clusters, the spares in use and those freed, the leaf inputs that can clock their flops, and reach"
} elseif {[llength $used]} {
    puts $report "# spare cells of release 1.4: clusters, the spares in use, the leaf inputs that can clock their flops, and reach"
} else {
    puts $report "# spare cells of release 1.3: clusters, the leaf inputs that can clock their flops, and reach"
}
puts $report "spares $spare_count"
if {[llength $freed]} {
    puts $report "free [expr {$spare_count - [llength $used]}]"
}
dict for {number insts} $clusters {
    lassign [dict get $centres $number] x y
    puts $report [format "cluster %s region %s centre %.2f %.2f tie spare_%s_lo cells %d" \
        $number [dict get $regions $number] $x $y $number [llength $insts]]
}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name of $::env(SPARE_CHANGES) is not in $stage_input"
    }
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [list [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
        if {[$iterm isOutputSignal]} {
            lappend outputs {*}$pin
        } else {
            lappend inputs {*}$pin
        }
    }
    puts $report [string trimright "used $name cell [[$inst getMaster] getName] output [join $outputs] inputs [join $inputs]"]
}
foreach name $freed {
    puts $report "freed $name cell [[[$block findInst $name] getMaster] getName]"
}
set sources 0
dict for {number insts} $clusters {
    lassign [dict get $centres $number] x y
    set kinds [expr {[dict exists $needs $number] ? [dict get $needs $number] : {}}]
    foreach kind $kinds {
        puts $report "need $number [join $kind]"
    }
    foreach kind [lsort -unique [concat [list {clk -}] $kinds]] {
        set best {}
        foreach leaf [expr {[dict exists $leaves $kind] ? [dict get $leaves $kind] : {}}] {
            lassign $leaf inst lx ly net
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $inst $net]
            }
        }
        if {![llength $best]} continue
        lassign $best distance inst net
        set slew [net_slew $net]
        puts $report [format "source %s %s net %s leaf %s distance %.2f slew %.4f room %.4f" $number [join $kind] \
            [$net getName] [$inst getName] $distance $slew [expr {$spare_slew_limit - $slew}]]
        incr sources
    }
}

# reach
set farthest {}
foreach register $registers {
    lassign $register name rx ry
    set nearest {}
    dict for {number centre} $centres {
        lassign $centre x y
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $number]
        }
    }
    if {![llength $farthest] || [lindex $nearest 0] > [lindex $farthest 0]} {
        set farthest [list {*}$nearest $name $rx $ry]
    }
}
lassign $farthest distance number name rx ry
puts $report [format "farthest %s %.2f %.2f cluster %s distance %.2f" $name $rx $ry $number $distance]
puts $report "untestable $faults"
close $report
puts [format "spare report: %d spares in %d clusters, %d clock sources, farthest register %.1f um, %d untestable faults" \
    $spare_count [dict size $clusters] $sources $distance $faults]
