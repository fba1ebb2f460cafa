# ============================================================
# check_routed.tcl  Setup and hold of the routed block
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count
set report_file $reports/[file rootname [file tail [info script]]].rpt
file mkdir $reports
file delete $report_file

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_scene_libs
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script
read_spef $results/6_final.spef

# A test case may change the design or its constraints before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ------------------------------------------------------------
# Worst slack by scene
# ------------------------------------------------------------
# Setup must keep the routing stage's margin, since the Vt ECO and the
# hand-off start from this block; hold must be met.
set lines {}
set failures 0
foreach scene [dict keys $scenes] {
    foreach {check floor} [list setup $route_setup_margin hold 0.0] {
        set kind [expr {$check eq "setup" ? "-max" : "-min"}]
        set slack [worst_slack $kind -corner $scene]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend lines [format "FAIL %-5s %-9s no timed path" $check $scene]
            incr failures
        } elseif {$slack < $floor} {
            lappend lines [format "FAIL %-5s %-9s %8.2f ps, under %.1f ps" $check $scene $slack $floor]
            incr failures
        } else {
            lappend lines [format "pass %-5s %-9s %8.2f ps, at least %.1f ps" $check $scene $slack $floor]
        }
    }
}
lappend lines [expr {$failures ? "FAIL routed timing: $failures of [llength $lines] checks" : "PASS routed timing"}]

set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
if {$failures} {
    error "routed timing: $failures checks failed, listed in $report_file"
}
