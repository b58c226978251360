source flow/config.tcl
set def_file $::env(REPORT_DEF)
set corner $::env(REPORT_CORNER)
if {![dict exists $corners $corner]} {
    puts "FAIL setup: no corner $corner"
    exit 1
}
if {![file exists $def_file]} {
    puts "FAIL setup: $def_file is missing"
    exit 1
}

# Via resistances: the technology LEF gives the cut layers none, so the extraction would count every
# via as a short. Each corner takes the ohms per cut of the kit's SPICE parameters for the same RC
# corner as its extraction rules.
set via_parameters [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_high__cap_high.spice \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_low__cap_low.spice]
set via_parameter_names {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4}

# Returns {layer ohms ...} for the cut layers at a corner, from its parameter file; an error if the
# file or any parameter is missing.
proc via_resistances {corner} {
    set file [dict get $::via_parameters $corner]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set result {}
    foreach {layer parameter} $::via_parameter_names {
        if {![regexp -line "^\\+\\s*$parameter\\s*=\\s*(\[0-9.eE+-\]+)" $text - ohms]} {
            error "no $parameter in $file"
        }
        lappend result $layer $ohms
    }
    return $result
}

# One corner a session, so that every arrival is that corner's, with its own derates.
set ::env(SIGNOFF_ROLE) $corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $macro_views/$master.lef
}
read_liberty $cell_libs/[dict get $corners $corner]
foreach master $sram_masters {
    read_liberty $macro_views/$master[expr {$corner eq "fast" ? "_fast" : ""}].lib
}
read_def $def_file

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The extracted values reach the timer only through a SPEF file. Every via counts with the
    # kit's resistance per cut at the corner.
    if {[catch {via_resistances $corner} vias]} {
        puts "FAIL setup: $vias"
        exit 1
    }
    foreach {layer ohms} $vias {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    puts "via resistances at $corner: $vias"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    file mkdir $build_dir/reports
    set spef_file $build_dir/reports/clock_$corner.spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics extracted
} else {
    source $platform/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A test case may edit the design or its timing before it is checked.
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# Returns the clock pins of registers and macros behind a net, through buffers, inverters and
# clock gates, and keeps the nets on the way in clock_nets.
proc clock_sinks {net} {
    set sinks {}
    set ::clock_nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend ::clock_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
                set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            } elseif {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                lappend sinks $iterm
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $sinks
}

# The slow corner is read at its late arrivals and the fast corner at its early ones, each with
# the derates of the constraints. Skew is the spread of those arrivals over the sinks.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set failures 0
puts "clock tree report: $def_file, corner $corner, $kind arrivals, parasitics $parasitics"
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $report \n] {
    dict set unannotated [string trim $line] 1
}
foreach port [list $clock_port $apb_clock_port] {
    set sinks [clock_sinks [[$block findBTerm $port] getNet]]
    set missing 0
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $unannotated [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
                incr missing
            }
        }
    }
    if {$missing} {
        puts "FAIL $port: $missing clock nets without parasitics"
        incr failures
    }
    set latencies {}
    set macro_pins 0
    set worst_slew 0.0
    foreach iterm $sinks {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins [string map {\\ ""} $name]]
        set arrival [get_property $pin arrival_${kind}_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "FAIL $port: no clock arrival at $name"
            incr failures
            continue
        }
        lappend latencies [list $arrival $name]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_pins
        }
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    if {![llength $latencies]} {
        puts "FAIL $port: no sinks"
        incr failures
        continue
    }
    if {[info exists ::env(REPORT_DUMP)]} {
        set dump [open $::env(REPORT_DUMP).$port.$corner w]
        foreach item $latencies { puts $dump $item }
        close $dump
    }
    set sorted [lsort -real -index 0 $latencies]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 0 }]] / [llength $latencies]}]
    set skew [expr {$late - $early}]
    puts [format "%s: %d sinks (%d macro clock pins), latency min %.3f max %.3f mean %.3f ns, skew %.3f ns, worst sink slew %.3f ns" \
        $port [llength $latencies] $macro_pins $early $late $mean $skew $worst_slew]
    puts "  earliest $early_pin"
    puts "  latest   $late_pin"

    # by cluster
    set groups {}
    foreach item $latencies {
        dict lappend groups [lindex [split [string map {\\ ""} [lindex $item 1]] ./] 0] [lindex $item 0]
    }
    dict for {group values} $groups {
        puts [format "  %-16s %5d sinks  %.3f to %.3f ns" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # every pin of the clock network, from the port's net through the tree cells to the sinks
    set net_slews {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set pin [get_pins $name]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            lappend net_slews [list $slew $name]
        }
    }
    set net_slews [lsort -real -decreasing -index 0 $net_slews]
    set over 0
    foreach item $net_slews {
        if {[lindex $item 0] > $clock_slew_limit} {
            incr over
        }
    }
    lassign [lindex $net_slews 0] worst_net_slew worst_net_pin
    puts [format "  %d clock network pins, %d over %.2f ns, worst %.4f ns at %s" [llength $net_slews] $over \
        $clock_slew_limit $worst_net_slew $worst_net_pin]
    foreach item [lrange $net_slews 0 4] {
        puts [format "    %.4f ns %s" {*}$item]
    }

    set checks [list \
        "network slew" [expr {$over == 0 && [llength $net_slews] > 0}] [format "%d of %d pins over, worst %.4f ns at %s, limit %.2f" \
            $over [llength $net_slews] $worst_net_slew $worst_net_pin $clock_slew_limit] \
        "insertion delay" [expr {$late <= $clock_insertion_limit}] [format "%.3f ns, limit %.2f" $late $clock_insertion_limit] \
        "skew" [expr {$skew <= $clock_skew_limit}] [format "%.3f ns, limit %.2f" $skew $clock_skew_limit] \
        "sink slew" [expr {$worst_slew <= $clock_slew_limit}] [format "%.3f ns, limit %.2f" $worst_slew $clock_slew_limit]]
    foreach {name ok detail} $checks {
        puts "[expr {$ok ? "PASS" : "FAIL"}] $port $corner $name: $detail"
        if {!$ok} {
            incr failures
        }
    }
}
exit [expr {$failures > 0}]
