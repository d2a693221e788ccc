source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE OVERFLOW
# The router writes its congestion report only when some cell overflows.
set report $::env(BUILD)/reports/congestion_repair.rpt
if {[file exists $report]} {
  set congestion [open $report]
  set overflow [regexp -all -inline {violation type: [^\n]*} [read $congestion]]
  close $congestion
  if {[llength $overflow]} {
    utl::warn FLW 80 "global route left [llength $overflow] congested cells"
  }
}

# DETAILED ROUTE
set route_args [list -output_drc $::env(BUILD)/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round puts diodes on the failing nets and routes them again.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $::env(BUILD)/reports/antenna_$round.rpt]} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD)/reports/antenna.rpt

write_db $::env(OUTPUT)
