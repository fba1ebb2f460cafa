# ============================================================
# check_placed.tcl  Constraints, macros and supplies after placement
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count
file delete $reports/[file rootname [file tail [info script]]].rpt

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $results/3_3_place.odb

set block  [ord::get_db_block]
set faults {}

# ------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------
# Each object query of the SDC is watched while it is read, and one that
# finds nothing is a fault, whatever the timer makes of it.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
foreach sdc $::env(FLOW_MODES) {
    set mode [file rootname [file tail $sdc]]
    read_sdc -mode $mode $sdc
    define_scene $mode -mode $mode -liberty [corner_libs SS]
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
foreach call $unmatched {
    lappend faults "constraint matches nothing: $call"
}

# ------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------
# An endpoint fails only if no mode times it: the scan inputs' first flops
# are timed in shift alone.
source $rc_script
estimate_parasitics -placement
set untimed {}
set summary {}
foreach mode [get_modes] {
    set_mode [get_name $mode]
    with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
    set count 0
    foreach line [split $setup_text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning:*" $line]} continue
        dict lappend untimed $line [get_name $mode]
        incr count
    }
    lappend summary "mode [get_name $mode]: $count pins untimed"
}
dict for {pin modes} $untimed {
    if {[llength $modes] == [llength [get_modes]]} {
        lappend faults "unconstrained in every mode: $pin"
    }
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    lappend faults "no macro found"
}
with_output_to_variable placement_text { check_placement -verbose }
if {[regexp -nocase {violation|fail|error} $placement_text]} {
    lappend faults "placement: [string trim $placement_text]"
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getBTerms]]} {
        lappend faults "supply $net has no block pin"
    } elseif {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
set out [open $reports/check_placed.rpt w]
foreach line $summary {
    puts $out $line
}
foreach fault $faults {
    puts $out $fault
}
puts $out [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : "PASS"}]
close $out
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "[llength $faults] faults after placement, listed in $reports/check_placed.rpt"
}
