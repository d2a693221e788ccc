source $::env(FLOW)/load.tcl
source $::env(FLOW)/budgets.tcl

# SCAN ENABLE
# load.tcl frees scan_en at the ideal clock edge. With the tree built that edge lies a whole insertion delay before
# the registers, and every SE pin would get hold buffers. The pin is driven from the registers' mean arrival at the
# slow corner, as a number for both corners, since one number can't be right at both. At FF that leaves SE hold
# about 120 ps optimistic, which no mode of sign-off times: both hold scan_en constant.
set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(LAYER_ADJUSTMENT_M2)

# GLOBAL ROUTE
# Overflow is reported, not fatal, so that its map can be read. The route stage refuses a design with overflow.
# Layers are assigned by resistance. Without it the crossbar's nets to the lanes came out at about twice the
# capacitance of their estimate (19 to 39 fF on one net of r13), and setup read -279 ps at global route where the
# placement estimate after the tree had read +0.1 ps. Routing the worst 10% of nets first changed nothing on its own.
pin_access
global_route -congestion_report_file $::env(BUILD)/reports/congestion.rpt -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
# Setup repair runs with CRPR off. With the tree built, every launching clock pin carries tags of its own (86,472
# tags in 63,389 groups on r12's tree, against 1,168 in 21 without CRPR), so each move re-timed for seconds. CRPR
# only gives credit, so without it repair is pessimistic, never optimistic. A second pass starts where the first
# stopped at its iteration limit.
sta::set_crpr_enabled 0
repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_iterations 40
repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_iterations 40
sta::set_crpr_enabled 1
reference_budgets
hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_repair.rpt -allow_congestion
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
