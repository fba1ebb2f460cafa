# ============================================================
# spares.tcl  Spare cell modules on a grid over the core
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $results/3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------
# Masters
# ------------------------------------------------------------
set masters {}
set module_width 0.0
foreach {type name count tie} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name is missing"
    }
    dict set masters $type $master
    set module_width [expr {$module_width + $count * [to_um [$master getWidth]]}]
}
foreach name [list $spare_tie_low $spare_tie_high] {
    if {[$db findMaster $name] eq "NULL"} {
        error "tie master $name is missing"
    }
    set module_width [expr {$module_width + [to_um [[$db findMaster $name] getWidth]]}]
}

set flop_master [dict get $masters flop]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $flop_master} {
        lappend scan_flops $inst
    }
}
if {![llength $scan_flops]} {
    error "no register of the design uses [$flop_master getName]"
}

set row_height [to_um [[[lindex [$block getRows] 0] getBBox] dy]]

# A module's rows are kept clear over a little more than their share of
# the cells, for the tap cells between them and the widest cell that
# runs over the end of a row.
set module_span [expr {$module_width / $spare_module_rows}]
set widest 0.0
foreach master [dict values $masters] {
    set widest [expr {max($widest, [to_um [$master getWidth]])}]
}
set module_room [expr {$module_span + $widest + 2 * [to_um [[$db findMaster $tap_master] getWidth]]}]
set module_height [expr {$spare_module_rows * $row_height}]

# ------------------------------------------------------------
# Rows, macros and channels
# ------------------------------------------------------------
# Rows are cut around the banks and their keep-outs, so a module that
# stands on rows is inside the logic area.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [to_um [$box xMin]] [to_um [$box xMax]] [$row getOrient]]
}

proc row_span {y x1 x2} {
    set key [to_dbu $y]
    if {![dict exists $::rows $key]} { return "" }
    foreach span [dict get $::rows $key] {
        lassign $span left right orient
        if {$left <= $x1 + 1e-6 && $x2 <= $right + 1e-6} { return $span }
    }
    return ""
}

# Lower left of the nearest place to x y where a module's rows stand
# whole, searched over every row that is wide enough.
proc module_site {x y} {
    global rows row_height module_span module_room spare_module_rows
    set best {}
    dict for {key spans} $rows {
        set row_y [to_um $key]
        foreach span $spans {
            lassign $span left right
            if {$right - $left < $module_room} continue
            set site_x [expr {min(max($x - $module_span / 2, $left), $right - $module_room)}]
            set whole 1
            for {set index 1} {$index < $spare_module_rows} {incr index} {
                if {[row_span [expr {$row_y + $index * $row_height}] $site_x [expr {$site_x + $module_room}]] eq ""} {
                    set whole 0
                    break
                }
            }
            if {!$whole} continue
            set centre_x [expr {$site_x + $module_span / 2}]
            set centre_y [expr {$row_y + $spare_module_rows * $row_height / 2}]
            set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $site_x $row_y $distance]
            }
        }
    }
    return $best
}

set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
set macros [lsort -real -index 0 $macros]

proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 - $::macro_halo && $x <= $x2 + $::macro_halo
            && $y >= $y1 - $::macro_halo && $y <= $y2 + $::macro_halo} { return 1 }
    }
    return 0
}

# A channel is the gap between two neighbouring banks of the row.
set channels {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    lassign $left  left_x1 left_y1 left_x2 left_y2
    lassign $right right_x1 right_y1 right_x2 right_y2
    set y1 [expr {max($left_y1, $right_y1)}]
    set y2 [expr {min($left_y2, $right_y2)}]
    if {$right_x1 - $left_x2 > 2 * $macro_halo + $module_room && $y2 > $y1} {
        lappend channels [list $left_x2 $y1 $right_x1 $y2]
    }
}

# ------------------------------------------------------------
# Module sites
# ------------------------------------------------------------
# One module stands at the centre of each grid cell. A centre under a
# bank or its keep-out gets none: the channels are served below.
set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set lines   [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set pitch_x [expr {($core_x2 - $core_x1) / $columns}]
set pitch_y [expr {($core_y2 - $core_y1) / $lines}]

set modules {}
set dropped {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y1 + ($line + 0.5) * $pitch_y}]
        set name ${spare_prefix}_${column}_${line}
        if {[in_macro $x $y]} {
            lappend dropped $name
            continue
        }
        set site [module_site $x $y]
        if {![llength $site]} {
            error "no rows near grid point $x $y"
        }
        dict set modules $name [list {*}[lrange $site 0 1] grid $x $y]
    }
}

# Each channel between banks needs a module of its own, because grid
# points on the 42 um tall banks get none, which can leave the channel's
# registers out of reach. Where no grid module stands in a channel, one
# goes to its centre if its rows have room, or else under its south end.
proc module_centre {site} {
    lassign $site site_x site_y
    return [list [expr {$site_x + $::module_span / 2}] [expr {$site_y + $::module_height / 2}]]
}

set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    lappend cell_boxes [list [to_um [$box xCenter]] [to_um [$box yCenter]] \
        [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]]
}

set channel_index 0
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set served 0
    dict for {name site} $modules {
        lassign [module_centre $site] x y
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set served 1 }
    }
    set name ${spare_prefix}_channel$channel_index
    incr channel_index
    if {$served} continue

    set row_area 0.0
    dict for {key spans} $rows {
        set row_y [to_um $key]
        if {$row_y < $y1 || $row_y >= $y2} continue
        foreach span $spans {
            lassign $span left right
            if {$left >= $x1 && $right <= $x2} {
                set row_area [expr {$row_area + ($right - $left) * $row_height}]
            }
        }
    }
    set used 0.0
    foreach cell $cell_boxes {
        lassign $cell x y area
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set used [expr {$used + $area}] }
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set how channel
    if {$used + $module_width * $row_height > $place_density * $row_area} {
        set y [expr {$y1 - $macro_halo - $module_height}]
        set how "channel south end"
    }
    dict set modules $name [list {*}[lrange [module_site $x $y] 0 1] $how $x $y]
}

# ------------------------------------------------------------
# Nets the spares connect to
# ------------------------------------------------------------
set clock_port [$block findBTerm $spare_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "clock port $spare_clock has no net"
}
set clock_net [$clock_port getNet]

# A spare flop takes the scan enable net of the nearest register, which
# must reach the scan enable port through buffers and an even number of
# inverters. Synthesis leaves inverter pairs in that tree.
proc enable_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "none" : [$bterm getName]}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return none
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

set enable_nets {}
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    lappend enable_nets [list [to_um [$box xCenter]] [to_um [$box yCenter]] $net]
}

proc nearest_enable {x y} {
    set best {}
    foreach entry $::enable_nets {
        lassign $entry flop_x flop_y net
        set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    set net [lindex $best 0]
    if {[enable_root $net] ne $::scan_enable_port} {
        error "scan enable net [$net getName] does not come from $::scan_enable_port"
    }
    return $net
}

# ------------------------------------------------------------
# Modules
# ------------------------------------------------------------
# Cells fill the module's rows west to east, in the order of the mix, on
# free sites between the tap cells. They are placed legally and LOCKED,
# because the incremental global placement that follows would move free
# modules by up to a pitch, out of reach of the cells that they serve.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Least site at or east of x in the row at y where width fits between
# the cells already fixed there, in database units
proc free_site {y x width} {
    global taken site_width
    set x [expr {int(ceil(double($x) / $site_width)) * $site_width}]
    if {![dict exists $taken $y]} { return $x }
    set moved 1
    while {$moved} {
        set moved 0
        foreach interval [dict get $taken $y] {
            lassign $interval left right
            if {$x < $right && $left < $x + $width} {
                set x [expr {int(ceil(double($right) / $site_width)) * $site_width}]
                set moved 1
            }
        }
    }
    return $x
}

proc place_module {cells site_x site_y} {
    global taken row_height module_span spare_module_rows
    set start [to_dbu $site_x]
    set cursor $start
    set line 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set y [to_dbu [expr {$site_y + $line * $row_height}]]
        set x [free_site $y $cursor $width]
        if {$x + $width > $start + [to_dbu $module_span] && $line < $spare_module_rows - 1} {
            incr line
            set y [to_dbu [expr {$site_y + $line * $row_height}]]
            set x [free_site $y $start $width]
        }
        set span [row_span [to_um $y] [to_um $x] [to_um [expr {$x + $width}]]]
        if {$span eq ""} {
            error "no room in the rows for [$inst getName]"
        }
        $inst setOrient [lindex $span 2]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set cursor [expr {$x + $width}]
    }
}

set type_counts {}
set table {}
foreach name [lsort -dictionary [dict keys $modules]] {
    lassign [dict get $modules $name] site_x site_y how grid_x grid_y

    set ties {}
    set cells {}
    foreach level {low high} master_name [list $spare_tie_low $spare_tie_high] {
        set tie [odb::dbInst_create $block [$db findMaster $master_name] ${name}_tie${level}0]
        set net [odb::dbNet_create $block ${name}_$level]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $tie setDoNotTouch 1
        dict set ties $level $net
        lappend cells $tie
    }

    foreach {type master_name count tie} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [dict get $masters $type] ${name}_$type$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$type ne "flop"} {
                    $iterm connect [dict get $ties $tie]
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SE"} {
                    $iterm connect [nearest_enable $grid_x $grid_y]
                } elseif {$pin eq "D"} {
                    $iterm connect [dict get $ties $tie]
                }
            }
            if {$type ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
            dict incr type_counts $type
        }
    }
    dict for {level net} $ties {
        $net setDoNotTouch 1
    }

    place_module $cells $site_x $site_y
    set centre_x 0.0
    set centre_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set centre_x [expr {$centre_x + [to_um [$box xCenter]] / [llength $cells]}]
        set centre_y [expr {$centre_y + [to_um [$box yCenter]] / [llength $cells]}]
    }
    lappend table [list $name $centre_x $centre_y [llength $cells] $how \
        [expr {hypot($centre_x - $grid_x, $centre_y - $grid_y)}]]
}
dict set type_counts tielow  [dict size $modules]
dict set type_counts tiehigh [dict size $modules]
global_connect

# ------------------------------------------------------------
# Reach
# ------------------------------------------------------------
# Every cell is legalized onto the rows, so the rows are sampled at 1 um
# and each sample must lie within reach of a module's centre. Cells as
# globally placed are reported too, but some still stand over the banks.
proc nearest_module {x y} {
    set nearest 1e9
    foreach entry $::table {
        set nearest [expr {min($nearest, hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y))}]
    }
    return $nearest
}

set reach 0.0
set farthest none
dict for {key spans} $rows {
    set y [expr {[to_um $key] + $row_height / 2}]
    foreach span $spans {
        lassign $span left right
        set steps [expr {int(ceil($right - $left))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {min($left + $step, $right)}]
            set nearest [nearest_module $x $y]
            if {$nearest > $reach} {
                set reach $nearest
                set farthest [format "row point %.2f %.2f" $x $y]
            }
        }
    }
}

set cell_reach 0.0
set cell_farthest none
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [is_physical $master] || [string match TIE* [$master getName]]
        || [string match ${spare_prefix}_* $name]} continue
    set box [$inst getBBox]
    set x [to_um [$box xCenter]]
    set y [to_um [$box yCenter]]
    if {[in_macro $x $y]} continue
    set nearest [nearest_module $x $y]
    if {$nearest > $cell_reach} {
        set cell_reach $nearest
        set cell_farthest $name
    }
}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_physical [$inst getMaster]]} { incr placed }
}
set spare_count [tcl::mathop::+ {*}[dict values $type_counts]]

set out [open $reports/3_2_spares.rpt w]
puts $out [format "%-24s %d x %d, pitch %.2f x %.2f um" grid $columns $lines $pitch_x $pitch_y]
puts $out [format "%-24s %d" modules [dict size $modules]]
puts $out [format "%-24s %s" "grid points in banks" [expr {[llength $dropped] ? $dropped : "none"}]]
puts $out [format "%-24s %d of %d placed cells (%.2f%%)" "spare cells" $spare_count $placed \
    [expr {100.0 * $spare_count / $placed}]]
puts $out [format "%-24s %.1f um at %s (limit %.1f um)" "reach of the rows" $reach $farthest $spare_reach_um]
puts $out [format "%-24s %.1f um at %s" "reach of placed cells" $cell_reach $cell_farthest]
puts $out ""
puts $out [format "%-10s %6s" type cells]
dict for {type count} $type_counts {
    puts $out [format "%-10s %6d" $type $count]
}
puts $out ""
puts $out [format "%-22s %9s %9s %6s %9s  %s" module x_um y_um cells moved_um site]
foreach entry $table {
    puts $out [format "%-22s %9.2f %9.2f %6d %9.2f  %s" {*}[lrange $entry 0 3] [lindex $entry 5] [lindex $entry 4]]
}
close $out

if {$reach > $spare_reach_um} {
    error [format "%s lies %.1f um from the nearest spare module, over %.1f um" $farthest $reach $spare_reach_um]
}

write_db $results/3_2_spares.odb
