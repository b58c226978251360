# deliberate test fault: the untouched net whose driver lies nearest the new ERROR flop, among those
# that cross no new cell, gains a met1 wire straight across the flop
set block [ord::get_db_block]
set already [crossing_nets $new_cells $touched 0.14]
set flop [$block findInst {u_regs.interrupt_status\[2\]$_DFF_PP0_}]
set box [$flop getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
set nearest ""
set best ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]] || [dict exists $already [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
}
set layer [[[ord::get_db] getTech] findLayer met1]
set encoder [odb::new_dbWireEncoder]
$encoder append [$nearest getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$box xMin] - 1000}] $centre_y
$encoder addPoint [expr {[$box xMax] + 1000}] $centre_y
$encoder end
puts "planted a met1 wire of [$nearest getName] across [$flop getName]"
