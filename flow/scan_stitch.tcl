# ============================================================
# scan_stitch.tcl  Stitch the scan chains by placed location
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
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
read_db $results/3_2_spares.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "[$inst getName] is clocked from $clock"
    }
    lappend flops [list $inst [to_um [$box xCenter]] [to_um [$box yCenter]] $clock]
}
set domain {}
foreach flop $flops {
    dict set domain [lindex $flop 0] [lindex $flop 3]
}

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------
# The flops are cut into one horizontal band a chain, top to bottom, as the
# chains' ports are on the west edge. A chain runs east along the upper half
# of its band and back west along the lower half, so that it starts and ends
# near its ports. APB flops go first, then one lockup latch, then core flops.
# A chain must not end on a first synchronizer stage, whose output would
# then load the scan port besides the second stage, so such a last flop
# trades places with the nearest one of its clock that is not.
set flops  [lsort -real -decreasing -index 2 $flops]
set total  [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set upper [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set lower [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set path  [concat $upper $lower]
    set order [concat [lsearch -all -inline -index 3 $path pclk] [lsearch -all -inline -index 3 $path clk]]

    set end [expr {[llength $order] - 1}]
    if {[first_stage [lindex $order end 0] $domain $scan_sync_pattern]} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            set other [lindex $order $index]
            if {[lindex $other 3] eq [lindex $order end 3] && ![first_stage [lindex $other 0] $domain $scan_sync_pattern]} {
                set order [lreplace $order $index $index [lindex $order end]]
                set order [lreplace $order end end $other]
                break
            }
        }
    }
    lappend chains $order
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------
set lockup_master [$db findMaster $scan_lockup]
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %7s %7s %9s  %s" chain flops lockups length_um "first / last"]

set chain 0
foreach order $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan ports of chain $chain are missing"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${chain}_in]
        $in_port connect $net
    }

    set lockups 0
    set length 0.0
    set position 0
    set previous {}
    foreach flop $order {
        lassign $flop inst x y clock
        if {[llength $previous]} {
            lassign $previous last_inst last_x last_y last_clock
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
            if {$clock ne $last_clock} {
                # Negative-level latch on the launching clock: the shifted bit
                # moves on half a period late, whatever the skew between the
                # two trees.
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                [$lockup findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
                [$lockup findITerm D] connect $net
                set net [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$lockup findITerm Q] connect $net
                $lockup setLocation {*}[$last_inst getLocation]
                $lockup setPlacementStatus PLACED
                incr lockups
            }
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN scan_chain_${chain}_[incr position]_qn]
        set previous $flop
    }

    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_chain_${chain}_out]
    [$buffer findITerm Y] connect $net
    $out_port connect $net
    $buffer setLocation {*}[[lindex $order end 0] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %7d %7d %9.0f  %s / %s" $chain [llength $order] $lockups $length \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr chain
}
close $report
global_connect

write_db $results/3_2_scan_stitch.odb
