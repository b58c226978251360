source flow/config.tcl
source flow/power_config.tcl
source flow/metal_config.tcl
set stage_input $::env(LOADS_DATABASE)
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set output $::env(LOADS_OUTPUT)

# parasitics
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $output.$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $output.$corner.spef
}
report_parasitic_annotation

# Returns the worst slew and its limit at the net's pins, and the driver's capacitance limit or "-"
# where its cell has none (a tie cell), at the slow corner.
proc net_limits {net} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -verbose -digits 4 -corner slow -net $net
    }
    if {![regexp {max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $text - slew_limit slew]} {
        error "no slew check on [get_full_name $net]: $text"
    }
    set cap_limit -
    regexp {max capacitance\s+([0-9.]+)\s+capacitance} $text - cap_limit
    list $slew $slew_limit $cap_limit
}

set channel [open $output w]
puts $channel [join {net driver cell loads wire_ff load_ff load_limit_ff slew_ns slew_limit_ns} \t]
foreach name [touched_nets] {
    set dbnet [$block findNet $name]
    if {$dbnet eq "NULL"} {
        continue
    }
    set net [get_nets [string map {\\ ""} $name]]
    set driver -
    set cell -
    set loads 0
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            set cell [regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] ""]
        } else {
            incr loads
        }
    }
    lassign [net_limits $net] slew slew_limit cap_limit
    sta::with_output_to_variable text { report_net -corner slow -digits 5 $net }
    if {![regexp {Wire capacitance:\s+([0-9.]+)} $text - wire]
        || ![regexp {Total capacitance:\s+[0-9.]+-?([0-9.]*)} $text - load]} {
        error "no load on $name: $text"
    }
    if {$load eq ""} {
        regexp {Total capacitance:\s+([0-9.]+)} $text - load
    }
    set limit [expr {$cap_limit eq "-" ? "-" : [format %.2f [expr {$cap_limit * 1000}]]}]
    puts $channel [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%s\t%.3f\t%.3f" $name $driver $cell $loads \
        [expr {$wire * 1000}] [expr {$load * 1000}] $limit $slew $slew_limit]
}
close $channel

# changed pclk paths
# Setup at the slow corner and hold at the fast one, into the two registers whose inputs change.
if {[info exists ::env(LOADS_TIMING)] && $::env(LOADS_TIMING) ne ""} {
    set channel [open $::env(LOADS_TIMING) w]
    foreach register [list {u_regs.pslverr$_DFFE_PP0P_} {u_regs.prdata[0]$_DFFE_PP0P_}] {
        set pin [get_pins $register/D]
        foreach {check corner} {max slow min fast max fast min slow} {
            sta::with_output_to_variable text {
                report_checks -to $pin -path_delay $check -corner $corner -digits 3 -fields {slew cap}
            }
            if {![regexp {(-?[0-9.]+)\s+slack} $text - slack]} {
                error "no [expr {$check eq "max" ? "setup" : "hold"}] path to $register at $corner: $text"
            }
            puts $channel [format "%s\t%s\t%s\t%.3f" $register [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
            puts "$register $check $corner slack $slack"
        }
    }
    close $channel
}
