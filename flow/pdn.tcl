# ============================================================
# pdn.tcl  Power grid: rails, straps, bank grid and supply pins
# ============================================================

source $::env(FLOW_SETTINGS)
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
read_db $results/2_2_scan_swap.odb

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
# M1 and M2 rails follow the rows, M5 and M6 straps carry the current
# across the strip, and the M7 straps are the block's supply pins, to which
# the chip connects from M8.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $strap_pitch}] -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts need 45 nm between them, where the default array leaves 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------
# Half of the current is drawn in the bank row, counting the 2.0 mW added for
# each SRAM, so the banks' M4 supply bars are picked up by M5 straps at
# 40% of the core pitch.
# The grid's halo stays inside the row keep-out, so that the rails on the
# rows next to a bank still meet a core strap.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
set report [open $reports/pdn.rpt w]
foreach net {VDD VSS} {
    set count 0
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] { incr count }
    puts $report [format "%-6s %8d supply pins" $net $count]
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
