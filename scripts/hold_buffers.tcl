# ============================================================================
# hold_buffers.tcl
# Hold buffers counted by the endpoints they delay
# ============================================================================

# Usage: HOLD_DB=build/girasol_det/5_cts.odb openroad -no_init -exit scripts/hold_buffers.tcl

source flow/settings.tcl
source flow/scan.tcl
source flow/common.tcl

read_physical
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints behind each chain of hold buffers
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} { return [string match hold* [$inst getName]] }

# Pins that a hold buffer's output reaches through further hold buffers
proc hold_loads {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend loads {*}[hold_loads $load]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]]} { lappend loads port }
    return $loads
}

# Kind of endpoint: the flop's scan input or data input, a memory pin, a
# port, or a gate on the way to a data input
proc endpoint_kind {iterm} {
    if {$iterm eq "port"} { return port }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} { return "flop $pin" }
    if {[string match fakeram* $master]} { return "memory [regsub {\[.*} $pin {}]" }
    return "gate"
}

# The first buffer of each chain: its input comes from no hold buffer
set buffers 0
set kinds [dict create]
set units [dict create]
set scan_hops [dict create same 0 cross 0]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr buffers
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [is_hold_buffer [$driver getInst]]} continue

    # Buffers in this chain, counted once at its head
    set chain 0
    set waiting [list $inst]
    while {[llength $waiting]} {
        set next {}
        foreach buffer $waiting {
            incr chain
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} { lappend next [$iterm getInst] }
            }
        }
        set waiting $next
    }

    set loads [hold_loads $inst]
    set kind [endpoint_kind [lindex $loads 0]]
    set unit [expr {[lindex $loads 0] eq "port" ? "top" : [unit_of [[[lindex $loads 0] getInst] getName]]}]
    dict incr kinds $kind $chain
    dict incr units "$unit, $kind" $chain

    # A scan hop crosses clock groups when the flop before it hangs on
    # another clock gate
    if {$kind eq "flop SI" && $driver ne ""} {
        set source [$driver getInst]
        if {[is_scan_flop $source]} {
            set side [expr {[clock_group $source] eq [clock_group [[lindex $loads 0] getInst]] ? "same" : "cross"}]
            dict incr scan_hops $side $chain
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "HOLD buffers $buffers"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "HOLD kind %-20s %6d" $kind $count]
}
dict for {side count} $scan_hops {
    puts [format "HOLD scan hops, %-5s clock group %6d" $side $count]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "HOLD unit %-40s %6d" $unit $count]
}
