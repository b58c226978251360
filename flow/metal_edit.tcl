source flow/config.tcl
source flow/power_config.tcl
source flow/metal_config.tcl
set stage_input $start_database
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set start_places [cell_places]
set start_cells [llength [$block getInsts]]

# spares named by the list
foreach row [change_rows spare] {
    lassign $row name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "change list: no spare $name of $master in the start database"
    }
}

# pins
set moved 0
foreach row [change_rows pin] {
    lassign $row name pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change list: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change list: $name has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $old} {
        error "change list: $name/$pin is on $now, not on $old"
    }
    set target [$block findNet $new]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $new]
        $target setSigType SIGNAL
    }
    # The spares are held by dont_touch, which only while their pins move is lifted.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $target
    $inst setDoNotTouch $held
    incr moved
}

# The touched nets lose their wires and are routed again whole.
set touched [touched_nets]
set channel [open $build_dir/metal_nets.txt w]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
}
close $channel

check_places $start_places {}
if {[llength [$block getInsts]] != $start_cells} {
    error "the edit changed the cell count from $start_cells to [llength [$block getInsts]]"
}
puts "moved $moved pins of [llength [change_rows spare]] spares, [llength $touched] nets to route"

write_db $build_dir/edited.odb
write_def $build_dir/edited.def
