# Placement times setup only, so it loads the slow corner alone.
set corners ss
source $::env(FLOW)/load.tcl

# INPUT CHECKS
check_macros
check_supply_pins

# CONSTRAINT COVERAGE
# The reset pins carry a bound and no input delay on purpose, so the input-delay check is left out.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  utl::error FLW 40 "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# GLOBAL PLACEMENT
# The platform's clock wire estimate is 51 ohm/um, but the tree will be built on M5 and above. Each reweighting runs a
# full repair_design (about 15 minutes on the full design), so there is one, late in the placement.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0

# Timing-driven placement keeps the buffers that its repair inserts, and they need their supplies.
global_connect
check_supply_pins
check_macros

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
