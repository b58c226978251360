# release 1.4 metal ECO on release 1.3's final database
set change_list eco/metal_changes.tsv
set start_database [expr {[info exists ::env(METAL_START)] ? $::env(METAL_START) : "build/ric_spare/final.odb"}]

# Data nets keep sign-off's 0.75 ns at the slow corner, and each driver its Liberty capacitance limit.
set metal_slew_limit 0.75

# The new wires stay on met1 to met4 and leave li1, met5 and via4 as release 1.3 drew them.
set metal_bottom_layer met1
set metal_top_layer met4

# Upper clock wires are covered on met3 and met4 by their double spacing less the layer's minimum,
# since held wires carry no non-default rule and the router would keep only the minimum from them.
set clock_guard_layers {met3 met4}
set clock_extra_spacing 0.3

# Returns the change list's rows of one kind as lists of fields.
proc change_rows {kind} {
    set rows {}
    set channel [open $::change_list]
    foreach line [split [read $channel] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[lindex $fields 0] eq $kind} {
            lappend rows [lrange $fields 1 end]
        }
    }
    close $channel
    return $rows
}

# Returns the nets that the change list touches, in the list's order: every net that a pin leaves
# or joins.
proc touched_nets {} {
    set nets {}
    foreach row [change_rows pin] {
        lassign $row instance pin old new
        foreach name [list $old $new] {
            if {$name ne "-" && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return $nets
}
