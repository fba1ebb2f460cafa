# ============================================================
# outline_fault.tcl  Placed design on a smaller outline
# ============================================================

# Sourced by the floorplan check after it has read the placed database.
# The die is the one that a netlist 5 to 10% smaller would get at 52%,
# so the check of the outline fixed at RTL freeze must fail.

set block [ord::get_db_block]
$block setDieArea [odb::Rect 0 0 [ord::microns_to_dbu 372.0] [ord::microns_to_dbu 94.0]]
