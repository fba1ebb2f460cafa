# ============================================================
# check_targets.tcl  Vt mix and typical leakage of a layout
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count
set report_file $reports/[file rootname [file tail [info script]]].rpt
file delete $report_file

# Every Vt flavour of the kit is read, not only those that synthesis maps
# to, so that a layout with SLVT cells still finds their views.
set vt_flavours {R L SL}
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [corner_libs TT] {
    read_liberty $lib
}

set def_file $results/6_final.def
if {[info exists ::env(TARGETS_DEF)] && $::env(TARGETS_DEF) ne ""} {
    set def_file $::env(TARGETS_DEF)
}
read_def $def_file

# A test case may change the design before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
set target_slvt_max  0.25
set target_rvt_min   0.35

set results_table {}
proc judge {name faults} {
    global results_table
    lappend results_table [list $name $faults]
}

# ------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------
set faults {}
set unplaced 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_physical $master]} {
        incr physical
    } elseif {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend faults "$unplaced standard cells are not placed"
}

# The table counts fill, tap and decap cells and the banks out.
set counts [report_vt_mix $block $reports/check_targets_vt.rpt]
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    lappend faults "no standard cells in $def_file"
}
judge "$total standard cells, all placed" $faults

# ------------------------------------------------------------
# Placed cells
# ------------------------------------------------------------
# The specification's plan, corrected at trial synthesis, is about 100,000
# placed cells; the ceiling is twice that, held in its limits file as the
# setting 'cells'.
set faults {}
set ceiling 0
set limits_file [file join [file dirname [info script]] .. signoff salema_pimc.limits.toml]
if {[catch {open $limits_file} limits]} {
    lappend faults "cannot read $limits_file"
} else {
    foreach line [split [read $limits] "\n"] {
        regexp {^cells\s*=\s*([0-9]+)\s*$} $line -> ceiling
    }
    close $limits
    if {!$ceiling} {
        lappend faults "no setting 'cells' in $limits_file"
    } elseif {$total > $ceiling} {
        lappend faults [format "%d placed standard cells, %.1f%% over the ceiling" $total [expr {100.0 * ($total - $ceiling) / $ceiling}]]
    }
}
judge "placed standard cells at most $ceiling ($total)" $faults

# ------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------
set slvt_share [expr {$total ? double([dict get $counts SLVT]) / $total : 0.0}]
set rvt_share  [expr {$total ? double([dict get $counts RVT]) / $total : 0.0}]

set faults {}
if {!$total || $slvt_share > $target_slvt_max} {
    lappend faults [format "%d SLVT cells of %d" [dict get $counts SLVT] $total]
}
judge [format "SLVT at most %.0f%% of standard cells (%.1f%%)" [expr {100 * $target_slvt_max}] [expr {100 * $slvt_share}]] $faults

set faults {}
if {!$total || $rvt_share < $target_rvt_min} {
    lappend faults [format "%d RVT cells of %d" [dict get $counts RVT] $total]
}
judge [format "RVT at least %.0f%% of standard cells (%.1f%%)" [expr {100 * $target_rvt_min}] [expr {100 * $rvt_share}]] $faults

# ------------------------------------------------------------
# Leakage at TT
# ------------------------------------------------------------
# The power report passes over a cell without a library as if it drew
# nothing, so every master in the layout is looked up first. Fill, tap and
# decap cells have no library in the kit and are left out.
set faults {}
set known {}
foreach cell [get_lib_cells */*] {
    dict set known [get_name $cell] 1
}
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master] || [dict exists $known [$master getName]]} continue
    dict incr missing [$master getName]
}
dict for {name count} $missing {
    lappend faults "no TT library for $name ($count placed)"
}

# Leakage needs no activity, so the report runs without constraints.
set leakage {}
if {[catch {with_output_to_variable power_text { report_power -digits 6 }} message]} {
    lappend faults "power report failed: $message"
} else {
    foreach line [split $power_text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group value]} {
            dict set leakage $group $value
        }
    }
}

# Zero, NaN and infinity fail alike. NaN compares false, and the product
# throws on infinity.
set total_leakage 0.0
set cell_leakage  0.0
set bank_leakage  0.0
set absent [lmap group {Sequential Combinational Clock Macro Total} {
    expr {[dict exists $leakage $group] ? [continue] : $group}
}]
if {[llength $absent]} {
    lappend faults "the power report has no line for [join $absent {, }]"
} elseif {[catch {expr {[dict get $leakage Total] > 0 && [dict get $leakage Total] * 0 == 0}} positive] || !$positive} {
    lappend faults "total leakage is [dict get $leakage Total] W"
} else {
    set total_leakage [dict get $leakage Total]
    set bank_leakage  [dict get $leakage Macro]
    set cell_leakage  [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
}
judge [format "TT leakage of every standard cell and bank (%.3f mW)" [expr {1e3 * $total_leakage}]] $faults

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
set out [open $report_file w]
puts $out "layout   $def_file"
puts $out ""
set table [open $reports/check_targets_vt.rpt]
puts -nonewline $out [read $table]
close $table
puts $out "$physical fill, tap and decap cells left out"
puts $out ""
puts $out [format "%-16s %12s" group "TT leakage"]
puts $out [format "%-16s %9.2f uW" "standard cells" [expr {1e6 * $cell_leakage}]]
puts $out [format "%-16s %9.2f uW" banks [expr {1e6 * $bank_leakage}]]
puts $out [format "%-16s %9.2f uW" total [expr {1e6 * $total_leakage}]]
puts $out ""
set failed 0
foreach entry $results_table {
    lassign $entry name faults
    puts $out [format "%-4s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $name]
    foreach fault [lrange $faults 0 9] {
        puts $out "       $fault"
    }
    if {[llength $faults] > 10} {
        puts $out "       and [expr {[llength $faults] - 10}] more"
    }
    incr failed [expr {[llength $faults] > 0}]
}
puts $out "[expr {[llength $results_table] - $failed}] passed, $failed failed"
close $out
if {$failed} {
    error "$failed target checks failed, listed in $report_file"
}
