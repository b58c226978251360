# deliberate test fault: the touched net metal_error gains a 20 um wire on the layer of the upper
# clock wire nearest to cluster 01, 0.47 um beside it, the next track on met4
set block [ord::get_db_block]
set net [$block findNet metal_error]
set centre_x 270000
set centre_y 27000
set nearest {}
set best {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach clock [$block getNets] {
    if {[$clock getNonDefaultRule] eq "NULL" || [$clock getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$clock getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met3 met4} || [$shape getDX] < 20000 && [$shape getDY] < 20000} {
            continue
        }
        set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $centre_x) + abs(([$shape yMin] + [$shape yMax]) / 2 - $centre_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest [list [$clock getName] [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
lassign $nearest clock layer x1 y1 x2 y2
set half [expr {[$layer getWidth] / 2}]
set encoder [odb::new_dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
if {$x2 - $x1 >= $y2 - $y1} {
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {$y2 + 470 + $half}]
    $encoder addPoint [expr {$x - 10000}] $y
    $encoder addPoint [expr {$x + 10000}] $y
} else {
    set x [expr {$x2 + 470 + $half}]
    set y [expr {($y1 + $y2) / 2}]
    $encoder addPoint $x [expr {$y - 10000}]
    $encoder addPoint $x [expr {$y + 10000}]
}
$encoder end
puts "planted a [$layer getName] wire of metal_error 0.47 um beside $clock at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
