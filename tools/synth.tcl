# ============================================================
# synth.tcl  Synthesis of salema_pimc with gatesyn
# ============================================================

source $::env(FLOW_SETTINGS)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $synth_dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $thread_count

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
set rtl_files {}
foreach line [split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"] {
    if {[string trim $line] ne ""} { lappend rtl_files [string trim $line] }
}
read_rtl -top $design_top {*}$rtl_files

# Registers keep their RTL names, so that the equivalence and sign-off
# checks pair them by name. A register may store its complement unless the
# settings ask for the same polarity.
set_register_policy $synth_register_policy
set_keep_registers
if {$synth_same_polarity} {
    set_design_rules -same_polarity
}

# Shared enables become clock gates, none behind the RTL's own gates
if {$synth_clock_gating} {
    lassign $synth_gate_bits gate_min_bits gate_max_bits
    set_clock_gating -cells $synth_gate_cell -min_bits $gate_min_bits -max_bits $gate_max_bits \
        -not_behind_gates -except $synth_gate_except
} else {
    set_dont_use [concat $synth_dont_use ICG*]
}

# Units stay apart, so that placement guides and cell counts find them.
set_keep_hierarchy {*}$synth_keep_modules

# ------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
write_netlist -flat -paths $out_dir/$design_top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
write_register_record -flat -stored $out_dir/registers_stored.tsv
