source flow/config.tcl
set stage_input $build_dir/scan.odb
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 beside some cells breaks the poly rule npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# APB clock registers
if {[llength $apb_region]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block apb_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $apb_region { expr {round($value * $dbu)} }]
    set members 0
    foreach iterm [[[$block findBTerm $apb_clock_port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
            $region addInst [$iterm getInst]
            incr members
        }
    }
    puts "region apb_registers: $members registers"
}

run_hook place_power
global_placement -timing_driven -routability_driven -density $place_density -random_seed $seed

# The region guides the global placement alone, so that later legalizations keep no cell out of it.
if {[llength $apb_region]} {
    odb::dbRegion_destroy $region
}

write_db $build_dir/global.odb
write_def $build_dir/global.def
