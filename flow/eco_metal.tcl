# ============================================================
# eco_metal.tcl  Metal-only ECO with the placed spare cells
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
source [file dirname [info script]]/reports.tcl
set block_db      $::env(FLOW_ECO_DB)
set patch         $::env(FLOW_ECO_PATCH)
set results       $::env(FLOW_RESULTS)
set reports       $::env(FLOW_REPORTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_scene_libs
read_db $block_db
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script

set block [ord::get_db_block]

# ------------------------------------------------------------
# Cells and wires before the patch
# ------------------------------------------------------------
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------
# The patch only reconnects pins of placed cells and renames the spare
# flops that become registers.
global_route -start_incremental
source $patch

set touched [lsort -unique [concat $::eco_nets $::eco_old_nets]]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt

# ------------------------------------------------------------
# Detailed routing of the touched nets
# ------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $reports/eco_metal_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/eco_metal_antenna.rpt
global_connect

# ------------------------------------------------------------
# The cells must be those of the base, in the same places
# ------------------------------------------------------------
set faults {}
set renamed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name]} {
        if {[dict get $cells_before $name] ne $now} {
            lappend faults "cell $name changed: [dict get $cells_before $name] -> $now"
        }
        dict unset cells_before $name
    } else {
        dict set renamed $name $now
    }
}
# A renamed spare flop keeps its master and place under its new name.
dict for {name now} $renamed {
    set found 0
    dict for {old before} $cells_before {
        if {$before eq $now && [string match ${spare_prefix}_* $old]} {
            dict unset cells_before $old
            set found 1
            break
        }
    }
    if {!$found} {
        lappend faults "cell $name is new"
    }
}
dict for {name before} $cells_before {
    lappend faults "cell $name removed"
}

# A changed cell fails the stage at once, before the results are written
# or timed: a moved cell may leave the router's wiring unextractable.
proc write_summary {path lines verdict} {
    set out [open $path w]
    puts $out [join $lines "\n"]
    puts $out $verdict
    close $out
}
if {[llength $faults]} {
    write_summary $reports/eco_metal.rpt [concat [list "block     $block_db" "patch     $patch"] \
        [lmap fault $faults { string cat "FAIL " $fault }]] FAIL
    error "[llength $faults] faults after the metal-only ECO, listed in $reports/eco_metal.rpt"
}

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
report_timing_summary $reports/eco_metal_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_metal_limits.rpt

# Paths into the registers that the patch feeds
file delete $reports/eco_metal_paths.rpt
foreach scene {func_ss func_ff} {
    set delay [expr {$scene eq "func_ss" ? "max" : "min"}]
    foreach register $::eco_registers {
        set pin [get_pins -quiet "$register/D"]
        if {[llength $pin] == 0} {
            error "no D pin on patched register $register"
        }
        report_checks -to $pin -corner $scene -path_delay $delay -fields {slew cap fanout} >> $reports/eco_metal_paths.rpt
    }
}

set out [open $reports/eco_metal.rpt w]
puts $out "block     $block_db"
puts $out "patch     $patch"
puts $out "result    $results/6_final.odb"
puts $out [format "%-32s %10d" "nets touched" [llength $touched]]
puts $out [format "%-32s %10d" "spare flops renamed" [dict size $renamed]]
foreach scene [dict keys $scenes] {
    puts $out [format "%-10s setup %10.2f ps  hold %10.2f ps" $scene \
        [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
}
foreach fault $faults {
    puts $out "FAIL $fault"
}
puts $out [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $out
if {[llength $faults]} {
    file delete $results/6_final.def
    error "[llength $faults] faults after the metal-only ECO, listed in $reports/eco_metal.rpt"
}
