# ============================================================================
# views.tcl
# LEF abstract and parasitics of the final database
# ============================================================================

source flow/common.tcl
source flow/corners.tcl

# The views are written one session at a time and need few threads
set_thread_count 2

set views $results/views
file mkdir $views

read_physical
read_timing
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/abstract.lef

# The writer covers each occupied layer with one rectangle that ends at the
# last row and strap, short of the die, and lies over the pins as well. Each
# of M1 to M9 is blocked over the whole die instead, less a hole of one
# spacing around every pin on it, so the top reaches the pins on their own
# layer from outside the outline and nothing else.
proc pin_holes {layer} {
    set holes {}
    set spacing [$layer getSpacing]
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    return $holes
}

# The die less the holes, as rectangles in vertical slabs. Neighbouring slabs
# with the same free spans are merged.
proc cover {die holes} {
    lassign $die left bottom right top
    set edges [list $left $right]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend edges [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
    }
    set edges [lsort -integer -unique $edges]

    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set taken {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 < $x1 && $hx1 > $x0} { lappend taken [list $hy0 $hy1] }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend free [list $y [expr {min($y0, $top)}]] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $top} { lappend free [list $y $top] }
        if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $free]
        }
    }

    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 free
        foreach span $free { lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
    }
    return $rects
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_box [[ord::get_db_block] getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

set obstruction "  OBS\n"
for {set level 1} {$level <= 9} {incr level} {
    set layer [[ord::get_db_tech] findLayer M$level]
    append obstruction "    LAYER M$level ;\n"
    foreach rect [cover $die [pin_holes $layer]] {
        append obstruction "      RECT [join [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]] ;\n"
    }
}
append obstruction "  END\n"

set handle [open $views/abstract.lef]
set text [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "no obstruction section in the abstract"
}
set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstruction]
set handle [open $views/$design.lef w]
puts -nonewline $handle $text
close $handle
file delete $views/abstract.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One rules file, so the one SPEF serves every corner
read_routed_parasitics $results/6_final.odb $views/$design.spef {}
file rename -force $views/$design.log $results/logs/7_extract.log
