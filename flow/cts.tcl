# ============================================================================
# cts.tcl
# Clock tree, post-tree timing repair and reports
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
set_thread_count 4

read_physical
read_timing_corners
read_db $results/4_place.odb
read_constraints_checked $results/logs/5_cts_sdc.log $flow_sdc
set_layers

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# Left on their net, the six memories would get a macro tree of their own,
# balanced apart from the registers that feed them. Their clock pins are
# taken off here and hung on the register tree once it is built.
set memory_clocks {}
foreach master $macro_masters {
    foreach inst [macro_insts $master] {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} { error "[$inst getName]/clk is on no net" }
        lappend memory_clocks [list $pin [$net getName]]
        $pin disconnect
    }
}
if {[llength $memory_clocks] != 6} {
    error "expected 6 memory clock pins, found [llength $memory_clocks]"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The clock is routed on M4 to M7, and M5 (19 ohm/um) is the middle of that
# stack. The platform's single clock value (51 ohm/um) is above every layer
# the clock may use, and would make the tree builder buffer long trunks more
# than the routed tree needs.
set clock_layer M5
set_wire_rc -clock -layer $clock_layer

set clock_buffers [lmap drive {4 8 12} { string cat BUFx${drive}_ASAP7_75t_$clock_vt }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$clock_vt \
    -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets of the tree below a clock net that drive registers directly. A net
# that feeds only clock gates sits a few levels above the registers, so it is
# no leaf here, and the gated branches are not followed.
proc leaf_nets {net} {
    set leaves {}
    set is_leaf 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUFx*_ASAP7_75t_* $master] || [string match CLKBUF* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$out getNet]]
                }
            }
        } elseif {![string match ICG* $master]} {
            set is_leaf 1
        }
    }
    if {$is_leaf} { lappend leaves $net }
    return $leaves
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

# Whether a net of the tree drives a clock buffer of the builder's (the
# memories' own buffers do not count)
proc drives_buffer {net} {
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set master [[[$pin getInst] getMaster] getName]
        if {![string match clkbuf_* [[$pin getInst] getName]]} continue
        if {[string match clkbuf_memory_* [[$pin getInst] getName]]} continue
        if {[string match BUFx*_ASAP7_75t_* $master] || [string match CLKBUF* $master]} { return 1 }
    }
    return 0
}

# Each memory gets a buffer of its own beside its clock pin, driven from the
# net above the nearest leaf buffer, so that it sees the insertion delay of
# that leaf. Hung on the leaf net itself, a memory 57 um away loaded the leaf
# to a 194 ps slew and was clocked 89 ps after the register mean. With
# memory_pure_leaf, a net that also drives clock buffers of the builder's is
# no leaf for a memory: in run 17 the grade's g_ram[1] hung beside a level-1
# buffer whose net held one register, so its buffer was driven from the root
# net, and the memory was clocked 205 ps before the register mean at SS.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set leaves_of [dict create]
foreach entry $memory_clocks {
    set root [lindex $entry 1]
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [leaf_nets [$block findNet $root]]
    }
}

set memory_index 0
foreach entry $memory_clocks {
    lassign $entry pin root
    set leaves [dict get $leaves_of $root]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        if {$memory_pure_leaf && [drives_buffer $leaf]} continue
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
            set best_driver $driver
        }
    }
    if {$best eq ""} { error "no leaf of $root for [[$pin getInst] getName]" }

    set leaf_buffer [$best_driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$memory_index]
    set net [odb::dbNet_create $block clknet_memory_$memory_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x - 3 * $microns}] $y
    $buffer setPlacementStatus PLACED
    incr memory_index

    puts [format "MEMORY CLOCK %-48s by %s on %-24s beside %s, %.1f um" [[$pin getInst] getName] \
        [$buffer getName] [$parent getName] [$leaf_buffer getName] [expr {double($best_distance) / $microns}]]
}

# ----------------------------------------------------------------------------
# Registers far from their leaf buffer
# ----------------------------------------------------------------------------

# The builder can leave a register far from the buffer of its leaf. In run 10
# a fusion weight register sat 39 um from it, and its clock pin saw 99 ps of
# slew at TT against sign-off's 60 ps. Such a register moves to the nearest
# leaf of the same tree, where that is less than half as far.
proc leaf_distance {iterm leaf} {
    lassign [$iterm getAvgXY] found x y
    lassign [[net_driver $leaf] getAvgXY] found dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}

set far_limit [expr {20 * $microns}]
set tree_roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getBTerms]]} { lappend tree_roots $net; continue }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend tree_roots $net
    }
}

set moved 0
foreach root $tree_roots {
    set leaves {}
    foreach leaf [leaf_nets $root] {
        if {[net_driver $leaf] ne "NULL" && ![string match clkbuf_memory_* [[[net_driver $leaf] getInst] getName]]} {
            lappend leaves $leaf
        }
    }
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            set distance [leaf_distance $iterm $leaf]
            if {$distance <= $far_limit} continue
            set best $leaf
            set best_distance $distance
            foreach other $leaves {
                set other_distance [leaf_distance $iterm $other]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {2 * $best_distance > $distance} continue
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "CLOCK SINK %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                [$leaf getName] [expr {double($distance) / $microns}] [$best getName] \
                [expr {double($best_distance) / $microns}]]
        }
    }
}
puts "CLOCK SINK moved $moved registers to a nearer leaf"

# ----------------------------------------------------------------------------
# Registers on nets above the leaves
# ----------------------------------------------------------------------------

# The builder can leave a register on a net that also drives clock buffers,
# above the leaves of its tree: in run 13i a fusion weight register hung on
# a level-2 net, 27 ps before the register mean and 10 ps before any other.
# Such a register moves to the nearest net of the same tree that drives no
# clock buffer of the builder's (the memories' own buffers do not count).
# Checked on run 13i's tree database: one register moved, spread 42.0 ps to
# 32.3 ps at SS.
if {$clock_balance} {
    set lifted 0
    foreach root $tree_roots {
        set pure {}
        set mixed {}
        foreach leaf [leaf_nets $root] {
            if {[net_driver $leaf] eq "NULL"} continue
            if {[string match clkbuf_memory_* [[[net_driver $leaf] getInst] getName]]} continue
            if {[drives_buffer $leaf]} { lappend mixed $leaf } else { lappend pure $leaf }
        }
        if {![llength $pure]} continue
        foreach net $mixed {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
                set best ""
                foreach other $pure {
                    set distance [leaf_distance $iterm $other]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $other
                        set best_distance $distance
                    }
                }
                $iterm disconnect
                $iterm connect $best
                incr lifted
                puts [format "CLOCK SINK %s from %s above the leaves to %s (%.1f um)" [[$iterm getInst] getName] \
                    [$net getName] [$best getName] [expr {double($best_distance) / $microns}]]
            }
        }
    }
    puts "CLOCK SINK moved $lifted registers from nets above the leaves"
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets are taken from the mean register arrival only once the tree is
# marked built, so the SDC is read again. Reading it sources the platform's
# RC values, which reset the clock wire value chosen above.
set ::clock_tree_built 1
read_constraints_checked $results/logs/5_cts_sdc_tree.log $flow_sdc
set_wire_rc -clock -layer $clock_layer

detailed_placement

# ----------------------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------------------

# The builder balances a gated subtree against the free tree only coarsely. A
# gate whose registers are clocked earlier than the free tree's by more than
# half a delay buffer gets one more ahead of its clock pin, round by round.
# The port budgets follow the mean arrival, so the SDC is read again after.
if {$clock_balance} {
    source flow/scan.tcl
    source scripts/clock_groups.tcl
    set delay_cell BUFx2_ASAP7_75t_$clock_vt
    set delay_step 12.0

    # A memory's buffer hangs one level higher while that brings its pin
    # nearer the register mean, since the wire to the pin made it late
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set register_mean [mean [concat {*}[dict values [clock_group_latencies clk slow]]]]
        set raised {}
        for {set index 0} {$index < $memory_index} {incr index} {
            set buffer [$block findInst clkbuf_memory_$index]
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { set memory [$iterm getInst] }
            }
            set late [expr {[memory_latency $memory clk slow] - $register_mean}]
            if {$late < $delay_step / 2} continue
            set input [[$buffer findITerm A] getNet]
            set driver [net_driver $input]
            if {$driver in {"" NULL} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set upper [[[$driver getInst] findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $upper
            lappend raised [list $buffer $memory $input $late]
        }
        if {![llength $raised]} break
        estimate_parasitics -placement
        set register_mean [mean [concat {*}[dict values [clock_group_latencies clk slow]]]]
        foreach entry $raised {
            lassign $entry buffer memory input late
            set now [expr {[memory_latency $memory clk slow] - $register_mean}]
            if {abs($now) >= abs($late)} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $input
                set now $late
            }
            puts [format "MEMORY CLOCK %s: %+.1f ps to %+.1f ps from the register mean" [$memory getName] $late $now]
        }
    }
    set inserted 0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set groups [clock_group_latencies clk slow]
        set free [mean [dict get $groups free]]
        set added 0
        dict for {group latencies} $groups {
            if {$group eq "free" || [mean $latencies] > $free - $delay_step / 2} continue
            set gate [$block findInst $group]
            lassign [$gate getLocation] x y
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $group/CLK] \
                -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted
            [[$gate findITerm CLK] getNet] setSigType CLOCK
            incr inserted
            incr added
        }
        puts [format "CLOCK BALANCE round %d: free tree mean %.1f ps, %d delay buffers added" $round $free $added]
        if {!$added} break
    }
    read_constraints_checked $results/logs/5_cts_sdc_balanced.log $flow_sdc
    set_wire_rc -clock -layer $clock_layer
    detailed_placement

    # Setup repair swapped buffers of the balanced tree to SLVT in the first
    # run, which moved eight gated groups 40 ps early, so the tree's buffers
    # are kept from repair through global routing. The clock gates stay free,
    # since design repair must be able to buffer their enables, and the kept
    # cells get their supplies first, since global_connect skips them.
    connect_supplies
    set kept 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "CLOCK BALANCE $kept clock cells kept from repair"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70

# The hold margin on top of the 8 ps uncertainty is kept for routed
# parasitics, since no hold buffer is added after detailed routing
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
repair_design -slew_margin $slew_margin
hold_vt_budget "clock tree"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supply_pins

# ----------------------------------------------------------------------------
# Reports at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_unconstrained

file mkdir $results/reports
set report $results/reports/5_cts_timing.txt
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_tns -min -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1}
tee -file $report -append {report_worst_paths 20}
tee -file $report -append {report_failing_starts 8}

set report $results/reports/5_cts_clock.txt
tee -file $report {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_clock_latency -digits 1}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source scripts/port_skew.tcl
foreach clock {clk pclk} { report_port_skew $clock $results/reports/5_cts_port_skew_$clock.txt }
source flow/scan.tcl
source scripts/clock_groups.tcl
report_clock_groups clk $results/reports/5_cts_clock_groups.txt

report_cells "clock tree" $results/reports/5_cts_cells.txt

write_db $results/5_cts.odb
