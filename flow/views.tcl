# ============================================================
# views.tcl  Hand-off views of the routed block
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
set_thread_count $thread_count

set views_dir  $::env(VIEWS_DIR)
set views_part $::env(VIEWS_PART)
file mkdir $views_dir

# An ECO may bring in any Vt flavour, so all three are read.
set vt_flavours {R L SL}
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# ------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------
if {$views_part eq "abstract"} {
    read_db $::env(VIEWS_ODB)
    set block [ord::get_db_block]

    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
        if {[is_physical $master]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $views_dir/$design_top.v
    write_verilog -include_pwr_gnd $views_dir/${design_top}_phys.v
    exit
}

# ------------------------------------------------------------
# Timing model and parasitics of one corner
# ------------------------------------------------------------
# One corner a session: a model written with both corners loaded takes in
# figures of the slow corner (the fast model's least period, seen here).
set corner [string toupper $views_part]
set stem   $views_dir/${design_top}_[string tolower $corner]
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source $rc_script

# Port delays are read against the clock edge at the block's pins, as the
# model's arcs are, so that the slack recorded below compares with the
# model directly. The model itself does not depend on them.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    file copy -force $::env(VIEWS_SPEF) $stem.spef
} else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stem.spef
}
read_spef $stem.spef

write_timing_model -library_name ${design_top}_[string tolower $corner] \
    -cell_name $design_top $stem.lib

# ------------------------------------------------------------
# Clock arrival and port slack
# ------------------------------------------------------------
# The model check counts the port budgets from the mean arrival at the
# registers, and compares the model's arcs with the slack timed here.
proc worst_slack_at {direction port side} {
    set paths [find_timing_paths $direction $port -path_delay $side]
    if {![llength $paths]} {
        return none
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set ::clock_tree_built 1
set out [open $stem.timing w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    with_output_to_variable text { report_clock_min_period -clocks [get_clocks $clock] }
    if {![regexp {period_min = ([-0-9.]+)} $text -> period]} {
        error "no least period of $clock"
    }
    puts $out [format "arrival  %-16s %10.2f" $clock [mean_clock_arrival $clock]]
    puts $out [format "period   %-16s %10.2f" $clock $period]
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    puts $out [format "input    %-16s %10s %10s" $port \
        [worst_slack_at -from [get_ports $port] max] [worst_slack_at -from [get_ports $port] min]]
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    puts $out [format "output   %-16s %10s %10s" $port \
        [worst_slack_at -to [get_ports $port] max] [worst_slack_at -to [get_ports $port] min]]
}
close $out
