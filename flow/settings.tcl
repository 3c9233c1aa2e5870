# ============================================================================
# settings.tcl
# Kit paths, libraries and stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design and build folders
# ----------------------------------------------------------------------------

set design     girasol_det
set level      [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set results    [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/$level"}]
set threads    8

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform   [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set rc_script  $platform/setRC.tcl
set site       asap7sc7p5t

# Vt flavours: suffix of cell names and tag of file names
set vt_suffix  {RVT R LVT L SLVT SL}

proc cell_lef {vt} {
    return "$::lef_dir/asap7sc7p5t_28_[dict get $::vt_suffix $vt]_1x_220121a.lef"
}

# Liberty of one flavour at one corner (SS, TT or FF)
proc cell_libs {vt corner} {
    set libs {}
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
        lappend libs "$::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz"
    }
    lappend libs "$::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    return $libs
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Line buffers (one per reader) and zone memories. The kit's Liberty of both
# is a typical-only view, read at every corner.
set line_buffer  fakeram7_256x32
set zone_memory  fakeram7_64x256
set macro_masters [list $line_buffer $zone_memory]
set macro_lefs   [lmap name $macro_masters { string cat $lef_dir/$name.lef }]
set macro_libs   [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops and clock buffers come from the first flavour. Repair may use the rest.
set synth_vt     RVT
set repair_vts   {RVT LVT SLVT}
set clock_period 889

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}
set input_driver BUFx2_ASAP7_75t_R
set output_load  5.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization    0.53
set aspect         0.5
set core_margin    2.16
set macro_channel  12.0
set macro_halo     2.0
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# Die width and height in um, or empty to size the die from the synthesized area
set die_size       {}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_bottom  M2
set signal_top     M7
set clock_bottom   M4
set supply_top     M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density  0.60
set flow_sdc       constraints/flow.sdc
set scan_chains    8

# Main clock chains that run east and back, so that each ends at the west edge
set scan_return    0

# Clock gates moved to the centre of their registers after global placement
set gate_centring  0

# First stages of sync_cell and reset_sync, by their register names
set sync_first_stages {*.meta$* *.meta_n$*}

# ----------------------------------------------------------------------------
# Clock tree and routing repair
# ----------------------------------------------------------------------------

set hold_margin    20

# Flavour of the clock buffers, and delay buffers ahead of clock gates whose
# registers the tree clocks early
set clock_vt       R
set clock_balance  0

# A memory's clock buffer hung only beside the driver of a leaf net that
# drives no clock buffer of the tree builder's, so that none hangs from a net
# near the top of the tree
set memory_pure_leaf 0

# Routed wires raised the slew on two scan flops' nets from under Liberty's
# 320 ps to 374 ps at SS in run 09, so design repair aims this many percent
# under the limit
set slew_margin    20

# Detailed routing cost 13 ps of setup against the global-route estimate in
# the first routed run, so repair before it aims this far above zero
set setup_margin   15

# Vt budget held after each repair from placement on: most SLVT and least RVT
# in percent of the cell count, or empty for none
set vt_budget      {}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# Another level of the block sets only what differs from the release
if {$level ne $design} { source flow/levels/$level.tcl }
set ::env(CLK_PERIOD) $clock_period
