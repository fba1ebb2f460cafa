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
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs $lib_dir/$sram_master.lib
    return $libs
}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs    [list $lef_dir/$sram_master.lef]
set rc_script     $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# DFFHQx4 has no scan twin, and the asynchronous-reset flop has none either.
# Scan flops come in by swap after the floorplan, and clock gates only as the
# RTL instantiates them. The fractional drives (x1p, xp) crowd the pins and
# stay out, as in the kit's own flow.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    SDF* ICG* DHL* DLL*
}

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

set bank_pattern      {u_hist.g_bank*.u_sram.u_macro}
set bank_count        8
set bank_channel      20.0
set macro_halo        2.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

set min_routing_layer M2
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
# Placement
# ------------------------------------------------------------
set place_density     0.62
set setup_target_ps   -41
