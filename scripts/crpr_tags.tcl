# Run as a flow stage on a database with the tree built (CLOCK_TREE_BUILT=placement), with CRPR set to on or off.
source $::env(FLOW)/load.tcl
source $::env(FLOW)/budgets.tcl

proc elapsed_ms {script} {
  set start [clock milliseconds]
  uplevel 1 $script
  return [expr {[clock milliseconds] - $start}]
}

sta::set_crpr_enabled [expr {$::env(CRPR) eq "on"}]

# FULL UPDATE
set update_ms [elapsed_ms {set worst [sta::worst_slack_cmd max]}]
puts [format "CRPR %s: full update %d ms, %d tags in %d groups, worst setup slack %.2f ps" $::env(CRPR) \
  $update_ms [sta::tag_count] [sta::tag_group_count] [expr {$worst * 1e12}]]

# BOUNDED REPAIR
set repair_ms [elapsed_ms {repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_last_gasp \
  -max_passes $::env(PASSES) -verbose}]
puts [format "CRPR %s: repair of %s passes %d ms, worst setup slack %.2f ps" $::env(CRPR) $::env(PASSES) \
  $repair_ms [expr {[sta::worst_slack_cmd max] * 1e12}]]
