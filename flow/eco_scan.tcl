source flow/config.tcl
source flow/eco_config.tcl
set stage_input $build_dir/eco_placed.odb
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

# chain and clock
# Each new flop takes the clock leaf, scan enable and place on the chain of the nearest released
# flop with the same clock and reset. It goes into the chain just ahead of that flop, so the chain's
# ends stay where they were. Synchronizer stages are passed over, since their outputs may feed only
# the next stage.
set report [open $reports/eco_scan.rpt w]
foreach {name partners} $eco_partners {
    set inst [$block findInst [layout_name $name]]
    set nearest NULL
    foreach partner $partners {
        if {[string match *sync.* $partner]} continue
        set other [$block findInst [layout_name $partner]]
        if {$other eq "NULL" || ![$other isPlaced]} continue
        if {$nearest eq "NULL" || [distance $inst $other] < [distance $inst $nearest]} {
            set nearest $other
        }
    }
    if {$nearest eq "NULL"} {
        error "$name: no released flop to join"
    }
    foreach pin {CLK SCE} {
        [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
    }
    set scan_in [$nearest findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "$name: Q drives nothing"
    }
    $scan_in connect $output
    puts $report [format "joined %s ahead of %s, clock %s, %.1f um apart" [$inst getName] [$nearest getName] \
        [[[$inst findITerm CLK] getNet] getName] [expr {[distance $inst $nearest] / double($dbu)}]]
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

write_db $build_dir/joined.odb
