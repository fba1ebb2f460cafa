# ============================================================
# detailed_route.tcl  Detailed routing and the final views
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
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_2_route_drc.rpt \
    -verbose 1

# Timing repair on the extracted routes
source_hook routed_repair

check_antennas -report_file $reports/5_2_antenna.rpt
global_connect

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/5_2_route.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc $results/6_final.sdc

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_timing_summary $reports/5_2_timing.rpt
report_bank_pins $reports/5_2_bank_pins.rpt
report_clock_tree $block $reports/5_2_clock.rpt
report_vt_mix $block $reports/5_2_vt.rpt
report_utilization $block $reports/5_2_utilization.rpt
