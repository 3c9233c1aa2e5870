# ============================================================================
# pins.tcl
# South and west edge pin placement
# ============================================================================

# Sourced by floorplan.tcl after south_pins.tcl

set die_box    [$block getDieArea]
set die_right  [expr {[$die_box xMax] / double($dbu)}]
set die_top    [expr {[$die_box yMax] / double($dbu)}]

# Pin shapes: minimum width, long enough for the minimum area
set south_layer   M5
set south_pitch   0.048
set south_offset  0.012
set west_layer    M4
set west_pitch    0.048
set west_offset   0.003
set pin_size      {0.024 0.240}
set west_pin_size {0.240 0.024}

proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The sample run fills the west half above the readers, and the LLR run ends
# in the east above the output layer, both at one pitch and in list order
set sample_count [lsearch -exact $south_pins {llr_l0[0]}]
set llr_count    [expr {[llength $south_pins] - $sample_count}]
set edge_gap     [expr {$margin + 4.0}]
set run_pitch    [expr {($die_right / 2.0 - $edge_gap) / ($sample_count - 1)}]
set llr_start    [expr {$die_right - $edge_gap - $run_pitch * ($llr_count - 1)}]

for {set index 0} {$index < [llength $south_pins]} {incr index} {
    if {$index < $sample_count} {
        set x [expr {$edge_gap + $run_pitch * $index}]
    } else {
        set x [expr {$llr_start + $run_pitch * ($index - $sample_count)}]
    }
    place_pin -pin_name [lindex $south_pins $index] -layer $south_layer \
        -location [list [on_track $x $south_offset $south_pitch] 0] \
        -pin_size $pin_size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# South to north: strobes next to the stage 0 registers, then scan, clocks
# and resets mid-edge, and the APB bus towards the register file in the north
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set west_groups [list \
    [concat sector_start zone_load [bus zone_id 6]] \
    [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]] \
    [list clk rst_n pclk presetn] \
    [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 14] \
        [bus apb_pwdata 32] [bus apb_prdata 32]]]

set west_count 0
foreach group $west_groups { incr west_count [llength $group] }
set group_gap  4.0
set west_span  [expr {$die_top - 2 * $edge_gap - $group_gap * ([llength $west_groups] - 1)}]
set west_step  [expr {$west_span / ($west_count - 1)}]

set y $edge_gap
foreach group $west_groups {
    foreach name $group {
        place_pin -pin_name $name -layer $west_layer \
            -location [list 0 [on_track $y $west_offset $west_pitch]] \
            -pin_size $west_pin_size -force_to_die_boundary
        set y [expr {$y + $west_step}]
    }
    set y [expr {$y - $west_step + $group_gap}]
}

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "ports left unplaced: $unplaced"
}
puts [format "FLOORPLAN pins: %d south at %.2f um pitch, %d west" [llength $south_pins] $run_pitch $west_count]
