source flow/config.tcl
set stage_input $build_dir/routed.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_trace.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The extracted values reach the timer only through a SPEF file.
proc extract {corner} {
    extract_parasitics -ext_model_file [dict get $::extraction_rules $corner]
    write_spef $::build_dir/balance_$corner.spef
    read_spef $::build_dir/balance_$corner.spef
}

# Routing takes seconds here, so after each edit the design is routed again from the placement.
proc route_again {} {
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations $::route_iterations -congestion_report_file $::reports/balance_congestion.rpt
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_route -or_seed $::seed -bottom_routing_layer met1 -top_routing_layer $::top_signal_layer -verbose 0
}

proc pin_name {iterm} { string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc late_arrival {iterm} { get_property [get_pins [pin_name $iterm]] arrival_max_rise }
proc leaf_input {inst} {
    $inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Returns {input_pin arrival} for each leaf of the core clock: the input of every clock buffer or
# gate that drives registers, with their mean arrival, and every macro clock pin.
proc clock_leaves {} {
    set leaves {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
                    && [clock_source $iterm] eq $::clock_port} {
                    lappend leaves [list $iterm [late_arrival $iterm]]
                }
            }
            continue
        }
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|sdlclkp)_\d+$} [$master getName]]} continue
        set output [$inst findITerm [expr {[string match *sdlclkp* [$master getName]] ? "GCLK" : "X"}]]
        set times {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
                lappend times [late_arrival $iterm]
            }
        }
        if {[llength $times] && [clock_source [leaf_input $inst]] eq $::clock_port} {
            lappend leaves [list [leaf_input $inst] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
    }
    return $leaves
}

# balance
# Leaf drivers differ in load, and a clock gate is slower than a leaf buffer, so some leaves arrive
# early, and the macros' clock pins most of all. On the routed and extracted design, a leaf whose
# registers arrive more than pad_least before the target gets a small buffer at its input, and a
# macro clock pin one of its own, over a few rounds. The target is the arrival that pad_share of
# the leaves reach, so that a few late leaves don't pull every other one after them.
set pads 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    extract slow
    set leaves [clock_leaves]
    set times [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
    set target [lindex $times [expr {int($pad_share * ([llength $times] - 1))}]]
    set added 0
    foreach leaf $leaves {
        lassign $leaf iterm time
        if {$target - $time <= $pad_least} continue
        set name clk_pad_[incr pads]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$iterm getNet]
        [$pad findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        set box [$iterm getBBox]
        $pad setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $pad setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        incr added
    }
    set upper_clock_nets [rule_upper_clock_nets $clock_port]
    run_hook clock_layers
    puts [format "clock balance round %d: %d leaves, target %.3f ns, earliest %.3f ns, %d pads" \
        $round [llength $leaves] $target [lindex $times 0] $added]
    if {!$added} break
    detailed_placement
    route_again
}

# timing on the extracted routes
extract slow
if {$balance_repair_design} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
route_again
check_antennas -report_file $reports/balance_antennas.rpt

write_db $build_dir/balanced.odb
write_def $build_dir/balanced.def
