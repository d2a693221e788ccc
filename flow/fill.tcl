source $::env(FLOW)/load.tcl

# FILLERS
# Fillers follow the threshold flavour of their neighbours, so both flavours are offered.
filler_placement {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose

write_db $::env(OUTPUT)
