source flow/config.tcl
source flow/power_config.tcl
source flow/metal_config.tcl
set stage_input $::env(REACH_DATABASE)
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file [dict get $extraction_rules slow]
write_spef $::env(REACH_OUTPUT).spef
read_spef -corner slow $::env(REACH_OUTPUT).spef

# driver, place, load and slews of each net that a term of the change reads
set channel [open $::env(REACH_OUTPUT) w]
puts $channel [join {net cell pin x_um y_um load_pf slew_ns input_slew_ns} \t]
foreach name $::env(REACH_NETS) {
    set net [get_nets $name]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        error "no driver on $name"
    }
    set cell [get_cells -of_objects $driver]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set input_slew 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $input_slew} {
            set input_slew [get_property $pin slew_max]
        }
    }
    puts $channel [join [list $name [get_property $cell ref_name] [get_property $driver lib_pin_name] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
        [get_property $net capacitance] [get_property $driver slew_max] $input_slew] \t]
}
close $channel
