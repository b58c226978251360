source flow/config.tcl
source flow/power_config.tcl
source flow/spare_config.tcl
set stage_input $::env(SPARE_START)
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start $build_dir/start
file mkdir $start

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells
set cells [open $start/cells.tsv w]
set registers [open $start/registers.tsv w]
set leaves [open $start/leaves.tsv w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set class macro
    } elseif {[regexp {__tapvpwrvgnd_} $master]} {
        set class tap
    } elseif {[regexp {__(decap|fill)_\d+$} $master]} {
        set class filler
    } elseif {[regexp {__diode_} $master]} {
        set class diode
    } elseif {[regexp {__(clkbuf|clkinv|s?dlclkp)_} $master]} {
        set class clock
    } elseif {[regexp {__s?df\w+$} $master]} {
        set class register
    } else {
        set class logic
    }
    puts $cells [join [list [$inst getName] $master [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $class] \t]

    if {$class eq "register"} {
        set kind [clock_kind [$inst findITerm CLK]]
        if {![llength $kind]} {
            error "register [$inst getName] has no clock port above it"
        }
        puts $registers [join [list [$inst getName] {*}[centre $box] {*}$kind] \t]
    }

    # a leaf drives register clock pins
    if {[regexp {__clkbuf_\d+$} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set drives 0
        foreach iterm [$output getITerms] {
            if {[regexp {__s?df\w+$} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set drives 1
                break
            }
        }
        if {!$drives} continue
        set input [$inst findITerm A]
        set kind [clock_kind $input]
        if {![llength $kind]} {
            error "leaf [$inst getName] has no clock port above it"
        }
        puts $leaves [join [list [$inst getName] {*}[centre [$input getBBox]] [[$input getNet] getName] {*}$kind] \t]
    }
}
close $cells
close $registers
close $leaves

# rows
set rows [open $start/rows.tsv w]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $rows [join [list [$row getName] [um $x] [um $y] [$row getOrient] [$row getSiteCount] [um [$row getSpacing]] [um [$site getHeight]]] \t]
}
close $rows

# keep-outs
# Macro halos, and the soft blockages over the channels between macros and their mouths.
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

# spare cells and settings
set spares [open $start/spares.tsv w]
foreach {role master} $spare_cells {
    set cell [[ord::get_db] findMaster $master]
    puts $spares [join [list $role $master [um [$cell getWidth]]] \t]
}
close $spares
set settings [open $start/settings.tsv w]
foreach name {spare_reach spare_regions spare_window_rows spare_choice spare_source_near} {
    puts $settings "$name\t[set $name]"
}
close $settings
puts "dumped [llength [$block getInsts]] cells and [llength [$block getRows]] rows"
