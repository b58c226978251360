source flow/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_role [dict get $view_corners $corner role]
set def_file $build_dir/final.def
set spef_file $handoff_dir/ric_$corner.spef
set sdc_file $handoff_dir/ric_$mode.sdc
set report_file $handoff_dir/ric_timing_${mode}_$corner.rpt
set path_count 3
set path_options {-format full_clock_expanded -fields {slew cap input} -digits 3}

# Returns what a report command prints. The timer's own capture goes on after an error, so the
# error is raised again here to end the run.
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# One corner a session, so that generated latencies and derates are that corner's alone.
read_corner_libraries [list $corner]
read_def $def_file
read_spef $spef_file
set annotation [lsearch -all -inline -regexp [split [captured { report_parasitic_annotation }] \n] {^Found}]
set ::env(SIGNOFF_ROLE) $corner_role
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# path groups
# Register to register paths stay in the timer's group of their clock. The crossings are the paths
# that the constraints bound between clk and pclk, and they have no hold check.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
group_path -name clk_to_pclk -from [get_clocks clk] -to [get_clocks pclk]
group_path -name pclk_to_clk -from [get_clocks pclk] -to [get_clocks clk]
set groups {
    clk {register to register, clk}
    pclk {register to register, pclk}
    inputs {from input ports}
    outputs {to output ports}
    clk_to_pclk {crossing, clk to pclk}
    pclk_to_clk {crossing, pclk to clk}
    asynchronous {recovery and removal}
}

# Test mode bypasses the reset synchronizers, so the shift mode's reset paths start at the ports and
# it has no recovery or removal paths from registers.
set expected {clk {max min} pclk {max min} inputs {max min} outputs {max min} clk_to_pclk max pclk_to_clk max}
if {$mode eq "func"} {
    dict set expected asynchronous {max min}
}

set sections {}
set failures 0
proc fail {text} {
    puts "FAIL timing $::mode $::corner: $text"
    incr ::failures
}
proc section {name text} {
    if {[string trim $text] eq ""} {
        fail "section $name is empty"
    }
    lappend ::sections $name [string trimright $text \n]
}

# Return the worst end of a group, and every end under zero slack.
proc worst_ends {group check} {
    return [find_timing_paths -path_group [list $group] -path_delay $check -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
}
proc failing_ends {group check} {
    return [find_timing_paths -path_group [list $group] -path_delay $check -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
}

# summary by group
set lines [list [format "%-14s %-28s %10s %10s %7s %10s %10s %7s" group paths \
    "setup wns" "setup tns" failing "hold wns" "hold tns" failing]]
set worst {max {} min {}}
foreach group [sta::path_group_names] {
    if {![dict exists $groups $group]} {
        if {[llength [worst_ends $group max]] || [llength [worst_ends $group min]]} {
            dict set groups $group "other"
        } else {
            continue
        }
    }
    set row [format "%-14s %-28s" [string map {" " _} $group] [dict get $groups $group]]
    foreach check {max min} {
        set ends [worst_ends $group $check]
        if {![llength $ends]} {
            if {[dict exists $expected $group] && $check in [dict get $expected $group]} {
                fail "no [expr {$check eq "max" ? "setup" : "hold"}] paths in group $group"
            }
            append row [format " %10s %10s %7s" - - -]
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set failing [failing_ends $group $check]
        set total [tcl::mathop::+ 0.0 {*}[lmap end $failing { get_property $end slack }]]
        append row [format " %10.3f %10.3f %7d" $slack $total [llength $failing]]
        if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $group]
        }
    }
    lappend lines $row
}
foreach group [dict keys $expected] {
    if {$group ni [sta::path_group_names]} {
        fail "no path group $group"
    }
}
foreach check {max min} {
    if {[dict get $worst $check] eq ""} {
        fail "no [expr {$check eq "max" ? "setup" : "hold"}] paths"
        dict set worst $check {0.0 none}
    }
}
lappend lines "" [format "worst setup slack %.3f ns (%s), worst hold slack %.3f ns (%s)" \
    {*}[dict get $worst max] {*}[dict get $worst min]]
section summary [join $lines \n]

# clock insertion
# Sinks are the clock pins of registers and SRAMs. Late arrivals give the setup view of the tree,
# early ones the hold view, each with the derates of the corner. The clock pins of the unused SRAM
# ports are tied low, so they are counted apart.
set lines [list [format "%-6s %-8s %6s %8s %8s %8s %8s" clock arrivals sinks min max mean skew]]
set tied {}
foreach clock {clk pclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            lappend tied [get_full_name $pin]
        } else {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "no sinks of $clock"
        continue
    }
    foreach kind {max min} {
        set arrivals {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_${kind}_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
                fail "no $kind clock arrival at [get_full_name $pin]"
                continue
            }
            lappend arrivals $arrival
        }
        if {![llength $arrivals]} continue
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "%-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock \
            [expr {$kind eq "max" ? "late" : "early"}] [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
}
lappend lines "" "tied clock pins: [expr {[llength $tied] ? [join [lsort $tied] {, }] : "none"}]"
section "clock insertion" [join $lines \n]

# coder loop
# The loop registers are each lane's range, its state and the range_lps values looked up a cycle
# ahead. Register paths into them are taken from every start, and apart from the forwarding
# registers W and C (work_word and copy_word), which feed the next word on a take. The reset's
# recovery checks on them are left to their own group.
if {$mode eq "func"} {
    proc coder_cells {lane names} {
        set cells {}
        foreach name $names {
            set found [get_cells -quiet [format {g_lane[%d].u_lane.u_coder.%s*} $lane $name]]
            if {![llength $found]} {
                fail "no registers g_lane\[$lane\].u_lane.u_coder.$name"
            }
            lappend cells {*}$found
        }
        return $cells
    }
    set loop_names {range_q state_q lps_ranges}
    set forward_names {work_word copy_word}
    set lines [list [format "%-5s %10s %-56s %10s %-56s %10s" lane "into loop" startpoint \
        "from W, C" startpoint "loop hold"]]
    set worst_loop {}
    set worst_forward {}
    foreach lane {0 1 2 3} {
        set loop [coder_cells $lane $loop_names]
        set forward [coder_cells $lane $forward_names]
        set row [format "%-5d" $lane]
        foreach {from check} [list {} max $forward max {} min] {
            set ends [find_timing_paths {*}[expr {[llength $from] ? [list -from $from] : {}}] -to $loop \
                -path_group clk -path_delay $check -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                fail "no coder loop paths in lane $lane"
                append row [format " %10s %-56s" - -]
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {$check eq "min"} {
                append row [format " %10.3f" $slack]
                continue
            }
            append row [format " %10.3f %-56s" $slack [get_full_name [get_property $end startpoint]]]
            set record [expr {[llength $from] ? "worst_forward" : "worst_loop"}]
            if {[set $record] eq "" || $slack < [lindex [set $record] 0]} {
                set $record [list $slack $lane]
            }
        }
        lappend lines $row
    }
    if {$worst_loop ne "" && $worst_forward ne ""} {
        set lane [lindex $worst_loop 1]
        lappend lines "" "worst path into the loop, lane $lane"
        lappend lines [captured {
            report_checks -to [coder_cells $lane $loop_names] -path_group clk -path_delay max {*}$path_options
        }]
        set lane [lindex $worst_forward 1]
        lappend lines "worst path from W and C into the loop, lane $lane"
        lappend lines [captured {
            report_checks -from [coder_cells $lane $forward_names] -to [coder_cells $lane $loop_names] \
                -path_group clk -path_delay max {*}$path_options
        }]
    }
    section "coder loop" [join $lines \n]
}

# worst paths by group
foreach {group description} $groups {
    foreach check {max min} {
        set name "[expr {$check eq "max" ? "setup" : "hold"}] [string map {" " _} $group]"
        if {![llength [worst_ends $group $check]]} {
            if {[dict exists $expected $group] && $check in [dict get $expected $group]} {
                section $name ""
            }
            continue
        }
        section $name [captured {
            report_checks -path_group [list $group] -path_delay $check \
                -group_path_count $path_count -endpoint_path_count 1 {*}$path_options
        }]
    }
}

if {$failures} {
    exit 1
}
set out [open $report_file w]
puts $out "timing report of ric, mode $mode, corner $corner, role $corner_role"
puts $out "layout [file tail $def_file], parasitics [file tail $spef_file], constraints [file tail $sdc_file], propagated clocks"
puts $out "cells sky130_fd_sc_hd__$corner, SRAMs from their typical view, derates of the constraints for role $corner_role"
puts $out "parasitics: [join $annotation { }]"
puts $out "Slack, wns and tns are in ns. Tns and failing count the endpoints under zero slack."
puts $out "A dash marks a group without paths of that check."
foreach {name text} $sections {
    puts $out "\n\[$name\]\n$text"
}
close $out
puts "PASS timing $mode $corner: [llength [dict keys $sections]] sections, setup [format %.3f [lindex [dict get $worst max] 0]] ns, hold [format %.3f [lindex [dict get $worst min] 0]] ns"
