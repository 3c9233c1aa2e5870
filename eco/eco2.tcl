# ============================================================================
# eco2.tcl
# ECO 2: STATUS and COMMIT read at one edge, on release 1.1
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
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Every register has only QN, so a register's net carries its inverse
proc register_net {name} {
    set net [[[find_register $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "register $name: QN unconnected" }
    return $net
}

# Buffers and inverters, which a register's net passes before its logic
proc polarity_of {master} {
    set name [$master getName]
    if {[string match BUF* $name] || [string match HB*x* $name]} { return 0 }
    if {[string match INV* $name]} { return 1 }
    return ""
}

# Registers, macros and ports that a cell's output reaches through logic
set reach [dict create]
proc endpoints {inst {depth 16}} {
    set key [$inst getName]
    if {[dict exists $::reach $key]} { return [dict get $::reach $key] }
    set found {}
    set net [output_net $inst]
    if {$net eq "" || $depth == 0} { return {} }
    foreach bterm [$net getBTerms] { lappend found "port:[$bterm getName]" }
    foreach iterm [loads $net] {
        set next [$iterm getInst]
        set master [$next getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend found [$next getName]
        } else {
            lappend found {*}[endpoints $next [expr {$depth - 1}]]
        }
    }
    set found [lsort -unique $found]
    dict set ::reach $key $found
    return $found
}

# The logic input pins that a register's value reaches through its buffers
# and inverters, each with its polarity against the register's value. A pin
# whose cell reaches only the given read data registers is a read pin; one
# whose cell reaches others as well would need its logic split, and stops.
proc read_pins {name targets} {
    set pins {}
    set queue [list [list [register_net $name] 1]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net polarity
        set queue [lrange $queue 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} { continue }
            set flip [polarity_of $master]
            if {$flip ne ""} {
                lappend queue [list [output_net $inst] [expr {$polarity ^ $flip}]]
                continue
            }
            set reached [endpoints $inst]
            set inside {}
            set outside {}
            foreach endpoint $reached {
                set hit 0
                foreach target $targets {
                    if {[string first "$target\$" $endpoint] == 0} { set hit 1 }
                }
                if {$hit} { lappend inside $endpoint } else { lappend outside $endpoint }
            }
            if {[llength $inside] && [llength $outside]} {
                error "$name: [$inst getName] reaches the read data and [lindex $outside 0]"
            }
            if {[llength $inside]} { lappend pins [list $iterm $polarity] }
        }
    }
    if {![llength $pins]} { error "$name: no pin reaches [join $targets]" }
    return $pins
}

# ----------------------------------------------------------------------------
# Read pins of the old fields
# ----------------------------------------------------------------------------

# Bus bits keep their brackets escaped in instance names
proc bit_name {stem bit} {
    return "$stem\\\[$bit\\\]"
}

# The fields are found before any edit, so the new cells stay out of the search
set result u_apb_bridge.result_rdata
set fields [dict create]
dict set fields armed   [read_pins u_reg_file.armed [list [bit_name $result 0]]]
dict set fields swapped [read_pins swapped [list [bit_name $result 4]]]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set fields zone$bit [read_pins [bit_name swap_zone $bit] [list [bit_name $result [expr {16 + $bit}]]]]
}
dict for {field pins} $fields {
    foreach pin $pins {
        lassign $pin iterm polarity
        puts "ECO2 read pin $field: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName], polarity $polarity"
    }
}

remove_fillers

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set added {}
set touched {}

# A cell of the release flavour with its inputs on the given nets, driving a
# new net of the given name. The cell takes the name with _cell, since a
# Verilog netlist cannot give a cell and a net one name.
proc add_cell {master name inputs} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] ${name}_cell]
    set net  [odb::dbNet_create $::block $name]
    foreach {pin source} $inputs {
        [$inst findITerm $pin] connect $source
        lappend ::touched $source
    }
    [$inst findITerm Y] connect $net
    lappend ::added $inst
    lappend ::touched $net
    return $net
}

set armed_n    [register_net u_reg_file.armed]
set late_n     [register_net u_reg_file.commit_late]
set later_n    [register_net u_reg_file.commit_later]
set sector_n   [register_net sector0]
set loaded_n   [register_net loaded]
set kept_n     [register_net u_zone_ctrl.kept]
set swapped_n  [register_net swapped]

# apply = sector_start & armed & ~commit_late & ~commit_later
set sector     [add_cell INVx1  eco2_sector       [list A $sector_n]]
set applying   [add_cell AND3x1 eco2_apply        [list A $sector B $late_n C $later_n]]

# launch = sector_start & loaded & ~kept
set loaded     [add_cell INVx1  eco2_loaded       [list A $loaded_n]]
set launch     [add_cell AND3x1 eco2_launch       [list A $sector B $loaded C $kept_n]]
set launch_n   [add_cell NAND3x1 eco2_launch_n    [list A $sector B $loaded C $kept_n]]

# Each field in the polarities that its read pins take
set shown [dict create]
foreach polarity [lsort -unique [lmap pin [dict get $fields armed] { lindex $pin 1 }]] {
    if {$polarity == 0} {
        dict set shown armed 0 [add_cell NOR2x1 eco2_armed_now   [list A $armed_n B $applying]]
    } else {
        dict set shown armed 1 [add_cell OR2x2  eco2_armed_now_n [list A $armed_n B $applying]]
    }
}
foreach polarity [lsort -unique [lmap pin [dict get $fields swapped] { lindex $pin 1 }]] {
    if {$polarity == 0} {
        dict set shown swapped 0 [add_cell NAND2x1 eco2_swapped_now   [list A $swapped_n B $launch_n]]
    } else {
        dict set shown swapped 1 [add_cell AND2x2  eco2_swapped_now_n [list A $swapped_n B $launch_n]]
    }
}
for {set bit 0} {$bit < 6} {incr bit} {
    set load_n [register_net [bit_name load_zone $bit]]
    set swap_n [register_net [bit_name swap_zone $bit]]
    foreach polarity [lsort -unique [lmap pin [dict get $fields zone$bit] { lindex $pin 1 }]] {
        set inputs [list A1 $launch A2 $load_n B1 $launch_n B2 $swap_n]
        if {$polarity == 0} {
            dict set shown zone$bit 0 [add_cell AOI22x1 eco2_swap_zone_now_$bit $inputs]
        } else {
            dict set shown zone$bit 1 [add_cell AO22x1 eco2_swap_zone_now_n_$bit $inputs]
        }
    }
}

# ----------------------------------------------------------------------------
# Read pins to the new fields
# ----------------------------------------------------------------------------

dict for {field pins} $fields {
    foreach pin $pins {
        lassign $pin iterm polarity
        lappend touched [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $shown $field $polarity]
    }
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Buffers and inverters that fed only read pins are left without a load.
# Such a gate is removed, and its input checked again.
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

set candidates {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] > 0} { lappend candidates [[driver $net] getInst] }
}
set removed {}
while {[llength $candidates] > 0} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_dead $inst]} { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
    }
    lappend removed [$inst getName]
    puts "ECO2 removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        lappend touched $net
        if {[llength [$net getITerms]] > 0} { lappend candidates [[driver $net] getInst] }
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the cells on its nets and is
# legalized into the nearest free site. Every other cell is locked
# meanwhile, so nothing else moves.
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {[lsearch -exact $added $cell] >= 0} { continue }
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
connect_supplies

set micron [$block getDbUnitsPerMicron]
foreach inst $added {
    puts [format "ECO2 %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] { expr {double($value) / $micron} }]]
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Their wires are removed here and routed again by the routing loop, which
# holds every other wire in place
set live {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        puts "ECO2 removed net [$net getName]"
        odb::dbNet_destroy $net
    } else {
        lappend live $net
    }
}
set handle [open $results/eco2_touched.txt w]
foreach net $live {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $handle [$net getName]
    puts "ECO2 reroute [$net getName]"
}
close $handle

puts "ECO2 cells added [llength $added], removed [llength $removed], nets to reroute [llength $live]"
write_db $results/eco2_edit.odb
