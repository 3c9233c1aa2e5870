# ============================================================================
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# ============================================================================

source flow/common.tcl

read_physical
read_db $results/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each strap layer crosses the one below: M5, M7 and M9 run north to south,
# M6 and M8 east to west. M7 also carries signals, so its straps are few.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 21.60 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 10.80 -offset 2.700
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 8.100

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these layers break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The memories' supply pins are M4 bars across their full width: denser M5
# straps over each macro land on every bar and join the core M6 straps
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08

add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
