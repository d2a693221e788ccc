source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# TAPS
# Rows were already cut at the macro halos, so the channel rows between the twiddle and sample macros get taps and end caps too.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry only supply. The M8 pairs over the north band are wider because the macros draw most of the current there.
set pitch $::env(MESH_PITCH)
set north_start [expr {ceil(($core_height - 86.0) / $pitch) * $pitch}]
set south_count [expr {int($north_start / $pitch)}]
set north_count [expr {int(($core_height - $north_start) / $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$::env(STRAP_M7_PITCH) / 2 - 0.544}] -pitch $::env(STRAP_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing [expr {$pitch / 2 - $::env(MESH_WIDTH)}] -pitch $pitch \
  -offset 1.0 -number_of_straps $south_count
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH_NORTH) -spacing [expr {$pitch / 2 - $::env(MESH_WIDTH_NORTH)}] -pitch $pitch \
  -offset [expr {$north_start + 1.0}] -number_of_straps $north_count
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing [expr {$pitch / 2 - $::env(MESH_WIDTH)}] -pitch $pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45, and V8 arrays need a wider pitch for the same reason.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The core M5 straps cross the macros' M4 supply rails and take vias here. The grid keeps no halo of its own, since
# the rows already stop at the planned halos. A pdngen halo of 2 um removed the rail vias beside the configuration
# memory, and the drop estimate rose from 2.4% to 8.4%.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# SUPPLY CHECKS
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
