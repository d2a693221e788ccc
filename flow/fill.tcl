source $::env(FLOW)/load.tcl

# FILLERS
filler_placement [get_lib_cells {DECAPx*_ASAP7_75t_L FILLER*_ASAP7_75t_L}]
global_connect
check_supply_pins
check_placement -verbose

write_db $::env(OUTPUT)
