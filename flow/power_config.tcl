# release 1.2 power ECO on release 1.1's final database
set_thread_count $threads

# The typical corner times the slews that sign-off holds at the registers' clock pins.
set corners {
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
dict set extraction_rules typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# sizes, smallest first
# A leaf or gate takes the smallest size whose clock-pin slews stay 10% inside sign-off's 150 ps at
# the typical corner, and within 0.45 ns at the slow one.
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set slew_typical_limit 0.135
set slew_slow_limit 0.45

# Where this is 1, a pad stands against the side of its leaf that has the leaf's input, in the
# leaf's place with the leaf shifted along its row by the pad's width where that side is the left,
# provided that the sites right of the leaf are free; and a pad before a macro's clock pin stands
# beside the driver of that pin's net. At 0, and where the sites are taken, a pad is legalized
# beside the input that it feeds.
set pad_in_leaf_place 0

# cells that the hold stage's repair leaves out, beside the flow's own
set hold_dont_use {}

# The trunk and the balancing pads keep their sizes.
set trunk_pattern {^clk_(root|trunk_\d+)$}
set pad_pattern {^clk_pad_\d+$}

# A data cell is sized down only where every pin keeps this much setup slack at the slow corner.
set data_slack_least 0.3

# Any legalization with cells unlocked, under the tie cells' padding, moves thousands of start cells,
# and the router then routes all their nets again. Each routing stage therefore keeps every cell's
# place and master from its start and stops before routing if a cell that it does not own differs.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc check_places {start owned} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name place} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {![regexp {__(decap|fill)_\d+$} [lindex $place 2]]} {
                lappend changed "$name removed"
            }
            continue
        }
        if {$name ni $owned && [list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $place} {
            lappend changed "$name [lindex $place 2] at [lrange $place 0 1]"
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] start cells changed before the route, first [lrange $changed 0 4]"
    }
}
