# ============================================================
# settings.tcl  Flow settings for salema_pimc, by stage
# ============================================================

# ------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------
set design_top    salema_pimc
set flow_home     [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir  $flow_home/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set sram_master   fakeram_256x64

# A stage's tool-specific additions, where the tools folder holds one
set hook_dir [file normalize [file join [file dirname [info script]] .. tools hooks]]

proc source_hook {name} {
    set hook [file join $::hook_dir $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------
# The slow corner sets the netlist and every placed timing report. RVT is
# listed first, so it gives the flops and the buffers that repair adds.
set vt_flavours   {R L}
set vt_names      {R RVT L LVT SL SLVT}

proc corner_libs {corner} {
    global lib_dir vt_flavours vt_names sram_master
    set libs {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        foreach group {INVBUF SIMPLE AO OA} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs $lib_dir/$sram_master.lib
    return $libs
}

# From the clock tree on, each mode is timed at the slow and the fast corner,
# so that repair sees the shift mode's hold between the clocks as well.
set scenes {
    func_ss  {func  SS}
    func_ff  {func  FF}
    shift_ss {shift SS}
    shift_ff {shift FF}
}

proc read_scene_libs {} {
    foreach corner {SS FF} {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
    }
}

proc read_modes {} {
    foreach sdc $::env(FLOW_MODES) {
        read_sdc -mode [file rootname [file tail $sdc]] $sdc
    }
}

proc propagate_clocks {} {
    foreach sdc $::env(FLOW_MODES) {
        set_mode [file rootname [file tail $sdc]]
        set_propagated_clock [all_clocks]
    }
    set_mode [file rootname [file tail [lindex $::env(FLOW_MODES) 0]]]
}

proc define_scenes {} {
    global scenes
    dict for {scene setting} $scenes {
        lassign $setting mode corner
        define_scene $scene -mode $mode -liberty [corner_libs $corner]
    }
}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs    [list $lef_dir/$sram_master.lef]
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# DFFHQx4 has no scan twin, and the asynchronous-reset flop has none either.
# Scan flops come in by swap after the floorplan. The fractional drives (x1p,
# xp) crowd the pins and stay out, as in the kit's own flow.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    SDF* DHL* DLL*
}

# Register clock gating
# SYNTH_CLOCK_GATING and SYNTH_SAME_POLARITY (0 or 1) override the two
# switches below, so that each change can be judged alone.
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set synth_clock_gating  [setting_from_env SYNTH_CLOCK_GATING 1]
set synth_gate_cell     ICGx1_ASAP7_75t_R
set synth_gate_bits     {8 16}

# Port registers stay on the ungated tree, so that port timing and the
# mean arrival that the port budgets count from stay as in release 1.0.
set synth_gate_except {
    u_apb/*
    u_basis/tx_valid_q* u_basis/tx_i_q* u_basis/tx_q_q*
    u_cancel/rx_*
}

# Registers keep their RTL names and polarity, and none is dropped or
# joined for being constant or equal to another. Letting them store their
# complement took no inverter off the QN outputs (run 08), so it stays off.
set synth_same_polarity   [setting_from_env SYNTH_SAME_POLARITY 1]
set synth_register_policy [setting_from_env SYNTH_REGISTER_POLICY keep]

# Repair in layout may resize scan flops, but adds no plain flop, latch or
# clock gate.
set layout_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF* ICG* DHL* DLL*
}

# Units stay apart in the netlist, so that the placement guides and the
# cell counts find them.
set synth_keep_modules {
    pimc_apb pimc_regs pimc_seq pimc_basis pimc_nco pimc_hist
    pimc_cluster pimc_nlms pimc_loop pimc_search pimc_cancel
}

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
set site_name         asap7sc7p5t
set core_utilization  0.52
set core_aspect       4.0
set core_margin_y     1.08
set core_margin_x     [expr {$core_aspect * $core_margin_y}]

# The outline was fixed at RTL freeze, when the synthesized cells and the
# banks (18,828.4 um2) filled 52% of a 4:1 core. Later netlists keep it, so
# that the block stays a drop-in replacement with the same LEF and pins.
set freeze_area_um2   18828.4
set core_width        380.16
set core_height       95.04
set die_width         [expr {$core_width + 2 * $core_margin_x}]
set die_height        [expr {$core_height + 2 * $core_margin_y}]

set bank_pattern      {u_hist.g_bank*.u_sram.u_macro}
set bank_count        8
set bank_channel      20.0
set macro_halo        2.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

set min_routing_layer M2
set min_clock_layer   M4
set max_routing_layer M7
set pin_layer_h       M4
set pin_layer_v       M5

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
set rail_width        0.018
set strap_pitch       5.4
set bank_strap_pitch  2.16
set supply_pin_layer  M7

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
set scan_chain_count  8
set scan_enable_port  scan_en
set scan_lockup       DLLx1_ASAP7_75t_R
set scan_out_buffer   BUFx2_ASAP7_75t_R
set scan_sync_pattern {*_sync.stage1* *_reset.stage1*}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# Spare modules stand at the centres of a grid over the core, and every
# standard cell must lie within spare_reach_um of a module's centre. A
# pitch of 30 um gives a 13 x 4 grid, whose half diagonal of 18.8 um
# leaves room for the modules' offsets, and about 1% of the placed cells.
set spare_prefix      spare
set spare_pitch       30.0
set spare_reach_um    25.0
set spare_module_rows 2
set spare_clock       clk
set spare_tie_low     TIELOx1_ASAP7_75t_R
set spare_tie_high    TIEHIx1_ASAP7_75t_R

# Type, master, count in a module, and the tie on its inputs. The kit has
# no two-input multiplexer, so AO22 stands in for one, with its select
# and the select's complement on the two AND pairs. The flop is the scan
# flop of the design's registers.
set spare_mix {
    inv   INVx2_ASAP7_75t_R    2  low
    buf   BUFx2_ASAP7_75t_R    2  low
    nand  NAND2x1_ASAP7_75t_R  3  high
    nor   NOR2x1_ASAP7_75t_R   3  low
    aoi   AOI21x1_ASAP7_75t_R  2  low
    oai   OAI21x1_ASAP7_75t_R  2  high
    xor   XOR2x1_ASAP7_75t_R   1  low
    xnor  XNOR2x1_ASAP7_75t_R  1  low
    mux   AO22x1_ASAP7_75t_R   2  low
    flop  SDFHx1_ASAP7_75t_R   2  low
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set place_density     0.62
set setup_target_ps   -41

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size  24
set clock_max_skew      25

# Delay stage that brings the pclk tree to the clk tree's mean arrival
set pclk_delay_cell     BUFx2_ASAP7_75t_R
set pclk_delay_limit    40

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------
# Margins in ps, held from the clock tree to global route. The routed
# block must keep route_setup_margin in the flow's timer (check_routed.tcl).
set cts_setup_margin    10
set route_setup_margin  5
set hold_margin         12
set hold_buffer_percent 30

# Repair on the extracted routes mends hold only where it fails, since
# aiming at hold_margin there took eight times the hold buffers (run 13).
set routed_hold_margin  0

# Hold into the banks is repaired at global route against a clock
# uncertainty of 18 ps on their clock pins, the specification's 8 ps and
# 10 ps more. Their checks come from a typical-only view, and the pins sit
# at the end of the channel wires, where routing lost up to 5 ps of hold
# between the repair and sign-off in run 04.
set bank_hold_uncertainty 18

# The metal-only patch taps the sat18 selects at the end of the
# coefficient update and the read and interrupt registers of the status
# word. Its flop takes the ungated clock, 40 to 60 ps before the gated
# coefficient registers, and its gates and wires come on top. These
# registers therefore get patch_setup_margin ps of extra setup uncertainty
# while setup is repaired, from placement to global route, so that the
# taps settle early enough (DR-20; run 10 found -58 to -102 ps without it).
set patch_margin_registers {
    g_cluster*.u_cluster.coef_live*
    u_regs.own_rdata*
    u_regs.irq_status*
}
set patch_setup_margin  [setting_from_env PATCH_SETUP_MARGIN 140]

# A pin's uncertainty replaces its clock's, so the margin is added to the
# functional mode's setup uncertainty of clk (constraints, func mode).
set clock_setup_uncertainty 25

# The Vt ECO keeps this setup slack in the flow's timer. The flow's timer
# read up to 25.1 ps above sign-off's over every endpoint of the routed
# block, clock gate enables included (make slack-compare, run 08); the
# rest covers the slews that the swaps change.
set eco_setup_margin    30

# Percent of each slew and capacitance limit kept in hand for extraction
set slew_margin         10
set cap_margin          10

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# Layer, share of its tracks that global routing leaves to detailed routing
set routing_adjustments {
    M2 0.25
    M3 0.20
    M4 0.15
    M5 0.15
    M6 0.10
    M7 0.10
}

# Decaps go in before the plain fillers, so that the large gaps get them.
# Each flavour's fillers continue its implant beside its own cells.
set fill_masters {}
foreach flavour $vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
}
