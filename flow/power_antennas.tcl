source flow/config.tcl
source flow/power_config.tcl
set stage_input $build_dir/power_held.odb
source flow/open.tcl

set block [ord::get_db_block]
set reports $build_dir/reports

# The global router's layer jumpers mend antennas on the nets that the ECO routes again, so a net
# that still breaks the rule stops the flow here.
set violations [check_antennas -report_file $reports/power_antennas.rpt]
if {$violations} {
    error "$violations nets break the antenna rule after the ECO's routes, see $reports/power_antennas.rpt"
}

# The clock spacing stage legalizes its moves before any fill, so the finish stage fills the whole
# core again.
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "no antenna violations; removed $removed decap and fill cells"

write_db $build_dir/balanced.odb
