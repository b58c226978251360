source flow/config.tcl
source flow/power_config.tcl
set stage_input $::env(POWER_START)
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# parasitics of the start
foreach corner [dict keys $corners] {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $build_dir/start_$corner.spef
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/start_$corner.spef
}

proc plain_name {inst} { string map {\\ ""} [$inst getName] }
proc output_iterm {inst} {
    set master [[$inst getMaster] getName]
    $inst findITerm [expr {[string match *dlclkp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
}
proc sta_pin {iterm} { get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

# Greatest rising or falling slew at a pin at one corner.
proc pin_slew {pin corner} {
    sta::with_output_to_variable text { report_slews $pin -corner $corner -digits 4 }
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text - rise fall]} {
        error "no slews at [get_full_name $pin]: $text"
    }
    expr {max($rise, $fall)}
}

# clock network
# Every cell of both trees, found from the ports through clock buffers and gates, with the loads
# of its output net split into tree cells and sinks.
set tree {}
set pending {}
foreach port [list $clock_port $apb_clock_port] {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $tree_input_pattern $master/[[$iterm getMTerm] getName]]} continue
        dict set tree [plain_name $inst] $inst
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
            lappend pending $next
        }
    }
}

# Returns {tree_loads sinks} of a tree cell's output net, as iterms.
proc loads {inst} {
    set tree_loads {}
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set other [$iterm getInst]
        if {[regexp $::tree_input_pattern [[$other getMaster] getName]/[[$iterm getMTerm] getName]]} {
            lappend tree_loads $iterm
        } else {
            lappend sinks $iterm
        }
    }
    list $tree_loads $sinks
}

proc role {name inst} {
    lassign [loads $inst] tree_loads sinks
    if {[regexp $::trunk_pattern $name]} { return trunk }
    if {[regexp $::pad_pattern $name]} { return pad }
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { return gate }
    if {[llength $sinks]} { return leaf }
    if {[string match clk_branch_* $name]} { return branch }
    return group
}

# The pins whose slews a cell's size decides: its loads and, behind a tree cell among them, that
# cell's loads too.
proc judged_pins {inst} {
    lassign [loads $inst] tree_loads sinks
    set iterms [concat $tree_loads $sinks]
    foreach iterm $tree_loads {
        lassign [loads [$iterm getInst]] more_tree more_sinks
        lappend iterms {*}$more_tree {*}$more_sinks
    }
    lmap iterm $iterms { sta_pin $iterm }
}

proc worst_slews {pins} {
    set typical 0.0
    set slow 0.0
    foreach pin $pins {
        set typical [expr {max($typical, [pin_slew $pin typical])}]
        set slow [expr {max($slow, [pin_slew $pin slow])}]
    }
    list $typical $slow
}

proc mean_arrival {pins} {
    if {![llength $pins]} { return 0.0 }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# sizing
# Leaves first, then the gates above them and the group and branch buffers for their lighter loads.
# Each cell takes the smallest size below its own that keeps every judged pin within both slews.
set order {}
dict for {name inst} $tree {
    $inst setDoNotTouch 0
}
foreach role {leaf gate group branch trunk pad} {
    dict for {name inst} $tree {
        if {[role $name $inst] eq $role} {
            lappend order [list $name $inst $role]
        }
    }
}
set list_file [open $build_dir/power_list.tsv w]
puts $list_file [join {instance role master size fanout load_ff slew_typical_ns slew_slow_ns new_slew_typical_ns new_slew_slow_ns sink_arrival_slow_ns new_sink_arrival_slow_ns} \t]
set resized 0
foreach item $order {
    lassign $item name inst role
    set master [[$inst getMaster] getName]
    set sizes [expr {$role eq "gate" ? $gate_sizes : $leaf_sizes}]
    set current [expr {$role in {trunk pad} ? -1 : [lsearch $sizes $master]}]
    lassign [loads $inst] tree_loads sinks
    set net [get_nets -of_objects [get_pins $name/[[[output_iterm $inst] getMTerm] getName]]]
    set load [expr {[get_property $net capacitance] * 1000.0}]
    set pins [judged_pins $inst]
    lassign [worst_slews $pins] typical slow
    set sinks [lmap iterm $sinks { sta_pin $iterm }]
    set arrival [mean_arrival $sinks]
    set chosen $master
    set new_typical $typical
    set new_slow $slow
    for {set index 0} {$current > 0 && $index < $current} {incr index} {
        replace_cell [get_cells $name] [lindex $sizes $index]
        lassign [worst_slews $pins] try_typical try_slow
        if {$try_typical <= $slew_typical_limit && $try_slow <= $slew_slow_limit} {
            set chosen [lindex $sizes $index]
            set new_typical $try_typical
            set new_slow $try_slow
            break
        }
    }
    if {$chosen eq $master && $current > 0} {
        replace_cell [get_cells $name] $master
    }
    if {$chosen ne $master} {
        incr resized
    }
    puts $list_file [join [list $name $role [string map {sky130_fd_sc_hd__ ""} $master] [string map {sky130_fd_sc_hd__ ""} $chosen] \
        [expr {[llength $tree_loads] + [llength $sinks]}] [format %.1f $load] [format %.4f $typical] [format %.4f $slow] \
        [format %.4f $new_typical] [format %.4f $new_slow] [format %.4f $arrival] [format %.4f [mean_arrival $sinks]]] \t]
}
close $list_file
puts "clock network: [dict size $tree] cells, $resized resized"

# timing with the clock network's new sizes, before any data cell
set summary [open $reports/power_list_timing.rpt w]
foreach corner {slow fast} {
    puts $summary [format "setup_wns_$corner %.3f" [sta::worst_slack -max -corner $corner]]
    puts $summary [format "hold_wns_$corner %.3f" [sta::worst_slack -min -corner $corner]]
}
close $summary
report_clock_skew -corner slow > $reports/power_list_skew_slow.rpt
report_clock_skew -corner fast > $reports/power_list_skew_fast.rpt

# data cells
# A data cell goes one size down where every one of its pins keeps the least setup slack after the
# change, and its output slew stays within nine tenths of the data limit at the slow corner.
set sizes_by_base {}
foreach lib_cell [get_lib_cells -quiet */sky130_fd_sc_hd__*] {
    set cell_name [get_name $lib_cell]
    if {[regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $cell_name - base size] && ![dict exists $sizes_by_base $base $size]} {
        dict set sizes_by_base $base $size $cell_name
    }
}
set data_file [open $build_dir/power_data.tsv w]
puts $data_file [join {instance master size slack_slow_ns new_slack_slow_ns} \t]
set data_resized 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[dict exists $tree $name] || [$inst isDoNotTouch]} continue
    if {![regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $master - base size]} continue
    if {[regexp {^(sdf|df|dl|sdl|tap|decap|fill|diode|conb|clkdly|dlygate|dlymetal)} $base]} continue
    set smaller {}
    foreach other [lsort -integer [dict keys [dict get $sizes_by_base $base]]] {
        if {$other < $size} {
            set smaller [dict get $sizes_by_base $base $other]
        }
    }
    if {$smaller eq ""} continue
    set pins [get_pins -of_objects [get_cells $name]]
    set slack 1e9
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF"} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    if {$slack < $data_slack_least} continue
    replace_cell [get_cells $name] $smaller
    set new_slack 1e9
    set new_slew 0.0
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF"} {
            set new_slack [expr {min($new_slack, $pin_slack)}]
        }
        if {[get_property $pin direction] eq "output"} {
            set new_slew [expr {max($new_slew, [pin_slew $pin slow])}]
        }
    }
    if {$new_slack < $data_slack_least || $new_slew > 0.9 * 0.75} {
        replace_cell [get_cells $name] $master
        continue
    }
    incr data_resized
    puts $data_file [join [list $name [string map {sky130_fd_sc_hd__ ""} $master] [string map {sky130_fd_sc_hd__ ""} $smaller] \
        [format %.4f $slack] [format %.4f $new_slack]] \t]
}
close $data_file
puts "data cells: $data_resized resized"

report_check_types -max_slew -max_capacitance -violators > $reports/power_list_limits.rpt
puts [format "setup slack after the list's sizes: slow %.3f ns" [sta::worst_slack -max -corner slow]]
puts [format "hold slack after the list's sizes: fast %.3f ns, slow %.3f ns" [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
