# ============================================================
# scan_swap.tcl  Swap every flip-flop for its scan twin
# ============================================================

source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $results/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "port $scan_enable_port is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------
# A scan flop has two pins more than its plain twin, which odb does not swap
# in place. Each flop is built anew under its own name, with the same nets,
# and its scan enable on the port. The scan input stays open until the
# chains are stitched after the first placement.
set twins {DFFHQNx SDFHx DFFLQNx SDFLx}
set swapped {}
set others  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^(DFFHQNx|DFFLQNx)([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> family size suffix]} {
        if {[string match {DFF*} $name]} { lappend others $name }
        continue
    }
    set twin_name [dict get $twins $family]${size}_$suffix
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }

    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${inst_name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    dict incr swapped $twin_name
}

if {[llength $others]} {
    error "flops without a scan twin: [lsort -unique $others]"
}

# ------------------------------------------------------------
# Clock gates of synthesis
# ------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. In shift
# every register must see the clock, so each gate's test enable goes to the
# scan enable, as the RTL's own gates have it. Tie cells left unread go.
set gates_rewired 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $enable_net} continue
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                dict set ties [[$driver getInst] getName] [$driver getInst]
            }
        }
        $test_pin disconnect
    }
    $test_pin connect $enable_net
    incr gates_rewired
}
set ties_removed 0
dict for {name tie} $ties {
    set out_net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $out_net
        incr ties_removed
    }
}

set report [open $reports/scan_swap.rpt w]
dict for {master count} $swapped {
    puts $report [format "%-24s %6d" $master $count]
}
puts $report [format "%-24s %6d" "clock gates to scan_en" $gates_rewired]
puts $report [format "%-24s %6d" "tie cells removed" $ties_removed]
close $report

write_db $results/2_2_scan_swap.odb
