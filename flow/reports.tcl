# ============================================================
# reports.tcl  Timing, Vt mix and utilization reports
# ============================================================

# Threshold flavour of a standard cell, from its master's suffix.
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        return [dict get {R RVT L LVT SL SLVT} $flavour]
    }
    return other
}

proc report_vt_mix {block file} {
    set counts {RVT 0 LVT 0 SLVT 0 other 0}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical $master]} continue
        dict incr counts [vt_of $master]
        incr total
    }
    set out [open $file w]
    puts $out [format "%-8s %8s %7s" flavour cells share]
    dict for {flavour count} $counts {
        puts $out [format "%-8s %8d %6.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
    puts $out [format "%-8s %8d" total $total]
    close $out
    return $counts
}

proc report_utilization {block file} {
    set core [$block getCoreArea]
    set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
    set cells 0.0
    set physical 0.0
    set macros 0.0
    set count 0
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[is_physical $master]} {
            set physical [expr {$physical + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
            set unit [unit_of [$inst getName]]
            if {![dict exists $units $unit]} { dict set units $unit {0 0.0} }
            lassign [dict get $units $unit] unit_count unit_area
            dict set units $unit [list [incr unit_count] [expr {$unit_area + $area}]]
        }
    }
    set out [open $file w]
    puts $out [format "%-26s %10.1f um2" "core" $core_area]
    puts $out [format "%-26s %10.1f um2  %d cells" "standard cells" $cells $count]
    puts $out [format "%-26s %10.1f um2" "taps and fill" $physical]
    puts $out [format "%-26s %10.1f um2" "banks" $macros]
    puts $out [format "%-26s %10.1f %%" "utilization" [expr {100 * ($cells + $physical + $macros) / $core_area}]]
    puts $out ""
    puts $out [format "%-26s %8s %10s" unit cells um2]
    foreach unit [lsort -dictionary [dict keys $units]] {
        lassign [dict get $units $unit] unit_count unit_area
        puts $out [format "%-26s %8d %10.1f" $unit $unit_count $unit_area]
    }
    close $out
}

# Setup at the slow corner with the SDC's derates and uncertainty, on the
# wires that placement estimates and with ideal clocks.
proc report_setup {file target} {
    estimate_parasitics -placement
    set worst [worst_slack -max]
    set out [open $file w]
    puts $out [format "%-10s %10.1f ps  (target %s ps, %s)" "wns" $worst $target [expr {$worst >= $target ? "met" : "missed"}]]
    puts $out [format "%-10s %10.1f ps" "tns" [total_negative_slack -max]]
    close $out
    report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Setup at the slow corner, hold at both, with propagated clocks, on the
# parasitics that the caller has estimated or extracted.
proc report_timing_summary {file} {
    global scenes
    set out [open $file w]
    puts $out [format "%-10s %12s %12s %12s" scene "setup wns" "setup tns" "hold wns"]
    foreach scene [dict keys $scenes] {
        puts $out [format "%-10s %12.1f %12.1f %12.1f" $scene \
            [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene]]
    }
    close $out
    report_checks -path_delay max -corner func_ss -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
    foreach scene {func_ff shift_ss shift_ff} {
        report_checks -path_delay min -corner $scene -group_path_count 10 -sort_by_slack -format end -digits 1 >> $file
    }
    report_checks -path_delay max -corner func_ss -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Worst setup and hold slack into the banks, by scene and pin group
proc report_bank_pins {file} {
    global scenes
    set banks [get_cells -filter "ref_name == fakeram_256x64" *]
    if {![llength $banks]} {
        error "no bank instances to report"
    }
    set out [open $file w]
    puts $out [format "%-10s %-8s %12s %12s" scene pins "setup wns" "hold wns"]
    foreach scene [dict keys $scenes] {
        foreach group {addr_in wd_in ce_in we_in} {
            set pins [get_pins -of_objects $banks -filter "name =~ ${group}*"]
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -to $pins -path_delay $delay -corner $scene -group_path_count 1]
                lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            }
            puts $out [format "%-10s %-8s %12s %12s" $scene $group {*}$slacks]
        }
    }
    close $out
    foreach scene {func_ff shift_ff} {
        report_checks -to [get_pins -of_objects $banks -filter "direction == input"] -path_delay min \
            -corner $scene -group_path_count 1 -digits 1 >> $file
    }
}

# Latency and skew of each clock at every corner
proc report_clock_tree {block file} {
    global scenes
    set out [open $file w]
    set buffers 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr buffers
        }
    }
    puts $out "clock tree cells $buffers"
    close $out
    set out [open $file a]
    foreach scene {func_ss func_ff} {
        puts $out [format "%-8s mean arrival clk %.1f ps, pclk %.1f ps" $scene \
            [mean_clock_arrival clk $scene] [mean_clock_arrival pclk $scene]]
    }
    close $out
    foreach scene {func_ss func_ff} {
        report_clock_skew -corner $scene -digits 1 >> $file
        report_clock_latency -corner $scene -digits 1 >> $file
    }
}
