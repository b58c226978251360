source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $error_start
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/plan
extract_parasitics -ext_model_file [dict get $extraction_rules typical]
write_spef $build_dir/plan/typical.spef
read_spef -corner typical $build_dir/plan/typical.spef

proc pin_slew {pin corner} {
    sta::with_output_to_variable text { report_slews $pin -corner $corner -digits 4 }
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text - rise fall]} {
        error "no slews at [get_full_name $pin]: $text"
    }
    expr {max($rise, $fall)}
}

# leaves of ungated pclk, with the worst clock pin slew at the typical corner and the centroid of the
# clock pins
set channel [open $build_dir/plan/leaves.tsv w]
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [clock_kind [$inst findITerm A]] ne {pclk -}} continue
    set slew 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set slew [expr {max($slew, [pin_slew [sta::find_pin [[$iterm getInst] getName]/CLK] typical])}]
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    puts $channel [join [list [$net getName] [$inst getName] [llength $xs] [format %.4f $slew] \
        [format %.4f [expr {$slew_typical_limit - $slew}]] [format %.3f [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}]] \
        [format %.3f [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]]] \t]
}
close $channel
