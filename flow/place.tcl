# ============================================================
# place.tcl  Global and detailed placement with the chains in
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
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $results/3_2_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------
# Every port that switches gets its own buffer next to the pin. The scan
# ports are held by case analysis in this mode, so buffer_ports passes over
# them, and repair_design builds the scan enable's tree to every flop only
# when asked. Their buffers are kept from timing repair, which would take
# out a buffer on a constant net.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set held_inputs [list $scan_enable_port]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend held_inputs "scan_in\[$chain\]"
}
foreach port $held_inputs {
    set net [[$block findBTerm $port] getNet]
    set name [string map {[ _ ] {}} $port]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    set_dont_touch [get_cells ${name}_port_buffer]
}
estimate_parasitics -placement
repair_design -case_ports
global_connect

# ------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------
detailed_placement
improve_placement

# Setup is repaired on the legal placement, so that the annealing above
# cannot undo it, and the few cells that the repair moves are legalized again.
patch_margin [expr {$patch_setup_margin + $clock_setup_uncertainty}]
repair_timing -setup
patch_margin 0
detailed_placement
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
report_setup $reports/3_3_setup.rpt $setup_target_ps
report_vt_mix $block $reports/3_3_vt.rpt
report_utilization $block $reports/3_3_utilization.rpt

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
write_verilog $results/3_3_place.v
