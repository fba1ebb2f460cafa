# ============================================================
# routed_faults.tcl  Routed block read with a slower clock
# ============================================================

# Sourced by the routed check after it has read the block. Each clock's
# setup uncertainty becomes a tenth of its period and 30 ps, and its hold
# uncertainty 50 ps, in both modes, as a slower layout would read. Setup
# at the slow corner and hold in every scene must then fail.
foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        set_clock_uncertainty -setup [expr {$period / 10.0 + 30.0}] $clock
        set_clock_uncertainty -hold 50.0 $clock
    }
}
set_mode func
