source $::env(FLOW)/load.tcl
source $::env(FLOW)/budgets.tcl

# SCAN ENABLE
# load.tcl frees scan_en at the ideal clock edge. With the tree built that edge lies a whole insertion delay before
# the registers, and every SE pin would get hold buffers. The pin is driven from the registers' mean arrival at the
# slow corner, as a number for both corners, since one number can't be right at both. At FF that leaves SE hold
# about 120 ps optimistic, which no mode of sign-off times: both hold scan_en constant.
set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# TIMING REPAIR
# The SDC was read with the tree built, so the port budgets count from the registers' mean arrival. Hold is
# repaired at both corners with a margin for the difference between estimated and extracted wires. Setup repair
# runs with CRPR off, as at global route, because with it every launching clock pin has tags of its own.
estimate_parasitics -placement
repair_design
sta::set_crpr_enabled 0
repair_timing -setup -repair_tns 100 -skip_buffer_removal
sta::set_crpr_enabled 1
reference_budgets
hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
global_connect
check_supply_pins

# DETAILED PLACEMENT
legalize
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
