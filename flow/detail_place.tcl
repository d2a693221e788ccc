source $::env(FLOW)/load.tcl

set block [ord::get_db_block]

# SLOTTED REGISTERS
# The bit-slice registers are locked while the other cells are legalized around them.
set slotted [slotted_registers]
foreach inst $slotted {
  $inst setPlacementStatus LOCKED
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
foreach inst $slotted {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
