# ============================================================
# check_floorplan.tcl  Placed design held to floorplan and scan targets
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
set database $results/3_3_place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
}
read_db $database

# A test case may change the design or the settings before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
set target_utilization  0.52
set target_aspect       4.0
set target_channel      20.0
set target_halo         2.0
set target_row_length   14.0
set target_banks        8
set target_chains       8
set target_balance      0.10
set target_layers       {M1 M2 M3 M4 M5 M6 M7}

set results_table {}
proc judge {name faults} {
    global results_table
    lappend results_table [list $name $faults]
}

proc box_um {box} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set core_w [expr {$core_x2 - $core_x1}]
set core_h [expr {$core_y2 - $core_y1}]

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------
set faults {}
if {$core_utilization != $target_utilization} {
    lappend faults "setting core_utilization is $core_utilization"
}
set utilization [expr {$freeze_area_um2 / ($core_w * $core_h)}]
if {![near $utilization $target_utilization 0.005]} {
    lappend faults [format "the area at RTL freeze fills %.1f%% of the core" [expr {100 * $utilization}]]
}
set property [odb::dbDoubleProperty_find $block synthesized_area_um2]
if {$property eq "NULL"} {
    lappend faults "the database holds no synthesized area"
} else {
    set netlist_utilization [expr {[$property getValue] / ($core_w * $core_h)}]
}
judge "utilization at floorplan" $faults

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
set faults {}
if {$core_aspect != $target_aspect} {
    lappend faults "setting core_aspect is $core_aspect"
}
foreach {name w h} [list core $core_w $core_h die [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]] {
    if {![near [expr {$w / $h}] $target_aspect [expr {0.01 * $target_aspect}]]} {
        lappend faults [format "%s is %.2f by %.2f um, %.3f to 1" $name $w $h [expr {$w / $h}]]
    }
}
judge "outline 4:1, long axis east-west" $faults

# The outline fixed at RTL freeze
set faults {}
foreach {name box width height x y} [list \
        die  $die  $die_width  $die_height  0 0 \
        core $core $core_width $core_height $core_margin_x $core_margin_y] {
    lassign $box x1 y1 x2 y2
    if {![near $x1 $x 0.001] || ![near $y1 $y 0.001] || ![near [expr {$x2 - $x1}] $width 0.001] || ![near [expr {$y2 - $y1}] $height 0.001]} {
        lappend faults [format "%s is %.3f x %.3f um at %.3f %.3f, fixed at %.3f x %.3f um at %.3f %.3f" \
            $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 $width $height $x $y]
    }
}
judge [format "outline of RTL freeze, die %.2f x %.2f um" $die_width $die_height] $faults

# ------------------------------------------------------------
# Bank row
# ------------------------------------------------------------
set faults {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list $inst {*}[box_um [$inst getBBox]]]
    }
}
set banks [lsort -real -index 1 $banks]
if {[llength $banks] != $target_banks} {
    lappend faults "[llength $banks] banks"
}
set row_x1 [lindex $banks 0 1]
set row_x2 [lindex $banks end 3]
foreach bank $banks {
    lassign $bank inst x1 y1 x2 y2
    if {![near $y2 $core_y2 0.048]} {
        lappend faults [format "%s top at %.3f, core top at %.3f" [$inst getName] $y2 $core_y2]
    }
}
if {![near [expr {$row_x1 - $core_x1}] [expr {$core_x2 - $row_x2}] 0.2]} {
    lappend faults [format "row is not centred: %.2f um west, %.2f um east" [expr {$row_x1 - $core_x1}] [expr {$core_x2 - $row_x2}]]
}

# The west bank of a pair must have its pins on its east edge and the east
# bank on its west edge, with one channel between them and none between pairs.
proc pin_edge {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        lappend xs [to_um [$box xMin]] [to_um [$box xMax]]
    }
    set box [box_um [$inst getBBox]]
    if {[tcl::mathfunc::max {*}$xs] <= [lindex $box 0] + 0.1} { return west }
    if {[tcl::mathfunc::min {*}$xs] >= [lindex $box 2] - 0.1} { return east }
    return mixed
}
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
    lassign [lindex $banks $index] west_bank wx1 wy1 wx2 wy2
    lassign [lindex $banks $index+1] east_bank ex1 ey1 ex2 ey2
    if {[pin_edge $west_bank] ne "east" || [pin_edge $east_bank] ne "west"} {
        lappend faults "pair [$west_bank getName] ([$west_bank getOrient], pins [pin_edge $west_bank]) and [$east_bank getName] ([$east_bank getOrient], pins [pin_edge $east_bank]) do not face each other"
    }
    if {![near [expr {$ex1 - $wx2}] $target_channel 0.5]} {
        lappend faults [format "channel after %s is %.2f um" [$west_bank getName] [expr {$ex1 - $wx2}]]
    }
    if {$index + 2 < [llength $banks] && ![near [lindex $banks $index+2 1] $ex2 0.001]} {
        lappend faults "pair after [$east_bank getName] does not abut it"
    }
}
judge "bank row: north edge, centred, mirrored pairs facing channels" $faults

# ------------------------------------------------------------
# Keep-outs and channel rows
# ------------------------------------------------------------
set faults {}
if {$macro_halo < $target_halo} {
    lappend faults "setting macro_halo is $macro_halo"
}
set keepouts [lmap bank $banks {
    lassign $bank inst x1 y1 x2 y2
    list [expr {$x1 - $target_halo}] [expr {$y1 - $target_halo}] [expr {$x2 + $target_halo}] [expr {$y2 + $target_halo}]
}]
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { lappend faults "row [$row getName] enters a bank keep-out" }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { incr intruders }
    }
}
if {$intruders} {
    lappend faults "$intruders cells stand in bank keep-outs"
}
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
    set channel [list [lindex $banks $index 3] [lindex $banks $index 2] [lindex $banks $index+1 1] [lindex $banks $index 4]]
    set rows 0
    foreach row [$block getRows] {
        set box [box_um [$row getBBox]]
        if {![overlaps $box $channel]} continue
        incr rows
        set length [expr {[lindex $box 2] - [lindex $box 0]}]
        if {$length < $target_row_length} {
            lappend faults [format "row %s in a channel is %.2f um long" [$row getName] $length]
        }
    }
    if {!$rows} {
        lappend faults "channel after [[lindex $banks $index 0] getName] has no rows"
    }
}
judge "keep-outs of $target_halo um, channel rows of $target_row_length um and more" $faults

# ------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------
set faults {}
proc side_of {bterm die} {
    lassign $die x1 y1 x2 y2
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] bx1 by1 bx2 by2
            if {$bx1 <= $x1 + 1e-6} { lappend sides west } \
            elseif {$bx2 >= $x2 - 1e-6} { lappend sides east } \
            elseif {$by1 <= $y1 + 1e-6} { lappend sides south } \
            elseif {$by2 >= $y2 - 1e-6} { lappend sides north } \
            else { lappend sides inside }
        }
    }
    return [lsort -unique $sides]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        tx_*    { set expected north }
        rx_in_* { set expected south }
        rx_out_* { set expected south }
        default { set expected west }
    }
    set side [side_of $bterm $die]
    if {$side ne $expected} {
        lappend faults "$name is on the [join $side { and }] edge, not $expected"
    } elseif {$expected eq "north"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[to_um [$box xMax]] > $row_x1} { lappend faults "$name is not west of the bank row" }
            }
        }
    }
}
judge "pin sides: tx north, rx south, the rest west" $faults

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------
set faults {}
set tech [ord::get_db_tech]
set allowed [lmap layer $target_layers { [$tech findLayer $layer] getRoutingLevel }]
set lowest [tcl::mathfunc::min {*}$allowed]
set highest [tcl::mathfunc::max {*}$allowed]
foreach {name layer} [list min_routing_layer $min_routing_layer max_routing_layer $max_routing_layer \
                          pin_layer_h $pin_layer_h pin_layer_v $pin_layer_v supply_pin_layer $supply_pin_layer] {
    if {$layer ni $target_layers} { lappend faults "setting $name is $layer" }
}
if {$max_routing_layer in $target_layers && $max_routing_layer ne [lindex $target_layers end]} {
    lappend faults "setting max_routing_layer is $max_routing_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "NULL" : [$box getTechLayer]}]
            if {$layer ne "NULL" && ([$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest)} {
                lappend faults "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
judge "routing layers [lindex $target_layers 0] to [lindex $target_layers end]" $faults

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
# Each chain is traced from its scan input through scan inputs of flops,
# lockup latches and buffers to its scan output.
set faults {}
if {$scan_chain_count != $target_chains} {
    lappend faults "setting scan_chain_count is $scan_chain_count"
}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict set flops $inst [clock_root [$inst findITerm CLK]]
    }
}

# The next element of a chain behind a net: the one scan input, lockup latch
# or scan port that the net reaches through buffers and inverters.
proc chain_next {net} {
    global flops
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $flops $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
                if {$out ne "" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend faults "chain $chain has no scan input"
        lappend lengths 0
        continue
    }
    set net [$in_port getNet]
    set count 0
    set clock ""
    set lockup_pending 0
    set last ""
    set ended ""
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set ended [expr {[llength $next] ? "branches into [llength $next]" : "breaks off"}]
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne $out_name} { set ended "ends on [$object getName]" }
            break
        }
        if {$kind eq "lockup"} {
            set lockup_pending 1
            set net [[$object findITerm Q] getNet]
        } else {
            set domain [dict get $flops $object]
            if {$clock ne "" && $domain ne $clock && !$lockup_pending} {
                lappend faults "chain $chain passes from $clock to $domain without a lockup latch at [$object getName]"
            }
            set clock $domain
            set lockup_pending 0
            set last $object
            incr count
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL" || $count > [dict size $flops]} {
            set ended "breaks off"
            break
        }
    }
    if {$ended ne ""} {
        lappend faults "chain $chain $ended after $count flops"
    }
    if {$last ne "" && [first_stage $last $flops $scan_sync_pattern]} {
        lappend faults "chain $chain ends on the first synchronizer stage [$last getName]"
    }
    lappend lengths $count
    incr on_chains $count
}
if {$on_chains != [dict size $flops]} {
    lappend faults "[expr {[dict size $flops] - $on_chains}] of [dict size $flops] scan flops are on no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > (1 + $target_balance) * $shortest} {
    lappend faults "chain lengths run from $shortest to $longest"
}
judge "$target_chains chains within [expr {round(100 * $target_balance)}]% ($shortest to $longest flops)" $faults

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
set out [open $reports/check_floorplan.rpt w]
puts $out "database $database"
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
if {[info exists netlist_utilization]} {
    puts $out [format "figure utilization of this netlist at floorplan %.1f %%" [expr {100 * $netlist_utilization}]]
}
close $out
if {$failed} {
    error "$failed floorplan and scan checks failed, listed in $reports/check_floorplan.rpt"
}
