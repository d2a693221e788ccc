source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect
check_supply_pins

# DETAILED PLACEMENT
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
