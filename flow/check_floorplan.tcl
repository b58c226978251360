source flow/config.tcl
source flow/clock_trace.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set stage_input $build_dir/$stage.odb
if {![file exists $stage_input]} {
    puts "FAIL input: $stage_input is missing"
    exit 1
}
source flow/open.tcl

# A test case may edit the design before it is checked.
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

# outline
# Die and core must equal the fixed settings, with the die's lower-left corner at the origin.
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set outline_ok 1
foreach value [list $die_lx $die_ly $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy] setting [concat $die_area $core_area] {
    if {abs($value - $setting) > 0.0005} {
        set outline_ok 0
    }
}
verdict outline $outline_ok [format "die (%.2f %.2f) (%.2f %.2f), core (%.2f %.2f) (%.2f %.2f), die area %.0f um2" \
    $die_lx $die_ly $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set ratio [expr {$core_width / $core_height}]
verdict aspect [expr {abs($ratio - $aspect) <= 0.05}] [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $ratio]

# utilization at the floorplan
# Flops count at the size of their scan twins, as in the floorplan's sizing.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> flop]} {
            set master [$db findMaster sky130_fd_sc_hd__s$flop]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set used [expr {100.0 * $area / ($core_width * $core_height)}]
    verdict utilization [expr {abs($used - 100.0 * $utilization) <= 2.0}] [format "%.2f%% of the core, target %.0f%% +-2" $used [expr {100.0 * $utilization}]]
}

# macros by role
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *1kbyte* $master]} {
        set role row_buffer
        set bus dout0
    } elseif {[regexp {lane\D*(\d+)} $name -> lane]} {
        set role lane$lane
        set bus dout1
    } elseif {[regexp -nocase {buffer_?(a|b)} $name -> side]} {
        set role packet_[string tolower $side]
        set bus dout0
    } else {
        verdict macros 0 "$name ($master) has no role"
        continue
    }
    dict set macros $role [list $inst $bus [box_um [$inst getBBox]]]
}
set north_row {row_buffer lane0 lane1 packet_a}
set south_row {lane2 lane3 packet_b}
set found [lsort [dict keys $macros]]
verdict macros [expr {$found eq [lsort [concat $north_row $south_row]]}] "found [join $found {, }]"

# macro legality
set boxes [lmap entry [dict values $macros] { lindex $entry 2 }]
set outside [llength [lmap box $boxes { lassign $box x1 y1 x2 y2; expr {$x1 >= $core_lx && $y1 >= $core_ly && $x2 <= $core_ux && $y2 <= $core_uy ? [continue] : 1} }]]
set overlaps 0
foreach a $boxes {
    foreach b $boxes {
        if {$a ne $b && [overlap $a $b] > 0} {
            incr overlaps
        }
    }
}
set off_grid 0
set grid [[$db getTech] getManufacturingGrid]
foreach entry [dict values $macros] {
    lassign [[lindex $entry 0] getLocation] x y
    if {$x % $grid || $y % $grid} {
        incr off_grid
    }
}
verdict "macro legality" [expr {$outside == 0 && $overlaps == 0 && $off_grid == 0}] \
    "$outside outside the core, [expr {$overlaps / 2}] overlapping pairs, $off_grid off the manufacturing grid"

# macro rows and orientation
# Each row stands an outer strip away from its core edge, west to east in the planned order, and
# each macro turns the named read port towards the center channel.
set center_y [expr {($core_ly + $core_uy) / 2.0}]
foreach row {north south} roles [list $north_row $south_row] {
    set present [lmap role $roles { expr {[dict exists $macros $role] ? $role : [continue]} }]
    set by_x [lmap entry [lsort -real -index 1 [lmap role $present { list $role [lindex [dict get $macros $role] 2 0] }]] { lindex $entry 0 }]
    verdict "$row row order" [expr {$by_x eq $roles}] "west to east: [join $by_x {, }]"
    set previous ""
    foreach role $present {
        lassign [dict get $macros $role] inst bus box
        lassign $box x1 y1 x2 y2
        set strip [expr {$row eq "north" ? $core_uy - $y2 : $y1 - $core_ly}]
        verdict "$role row" [expr {($row eq "north") == ($y1 > $center_y) && abs($strip - $outer_strip) <= 3.0}] \
            [format "%s row, %.1f um from its core edge" [expr {$y1 > $center_y ? "north" : "south"}] $strip]
        set pin_y [expr {([[[$inst findITerm "$bus\[0\]"] getBBox] yMin] + [[[$inst findITerm "$bus\[0\]"] getBBox] yMax]) / 2.0 / $dbu}]
        set faces_center [expr {$row eq "north" ? $pin_y < ($y1 + $y2) / 2.0 : $pin_y > ($y1 + $y2) / 2.0}]
        set orient [$inst getOrient]
        verdict "$role orientation" [expr {$faces_center && $orient in {R0 MX}}] "$orient, $bus on the [expr {$pin_y < ($y1 + $y2) / 2.0 ? "south" : "north"}] edge"
        if {$previous ne ""} {
            set gap [expr {$x1 - [lindex [dict get $macros $previous] 2 2]}]
            verdict "$previous to $role channel" [expr {$gap >= $min_channel}] [format "%.1f um" $gap]
        }
        set previous $role
    }
}
foreach {upper lower} {lane0 lane2 lane1 lane3 packet_a packet_b} {
    if {![dict exists $macros $upper] || ![dict exists $macros $lower]} continue
    set shift [expr {[lindex [dict get $macros $upper] 2 0] - [lindex [dict get $macros $lower] 2 0]}]
    verdict "$upper over $lower" [expr {abs($shift) < 1.0}] [format "columns %.2f um apart" $shift]
}

# keep-outs
# No row and no cell lies in a macro's halo, and soft blockages cover the channels between macros.
set halos [lmap entry [dict values $macros] {
    lassign [lindex $entry 2] x1 y1 x2 y2
    list [expr {$x1 - $macro_halo + 0.01}] [expr {$y1 - $macro_halo + 0.01}] [expr {$x2 + $macro_halo - 0.01}] [expr {$y2 + $macro_halo - 0.01}]
}]
set rows_in 0
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach halo $halos {
        if {[overlap $box $halo] > 0} {
            incr rows_in
        }
    }
}
verdict "halo rows" [expr {$rows_in == 0}] "$rows_in row pieces inside a macro halo"
set cells_in 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach halo $halos {
        if {[overlap $box $halo] > 0} {
            incr cells_in
        }
    }
}
verdict "halo cells" [expr {$cells_in == 0}] "$cells_in cells inside a macro halo"
set soft [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [box_um [$blockage getBBox]] : [continue]} }]
foreach roles [list $north_row $south_row] {
    foreach left [lrange $roles 0 end-1] right [lrange $roles 1 end] {
        if {![dict exists $macros $left] || ![dict exists $macros $right]} continue
        lassign [lindex [dict get $macros $left] 2] - y1 x1 y2
        set x2 [lindex [dict get $macros $right] 2 0]
        set channel [list [expr {$x1 + $macro_halo}] $y1 [expr {$x2 - $macro_halo}] $y2]
        set covered [tcl::mathop::+ 0.0 {*}[lmap box $soft { overlap $box $channel }]]
        set share [expr {$covered / max(1.0, [overlap $channel $channel])}]
        verdict "$left to $right blockage" [expr {$share >= 0.9}] [format "%.0f%% of the channel under soft blockages" [expr {100.0 * $share}]]
    }
}

# pins by interface
set south_top [tcl::mathfunc::max {*}[lmap role $south_row { expr {[dict exists $macros $role] ? [lindex [dict get $macros $role] 2 3] : $core_ly} }]]
set north_bottom [tcl::mathfunc::min {*}[lmap role $north_row { expr {[dict exists $macros $role] ? [lindex [dict get $macros $role] 2 1] : $core_uy} }]]
set apb_east [expr {[dict exists $macros lane2] ? [lindex [dict get $macros lane2] 2 0] : $core_ux}]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] {*}[box_um $box] } }]
    set shapes [concat {*}$shapes]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        verdict "$name pins" [expr {$layers eq $top_supply_layer}] "[llength $shapes] shapes on [join $layers {, }]"
        continue
    }
    incr pins
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set edge [expr {$x1 <= $die_lx + 0.5 ? "west" : $x2 >= $die_ux - 0.5 ? "east" : $y1 <= $die_ly + 0.5 ? "south" : $y2 >= $die_uy - 0.5 ? "north" : "inside"}]
    if {[string match dsp_* $name]} {
        set ok [expr {$edge eq "west" && $y > $south_top && $y < $north_bottom}]
    } elseif {[string match mac_* $name]} {
        set ok [expr {$edge eq "east" && $y > $south_top && $y < $north_bottom}]
    } elseif {$name in {clk rst_n}} {
        set ok [expr {$edge eq "west" && $y < $south_top}]
    } else {
        set ok [expr {$edge eq "south" && $x < $apb_east}]
    }
    set layer_ok [expr {[lsearch $routing_layers $layer] >= 0 && [lsearch $routing_layers $layer] <= [lsearch $routing_layers $top_signal_layer]}]
    if {!$ok || !$layer_ok} {
        lappend misplaced "$name ($edge, $layer)"
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "[expr {$pins - [llength $misplaced]}] of $pins signal pins on their edge and layer[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

# routing layers
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
verdict "routing layers" [expr {$signal_top eq $top_signal_layer && $clock_top eq $top_signal_layer}] "signals $signal_layers, clocks $clock_layers"

# scan chains
# Each chain is followed from scan_in through every flop's SCD and Q to scan_out, across buffers and
# the inverter pairs that timing repair may put on a scan path. An odd number of inverters on the way
# is reported as an inverted link.
proc next_in_chain {net} {
    set queue [list [list $net 0]]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sky130_fd_sc_hd__sdf* $master] && $pin eq "SCD"} {
                lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
            } elseif {[regexp {__((clk)?buf|bufbuf)_\d+$|__(dlygate|clkdlybuf|dlymetal)\w+$|__(clk)?inv_\d+$} $master]} {
                set flip [regexp {inv_\d+$} $master]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    return $found
}

if {$stage eq "placed"} {
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set domains {}
        set problem ""
        while {$problem eq ""} {
            if {$net eq "NULL"} {
                set problem "open after [llength $flops] flops"
                break
            }
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                set problem "[llength $next] successors after [llength $flops] flops"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "inverted"} {
                set problem "inverted link after [llength $flops] flops"
                break
            }
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    set problem "ends on $item"
                }
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                set problem "[$item getName] is on a chain twice"
                break
            }
            dict set on_chain [$item getName] $chain
            lappend flops $item
            dict incr domains [clock_source [$item findITerm CLK]]
            set net [[$item findITerm Q] getNet]
        }
        set wanted [expr {$chain == $scan_apb_chain ? "pclk" : "clk"}]
        set pure [expr {[dict keys $domains] eq $wanted}]
        set tail [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
        set first_stage 0
        foreach pattern $scan_first_stages {
            if {[string match $pattern $tail]} {
                set first_stage 1
            }
        }
        verdict "chain $chain" [expr {$problem eq "" && $pure && !$first_stage && [llength $flops] > 0}] \
            "[llength $flops] flops, clocks [join [dict keys $domains] {, }], [expr {$problem eq "" ? "scan_in to scan_out" : $problem}][expr {$first_stage ? ", ends on synchronizer $tail" : ""}]"
        if {$chain != $scan_apb_chain} {
            lappend lengths [llength $flops]
        }
    }
    # A spare flop stays off the chains only while its clock pin is on its cluster's tie net.
    set spare_flops 0
    set off_chain {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]] || [dict exists $on_chain $name]} {
            continue
        }
        if {[regexp {^spare_(\d+)_} $name -> cluster] && [$inst findITerm CLK] ne "NULL"
            && [[$inst findITerm CLK] getNet] ne "NULL" && [[[$inst findITerm CLK] getNet] getName] eq "spare_${cluster}_lo"} {
            incr spare_flops
        } else {
            lappend off_chain $name
        }
    }
    set detail "[dict size $on_chain] of [expr {[dict size $on_chain] + [llength $off_chain]}] flops on a chain"
    if {$spare_flops} {
        append detail ", $spare_flops spare flops with a tied clock left out"
    }
    if {[llength $off_chain]} {
        append detail ", off: [join [lrange $off_chain 0 4] {, }]"
    }
    verdict "chain coverage" [expr {[llength $off_chain] == 0}] $detail
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict "chain balance" [expr {$longest - $shortest <= max(2, 0.05 * $longest)}] "clk chains of $shortest to $longest flops"
}

puts [expr {$failures ? "FAIL $failures checks" : "PASS all checks"}]
exit [expr {$failures ? 1 : 0}]
