# release 1.6 as a new layout of the patched RTL

# placement
# Half of the clock network's load is wire, most of it between the registers of one leaf or one
# group, which the placement spread apart. Placement and repairs price power, and the placement puts
# each register beside the others of its clock.
set place_power_worth 1.0

# The status side of the crossing captures the held packet and framing counts in APB clock
# registers, whose data come from core registers near the packetizer. Placement drew some of them
# 600 to 900 um into the core, so the APB clock's tree reached after them and its upper nets passed
# 150 ps at the typical corner, leaving no pclk leaf input with room for a spare flop. Global
# placement puts the 143 APB clock registers in a box of 110 by 64 um beside the APB pins, where
# they fill about half of the sites, and their logic around it.
set apb_region {250.0 10.88 360.0 74.88}

# clock tree
# Lane 0's registers spread from x 700 to 2,080 um, west of the trunk's end. Cut in two parts, its
# western branch stood on the trunk 340 um south of its groups and drove six of them up to the north
# row's macro clock pins, and its latest register was clocked 3.496 ns after the port at the slow
# corner. Cut in three, the middle part gets a branch of its own near its groups, lane 0's latest
# register takes 3.359 ns and the skew falls from 0.530 to 0.381 ns.
set clock_clusters {
    lane0 {g_lane\[0\].*} 3
    lane1 {g_lane\[1\].*} 2
    lane2 {g_lane\[2\].*} 2
    lane3 {g_lane\[3\].*} 2
    input {u_input.*} 3
    packetizer {u_packetizer.*} 3
}

# clock balance
# A pad only delays a leaf: it drives one leaf input and a few microns of wire. There clkbuf_1 gives
# the delay of clkbuf_2 (0.12 against 0.12 to 0.13 ns at the typical corner for 6 fF) for 62% of
# its internal energy an edge (0.016 against 0.026 pJ).
set pad_buffer sky130_fd_sc_hd__clkbuf_1

# The last repair of the placed design judged slews on estimated wires, and one data net, an
# xnor2_1 driving two loads 21 and 33 um away, reached 0.754 ns at the slow corner once routed, over
# the 0.75 ns limit. The balance stage repairs slew and capacitance on the extracted routes, with
# the placement's margins, before its timing repair.
set balance_repair_design 1

# power balance
# The resize keeps each cell's lower-left corner, so the room that a smaller leaf frees lies on the
# side away from its feed, and a pad legalized there puts the leaf between the feed's driver and the
# pad. The feed then crosses the leaf on met1, which the router takes as its way into the pins. The
# pad stands against the leaf's input instead, the leaf shifting by the pad's width into the freed
# room, and a pad before a macro's clock pin stands beside the pin's driver for the same reason.
set pad_in_leaf_place 1

# power hold
# The hold stage adds buffers with every other cell held, and no later repair sizes them. It took
# buf_1 and clkbuf_1 for their delay, and where one of them drove a state memory's address pin 40 to
# 60 um away, the pin's edge reached 0.82 ns at the slow corner, over the 0.75 ns data limit. The
# stage leaves the x1 buffers out.
set hold_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# clock spacing
# A clock gate or clock buffer at a spacing fault may have no free site beside it, and the legalizer
# then keeps it in place at every offset. The cells beside it may shift along the row to make room,
# up to about the width of a clkbuf_16 (9.2 um) on each side.
set eco_room_reach 10.0

# Routing a clock net again among held wires can leave a piece of it at single width, or a corner
# too close to a supply via, far from any cell that could move. The clock net and the nets within
# five met3 tracks of the place (3 um) are routed again together.
set eco_reroute_reach 3.0

# The router gives a clock wire its double spacing to other signal wires but not always to a supply
# via's met3 pad, and routing it again in the same place repeats the fault. The place is then kept
# free within 0.6 um, twice met3's spacing, for that route.
set eco_supply_keep 0.6
