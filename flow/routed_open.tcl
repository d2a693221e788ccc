# OPENING A STAGE ON THE ROUTED DATABASE
# Sourced first by the ECO, the touch-up, the hold stage and the threshold swaps after fill, with corners set: the
# design, its extraction at every corner ($::env(SPEF)) and the SDC read again (route_check.tcl).
source $::env(FLOW)/load.tcl
source $::env(FLOW)/budgets.tcl
source $::env(FLOW)/route_check.tcl
set block [ord::get_db_block]
read_extraction
read_routed_sdc
