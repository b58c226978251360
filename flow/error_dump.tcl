source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
source flow/error_config.tcl
set stage_input $build_dir/patched.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start $build_dir/plan
file mkdir $start

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# targets of the new cells
# Each new cell starts at the mean of the placed pins on its nets, in a few passes so that cells that
# only meet other new cells follow them. Reset, scan enable and other nets of many loads say nothing
# of where a cell belongs and are passed over.
set new_cells [lmap name [read_lines $build_dir/error_new_cells.txt] { $block findInst $name }]
set targets {}
set pin_counts {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[$other_inst isPlaced]} {
                    lassign [$other_inst getLocation] x y
                } elseif {[dict exists $targets [$other_inst getName]]} {
                    lassign [dict get $targets [$other_inst getName]] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
        dict set pin_counts [$inst getName] [llength $xs]
    }
}
# pclk leaves
# A new flop takes the nearest leaf of ungated pclk with room on the start layout, and its target
# moves to the mean of its data pins and the leaf's clock pins, so that its clock wire stays short.
set leaves {}
foreach line [read_lines $start/leaves.tsv] {
    lassign [split $line \t] name buffer loads slew room x y
    dict set leaves $name [list $slew $loads [expr {$x * $dbu}] [expr {$y * $dbu}]]
}
set choices [open $start/flop_leaves.tsv w]
foreach inst $new_cells {
    if {![regexp {__s?df\w+$} [[$inst getMaster] getName]]} continue
    lassign [dict get $targets [$inst getName]] tx ty
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf slew loads cx cy
        if {$slew_typical_limit - $slew < $error_leaf_room} continue
        set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    if {$best eq ""} {
        error "no pclk leaf has [expr {$error_leaf_room * 1000}] ps of room for [$inst getName]"
    }
    set name [lindex $best 0]
    lassign [dict get $leaves $name] slew loads cx cy
    set pins [dict get $pin_counts [$inst getName]]
    dict set targets [$inst getName] [list [expr {($tx * $pins + $cx * $loads) / ($pins + $loads)}] \
        [expr {($ty * $pins + $cy * $loads) / ($pins + $loads)}]]
    puts $choices [join [list [$inst getName] $name [format %.1f [expr {[lindex $best 1] / double($dbu)}]]] \t]
}
close $choices

set channel [open $start/new.tsv w]
foreach inst $new_cells {
    if {![dict exists $targets [$inst getName]]} {
        error "new cell [$inst getName] meets no placed cell"
    }
    lassign [dict get $targets [$inst getName]] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [um [[$inst getMaster] getWidth]] [um $x] [um $y]] \t]
}
close $channel

# placed cells
set cells [open $start/cells.tsv w]
set registers [open $start/registers.tsv w]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set class macro
    } elseif {[regexp {__(decap|fill)_\d+$} $master]} {
        set class filler
    } else {
        set class cell
    }
    puts $cells [join [list [$inst getName] $master [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $class] \t]
    if {[regexp $error_module_pattern [$inst getName]] && [regexp {__s?df\w+$} $master]} {
        puts $registers [join [list [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
    }
}
close $cells
close $registers

# rows and keep-outs
set rows [open $start/rows.tsv w]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $rows [join [list [$row getName] [um $x] [um $y] [$row getOrient] [$row getSiteCount] [um [$row getSpacing]] [um [$site getHeight]]] \t]
}
close $rows
set keepouts [open $start/keepouts.tsv w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    puts $keepouts [join [list halo [$inst getName] [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]] \
        [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]]] \t]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $keepouts [join [list blockage - [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $keepouts

# spare kinds and settings
set spares [open $start/spares.tsv w]
foreach {role master} $spare_cells {
    puts $spares [join [list $role $master [um [[[ord::get_db] findMaster $master] getWidth]]] \t]
}
close $spares
set settings [open $start/settings.tsv w]
foreach name {spare_window_rows error_cluster error_cluster_apart} {
    puts $settings "$name\t[set $name]"
}
close $settings
puts "dumped [llength $new_cells] new cells and [llength [$block getInsts]] cells"
