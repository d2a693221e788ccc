source $::env(FLOW)/load.tcl
source $::env(FLOW)/budgets.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# load.tcl estimated every net from placement. The extracted networks replace those estimates, and the nets that
# repair changes fall back to the placement estimate, so the rest of the design is timed on its real wires.
annotate_extraction [file rootname $::env(OUTPUT)].spef
read_sdc $::env(SDC)
set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Slew, capacitance and hold on the extracted wires. Setup repair is left out: each move re-timed most of the
# design, and one pass over the 380 failing endpoints of run r07 had not ended after 15 minutes.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
reference_budgets
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
legalize
check_placement -verbose

# ROUTES OF CHANGED CELLS
# Every net on a new, moved or resized cell loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: $changed cells new, moved or resized; [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt
global_connect
check_supply_pins

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(BUILD)/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $::env(BUILD)/reports/eco_antenna_$round.rpt]} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD)/reports/eco_antenna.rpt

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
