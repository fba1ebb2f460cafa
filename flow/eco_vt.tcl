# ============================================================
# eco_vt.tcl  Vt recovery ECO: LVT cells to RVT twins
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
source [file dirname [info script]]/reports.tcl
set block_results $::env(FLOW_ECO_SOURCE)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_scene_libs
read_db $block_results/5_2_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Parasitics of the routed block
# ------------------------------------------------------------
# A swap keeps every wire, and each twin has the pin shapes of its LVT cell
# (checked below), so the block's own extraction still describes every net.
# Only the pin capacitances change, and those come from the Liberty views.
# The candidates are therefore timed on the block's SPEF; the extraction at
# the end only confirms the figures. The kit has one set of extraction rules,
# so one SPEF serves all four scenes.
read_spef $block_results/6_final.spef

# ------------------------------------------------------------
# Figures by scene
# ------------------------------------------------------------
proc scene_figures {} {
    set figures {}
    foreach scene [dict keys $::scenes] {
        dict set figures $scene [list \
            [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
    dict set figures limits [list [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $figures
}

set setup_margin $eco_setup_margin

# Limits of the ECO, scene by scene: setup stays above that margin, or
# above the block's own slack where that was less, and hold is never worse
# than the block's. No slew, capacitance or fanout violation may be added.
# The tolerance, in ps, is for figures from another extraction.
proc figure_faults {figures reference {tolerance 0.0}} {
    set faults {}
    foreach scene [dict keys $::scenes] {
        lassign [dict get $reference $scene] setup_wns setup_tns hold_wns hold_tns
        lassign [dict get $figures $scene] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
        set setup_floor [expr {min($setup_wns, $::setup_margin) - $tolerance}]
        if {$new_setup_wns < $setup_floor || $new_setup_tns < $setup_tns - $tolerance} {
            lappend faults [format "%s setup %.2f ps (floor %.2f), tns %.2f ps (was %.2f)" \
                $scene $new_setup_wns $setup_floor $new_setup_tns $setup_tns]
        }
        set hold_floor [expr {$hold_wns - $tolerance}]
        if {$new_hold_wns < $hold_floor || $new_hold_tns < $hold_tns - $tolerance} {
            lappend faults [format "%s hold %.2f ps (floor %.2f), tns %.2f ps (was %.2f)" \
                $scene $new_hold_wns $hold_floor $new_hold_tns $hold_tns]
        }
    }
    foreach kind {slew capacitance fanout} before [dict get $reference limits] after [dict get $figures limits] {
        if {$after > $before} {
            lappend faults "$after max $kind violations (was $before)"
        }
    }
    return $faults
}

# The loads that the metal-only patch adds to the nets it taps, as its trial
# estimated them, are on while cells are swapped, so that the paths through
# the taps keep the margin under the patch; the results are timed without
# them. FLOW_ECO_LOADS names a file of net and load in fF, one a line.
set patch_loads {}
if {[info exists ::env(FLOW_ECO_LOADS)] && $::env(FLOW_ECO_LOADS) ne ""} {
    foreach line [split [string trim [read [open $::env(FLOW_ECO_LOADS)]]] "\n"] {
        lassign [split $line "\t"] name load
        set nets [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $nets] != 1 || ![string is double -strict $load]} {
            error "patch load line '$line': no single net of the block, or no load"
        }
        dict set patch_loads $name [list $nets $load]
    }
}
proc patch_loads {on} {
    foreach sdc $::env(FLOW_MODES) {
        set_mode [file rootname [file tail $sdc]]
        dict for {name entry} $::patch_loads {
            lassign $entry nets load
            set_load [expr {$on ? $load : 0.0}] $nets
        }
    }
    set_mode [file rootname [file tail [lindex $::env(FLOW_MODES) 0]]]
}
if {[dict size $patch_loads]} {
    patch_loads 1
    puts "[dict size $patch_loads] tapped nets carry the patch's loads while cells are swapped"
}

set before [scene_figures]
report_timing_summary $reports/eco_vt_timing_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_vt_limits_before.rpt
set vt_before [report_vt_mix $block $reports/eco_vt_mix_before.rpt]

# The ECO only recovers leakage, so the routed block must already meet
# setup and hold at every scene.
foreach scene [dict keys $scenes] {
    lassign [dict get $before $scene] setup_wns setup_tns hold_wns
    if {$setup_wns < 0 || $hold_wns < 0} {
        error [format "the routed block misses timing at %s (setup %.2f ps, hold %.2f ps)" \
            $scene $setup_wns $hold_wns]
    }
}

# ------------------------------------------------------------
# Twins
# ------------------------------------------------------------
# Outline, pin shapes and metal obstructions of a master. The flavours
# differ only in their implant layers, which are no routing or cut layers.
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [expr {[$box isVia] ? [$box getTechVia] : [$box getTechLayer]}]
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

set twins {}
set unlike {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical $master] || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0} {
            lappend unlike [$master getName]
        } elseif {[footprint $master] ne [footprint $twin]} {
            lappend unlike [$master getName]
        } else {
            dict set twins [$master getName] [$twin getName]
        }
    }
}

# ------------------------------------------------------------
# Candidates
# ------------------------------------------------------------
# Clock tree cells and clock gates stay LVT: the port budgets and the
# integration notes rest on the tree's arrivals. A cell belongs to the tree
# where its output drives a clock net in either mode.
set clock_pins {}
foreach sdc $::env(FLOW_MODES) {
    set_mode [file rootname [file tail $sdc]]
    foreach inst [$block getInsts] {
        if {[vt_of [$inst getMaster]] ne "LVT"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK" || [sta::is_clock [sta::find_pin [$iterm getName]]]} {
                dict set clock_pins $inst 1
            }
        }
    }
}
set_mode [file rootname [file tail [lindex $::env(FLOW_MODES) 0]]]

# Cells behind the nets that the metal-only patch taps stay LVT, so that
# the patch finds the slack that its trial on the block needed. FLOW_ECO_KEEP
# names a file of those nets, one a line.
set patch_cone {}
if {[info exists ::env(FLOW_ECO_KEEP)] && $::env(FLOW_ECO_KEEP) ne ""} {
    set stack {}
    foreach name [split [string trim [read [open $::env(FLOW_ECO_KEEP)]]] "\n"] {
        set net [$block findNet [string trim $name]]
        if {$net eq "NULL"} {
            error "patch tap [string trim $name] is no net of the block"
        }
        lappend stack $net
    }
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $patch_cone $inst]} continue
            dict set patch_cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    puts "[dict size $patch_cone] cells behind the patch's taps stay as they are"
}

set candidates {}
set excluded {clock 0 dont_touch 0 no_twin 0 patch_cone 0}
set pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master] || [vt_of $master] ne "LVT"} continue
    if {![dict exists $twins [$master getName]]} {
        dict incr excluded no_twin
    } elseif {[$inst isDoNotTouch]} {
        dict incr excluded dont_touch
    } elseif {[dict exists $clock_pins $inst]} {
        dict incr excluded clock
    } elseif {[dict exists $patch_cone $inst]} {
        dict incr excluded patch_cone
    } else {
        lappend candidates $inst
        set signal_pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL"} {
                error "timer has no pin [$iterm getName]"
            }
            lappend signal_pins $pin
        }
        dict set pins $inst $signal_pins
    }
}
puts "[llength $candidates] candidates; excluded: $excluded; masters without a like twin: $unlike"

# ------------------------------------------------------------
# Swap and undo
# ------------------------------------------------------------
# Worst setup and hold slack through a cell, over all four scenes, in ps.
# A cell on no timed path reads as a large slack.
proc cell_slack {inst} {
    set setup 1e9
    set hold  1e9
    foreach pin [dict get $::pins $inst] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
    return [list $setup $hold]
}

# Each candidate goes to its twin, or back to the LVT master it had.
proc swap {insts flavour} {
    foreach inst $insts {
        set origin [dict get $::origin $inst]
        set target [expr {$flavour eq "R" ? [dict get $::twins $origin] : $origin}]
        if {![replace_cell [$inst getName] $target]} {
            error "cannot replace [$inst getName] by $target"
        }
    }
}

proc without {items removed} {
    set drop {}
    foreach item $removed {
        dict set drop $item 1
    }
    return [lmap item $items { expr {[dict exists $drop $item] ? [continue] : $item} }]
}

# Members that now miss the setup margin, or whose hold fell under both its
# old value and the hold margin, least setup slack first.
proc failing_members {members slacks} {
    set failing {}
    foreach inst $members {
        lassign [cell_slack $inst] setup hold
        lassign [dict get $slacks $inst] old_setup old_hold
        if {$setup < $::setup_margin || $hold < min($old_hold, $::hold_margin)} {
            lappend failing [list $inst $old_setup]
        }
    }
    return [lmap entry [lsort -real -index 1 $failing] { lindex $entry 0 }]
}

# Swaps a batch and undoes what fails; returns the kept and the undone.
proc settle {members slacks} {
    swap $members R
    set kept $members
    set undone {}
    set failing [failing_members $kept $slacks]
    while {[llength $failing]} {
        set half [lrange $failing 0 [expr {([llength $failing] - 1) / 2}]]
        swap $half L
        lappend undone {*}$half
        set kept [without $kept $half]
        set failing [failing_members $kept $slacks]
    }

    if {[llength $kept] && [llength [figure_faults [scene_figures] $::before]]} {
        swap $kept L
        if {[llength $kept] == 1} {
            return [list {} [concat $undone $kept]]
        }
        set middle [expr {[llength $kept] / 2}]
        lassign [settle [lrange $kept 0 [expr {$middle - 1}]] $slacks] kept_first undone_first
        lassign [settle [lrange $kept $middle end] $slacks] kept_second undone_second
        return [list [concat $kept_first $kept_second] [concat $undone $undone_first $undone_second]]
    }
    return [list $kept $undone]
}

# ------------------------------------------------------------
# Swap by slack
# ------------------------------------------------------------
# Order: largest setup slack first, in batches, each ranked afresh on the
# slacks left by the one before. After a batch, the members on failing
# paths are undone, those of least slack first and half of them at a time,
# until none fails. Should a scene figure or a limit count still fail, the
# batch is undone and tried again in halves. An undone cell returns to the
# pool for one more try in a later batch.
set batch_size    2000
set attempt_limit 2

set origin {}
set pool {}
foreach inst $candidates {
    dict set origin $inst [[$inst getMaster] getName]
    dict set pool $inst 0
}
set swapped {}
set rejected {}
set round 0
set log [open $reports/eco_vt_rounds.rpt w]
puts $log [format "%-6s %8s %8s %8s %8s %12s" round tried kept undone pool "least slack"]

while {1} {
    set slacks {}
    set ranked {}
    dict for {inst attempts} $pool {
        set slack [cell_slack $inst]
        dict set slacks $inst $slack
        if {[lindex $slack 0] >= $setup_margin} {
            lappend ranked [list $inst [lindex $slack 0]]
        }
    }
    if {![llength $ranked]} break
    incr round
    set batch [lmap entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch_size - 1}]] { lindex $entry 0 }]

    lassign [settle $batch $slacks] kept undone
    foreach inst $kept {
        lappend swapped [list $inst [dict get $slacks $inst]]
        dict unset pool $inst
    }
    foreach inst $undone {
        set attempts [expr {[dict get $pool $inst] + 1}]
        if {$attempts >= $attempt_limit} {
            lappend rejected [list $inst [dict get $slacks $inst]]
            dict unset pool $inst
        } else {
            dict set pool $inst $attempts
        }
    }
    puts $log [format "%-6d %8d %8d %8d %8d %9.1f ps" $round [llength $batch] [llength $kept] \
        [llength $undone] [dict size $pool] [lindex [dict get $slacks [lindex $batch end]] 0]]
    flush $log
}
close $log

set swapped_figures [scene_figures]
set faults [figure_faults $swapped_figures $before]
if {[llength $faults]} {
    error "swap left faults: [join $faults {; }]"
}
if {[dict size $patch_loads]} {
    patch_loads 0
}

# A test case may damage the design here; the checks on the new extraction
# must then fail.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
# As in detailed routing, the database and DEF are written before
# extraction, which drops the router's patches.
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc $results/6_final.sdc

# ------------------------------------------------------------
# Timing on the new extraction
# ------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

set after [scene_figures]
report_timing_summary $reports/eco_vt_timing_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_vt_limits_after.rpt
set vt_after [report_vt_mix $block $reports/eco_vt_mix_after.rpt]

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
set out [open $reports/eco_vt_swaps.rpt w]
puts $out [format "%-70s %-26s %-26s %10s %10s" instance from to "setup ps" "hold ps"]
foreach entry $swapped {
    lassign $entry inst slack
    puts $out [format "%-70s %-26s %-26s %10.1f %10.1f" [$inst getName] [dict get $origin $inst] \
        [[$inst getMaster] getName] {*}$slack]
}
close $out

set out [open $reports/eco_vt_undone.rpt w]
puts $out [format "%-70s %-26s %10s %10s" instance master "setup ps" "hold ps"]
foreach entry $rejected {
    lassign $entry inst slack
    puts $out [format "%-70s %-26s %10.1f %10.1f" [$inst getName] [[$inst getMaster] getName] {*}$slack]
}
close $out

set below_margin [dict size $pool]
set total_before [tcl::mathop::+ {*}[dict values $vt_before]]
set total_after  [tcl::mathop::+ {*}[dict values $vt_after]]

set out [open $reports/eco_vt.rpt w]
puts $out "block     $block_results/5_2_route.odb"
puts $out "result    $results/6_final.odb"
puts $out [format "margins   setup %.1f ps, hold never worse, at every scene" $setup_margin]
puts $out ""
puts $out [format "%-32s %10s %10s" cells before after]
puts $out [format "%-32s %10d %10d" "standard cells" $total_before $total_after]
foreach flavour {RVT LVT SLVT other} {
    puts $out [format "%-32s %10d %10d" $flavour [dict get $vt_before $flavour] [dict get $vt_after $flavour]]
}
puts $out ""
puts $out [format "%-32s %10d" "  clock cells, kept" [dict get $excluded clock]]
puts $out [format "%-32s %10d" "  dont_touch, kept" [dict get $excluded dont_touch]]
puts $out [format "%-32s %10d" "  behind the patch's taps, kept" [dict get $excluded patch_cone]]
puts $out [format "%-32s %10d" "  without a like twin, kept" [dict get $excluded no_twin]]
puts $out [format "%-32s %10d" "  candidates" [llength $candidates]]
puts $out [format "%-32s %10d" "    swapped to RVT" [llength $swapped]]
puts $out [format "%-32s %10d" "    undone twice, kept" [llength $rejected]]
puts $out [format "%-32s %10d" "    under the margin, kept" $below_margin]
puts $out [format "%-32s %10d" "  batches" $round]
puts $out ""
puts $out [format "%-10s %-7s %10s %10s %10s %10s" scene check "wns before" "wns after" "tns before" "tns after"]
foreach scene [dict keys $scenes] {
    lassign [dict get $before $scene] setup_wns setup_tns hold_wns hold_tns
    lassign [dict get $after $scene] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
    puts $out [format "%-10s %-7s %10.2f %10.2f %10.2f %10.2f" $scene setup $setup_wns $new_setup_wns $setup_tns $new_setup_tns]
    puts $out [format "%-10s %-7s %10.2f %10.2f %10.2f %10.2f" $scene hold $hold_wns $new_hold_wns $hold_tns $new_hold_tns]
}
puts $out ""
puts $out [format "%-32s %10s %10s" "violations, all scenes" before after]
foreach kind {"max slew" "max capacitance" "max fanout"} count_before [dict get $before limits] count_after [dict get $after limits] {
    puts $out [format "%-32s %10d %10d" $kind $count_before $count_after]
}
puts $out ""

# The new extraction must give what the swap was judged on. Its SPEF
# differs from the block's in the last digits of a few values, which moves
# a slack by thousandths of a ps.
set extraction_tolerance 0.05
set faults [figure_faults $after $before $extraction_tolerance]
foreach scene [dict keys $scenes] {
    foreach figure {"setup wns" "setup tns" "hold wns" "hold tns"} judged [dict get $swapped_figures $scene] extracted [dict get $after $scene] {
        if {abs($judged - $extracted) > $extraction_tolerance} {
            lappend faults [format "%s %s %.2f ps on the new extraction, %.2f ps when swapped" $scene $figure $extracted $judged]
        }
    }
}
foreach fault $faults {
    puts $out "FAIL $fault"
}
puts $out [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $out
# The DEF is removed on a fault, so that make runs the stage again.
if {[llength $faults]} {
    file delete $results/6_final.def
    error "[llength $faults] faults after the ECO, listed in $reports/eco_vt.rpt"
}
