# ============================================================
# global_route.tcl  Global routing and repair on its wires
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
source [file dirname [info script]]/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_scene_libs
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------
# Global routing
# ------------------------------------------------------------
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $reports/5_1_timing_routed.rpt

# ------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
patch_margin [expr {$patch_setup_margin + $clock_setup_uncertainty}] func
repair_timing -setup -setup_margin $route_setup_margin
patch_margin 0 func

# Bank inputs get more hold margin than the rest; the constraints of the
# final reports are the modes' own again.
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_pins
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold $bank_clock_pins
}
set_mode func
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------
# The rows are filled before detailed routing, so that the router sees
# every cell that the layout will hold.
filler_placement $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
estimate_parasitics -global_routing
report_timing_summary $reports/5_1_timing.rpt
report_bank_pins $reports/5_1_bank_pins.rpt
report_vt_mix $block $reports/5_1_vt.rpt
report_utilization $block $reports/5_1_utilization.rpt

write_db $results/5_1_global_route.odb
write_guides $results/5_1_global_route.guide
