source flow/config.tcl
source flow/eco_config.tcl
set stage_input $build_dir/eco_repaired.odb
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set reports $build_dir/reports

# antennas
# The global router of the route and repair stages repairs antennas on the touched nets by layer
# jumpers. A net that still breaks the rule stops the flow here.
set violations [check_antennas -report_file $reports/eco_antennas.rpt]
if {$violations} {
    error "$violations nets break the antenna rule after the ECO route, see $reports/eco_antennas.rpt"
}

# The clock spacing stage of release 1.0 legalizes its moves with the tie cells' padding, before any
# fill, so every decap and fill cell goes here and the finish stage fills the whole core again.
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "no antenna violations; removed $removed decap and fill cells"

# the input that the clock spacing stage reads
write_db $build_dir/balanced.odb
