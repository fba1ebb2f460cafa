# ============================================================
# eco_vt_faults.tcl  Vt swap that ignores slack and the clock trees
# ============================================================

# Sourced by the Vt-recovery ECO after its swap; every LVT cell left, clock
# tree cells included, then goes to its RVT twin, and the ECO's checks on
# the new extraction must fail.

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
    if {[is_physical [$inst getMaster]]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
