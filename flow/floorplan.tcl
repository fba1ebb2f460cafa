# ============================================================
# floorplan.tcl  Outline, bank row, pins and taps
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set_thread_count $thread_count

# ------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
source $rc_script

set block [ord::get_db_block]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
# The outline is the one fixed at RTL freeze; the synthesized area of this
# netlist stays with the database, so that the checks can report it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block synthesized_area_um2 [expr {$cell_area + $macro_area}]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_w [to_um [$site getWidth]]
set site_h [to_um [$site getHeight]]
set core_w $core_width
set core_h $core_height
set die_w  $die_width
set die_h  $die_height

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]
source $tracks_script

set core    [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]

# ------------------------------------------------------------
# Bank row
# ------------------------------------------------------------
# Eight banks in one row against the north edge, as four mirrored pairs. In
# each pair the pin edges (all on the west side of the master) face a shared
# channel, and neighbouring pairs abut back to back.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $bank_pattern [$inst getName]]} {
        regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
        lappend banks [list $index $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $bank_count} {
    error "found [llength $banks] banks, expected $bank_count"
}

set master    [[lindex $banks 0 1] getMaster]
set bank_w    [to_um [$master getWidth]]
set bank_h    [to_um [$master getHeight]]
set pair_w    [expr {2 * $bank_w + $bank_channel}]
set row_w     [expr {$bank_count / 2 * $pair_w}]

# M4 pin rows repeat every 48 nm, so the row's y stays on that grid and
# every pin meets a track.
set pin_grid  0.048
set row_y     [expr {floor(($core_y2 - $bank_h) / $pin_grid) * $pin_grid}]
set row_x     [expr {$core_x1 + round(($core_w - $row_w) / 2 / $site_w) * $site_w}]

foreach entry $banks {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set x    [expr {$row_x + $pair * $pair_w}]
    if {$index % 2 == 0} {
        set orient MY
    } else {
        set x [expr {$x + $bank_w + $bank_channel}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------
# tapcell cuts the rows under each bank and its halo, so the halo is a
# keep-out for every standard cell, and the channels keep rows of
# bank_channel less two halos.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
lassign [unit_regions $block $macro_halo] regions members

# The pins stand where release 1.0 placed them (tx on the north edge over
# the transmit units, rx on the south edge, the rest and each scan chain's
# ports on the west edge at the height of its band), so that the block's
# LEF is unchanged.
source [file dirname [info script]]/pins.tcl

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
set report [open $reports/floorplan.rpt w]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "banks" $macro_area]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_w $core_h]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_w $die_h]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $report [format "%-22s %10.1f %%" "utilization at freeze" [expr {100 * $freeze_area_um2 / ($core_w * $core_h)}]]
puts $report [format "%-22s %10.3f x %.3f um at %.3f %.3f" "bank row" $row_w $bank_h $row_x $row_y]
dict for {group box} $regions {
    puts $report [format "%-22s %s" "region $group" [lmap value $box { format %.1f $value }]]
}
close $report

write_db $results/2_1_floorplan.odb
