# release 1.5 all-layer ECO on release 1.4's final database
set error_start [expr {[info exists ::env(ERROR_START)] ? $::env(ERROR_START) : "build/ric_metal/final.odb"}]

# Release 1.4's database holds release 1.1's copies as eco_ with their synthesized names, so the new
# copies and nets take a prefix of their own.
set error_prefix err_

# The register file's registers and the new cluster bound the window in which room is made.
set error_module_pattern {^u_regs\.}
set error_window_margin 20.0

# A new flop joins the nearest leaf of ungated pclk that has this much room under release 1.2's
# 135 ps at the typical corner. Two flops with their wires took 22 ps from the leaf nearest the
# register file in the first trial.
set error_leaf_room 0.025

# new spare cluster beside the register file
set error_cluster 69
set error_cluster_apart 40.0

# Returns the nets of the pins of the named instances, supplies left out.
proc nets_of {names} {
    set nets {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $lines {}]
}

proc write_lines {path lines} {
    set channel [open $path w]
    if {[llength $lines]} {
        puts $channel [join $lines \n]
    }
    close $channel
}

# Hold on the new flops' paths and scan links must stay within 20 ps of release 1.4's worst hold
# (+0.146 ns at sign-off) so that the band check holds, which the flow's 0.1 ns margin would not give.
set error_hold_margin 0.15
