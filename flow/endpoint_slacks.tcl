# ============================================================
# endpoint_slacks.tcl  Worst setup slack at every endpoint
# ============================================================

source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_scene_libs
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $rc_script
read_spef $results/6_final.spef

set block [ord::get_db_block]

# ------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------
# Data, scan and enable pins of registers, latches, clock gates and banks,
# and the output ports. Clock pins are left out.
set pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        set names {D SI SE}
    } elseif {[string match DLL* $master] || [string match DHL* $master]} {
        set names {D}
    } elseif {[string match ICG* $master]} {
        set names {ENA SE}
    } elseif {[[$inst getMaster] isBlock]} {
        set names {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                lappend names [[$iterm getMTerm] getName]
            }
        }
    } else {
        continue
    }
    foreach name $names {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {[llength $pin]} { lappend pins $pin }
    }
}

set out [open $::env(SLACK_TABLE) w]
puts $out "endpoint\tsetup_ps"
set timed 0
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts $out "[get_full_name $pin]\t[format %.3f $slack]"
    incr timed
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts $out "[get_full_name $port]\t[format %.3f $slack]"
    incr timed
}
close $out
puts "endpoint slacks: $timed timed endpoints written to $::env(SLACK_TABLE)"
