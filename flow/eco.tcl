source $::env(FLOW)/load.tcl

set block [ord::get_db_block]

# PARASITICS
# load.tcl estimated every net from placement. The extracted networks replace those estimates, and the SDC is read
# again so that the port budgets count from the extracted clock arrivals.
annotate_extraction [file rootname $::env(OUTPUT)].spef
read_sdc $::env(SDC)
set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns

# THRESHOLD SWAPS
# An SLVT cell has the footprint and pins of its LVT twin, so a swap changes no wire and no placement. Each round
# swaps every LVT cell on the failing paths at SS and times the design once. Repair moves with new cells were left
# out: each setup move re-timed most of the design, and rerouting the changed nets on the routed database gave the
# router a million violations in its first pass.
set scene [sta::find_scene ss]
set swaps {}
set rounds 10
set path_count 2000
for {set round 1} {$round <= $rounds} {incr round} {
  set swapped 0
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      lappend swaps [list [$inst getName] [$faster getName]]
      incr swapped
    }
  }
  utl::report [format "ECO round %d: %d failing paths, %d cells to SLVT, setup WNS %.1f ps at SS" $round \
    [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  if {$swapped == 0} break
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_def [file rootname $::env(OUTPUT)].def

# OUTPUT
# Extraction drops the router's patch wires from this session's database (they went missing from the GDS), so the
# swaps are made again on a fresh copy of the routed database, and that copy is written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(INPUT)
set routed_block [[$routed getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(OUTPUT)
utl::report "ECO: [llength $swaps] threshold swaps written to $::env(OUTPUT)"
