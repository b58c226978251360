source flow/config.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set work_dir $build_dir/handoff_work
set runs $::env(HANDOFF_TIMING)
set report_files {}
foreach run $runs {
    lassign [split $run /] mode corner
    dict set report_files $run $handoff_dir/ric_timing_${mode}_$corner.rpt
}
file mkdir $work_dir

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}

# A test case may put a damaged report in the place of one.
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# Every report has its summary, clock insertion and a section of paths for each check that the
# summary gives a slack, and the functional mode the coder loop. Each path section must begin with
# the path whose slack the summary shows.
set groups {clk pclk inputs outputs clk_to_pclk pclk_to_clk}
foreach run $runs {
    lassign [split $run /] mode corner
    set name "timing $mode $corner"
    set file [dict get $report_files $run]
    if {![file exists $file]} {
        verdict 0 "$name: [file tail $file] is missing"
        continue
    }

    # sections
    set in [open $file]
    set sections {}
    set section ""
    foreach line [split [read $in] \n] {
        if {[regexp {^\[(.+)\]$} $line -> section]} {
            if {[dict exists $sections $section]} {
                verdict 0 "$name: section $section twice"
            }
            dict set sections $section {}
        } elseif {$section ne "" && [string trim $line] ne ""} {
            dict lappend sections $section $line
        }
    }
    close $in
    set problems {}
    set required [list summary "clock insertion"]
    if {$mode eq "func"} {
        lappend required "coder loop"
    }

    # summary
    set slacks {}
    foreach line [dict get [dict merge {summary {}} $sections] summary] {
        set fields [regexp -all -inline {\S+} $line]
        set group [lindex $fields 0]
        set numbers [lrange $fields end-5 end]
        if {$group in {group worst}} continue
        foreach {check column} {setup 0 hold 3} {
            set slack [lindex $numbers $column]
            if {[string is double -strict $slack]} {
                dict set slacks "$check $group" $slack
                lappend required "$check $group"
            } elseif {$slack ne "-"} {
                lappend problems "summary line not read: $line"
            }
        }
    }
    foreach group $groups {
        if {![dict exists $slacks "setup $group"]} {
            lappend problems "no setup slack of $group"
        }
    }

    foreach section $required {
        if {![dict exists $sections $section]} {
            lappend problems "section $section is missing"
        } elseif {![llength [dict get $sections $section]]} {
            lappend problems "section $section is empty"
        }
    }

    # paths
    dict for {section slack} $slacks {
        if {![dict exists $sections $section]} continue
        set first [lsearch -inline -regexp [dict get $sections $section] {slack \((MET|VIOLATED)\)}]
        if {$first eq ""} {
            lappend problems "section $section has no path"
        } elseif {abs([lindex $first 0] - $slack) > 0.0015} {
            lappend problems "section $section begins at slack [lindex $first 0], the summary gives $slack"
        }
    }

    # clock insertion
    set latency {}
    if {[dict exists $sections "clock insertion"]} {
        foreach line [dict get $sections "clock insertion"] {
            if {[regexp {^(clk|pclk)\s+(late|early)\s+(\d+)\s+(\S+)\s+(\S+)\s+\S+\s+(\S+)$} $line -> clock kind sinks low high skew]} {
                dict set latency "$clock $kind" [list $low $high $skew]
            }
        }
    }
    foreach key {{clk late} {clk early} {pclk late} {pclk early}} {
        if {![dict exists $latency $key]} {
            lappend problems "no insertion figures of $key arrivals"
        }
    }

    # coder loop
    if {$mode eq "func" && [dict exists $sections "coder loop"]} {
        set lines [dict get $sections "coder loop"]
        set lanes [lsearch -all -inline -regexp $lines {^[0-3]\s+-?\d+\.\d+\s}]
        set paths [lsearch -all -inline -regexp $lines {slack \((MET|VIOLATED)\)}]
        if {[llength $lanes] != 4 || [llength $paths] != 2} {
            lappend problems "coder loop with [llength $lanes] lanes and [llength $paths] paths, not 4 and 2"
        }
    }

    foreach problem $problems {
        verdict 0 "$name: $problem"
    }
    if {![llength $problems]} {
        set setup [lindex [lsort -real [lmap {key value} $slacks { expr {[string match setup* $key] ? $value : [continue]} }]] 0]
        set hold [lindex [lsort -real [lmap {key value} $slacks { expr {[string match hold* $key] ? $value : [continue]} }]] 0]
        lassign [dict get $latency {clk late}] low high skew
        verdict 1 [format "%s: %d sections, setup %.3f ns, hold %.3f ns, clk late latency %.3f to %.3f ns, skew %.3f ns" \
            $name [dict size $sections] $setup $hold $low $high $skew]
    }
}

exit [expr {$failures > 0}]
