# ============================================================================
# check_region.tcl
# Router's rule check of the touched nets' region
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach vt $repair_vts { read_lef [cell_lef $vt] }
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(CHECK_DB)
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
set tag [string toupper $eco]
set block [ord::get_db_block]

# The region spans the touched nets' cells and pins, with 2 um beside them
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set region {}
set handle [open $::env(CHECK_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    lappend boxes {*}[lmap bterm [$net getBTerms] { [lindex [$bterm getBPins] 0] getBBox }]
    foreach box $boxes {
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$region eq ""} { set region $edges; continue }
        set region [list [expr {min([lindex $region 0], [lindex $edges 0])}] [expr {min([lindex $region 1], [lindex $edges 1])}] \
                         [expr {max([lindex $region 2], [lindex $edges 2])}] [expr {max([lindex $region 3], [lindex $edges 3])}]]
    }
}
close $handle
set region [list [expr {[lindex $region 0] - $margin}] [expr {[lindex $region 1] - $margin}] \
                 [expr {[lindex $region 2] + $margin}] [expr {[lindex $region 3] + $margin}]]
puts "$tag check region $region"

drt::check_drc -box $region -output_file $::env(CHECK_OUT) -marker_name $eco
puts "$tag check markers in the region: [[$block findMarkerCategory $eco] getMarkerCount]"
check_antennas -report_file [file rootname $::env(CHECK_OUT)]_antennas.txt
