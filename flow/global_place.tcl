# ============================================================
# global_place.tcl  First global placement, seeded by unit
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
read_db $results/2_3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------
# Unit guides
# ------------------------------------------------------------
# Each unit's cells start spread over its region, and the placer then moves
# them freely. The regions guide and do not fence, so that buffers and
# shared logic settle where their nets pull them.
lassign [unit_regions $block $macro_halo] regions members
set core [$block getCoreArea]
set everywhere [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]

expr {srand(7)}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    set box $everywhere
    if {[dict exists $members $unit]} {
        set box [dict get $regions [dict get $members $unit]]
    }
    lassign $box x1 y1 x2 y2
    set x [expr {$x1 + rand() * ($x2 - $x1)}]
    set y [expr {$y1 + rand() * ($y2 - $y1)}]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
global_placement -skip_initial_place -timing_driven -density $place_density

report_setup $reports/3_1_setup.rpt $setup_target_ps
report_vt_mix $block $reports/3_1_vt.rpt
report_utilization $block $reports/3_1_utilization.rpt

write_db $results/3_1_global_place.odb
