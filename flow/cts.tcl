# ============================================================
# cts.tcl  Clock trees, then setup and hold repair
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
read_db $results/3_3_place.odb
read_modes
define_scenes
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------
# The trunk runs the length of the strip on M5, whose resistance is a third
# of the estimate that the kit gives every layer.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew
propagate_clocks
set ::clock_tree_built 1
estimate_parasitics -placement

# In shift mode the tester drives clk and pclk as one clock. Buffers ahead
# of the pclk tree bring its mean arrival to that of the clk tree, so that
# paths between the two domains keep their hold there without padding.
set stage 0
while {[mean_clock_arrival clk func_ss] - [mean_clock_arrival pclk func_ss] > 0} {
    if {$stage >= $pclk_delay_limit} {
        error "pclk tree still early after $stage delay stages"
    }
    set root [[[$block findBTerm pclk] getNet] getName]
    insert_buffer -net $root -buffer_cell $pclk_delay_cell \
        -buffer_name pclk_delay_$stage -net_name pclk_delayed_$stage
    estimate_parasitics -placement
    incr stage
}
detailed_placement

# The port budgets count from the tree's mean arrival once it is built, so
# the constraints are read again.
read_modes
propagate_clocks
estimate_parasitics -placement
report_clock_tree $block $reports/4_1_clock.rpt

# ------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
patch_margin [expr {$patch_setup_margin + $clock_setup_uncertainty}] func
repair_timing -setup -setup_margin $cts_setup_margin
patch_margin 0 func
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary $reports/4_1_timing.rpt
report_vt_mix $block $reports/4_1_vt.rpt
report_utilization $block $reports/4_1_utilization.rpt

write_db $results/4_1_cts.odb
