# cluster
# Every input of a spare is tied to the cluster's conb_1 LO, its outputs stay open.
set spare_cells {
    inv_a sky130_fd_sc_hd__inv_2
    inv_b sky130_fd_sc_hd__inv_2
    nand2_a sky130_fd_sc_hd__nand2_2
    nand2_b sky130_fd_sc_hd__nand2_2
    nor2_a sky130_fd_sc_hd__nor2_2
    nor2_b sky130_fd_sc_hd__nor2_2
    a21oi sky130_fd_sc_hd__a21oi_2
    o21ai sky130_fd_sc_hd__o21ai_2
    mux2 sky130_fd_sc_hd__mux2_2
    xor2 sky130_fd_sc_hd__xor2_2
    buf sky130_fd_sc_hd__buf_4
    delay sky130_fd_sc_hd__dlygate4sd3_1
    flop_a sky130_fd_sc_hd__sdfrtp_1
    flop_b sky130_fd_sc_hd__sdfrtp_1
    clock sky130_fd_sc_hd__clkbuf_4
    tie sky130_fd_sc_hd__conb_1
}
set spare_pattern {^spare_(\d+)_}

# room of a leaf input net's driver at the typical corner
set spare_slew_limit 0.150

# reach of a register to a cluster's centre, Manhattan
set spare_reach 200.0

# regions and windows
# 64 regions of equal logic count, by bisection along the longer side. A window is four rows high
# and as narrow as the cells, the tie cell's padding and the taps in it allow. Among the windows
# within spare_choice of the nearest one, the one with most needed leaf inputs within
# spare_source_near is taken.
set spare_regions 64
set spare_window_rows 4
set spare_choice 30.0
set spare_source_near 40.0

# Returns {port gate} for a clock pin, gate being the first clock gate above it without its copy
# suffix, or "-", and {} where no input port is reached.
proc clock_kind {iterm} {
    set gate -
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            if {$gate eq "-"} {
                set gate [regsub {_clone_\d+$} [$inst getName] ""]
            }
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}
