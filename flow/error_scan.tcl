source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $build_dir/placed_cells.odb
source flow/open.tcl
source $build_dir/cones.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

proc layout_name {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# chain, clock and reset
# Each new flop takes the pclk leaf that the plan chose, and the scan enable and reset net of the
# nearest released flop with the same clock and reset, and goes into the chain just ahead of it. That flop's scan input must come
# straight from another pclk flop, so the link broken lies between two adjacent pclk elements.
# Synchronizer stages are passed over on both sides, since their outputs may feed only the next stage.
set leaf_choices {}
foreach line [read_lines $build_dir/plan/flop_leaves.tsv] {
    lassign [split $line \t] name leaf
    dict set leaf_choices $name $leaf
}
set report [open $reports/error_scan.rpt w]
set links {}
foreach {name partners} $eco_partners {
    set inst [$block findInst [layout_name $name]]
    set candidates {}
    foreach partner $partners {
        if {[string match *sync.* $partner]} continue
        set other [$block findInst [layout_name $partner]]
        if {$other eq "NULL" || ![$other isPlaced]} continue
        lappend candidates [list [distance $inst $other] $other]
    }
    set nearest NULL
    foreach candidate [lsort -integer -index 0 $candidates] {
        set other [lindex $candidate 1]
        set previous [driver_of [[$other findITerm SCD] getNet]]
        if {$previous eq "NULL" || ![regexp {__s?df\w+$} [[$previous getMaster] getName]]} continue
        if {[string match *sync.* [$previous getName]]} continue
        if {[clock_kind [$previous findITerm CLK]] ne [clock_kind [$other findITerm CLK]]} continue
        set nearest $other
        break
    }
    if {$nearest eq "NULL"} {
        error "$name: no released pclk flop to join"
    }
    foreach pin {SCE RESET_B} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [[$nearest findITerm $pin] getNet]
    }
    [$inst findITerm CLK] connect [$block findNet [dict get $leaf_choices [$inst getName]]]
    set scan_in [$nearest findITerm SCD]
    set link [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $link
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "$name: Q drives nothing"
    }
    $scan_in connect $output
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    lappend links [$link getName] [$output getName]
    puts $report [format "joined %s after %s ahead of %s, leaf %s net %s, scan enable %s, reset %s, %.1f um apart" \
        [$inst getName] [[driver_of $link] getName] [$nearest getName] [$leaf getName] \
        [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm SCE] getNet] getName] \
        [[[$inst findITerm RESET_B] getNet] getName] [expr {[distance $inst $nearest] / double($dbu)}]]
}
close $report

# every pin of the new flops is connected
foreach {name master} $eco_added {
    set inst [$block findInst [layout_name $name]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
global_connect
write_lines $build_dir/error_links.txt [lsort -unique $links]

write_db $build_dir/joined.odb
