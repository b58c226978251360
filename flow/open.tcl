# A release's own settings, which the make run names, take the place of the configuration values.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set_thread_count $threads

# Runs a hook of the layout tool, where the tool has one by that name.
proc run_hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $macro_views/$master.lef
}

define_corners {*}[dict keys $corners]
dict for {corner lib} $corners {
    read_liberty -corner $corner $cell_libs/$lib
    foreach master $sram_masters {
        read_liberty -corner $corner $macro_views/$master[expr {$corner eq "fast" ? "_fast" : ""}].lib
    }
}

if {[info exists stage_input]} {
    read_db $stage_input
    read_sdc $sdc_file
}

source $platform/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_dont_use $dont_use
