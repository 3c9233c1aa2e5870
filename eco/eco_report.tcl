# ============================================================================
# eco_report.tcl
# Timing of a routed database around an ECO's logic
# ============================================================================

source flow/common.tcl
source flow/corners.tcl

set database $::env(REPORT_DB)
set spef     $::env(REPORT_SPEF)

read_physical
read_timing_corners
read_db $database
set ::clock_tree_built 1
read_constraints_checked [file rootname $spef]_sdc.log constraints/func.sdc
set_propagated_clock [all_clocks]
read_routed_parasitics $database $spef {slow fast}

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

# Worst slack from the paths themselves, in ps
proc worst {corner side} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

foreach {corner side} {slow max fast max slow min fast min} {
    puts [format "REPORT worst %s slack at %s: %.1f ps" [dict get {max setup min hold} $side] $corner [worst $corner $side]]
}

# ----------------------------------------------------------------------------
# Registers that the ECO's logic feeds
# ----------------------------------------------------------------------------

# Each by its RTL name, with whatever type suffix synthesis gave and with bus
# brackets unescaped. ECO 1's are
# the slave's main reset synchronizer, whose first stage's input comes from
# clk and has no hold path, since the constraints cut that check.
set names [expr {[info exists ::env(REPORT_REGISTERS)] ? $::env(REPORT_REGISTERS) :
                 "u_apb_bridge.u_main_reset_sync.meta u_apb_bridge.main_reset_seen"}]
set cells [get_cells *]
set stages {}
foreach name $names {
    set found {}
    foreach cell $cells {
        set plain [string map {\\ {}} [get_full_name $cell]]
        if {[string first "$name\$" $plain] == 0} { lappend found $cell }
    }
    if {[llength $found] != 1} { error "register $name: [llength $found] matches" }
    lappend stages [lindex $found 0]
}

foreach {corner side} {slow max fast min} {
    foreach stage $stages {
        set check [dict get {max setup min hold} $side]
        set pin   [get_full_name $stage]/D
        set path  [lindex [find_timing_paths -corner $corner -path_delay $side -to [get_pins $pin]] 0]
        if {$path eq ""} {
            puts "REPORT $check $pin slack at $corner: no path"
        } else {
            puts [format "REPORT %s %s slack at %s: %.1f ps" $check $pin $corner [sta::time_sta_ui [$path slack]]]
        }
    }
    report_checks -corner $corner -path_delay $side -to [lmap stage $stages { get_pins [get_full_name $stage]/D }] \
        -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
}
