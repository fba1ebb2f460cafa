# ============================================================
# plan.tcl  Shared queries: units, regions, clocks and synchronizers
# ============================================================

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The unit of an instance is the first level of its flattened name.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_cluster\[[0-9]+\]\.u_cluster|u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
                  || [string match {FILLER*} [$master getName]]
                  || [string match {DECAP*} [$master getName]]
                  || [string match {TAPCELL*} [$master getName]]}]
}

proc unit_areas {block} {
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical $master]} continue
        set unit [unit_of [$inst getName]]
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[dict exists $areas $unit]} { set area [expr {$area + [dict get $areas $unit]}] }
        dict set areas $unit $area
    }
    return $areas
}

proc cluster_units {areas} {
    set clusters [lsearch -all -inline [dict keys $areas] {g_cluster*}]
    return [lsort -dictionary $clusters]
}

# Splits the span x1..x2 among groups of units in proportion to their area,
# west to east, and returns {group {x1 x2} ..}.
proc split_span {x1 x2 groups areas} {
    set total 0.0
    foreach {group units} $groups {
        foreach unit $units {
            if {[dict exists $areas $unit]} { set total [expr {$total + [dict get $areas $unit]}] }
        }
    }
    set spans {}
    set left $x1
    foreach {group units} $groups {
        set area 0.0
        foreach unit $units {
            if {[dict exists $areas $unit]} { set area [expr {$area + [dict get $areas $unit]}] }
        }
        set right [expr {$total > 0 ? $left + ($x2 - $x1) * $area / $total : $x2}]
        dict set spans $group [list $left $right]
        set left $right
    }
    return $spans
}

# Regions follow the data flow: the register file, basis and NCO west of the
# bank row, the search correlator east of it, and the clusters along the south
# edge with the canceller, NLMS engine and loop engine between clusters 1 and
# 2, under the receive pins.
proc unit_regions {block halo} {
    set core [$block getCoreArea]
    set core_x1 [to_um [$core xMin]]
    set core_y1 [to_um [$core yMin]]
    set core_x2 [to_um [$core xMax]]
    set core_y2 [to_um [$core yMax]]

    set row_x1 $core_x2
    set row_x2 $core_x1
    set row_y1 $core_y2
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set row_x1 [expr {min($row_x1, [to_um [$box xMin]])}]
        set row_x2 [expr {max($row_x2, [to_um [$box xMax]])}]
        set row_y1 [expr {min($row_y1, [to_um [$box yMin]])}]
    }
    set band_y [expr {$row_y1 - $halo}]

    set areas [unit_areas $block]
    set clusters [cluster_units $areas]
    set west_count [expr {([llength $clusters] + 1) / 2}]

    set south {}
    foreach cluster [lrange $clusters 0 [expr {$west_count - 1}]] {
        lappend south $cluster [list $cluster]
    }
    lappend south middle {u_cancel u_nlms u_loop}
    foreach cluster [lrange $clusters $west_count end] {
        lappend south $cluster [list $cluster]
    }
    set north_west {registers {u_apb u_regs} transmit {u_basis u_nco u_seq}}

    set regions {}
    dict for {group span} [split_span $core_x1 $core_x2 $south $areas] {
        dict set regions $group [list [lindex $span 0] $core_y1 [lindex $span 1] $band_y]
    }
    dict for {group span} [split_span $core_x1 [expr {$row_x1 - $halo}] $north_west $areas] {
        dict set regions $group [list [lindex $span 0] $band_y [lindex $span 1] $core_y2]
    }
    dict set regions banks  [list $row_x1 $band_y $row_x2 $core_y2]
    dict set regions search [list [expr {$row_x2 + $halo}] $band_y $core_x2 $core_y2]

    set members {}
    foreach {group units} [concat $south $north_west] {
        foreach unit $units { dict set members $unit $group }
    }
    dict set members u_hist banks
    dict set members u_search search
    return [list $regions $members]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $inputs] != 1} { return "logic [$inst getName]" }
            set iterm [lindex $inputs 0]
        }
    }
    return none
}

# A first synchronizer stage samples an asynchronous port or a register of
# the other clock, through buffers at most. domains is a dict of flop
# instance to clock port.
proc first_stage {inst domains patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n presetn}} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        if {[dict exists $domains $source]} {
            return [expr {[dict get $domains $source] ne [dict get $domains $inst]}]
        }
        set inputs [lmap pin [$source getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# Extra setup uncertainty on the clock pins of the registers whose cones
# the metal-only patch taps. Each mode gets it, or the one constraint set
# where no modes are read. A margin of 0 takes it off again.
proc patch_margin {margin {modes {}}} {
    global patch_margin_registers
    set pins {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        foreach pattern $patch_margin_registers {
            if {[string match $pattern $name]} {
                lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
                break
            }
        }
    }
    if {![llength $pins]} {
        error "patch_margin: no register matches $patch_margin_registers"
    }
    foreach mode [expr {[llength $modes] ? $modes : {{}}}] {
        if {$mode ne ""} { set_mode $mode }
        if {$margin > 0} {
            set_clock_uncertainty -setup [expr {$margin}] $pins
        } else {
            unset_clock_uncertainty -setup $pins
        }
    }
    if {[llength $modes]} { set_mode [lindex $modes 0] }
    return [llength $pins]
}
