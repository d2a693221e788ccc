source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
# Every input and output meets one buffer at its pin, so that the port sees one known load and drive. The clock
# ports are left to the tree builder. Setup repair runs without buffer removal from here on, so that the port
# buffers stay; dont_touch on them stopped hold repair at the ports (RSZ-3009).
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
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
