source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# SLOTTED REGISTERS
set slotted {}
set slot_file [open $::env(BUILD)/slots.txt]
foreach line [split [read $slot_file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 3} {
    lappend slotted [$block findInst [lindex $fields 0]]
  }
}
close $slot_file
if {"NULL" in $slotted} {
  utl::error FLW 61 "the slot file names instances that are not in the design"
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect
check_supply_pins

# DETAILED PLACEMENT
# Repair may have resized a bit-slice register. One that still fits its slot is locked again. One that now overlaps
# a fixed cell or another slotted register is legalized with the rest, and check_slots judges how far it went.
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach inst $slotted {
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set relocked 0
foreach inst $slotted {
  set box [$inst getBBox]
  set fits 1
  foreach span [dict get $fixed_spans [$box yMin]] {
    lassign $span sx0 sx1 other
    if {$other ne $inst && [$box xMin] < $sx1 && [$box xMax] > $sx0} {
      set fits 0
      break
    }
  }
  if {$fits} {
    $inst setPlacementStatus LOCKED
    incr relocked
  }
}
utl::report "$relocked of [llength $slotted] bit-slice registers locked for detailed placement"
detailed_placement
optimize_mirroring
foreach inst $slotted {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
