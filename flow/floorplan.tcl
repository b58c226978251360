source flow/config.tcl
source flow/open.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# area to place
# Flops count at the size of their scan twin, which they become after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> flop]} {
        set master [$db findMaster sky130_fd_sc_hd__s$flop]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
make_tracks
align_tracks

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]
set tap [$db findMaster $tap_master]
set site_width [um [[$tap getSite] getWidth]]
set row_height [um [[$tap getSite] getHeight]]

# macro roles
# Each macro is found by master and by name. The pin that must face the center channel is port 0's read
# data for the row buffer and the packet buffers and port 1's read data for the state memories.
set roles {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *1kbyte* $master]} {
        dict set roles row_buffer [list $inst dout0]
    } elseif {[regexp {lane\D*(\d+)} $name -> lane]} {
        dict set roles lane$lane [list $inst dout1]
    } elseif {[regexp -nocase {buffer_?(a|b)} $name -> side]} {
        dict set roles packet_[string tolower $side] [list $inst dout0]
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
foreach role {row_buffer lane0 lane1 lane2 lane3 packet_a packet_b} {
    if {![dict exists $roles $role]} {
        error "no macro found for $role"
    }
}

# Returns N or S, the edge of the master on which the named bus lies in R0.
proc bus_side {master bus} {
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {![string match "$bus\\\[*" [$mterm getName]]} continue
        set box [$mterm getBBox]
        return [expr {[$box yMin] + [$box yMax] > $height ? "N" : "S"}]
    }
    error "[$master getName] has no bus $bus"
}

# macro places
# Two rows, each an outer strip away from the north and south core edges. The north row holds the row
# buffer, lanes 0 and 1 and packet buffer A, west to east. The south row leaves the row buffer's column to
# the APB logic and holds lanes 2 and 3 and packet buffer B under their northern neighbours.
set north_row {row_buffer lane0 lane1 packet_a}
set south_row {{} lane2 lane3 packet_b}
set widths {}
foreach role $north_row {
    lappend widths [um [[[lindex [dict get $roles $role] 0] getMaster] getWidth]]
}
set free [expr {$core_width - 2.0 * $edge_gap - [tcl::mathop::+ {*}$widths]}]
set channel [expr {$free / ([llength $north_row] - 1)}]
if {$channel < $min_channel} {
    error [format "channels of %.1f um between macros, below %.1f um: the core is too narrow" $channel $min_channel]
}
puts [format "channels between macros %.1f um" $channel]

set column_x {}
set x [expr {$core_lx + $edge_gap}]
foreach width $widths {
    lappend column_x [expr {round($x / $site_width) * $site_width}]
    set x [expr {$x + $width + $channel}]
}

set placed {}
foreach row {north south} roles_in_row [list $north_row $south_row] {
    foreach role $roles_in_row x $column_x {
        if {$role eq ""} continue
        lassign [dict get $roles $role] inst bus
        set master [$inst getMaster]
        set height [um [$master getHeight]]
        set side [bus_side $master $bus]
        if {$row eq "north"} {
            set orient [expr {$side eq "S" ? "R0" : "MX"}]
            set y [expr {$core_uy - $outer_strip - $height}]
        } else {
            set orient [expr {$side eq "N" ? "R0" : "MX"}]
            set y [expr {$core_ly + $outer_strip}]
        }
        set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
        dict set placed $role [list $inst $row $x $y [um [$master getWidth]] $height]
        puts [format "%-10s %-40s %s %8.2f %8.2f" $role [$inst getName] $orient $x $y]
    }
}

# channel mouths
# Soft blockages keep global placement out of the channels between neighbouring macros and a little way
# into the center channel, so that the routes into the macros' side pins have room there.
foreach row {north south} roles_in_row [list $north_row $south_row] {
    set previous {}
    foreach role $roles_in_row {
        if {$role eq ""} continue
        lassign [dict get $placed $role] inst - x y width height
        if {$previous ne ""} {
            lassign $previous left_x left_width
            set x1 [expr {$left_x + $left_width + $macro_halo}]
            set x2 [expr {$x - $macro_halo}]
            if {$row eq "north"} {
                set y1 [expr {$y - $mouth_depth}]
                set y2 [expr {$y + $height}]
            } else {
                set y1 $y
                set y2 [expr {$y + $height + $mouth_depth}]
            }
            create_blockage -region [list $x1 $y1 $x2 $y2] -soft
        }
        set previous [list $x $width]
    }
}

# center channel
set south_top 0.0
set north_bottom $core_uy
dict for {role entry} $placed {
    lassign $entry - row - y - height
    if {$row eq "north"} {
        set north_bottom [expr {min($north_bottom, $y)}]
    } else {
        set south_top [expr {max($south_top, $y + $height)}]
    }
}
set center_y [expr {($south_top + $north_bottom) / 2.0}]

# pins
# The streams enter at the center channel's height, the core clock and reset at the southwest corner,
# and APB, interrupt and test ports along the south edge below the APB logic.
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
proc edge_span {edge center count} {
    upvar pin_pitch pitch
    set half [expr {($count + 4) * $pitch * 0.625}]
    format "%s:%.2f-%.2f" $edge [expr {$center - $half}] [expr {$center + $half}]
}

set dsp_pins [port_names dsp_*]
set mac_pins [port_names mac_*]
set apb_pins [concat pclk presetn [port_names {paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr}] irq]
set test_pins [concat scan_en test_mode [port_names {scan_in* scan_out*}]]
set corner_pins {clk rst_n}

set_io_pin_constraint -pin_names $dsp_pins -region [edge_span left $center_y [llength $dsp_pins]] -group -order
set_io_pin_constraint -pin_names $mac_pins -region [edge_span right $center_y [llength $mac_pins]] -group -order
set corner_y [expr {$core_ly + $outer_strip / 2.0}]
set_io_pin_constraint -pin_names $corner_pins -region [edge_span left $corner_y 6] -group -order
set south_x [expr {$core_lx + $edge_gap}]
set apb_span [expr {([llength $apb_pins] + 4) * $pin_pitch * 1.25}]
set_io_pin_constraint -pin_names $apb_pins -region [format "bottom:%.2f-%.2f" $south_x [expr {$south_x + $apb_span}]] -group -order
set test_x [expr {$south_x + $apb_span + 4.0 * $pin_pitch}]
set test_span [expr {([llength $test_pins] + 4) * $pin_pitch * 1.25}]
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" $test_x [expr {$test_x + $test_span}]] -group -order
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -min_distance $pin_pitch

# pins of an earlier floorplan
# The pin placer chooses slots by the netlist's connections, so a changed netlist can move a pin
# within its region. A release whose pins are frozen names the earlier floorplan's DEF in the make
# variable PIN_REFERENCE, and each pin then takes the layer and box that it has there. A pin missing
# on either side, a pin of more than one box, an orientation other than N or a line of the PINS
# section that isn't read stops the stage.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set channel [open $def_file]
    set in_pins 0
    set pins {}
    set name ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} {
            if {$units != [$block getDbUnitsPerMicron]} {
                error "copy_pins: $def_file has $units units a micron, the block [$block getDbUnitsPerMicron]"
            }
        } elseif {[regexp {^PINS \d+ ;$} $line]} {
            set in_pins 1
        } elseif {$line eq "END PINS"} {
            set in_pins 0
        } elseif {!$in_pins} {
            continue
        } elseif {[regexp {^- (\S+) \+ NET \S+ .*$} $line -> name]} {
            if {[dict exists $pins $name]} { error "copy_pins: $name twice in $def_file" }
            dict set pins $name {}
        } elseif {$line eq "+ PORT"} {
        } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
            if {[dict get $pins $name] ne ""} { error "copy_pins: $name has more than one box in $def_file" }
            dict set pins $name [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> - x y orient]} {
            if {$orient ne "N"} { error "copy_pins: $name is placed $orient in $def_file" }
            lassign [dict get $pins $name] layer x1 y1 x2 y2
            dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        } else {
            error "copy_pins: line not read in the PINS section of $def_file: $line"
        }
    }
    close $channel
    set names [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    if {$names ne [lsort [dict keys $pins]]} {
        error "copy_pins: the pins of $def_file differ from the block's"
    }
    set moved 0
    dict for {name entry} $pins {
        lassign $entry layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || $layer eq ""} { error "copy_pins: no layer $layer_name for $name" }
        set bterm [$block findBTerm $name]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} { error "copy_pins: $name has [llength $bpins] pins in the block" }
        set bpin [lindex $bpins 0]
        set box [lindex [$bpin getBoxes] 0]
        if {[llength [$bpin getBoxes]] != 1} { error "copy_pins: $name has more than one box in the block" }
        if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $entry} {
            set unit [expr {double([$block getDbUnitsPerMicron])}]
            puts [format "pin %s moved from %s %.3f %.3f to %s %.3f %.3f" $name [[$box getTechLayer] getName] \
                [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] $layer_name [expr {$x1 / $unit}] [expr {$y1 / $unit}]]
            incr moved
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
    }
    puts "copied [dict size $pins] pins from $def_file, $moved of them moved"
}
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
    copy_pins $::env(PIN_REFERENCE)
}

# taps
# The halo is cut out of the rows, which also keeps the placer out of it.
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# utilization as placed
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [um [$tap getWidth]] * $row_height}]
    }
}
set used [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2, core %.0f um2, aspect %.3f)" \
    [expr {100.0 * $used}] $cell_area $tap_area $macro_area [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "utilization %.4f\ncell_area %.1f\ntap_area %.1f\nmacro_area %.1f\ncore %.2f %.2f %.2f %.2f\nchannel %.2f" \
    $used $cell_area $tap_area $macro_area $core_lx $core_ly $core_ux $core_uy $channel]
close $report

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
