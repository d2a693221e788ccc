# THRESHOLD SWAPS ON THE ROUTED AND FILLED DESIGN
# A threshold swap keeps a cell's footprint and pins, so no cell moves and no wire changes, and the extraction of the
# filled design, made in a session of its own, stays exact for every swap: what is timed here is what the final stage
# and sign-off time. Two parts:
# - Clock skew. Sizing a clock buffer moves it: in run r18 the ECO's sizing trim (since removed) read 45.5 ps of
#   core_clk skew at SS before its full route, and the final extraction read 54.2 ps, the resized buffer's wire to the
#   next stage 7 ps slower once routed again. Here the buffers and clock gates on the latest sink's path go to their SLVT
#   twins, one at a time, each kept only if it lowers our clock script's skew (latest rising arrival of each core_clk
#   sink at SS, derates scale all alike) by at least trim_min_gain_ps, keeps setup WNS at every corner at or above the
#   lower of its start and setup_floor_ps, and hold WNS at or above the lower of its start and hold_floor_ps.
# - Slew. The ECO repairs slew to a margin on estimates and then routes again, which moves every wire; in run r18 that
#   left four pins just over the 320 ps limit (323.9 ps at SS on an ECO slew buffer's input, 320.4 ps at FF on loads
#   of a 49-pin crossbar net). Each pin over (1 - swap_margin_percent %) of the limit gets its net's driver swapped to
#   the SLVT twin, and if the pin stays over and the driver is combinational, the cells that drive its inputs as well.
#   Clock-tree cells are left out here. A slew swap stays only if no corner's setup or hold WNS falls and no slew or
#   capacitance violation is added.
# What is left over is reported, not hidden.
source $::env(FLOW)/routed_open.tcl
source $::env(FLOW)/clock_sinks.tcl

set swap_margin_percent 2
# Hold is judged with reference-pin budgets, as the ECO's hold repair and the final report judge it.
reference_budgets

proc swap_state {} {
  set state {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend state [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return [list $state [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc swap_report {label} {
  lassign [swap_state] slacks slews caps
  set text {}
  foreach corner $::corners {setup hold} $slacks {
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  utl::report "slew swap $label: [join $text {; }]; $slews slew and $caps capacitance violations"
}

# Pins over the margin's limit, by the same report that the ECO reads.
proc swap_pins {} {
  global swap_limit swap_margin_percent
  utl::redirectStringBegin
  report_check_types -max_slew
  set text [utl::redirectStringEnd]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit]} {
    utl::error FLW 130 "no slew limit read from report_check_types: $text"
  }
  set swap_limit [expr {$limit * (1 - $swap_margin_percent / 100.0)}]
  set_max_transition $swap_limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0] [lindex $line 2]
    }
  }
  return $pins
}

proc net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Cells of the clock tree keep their threshold, so that the tree's skew does not move.
proc slvt_twin {inst} {
  if {$inst eq "" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc pin_slew_ps {name} {
  sta::worst_slack_cmd max
  return [sta::time_sta_ui [get_property [get_pins $name] slew_max]]
}

# One swap, kept only if it costs no WNS at any corner and adds no electrical violation.
proc try_swap {inst reason} {
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  lassign [swap_state] slacks slews caps
  set old [$inst getMaster]
  $inst swapMaster $twin
  lassign [swap_state] new_slacks new_slews new_caps
  set worse [expr {$new_slews > $slews || $new_caps > $caps}]
  foreach before $slacks after $new_slacks {
    if {$after < $before - 0.05} {
      set worse 1
    }
  }
  if {$worse} {
    $inst swapMaster $old
    utl::report "slew swap: [$inst getName] to [$twin getName] for $reason costs timing or adds a violation, kept [$old getName]"
    return 0
  }
  utl::report "slew swap: [$inst getName] from [$old getName] to [$twin getName] for $reason"
  return 1
}

# CLOCK SKEW
set trim_min_gain_ps 0.2
set trim_max_moves 60
set setup_floor_ps 10.0
set hold_floor_ps 2.0
set clock_derate 1.05

# Earliest and latest core_clk sink at SS, each as {pin arrival}.
proc clock_range {sinks} {
  set low ""
  set high ""
  foreach entry [clock_sink_arrivals $sinks] {
    lassign $entry pin clock latest
    if {$clock ne "core_clk"} continue
    if {$low eq "" || $latest < [lindex $low 1]} {
      set low [list $pin $latest]
    }
    if {$high eq "" || $latest > [lindex $high 1]} {
      set high [list $pin $latest]
    }
  }
  if {$low eq ""} {
    utl::error FLW 132 "no core_clk arrival at SS on any sink"
  }
  return [list $low $high]
}

# Buffers and clock gates from a sink up to the clock port.
proc clock_path_cells {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [llength $cells] < 16} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

proc clock_twin {inst} {
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc clock_guard {start slacks} {
  global setup_floor_ps hold_floor_ps
  foreach {setup0 hold0} $start {setup hold} $slacks {
    if {$setup < min($setup0, $setup_floor_ps) || $hold < min($hold0, $hold_floor_ps)} {
      return 0
    }
  }
  return 1
}

swap_report "before the clock part"
set sinks [clock_sink_pins]
lassign [swap_state] clock_start clock_slews clock_caps
lassign [clock_range $sinks] low high
set skew [expr {[lindex $high 1] - [lindex $low 1]}]
utl::report [format "clock swaps start: core_clk %.1f to %.1f ps at SS, skew %.1f ps (%.1f ps without derates), earliest %s, latest %s" \
  [lindex $low 1] [lindex $high 1] $skew [expr {$skew / $clock_derate}] [get_full_name [lindex $low 0]] \
  [get_full_name [lindex $high 0]]]
set clock_moves 0
while {$clock_moves < $trim_max_moves} {
  set best ""
  foreach inst [clock_path_cells [lindex $high 0]] {
    set twin [clock_twin $inst]
    if {$twin eq "NULL"} continue
    set old [$inst getMaster]
    $inst swapMaster $twin
    lassign [clock_range $sinks] try_low try_high
    set try_skew [expr {[lindex $try_high 1] - [lindex $try_low 1]}]
    if {$try_skew <= $skew - $trim_min_gain_ps && ($best eq "" || $try_skew < [lindex $best 2])} {
      lassign [swap_state] slacks slews caps
      if {[clock_guard $clock_start $slacks] && $slews <= $clock_slews && $caps <= $clock_caps} {
        set best [list $inst $twin $try_skew [$old getName]]
      }
    }
    $inst swapMaster $old
  }
  if {$best eq ""} break
  lassign $best inst twin new_skew old_name
  $inst swapMaster $twin
  incr clock_moves
  lassign [clock_range $sinks] low high
  set skew [expr {[lindex $high 1] - [lindex $low 1]}]
  utl::report [format "clock swap %d: %s %s to %s, skew %.1f ps (%.1f ps without derates), earliest %s, latest %s" \
    $clock_moves [$inst getName] $old_name [$twin getName] $skew [expr {$skew / $clock_derate}] \
    [get_full_name [lindex $low 0]] [get_full_name [lindex $high 0]]]
}
utl::report [format "clock swaps done: %d cells, core_clk %.1f to %.1f ps at SS, skew %.1f ps (%.1f ps without derates)" \
  $clock_moves [lindex $low 1] [lindex $high 1] $skew [expr {$skew / $clock_derate}]]

# SLEW
swap_report "before the slew part"
set swaps 0
foreach {name slew} [swap_pins] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver [net_driver $iterm]
  if {$driver eq ""} {
    utl::warn FLW 131 "slew at $name has no driver to swap"
    continue
  }
  incr swaps [try_swap $driver "$name ($slew ps)"]
  # A register's output slew does not follow its inputs' slews, so only a combinational driver looks further back.
  if {[pin_slew_ps $name] <= $swap_limit || [[$driver getMaster] isSequential]} continue
  foreach input [$driver getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} continue
    incr swaps [try_swap [net_driver $input] "$name through [$driver getName]"]
  }
}
utl::report "slew swap: $swaps cells swapped"
swap_report "after both parts"
utl::redirectStringBegin
report_check_types -max_slew -violators
set left [utl::redirectStringEnd]
utl::report "slew left over the limit:\n$left"

write_db $::env(OUTPUT)
