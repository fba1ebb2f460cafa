# ============================================================
# floorplan_faults.tcl  Placed design with one fault per check
# ============================================================

# Sourced by the floorplan check after it has read the placed database;
# every one of its checks must then fail.

set block [ord::get_db_block]

# Settings beyond the targets
set core_utilization  0.60
set core_aspect       3.0
set max_routing_layer M8

# Second bank from the west turned, so that its pins leave the channel
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [[$inst getBBox] xMin] $inst]
    }
}
set turned [lindex [lsort -integer -index 0 $banks] 1 1]
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient MY
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

# One standard cell moved into the keep-out below the westmost bank
set bank_box [[lindex [lsort -integer -index 0 $banks] 0 1] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        $inst setLocation [$bank_box xMin] [expr {[$bank_box yMin] - 1000}]
        break
    }
}

# A transmit pin on the west edge
place_pin -pin_name tx_valid -layer M4 -location {0 40} -force_to_die_boundary

# A chain cut open at one scan input
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
