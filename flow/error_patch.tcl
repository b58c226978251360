source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $error_start
source flow/open.tcl
source $build_dir/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc layout_name {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc find_inst {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

# A new name that the database already holds would hand back the old object, so the stage stops.
proc new_inst {master name} {
    if {[$::block findInst $name] ne "NULL"} {
        error "the layout already holds an instance named $name"
    }
    return [odb::dbInst_create $::block [$::db findMaster $master] $name]
}

set net_count 0
proc new_net {} {
    set name "$::error_prefix[format net_%d [incr ::net_count]]"
    if {[$::block findNet $name] ne "NULL"} {
        error "the layout already holds a net named $name"
    }
    return [odb::dbNet_create $::block $name]
}

proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match *buf* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm X] getNet]
                }
            }
            return $net
        }
        default {
            error "cone source $source is not supported"
        }
    }
}

# a test case may plant an object before the patch
if {[info exists ::env(PATCH_EDIT)] && $::env(PATCH_EDIT) ne ""} {
    source $::env(PATCH_EDIT)
}

# new registers and cells
set added {}
foreach {name master} $eco_added {
    lappend added [new_inst $master [layout_name $name]]
}
set copies {}
foreach {name master pins} $eco_cells {
    if {![string match $error_prefix* $name]} {
        error "copy $name lacks the prefix $error_prefix"
    }
    lappend copies [new_inst $master $name]
}
foreach {name master pins} $eco_cells {
    set inst [$block findInst $name]
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [source_net $source]
    }
}

# rewire
set released {}
foreach {name pin source} $eco_connections {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released [$old getName]
    }
    $iterm connect [source_net $source]
}

# sweep
# Logic that only the replaced cones read goes. A used spare of release 1.4 stays in its place and
# returns to its tied state, every input on its cluster's LO and every output open, so that the spare
# check and the equivalence flow count it as free again.
proc unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set removed {}
set freed {}
set deleted_nets {}
set work $released
set touched $released
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || ![unloaded $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        lappend deleted_nets [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [regexp {__(s?df|sdlclkp|dlclkp|tap|fill|decap|diode|conb)} $master]} continue
    set inputs {}
    set used 0
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isOutputSignal] && ![unloaded $pin_net]} {
            set used 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
        }
    }
    if {$used} continue
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm isOutputSignal] && ![$pin_net isSpecial]} {
            $iterm disconnect
            if {![llength [$pin_net getITerms]] && ![llength [$pin_net getBTerms]]} {
                lappend deleted_nets [$pin_net getName]
                odb::dbNet_destroy $pin_net
            }
        }
    }
    if {[regexp $spare_pattern [$driver getName] -> number]} {
        set tie [$block findNet spare_${number}_lo]
        if {$tie eq "NULL"} {
            error "[$driver getName] has no tie net spare_${number}_lo"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                $iterm disconnect
                $iterm connect $tie
            }
        }
        $driver setDoNotTouch $held
        lappend touched [$tie getName]
        lappend freed [list [$driver getName] $master]
    } else {
        lappend removed [list [$driver getName] $master]
        odb::dbInst_destroy $driver
    }
    lappend work {*}$inputs
    lappend touched {*}$inputs
}
global_connect

set report [open $reports/error_patch.rpt w]
puts $report "registers_added [llength $added]"
puts $report "cells_copied [llength $copies]"
puts $report "cells_removed [llength $removed]"
puts $report "spares_freed [llength $freed]"
puts $report "nets_deleted [llength [lsort -unique $deleted_nets]]"
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $copies {
    puts $report "copied [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
    puts $report "removed [join $cell]"
}
foreach cell $freed {
    puts $report "freed [join $cell]"
}
foreach name [lsort -unique $deleted_nets] {
    puts $report "deleted $name"
}
close $report

set touched_names {}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend touched_names $name
    }
}
write_lines $build_dir/error_touched.txt $touched_names
write_lines $build_dir/error_deleted_nets.txt [lsort -unique $deleted_nets]
write_lines $build_dir/error_new_cells.txt [lsort [lmap inst [concat $added $copies] { $inst getName }]]
puts "added [llength $added] registers, copied [llength $copies] cells, removed [llength $removed] cells, freed [llength $freed] spares"

write_db $build_dir/patched.odb
