# The functional report at the slow corner loses the paths of its hold clk section and the whole
# coder loop section, which the check must report as empty and missing.
set run func/ss_100C_1v60
set in [open [dict get $report_files $run]]
set damaged $work_dir/timing_without_section.rpt
set out [open $damaged w]
set section ""
while {[gets $in line] >= 0} {
    regexp {^\[(.+)\]$} $line -> section
    if {$section eq "coder loop" || ($section eq "hold clk" && $line ne "\[hold clk\]")} {
        continue
    }
    puts $out $line
}
close $in
close $out
puts "emptied section hold clk and dropped section coder loop of $run"
dict set report_files $run $damaged
