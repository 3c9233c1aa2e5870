# ============================================================================
# eco1.tcl
# ECO 1: free-running main reset synchronizer, on the routed release
# ============================================================================

source flow/common.tcl

set release $::env(RELEASE)
file mkdir $results/reports

read_physical
read_db $release/6_final.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# A register by its RTL name. Synthesis appends the flop type after a dollar
# sign, and that suffix changes with the reset, so only the stem is matched.
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "register $name: [llength $found] matches" }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no cell driver"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return [concat $found [$net getBTerms]]
}

# Registers and ports in the combinational fan-in of a net
proc cone_sources {net {depth 12}} {
    set sources [lmap bterm [$net getBTerms] { $bterm getName }]
    if {$depth == 0 || [llength $sources] > 0} { return $sources }
    set inst [[driver $net] getInst]
    if {[[$inst getMaster] isSequential]} { return [list [$inst getName]] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources {*}[cone_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $sources]
}

proc reaches {net stem} {
    foreach source [cone_sources $net] {
        if {[string first "$stem\$" $source] == 0} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Release state
# ----------------------------------------------------------------------------

remove_fillers

set first  [find_register u_apb_bridge.u_main_reset_sync.meta]
set second [find_register u_apb_bridge.main_reset_seen]
set first_d  [$first findITerm D]
set first_qn [$first findITerm QN]
set second_d [$second findITerm D]

set old_first_gate  [[driver [$first_d getNet]] getInst]
set old_second_gate [[driver [$second_d getNet]] getInst]
puts "ECO1 first stage [$first getName] D from [$old_first_gate getName] ([[$old_first_gate getMaster] getName])"
puts "ECO1 second stage [$second getName] D from [$old_second_gate getName] ([[$old_second_gate getMaster] getName])"

# Every net whose pins change, for rerouting
set touched {}
foreach gate [list $old_first_gate $old_second_gate] {
    foreach iterm [$gate getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
    }
}

# ----------------------------------------------------------------------------
# First stage: the main reset alone
# ----------------------------------------------------------------------------

# The release gate combines the main reset with the slave's own reset. The
# input that comes from the main reset synchronizer and not from the slave's
# is the main reset, and it now drives the first stage directly.
set main_reset ""
foreach iterm [$old_first_gate getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {[reaches $net u_rst_sync.sync_n] && ![reaches $net u_prst_sync.sync_n]} {
        if {$main_reset ne ""} { error "two main reset inputs on [$old_first_gate getName]" }
        set main_reset $net
    }
}
if {$main_reset eq ""} { error "no main reset input on [$old_first_gate getName]" }
puts "ECO1 main reset net [$main_reset getName]"

$first_d disconnect
$first_d connect $main_reset

# ----------------------------------------------------------------------------
# Second stage: the first stage's output
# ----------------------------------------------------------------------------

# SDFHx1 has only QN, so the second stage takes the first through an
# inverter, as the request synchronizer does. The second stage's D net is
# kept and gets the inverter as its driver.
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco1_main_reset_seen_inv]
set second_net [$second_d getNet]
[driver $second_net] disconnect
[$inverter findITerm A] connect [$first_qn getNet]
[$inverter findITerm Y] connect $second_net
lappend touched [$first_qn getNet] $second_net $main_reset

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate none of whose outputs has a load is removed, and its inputs are
# checked again, until nothing more is dead
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]] > 0} {
            return 0
        }
    }
    return 1
}

set candidates [list $old_first_gate $old_second_gate]
set removed {}
while {[llength $candidates] > 0} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_dead $inst]} { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$inst getName]
    puts "ECO1 removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] > 0} { lappend candidates [[driver $net] getInst] }
    }
}

# Nets left without pins
set live {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        puts "ECO1 removed net [$net getName]"
        odb::dbNet_destroy $net
    } else {
        lappend live $net
    }
}
set touched $live

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The inverter starts between the two stages and is legalized into the
# nearest free site. Every other cell is locked meanwhile, so nothing else
# moves.
set x [expr {([lindex [$first getLocation] 0] + [lindex [$second getLocation] 0]) / 2}]
set y [expr {([lindex [$first getLocation] 1] + [lindex [$second getLocation] 1]) / 2}]
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED

set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $inverter && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
connect_supplies
set micron [$block getDbUnitsPerMicron]
puts [format "ECO1 inverter at (%.3f, %.3f) um" {*}[lmap value [$inverter getLocation] { expr {double($value) / $micron} }]]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Their wires are removed here and routed again by eco/eco1_loop.py, which
# holds every other wire in place
set handle [open $results/eco1_touched.txt w]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $handle [$net getName]
    puts "ECO1 reroute [$net getName]"
}
close $handle

puts "ECO1 cells added 1, removed [llength $removed], nets to reroute [llength $touched]"
write_db $results/eco1_edit.odb
