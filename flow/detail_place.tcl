source $::env(FLOW)/load.tcl

set block [ord::get_db_block]

# SLOTTED REGISTERS
# The bit-slice registers are locked while the other cells are legalized around them.
set slotted {}
set slot_file [open $::env(BUILD)/slots.txt]
foreach line [split [read $slot_file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 3} {
    lappend slotted [$block findInst [lindex $fields 0]]
  }
}
if {"NULL" in $slotted} {
  utl::error FLW 60 "the slot file names instances that are not in the design"
}
close $slot_file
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
