# the lowest cluster's first spare flop moved from its tie net to the first register's clock net
set block [ord::get_db_block]
set spares [lsort [lmap inst [$block getInsts] { expr {[regexp {^spare_\d+_flop_a$} [$inst getName]] ? [$inst getName] : [continue]} }]]
if {![llength $spares]} {
    error "no spare flop in the design"
}
set spare [$block findInst [lindex $spares 0]]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        break
    }
}
# The spare stage leaves the spares dont_touch, which forbids the edit.
set pin [$spare findITerm CLK]
$spare setDoNotTouch 0
$pin disconnect
$pin connect $clock
puts "[$spare getName] CLK moved to [$clock getName]"
