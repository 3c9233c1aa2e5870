# ============================================================================
# eco.tcl
# Footprint-neutral timing and slew fixes on the routed block
# ============================================================================

source flow/common.tcl
source flow/corners.tcl

read_physical

# Slow for setup and clock slew, fast for hold
read_timing_corners
read_db $results/5_3_vt.odb
set ::clock_tree_built 1
read_constraints_checked $results/logs/5_4_eco_sdc.log $flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read at every corner
read_routed_parasitics $results/5_3_vt.odb $results/5_4_eco.spef {slow fast}

# Worst slack over the path groups, in ps, from the paths themselves, since
# the timer's own worst-slack figure can go stale after swaps
proc worst {side} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
puts [format "ECO before: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Every edit here swaps a cell for another flavour of the same cell. The three
# flavours share one footprint and pin layout, so no wire changes and the
# routed database stays valid. Repair that adds or moves cells would need the
# router again (the incremental router failed on this database, run 07).
set block [ord::get_db_block]
set db [ord::get_db]
set faster {R L L SL}

proc swap_faster {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} { return 0 }
    set master [$::db findMaster ${base}_ASAP7_75t_[dict get $::faster $vt]]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Sign-off holds the slew at every register clock pin to 60 ps at the typical
# corner. A clock buffer whose loads see more than the target below goes to
# the next faster flavour, which drives a sharper edge from the same place.
# The target is read at SS, where the first routed run's worst clock pin had
# 76.2 ps against 64.4 ps at TT, so 64 ps here stands for about 54 ps there.
set slew_target 64.0

proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

set clock_swaps 0
set slow_clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set worst_slew [clock_net_slew $net]
    if {$driver eq "" || $worst_slew <= $slew_target} continue
    lappend slow_clock_nets [list $net $driver $worst_slew]
}

# A driver may need both steps, R to L and L to SL
foreach entry $slow_clock_nets {
    lassign $entry net driver worst_slew
    while {[clock_net_slew $net] > $slew_target && [swap_faster $driver]} {
        incr clock_swaps
        puts [format "ECO clock slew %.1f ps on %s, driver %s now %s, %.1f ps" $worst_slew [$net getName] \
            [$driver getName] [[$driver getMaster] getName] [clock_net_slew $net]]
    }
}
puts "ECO clock buffers swapped: $clock_swaps"

# ----------------------------------------------------------------------------
# Register clock latency spread
# ----------------------------------------------------------------------------

# The speed grade holds the register latency spread at SS to 40 ps. After the
# tree and at global routing it was 32.3 and 39.5 ps, but on the routed wires
# of run 14 it was 55.6 ps: the tree's root splits into a branch to the free
# registers (299 to 329 ps) and one to the gated subtrees (317 to 355 ps), and
# the detailed routes made the second branch late against the first. A clock
# cell swapped one flavour faster or slower keeps its footprint and its
# wires, so the spread is closed here on extracted parasitics. Each round
# takes, from the top of the tree down, the first cell above the latest
# registers whose earliest register stays one step above the block's earliest
# and swaps it faster, and the first cell above the earliest registers whose
# latest stays one step under the block's latest and swaps it slower, never
# back the way that an earlier round swapped it. A round that does not narrow
# the spread, or that takes hold below its floor, is undone, and its cells are
# not tried again. The spread is read here with the flow's driving cell on
# the clock port, as sign-off reads it; the hand-off views, with none, read it
# about 4 ps wider, hence the target under 40 ps.
if {$clock_balance} {
    source flow/scan.tcl
    source scripts/clock_groups.tcl

    set spread_target 34.0
    set latency_step  6.0
    set latency_tol   2.0
    set vt_slower {SL L L R}

    proc register_latencies {corner} {
        lassign [::clock_arrival::measure clk] name pins means
        set latencies [dict create]
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            dict set latencies [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $corners $corner]]
        }
        if {![dict size $latencies]} { error "no register latency on clk at $corner" }
        return $latencies
    }

    # The clock cells below a net that lead to registers, each with its own
    # subtree, and the latencies of all registers below the net
    proc clock_subtree {net latencies} {
        set nodes {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $latencies $inst]} {
                lappend registers [dict get $latencies $inst]
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|ICG)} $master]} continue
            set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$output eq "NULL"} continue
            set child [clock_subtree $output $latencies]
            if {![llength [dict get $child registers]]} continue
            lappend nodes [list $inst $child]
            lappend registers {*}[dict get $child registers]
        }
        return [dict create nodes $nodes registers $registers]
    }

    proc can_swap {inst map} {
        return [expr {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && [dict exists $map $vt]}]
    }

    proc pick_cells {tree side low high} {
        set picked {}
        foreach entry [dict get $tree nodes] {
            lassign $entry inst child
            set registers [dict get $child registers]
            set min [tcl::mathfunc::min {*}$registers]
            set max [tcl::mathfunc::max {*}$registers]
            if {$side eq "late"} {
                if {$max < $high - $::latency_tol} continue
                set room [expr {$min - $::latency_step >= $low}]
                set map $::faster
            } else {
                if {$min > $low + $::latency_tol} continue
                set room [expr {$max + $::latency_step <= $high}]
                set map $::vt_slower
            }
            # A cell swapped one way is not swapped back, or the tree's
            # two branches trade places round after round
            set other [expr {$side eq "late" ? "early" : "late"}]
            if {$room && [can_swap $inst $map] && ![dict exists $::latency_moved $inst $other] \
                    && ![dict exists $::latency_moved $inst tried]} {
                lappend picked $inst
            } else {
                lappend picked {*}[pick_cells $child $side $low $high]
            }
        }
        return $picked
    }

    set root [[$block findBTerm clk] getNet]
    set hold_start [worst min]
    set hold_floor [expr {min($hold_start, 5.0)}]
    set latency_swaps {}
    set latency_moved [dict create]
    set last_spread ""
    set last_round 12
    for {set round 0} {$round <= $last_round} {incr round} {
        set latencies [register_latencies slow]
        set values [dict values $latencies]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set spread [expr {$high - $low}]
        set hold [worst min]
        puts [format "ECO clock latency round %d: %.1f to %.1f ps at SS, spread %.1f ps, hold %.1f ps" \
            $round $low $high $spread $hold]
        if {$last_spread ne "" && ($spread >= $last_spread || $hold < $hold_floor)} {
            # The round's cells are tried no more, so that the next round
            # takes the cells below them, each moving fewer registers
            foreach entry $round_swaps {
                lassign $entry inst master
                $inst swapMaster $master
                dict set latency_moved $inst tried 1
            }
            set latency_swaps [lrange $latency_swaps 0 end-[llength $round_swaps]]
            puts "ECO clock latency round $round undone"
            set spread $last_spread
            set low $last_low
            set high $last_high
        }
        if {$spread <= $spread_target || $round == $last_round} break
        # The cells on the port's net keep their flavour: the top sets the
        # port's slew, and a flavour's delay follows it. Swapped there in a
        # trial on run 14's database, the spread was 34.5 ps with the flow's
        # driving cell on the port and 45.8 ps with none.
        set tree [dict create nodes {}]
        foreach entry [dict get [clock_subtree $root $latencies] nodes] {
            dict lappend tree nodes {*}[dict get [lindex $entry 1] nodes]
        }
        set round_swaps {}
        foreach side {late early} map [list $faster $vt_slower] {
            foreach inst [pick_cells $tree $side $low $high] {
                set master [$inst getMaster]
                if {![can_swap $inst $map]} continue
                regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt
                $inst swapMaster [$db findMaster ${base}_ASAP7_75t_[dict get $map $vt]]
                lappend round_swaps [list $inst $master]
                dict set latency_moved $inst $side 1
                puts "ECO clock latency $side [$inst getName] [$master getName] to [[$inst getMaster] getName]"
            }
        }
        if {![llength $round_swaps]} break
        lappend latency_swaps {*}$round_swaps
        set last_spread $spread
        set last_low $low
        set last_high $high
    }
    puts "ECO clock latency cells swapped: [llength $latency_swaps]"

    # A slower clock cell can take a clock net over the slew target again
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        while {[clock_net_slew $net] > $slew_target && [swap_faster $driver]} {
            incr clock_swaps
            puts [format "ECO clock slew on %s, driver %s now %s, %.1f ps" [$net getName] \
                [$driver getName] [[$driver getMaster] getName] [clock_net_slew $net]]
        }
    }
}

# ----------------------------------------------------------------------------
# Signal slew
# ----------------------------------------------------------------------------

# The routed wire can still take a far pin over Liberty's 320 ps at SS, as on
# two scan flops' nets in run 09 (374 ps). The driver of any net with a pin
# over the target goes one flavour faster, twice at most.
set signal_slew_target 300.0

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    if {[string match TIE* [[$driver getMaster] getName]]} continue
    set worst_slew [net_slew $net]
    if {$worst_slew > $signal_slew_target} { lappend slow_nets [list $net $driver $worst_slew] }
}

set slew_swaps 0
foreach entry $slow_nets {
    lassign $entry net driver worst_slew
    while {[net_slew $net] > $signal_slew_target && [swap_faster $driver]} {
        incr slew_swaps
        puts [format "ECO signal slew %.1f ps on %s, driver %s now %s, %.1f ps" $worst_slew [$net getName] \
            [$driver getName] [[$driver getMaster] getName] [net_slew $net]]
    }
}
puts "ECO signal slew: [llength $slow_nets] nets over $signal_slew_target ps, $slew_swaps drivers swapped"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Every cell on a failing path goes one flavour faster in each round, and
# rounds repeat while the worst slack improves. A round times the block once,
# since timing it after each swap took over 20 minutes a round.
set setup_swaps 0
for {set round 0} {$round < 4 && [worst max] < 0} {incr round} {
    # Each search frees the paths of the one before, so the worst slack is
    # read ahead of the failing paths
    set start_worst [worst max]
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} break
    set cells [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            dict set cells [$inst getName] $inst
        }
    }
    set swapped 0
    dict for {name inst} $cells { incr swapped [swap_faster $inst] }
    incr setup_swaps $swapped
    puts [format "ECO setup round %d: %d endpoints, %d cells swapped, worst %.1f ps to %.1f ps" \
        $round [llength $ends] $swapped $start_worst [worst max]]
    if {$swapped == 0 || [worst max] <= $start_worst} break
}
puts "ECO setup cells swapped: $setup_swaps"
hold_vt_budget ECO

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts [format "ECO after: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

file mkdir $results/reports
set report $results/reports/5_4_eco_timing.txt
# The worst slacks come from the paths, since the timer's own figure read
# -745.1 ps after run 14's swaps against +1.4 ps from its paths and sign-off
set handle [open $report w]
puts $handle [format "worst slack max %.1f ps\nworst slack min %.1f ps" [worst max] [worst min]]
close $handle
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -fields {slew cap} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -fields {slew cap} -digits 1}
tee -file $report -append {report_worst_paths 20}

report_cells "ECO" $results/reports/5_4_eco_cells.txt
if {$clock_balance} {
    report_clock_groups clk $results/reports/5_4_eco_clock_groups.txt
    source scripts/port_skew.tcl
    foreach clock {clk pclk} { report_port_skew $clock $results/reports/5_4_eco_port_skew_$clock.txt }
}

file delete $results/5_4_eco.spef
write_db $results/5_4_eco.odb
