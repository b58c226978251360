source flow/config.tcl
source flow/power_config.tcl
source flow/error_config.tcl
set stage_input $::env(TIMING_DATABASE)
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set output $::env(TIMING_OUTPUT)

foreach corner {typical slow fast} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $output.$corner.spef
}
foreach corner {typical slow fast} {
    read_spef -corner $corner $output.$corner.spef
}

set channel [open $output.worst.tsv w]
puts $channel [join [list [format %.4f [sta::worst_slack -max -corner slow]] [format %.4f [sta::worst_slack -min -corner fast]]] \t]
close $channel

# clock arrival of every pclk register
# The late arrival is the slow corner's and the early one the fast corner's, with the flow's derates.
set channel [open $output.arrival.tsv w]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![regexp {__s?df} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "pclk"} continue
    puts $channel [join [list [get_property [get_cells -of_objects $pin] full_name] \
        [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin arrival_min_rise]]] \t]
}
close $channel

# slack at the data, scan and reset pins of the changed and new registers and of the flops that the
# new scan links reach
set names {}
set section ""
foreach line [read_lines $::env(TIMING_CONES)] {
    if {[regexp {^(\S.*):} $line -> section]} continue
    if {[regexp {^    (\S+) \S+ changed$} $line -> name] || ($section eq "added registers" && [regexp {^    (\S+) } $line -> name])} {
        lappend names $name
    }
}
set leaves {}
foreach line [read_lines $::env(TIMING_SCAN)] {
    if {[regexp {^joined \S+ after (\S+) ahead of (\S+), leaf \S+ net (\S+),} $line -> previous next leaf]} {
        lappend names [string map {\\ {}} $previous] [string map {\\ {}} $next]
        lappend leaves $leaf
    }
}
set block [ord::get_db_block]
set channel [open $output.slack.tsv w]
foreach name [lsort -unique $names] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        puts $channel [join [list $name - - -] \t]
        continue
    }
    foreach pin {D SCD RESET_B} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set sta_pin [sta::find_pin [$inst getName]/$pin]
        puts $channel [join [list $name $pin [format %.4f [get_property $sta_pin slack_max]] \
            [format %.4f [get_property $sta_pin slack_min]]] \t]
    }
}
close $channel

# slew at the clock pins of the leaves that the new flops joined, at the typical and slow corners
proc pin_slew {pin corner} {
    sta::with_output_to_variable text { report_slews $pin -corner $corner -digits 4 }
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text - rise fall]} {
        error "no slews at [get_full_name $pin]: $text"
    }
    expr {max($rise, $fall)}
}
set channel [open $output.leaves.tsv w]
foreach name [lsort -unique $leaves] {
    set net [$block findNet $name]
    set worst {typical 0.0 slow 0.0}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach corner {typical slow} {
            dict set worst $corner [expr {max([dict get $worst $corner], [pin_slew $pin $corner])}]
        }
    }
    puts $channel [join [list $name $loads [format %.4f [dict get $worst typical]] [format %.4f [dict get $worst slow]]] \t]
}
close $channel
