source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/timing_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/timing_ff.txt
report_checks -path_delay min -corner ss -group_path_count 1 -digits 1 > $reports/timing_ss_hold.txt
set pm_registers {}
foreach register $::env(SLICE_PM_REGISTERS) {
  lappend pm_registers {*}[get_cells $::env(SLICE_PM_PATH)/$register*]
}
report_checks -path_delay max -corner ss -to $pm_registers -fields {slew cap fanout} -digits 1 > $reports/timing_acs.txt
set summary [open $reports/summary.txt w]
foreach corner {ss ff} {
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
  }
}
set acs [lindex [find_timing_paths -path_delay max -corner ss -to $pm_registers] 0]
puts $summary [format "worst add-compare-select path: slack %.1f ps to %s" [sta::time_sta_ui [$acs slack]] [get_full_name [[$acs path] pin]]]

# AREA AND CELLS
set counts [dict create]
set areas [dict create]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
dict for {kind area} $areas {
  set used [expr {$used + $area}]
}
dict for {kind count} $counts {
  if {$kind ne "slvt"} {
    puts $summary [format "%-9s %6d cells %9.1f um2" $kind $count [dict get $areas $kind]]
  }
}
puts $summary [format "cells without taps and macros: %d, of which SLVT %d" \
  [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts register]}] [expr {[dict exists $counts slvt] ? [dict get $counts slvt] : 0}]]
puts $summary [format "utilization (cells, taps, macros over the core): %.1f%% of %.1f um2" [expr {100.0 * $used / $core_area}] $core_area]
close $summary
report_design_area

# CONGESTION
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set route_log [utl::teeStringEnd]
set congestion [open $reports/congestion.txt w]
puts $congestion $route_log
close $congestion
estimate_parasitics -global_routing
set summary [open $reports/summary.txt a]
puts $summary [format "after global route: ss setup worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
close $summary

# IR ESTIMATE
# Bumps at the plan's pitch and pad size feed the M9 straps. Activity is the default, so this is only a first look.
set_pdnsim_source_settings -bump_dx $::env(BUMP_PITCH) -bump_dy $::env(BUMP_PITCH) -bump_size $::env(BUMP_PAD)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type BUMPS
}

# LAYOUT PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/placed.png
