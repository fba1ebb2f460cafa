# ============================================================
# target_faults.tcl  Layout pushed past the size, Vt and leakage targets
# ============================================================

# Sourced by the target check after it has read the layout; every one of
# its size, Vt and leakage checks must then fail.

set block [ord::get_db_block]
set db    [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical $master]} {
        lappend cells $inst
    }
}
set total [llength $cells]
set rvt   0
set slvt  0
foreach inst $cells {
    switch -- [vt_of [$inst getMaster]] {
        RVT  { incr rvt }
        SLVT { incr slvt }
    }
}

# RVT cells to their SLVT twins until RVT is under 30%, then LVT cells
# until SLVT is over 30%, five points past each limit
proc swap_to_slvt {inst} {
    set twin [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} { return 0 }
    return [$inst swapMaster $master]
}
foreach inst $cells {
    if {$rvt < 0.30 * $total} break
    if {[vt_of [$inst getMaster]] eq "RVT" && [swap_to_slvt $inst]} {
        incr rvt -1
        incr slvt
    }
}
foreach inst $cells {
    if {$slvt > 0.30 * $total} break
    if {[vt_of [$inst getMaster]] eq "LVT" && [swap_to_slvt $inst]} {
        incr slvt
    }
}

# One inverter swapped to the kit's SRAM flavour, whose Liberty the check
# does not read
read_lef $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regsub {^(INVx[0-9]+_ASAP7_75t)_(R|L|SL)$} $name {\1_SRAM} twin]} {
        $inst swapMaster [$db findMaster $twin]
        break
    }
}

# Placed SLVT inverters until the count is 5% over the ceiling on placed
# cells
set ceiling 0
set limits [open [file join [file dirname [info script]] .. .. signoff salema_pimc.limits.toml]]
foreach line [split [read $limits] "\n"] {
    regexp {^cells\s*=\s*([0-9]+)\s*$} $line -> ceiling
}
close $limits
set inverter [$db findMaster INVx1_ASAP7_75t_SL]
set origin   [[$block getCoreArea] ll]
set extra    [expr {int(1.05 * $ceiling) - $total}]
for {set index 0} {$index < $extra} {incr index} {
    set inst [odb::dbInst_create $block $inverter fault_inverter_$index]
    $inst setLocation {*}$origin
    $inst setPlacementStatus PLACED
}
