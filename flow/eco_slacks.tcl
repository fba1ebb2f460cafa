# ============================================================
# eco_slacks.tcl  Setup slack of the nets a patch may tap
# ============================================================

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/plan.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_scene_libs
read_db $::env(FLOW_ECO_DB)
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script
read_spef $::env(FLOW_ECO_SPEF)

set block [ord::get_db_block]

# Latest arrival and worst setup slack at each net's driver, in ps, in the
# functional mode. A net on no timed path reads as 0 and 1e9.
set_mode func
set out [open $::env(FLOW_ECO_SLACKS) w]
foreach name [split [string trim [read [open $::env(FLOW_ECO_NETS)]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set slack 1e9
    set arrival 0.0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [sta::find_pin [$iterm getName]] }
    }
    foreach bterm [$net getBTerms] {
        lappend drivers [get_ports [$bterm getName]]
    }
    foreach driver $drivers {
        set value [get_property $driver slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
        set value [get_property $driver arrival_max]
        if {[string is double -strict $value]} { set arrival [expr {max($arrival, $value)}] }
    }
    puts $out [format "%s\t%.1f\t%.1f" $name $slack $arrival]
}

# Clock arrival at each spare flop, so that a patch may take the later ones
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $clock]} {
        error "spare flop [$inst getName] has no clock arrival"
    }
    puts $out [format "clock:%s\t0\t%.1f" [$inst getName] $clock]
}
close $out
