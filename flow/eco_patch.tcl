source flow/config.tcl
source flow/eco_config.tcl
set stage_input $::env(ECO_START)
source flow/open.tcl
source $build_dir/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Registers keep the escaped names of the released layout.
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

# Returns the net that a source of the cone file names, making one on an open output pin. An input
# port's net is taken behind its input buffer, so that the port keeps a single load.
proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_net_[llength [$::block getNets]]"]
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

# new registers and cells
set added {}
foreach {name master} $eco_added {
    set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
    lappend added $inst
}
set copies {}
foreach {name master pins} $eco_cells {
    lappend copies [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach {name master pins} $eco_cells {
    set inst [$block findInst $name]
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [source_net $source]
    }
}

# rewire
# Each changed input leaves its old net, and the logic left without loads is swept below.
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
# Only logic cells go: flops, macros, clock gates and physical cells stay even without loads.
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

set swept {}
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
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [regexp {__(s?df|sdlclkp|dlclkp|tap|fill|decap|diode)} $master]} continue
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
    lappend swept [list [$driver getName] $master]
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm isOutputSignal] && ![$pin_net isSpecial]} {
            odb::dbNet_destroy $pin_net
        }
    }
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
    lappend touched {*}$inputs
}
global_connect

set report [open $reports/eco_patch.rpt w]
puts $report "registers_added [llength $added]"
puts $report "cells_copied [llength $copies]"
puts $report "cells_swept [llength $swept]"
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $copies {
    puts $report "copied [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $swept {
    puts $report "swept [join $cell]"
}
close $report

# Nets that lost a load keep wires to pins that are gone, so the route stage routes them again.
set touched_names {}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend touched_names $name
    }
}
set channel [open $build_dir/eco_touched.txt w]
puts $channel [join [lsort -unique $touched_names] \n]
close $channel
puts "added [llength $added] registers, copied [llength $copies] cells, swept [llength $swept] cells"

write_db $build_dir/patched.odb
