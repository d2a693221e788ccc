# STEPS ON THE ROUTED DATABASE
# Procedures shared by the stages that time or change the routed design: the ECO (eco.tcl), the touch-up
# (touchup.tcl), the hold stage (hold_eco.tcl) and the threshold swaps after fill (route_swaps.tcl), which source
# this file through routed_open.tcl. It runs nothing when sourced.

# ROUTING LAYERS
proc set_routing_settings {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(LAYER_ADJUSTMENT_M2)
}

# EXTRACTED WIRES AND CONSTRAINTS
# The wires were extracted in a session of their own (extract.tcl): extraction rewrites the database's wires and
# drops the router's patch wires, and the router, started after it, reported a million violations. load.tcl
# estimated every net from placement; the extraction of the stage's input ($::env(SPEF)) replaces those estimates
# at every corner, and nets that a stage changes are estimated again from placement.
proc read_extraction {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF)
  }
  report_parasitic_annotation
}

# The SDC is read again so that the port budgets count from the extracted clock arrivals.
proc read_routed_sdc {} {
  read_sdc $::env(SDC)
  set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]
}

# SLACK AND LIMITS
# Setup and hold WNS at each corner, and the counts of slew and capacitance violations.
proc slack_report {stage label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    utl::report [format "%s %s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  utl::report "$stage $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# LEGALIZATION
# Cells that are not in before (a dict from each cell's name to a list that starts with its master's name) or whose
# master changed are placed by detailed placement, with every other placed cell locked. Returns the cells placed.
proc legalize_changed_cells {before label} {
  set locked {}
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::report "$label: [llength $added] new or resized cells to legalize, [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $added
}

# DETAILED ROUTE
# A stop on a pin without an access point (DRT-1231) hands the pins named to the command prefix on_stop, which
# clears wires and returns what it did, and the route runs once more; a second stop, or a stop for another cause,
# ends the stage. Returns the router's arguments, for later rounds.
proc detailed_route_once_more {report label on_stop} {
  set route_args [list -output_drc $report -drc_report_iter_step 10 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 2 || ![llength $pins]} {
      utl::error FLW 110 "$label: the detailed route stopped: $message"
    }
    set pin_names {}
    foreach {match pin_name} $pins {
      lappend pin_names $pin_name
    }
    utl::warn FLW 112 "$label: detailed route stopped on [llength $pin_names] pins without access; [{*}$on_stop $pin_names]"
  }
  return $route_args
}

# The nets of the pins named lose their wires.
proc clear_pin_nets {pin_names} {
  set block [ord::get_db_block]
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return "their nets lose their wires and the route runs again"
}

# ROUTE OF THE CHANGED NETS
# The signal nets of the cells given lose their wires and take new guides from the incremental global route that
# the stage started; the router then routes them among the others, and the route must come out free of
# violations. The reports are named after prefix.
proc route_cell_nets {cells label prefix} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "$label: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_$prefix.rpt
  detailed_route_once_more $::env(BUILD)/reports/${prefix}_drc.rpt $label clear_pin_nets
  check_antennas -report_file $::env(BUILD)/reports/${prefix}_antenna.rpt
  check_route_clean $::env(BUILD)/reports/${prefix}_drc.rpt
}

# ROUTE VIOLATIONS
# The router's report lists one "violation type" line for each violation left, and is empty for a clean route.
proc check_route_clean {report} {
  if {![file exists $report]} {
    error "no violation report from the detailed route at $report"
  }
  set file [open $report]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
  if {$violations} {
    error "the detailed route left $violations violations ($report)"
  }
}
