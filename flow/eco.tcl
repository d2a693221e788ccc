# ECO ON THE ROUTED DATABASE
# One round on the detailed route: threshold swaps, then sizing, then buffers, each judged on the extracted wires;
# the changed cells are legalized with every other cell locked, the design is routed again in full from the global
# route's guides, and the route must come out free of violations. TT is loaded beside SS and FF for the clock pins' slew limit.
set corners {ss tt ff}
source $::env(FLOW)/routed_open.tcl
set_routing_settings

proc eco_report {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    utl::report [format "ECO %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  utl::report "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_report before

# The state of every cell before the edits, to find what they changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# PORT BUFFERS
# Every input but the clocks meets one buffer at its pin. The scan chains' reorder after the tree may hang a
# chain's first register on a port's own net.
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  set name [$term getName]
  if {$name in {core_clk hclk}} continue
  set net [$term getNet]
  set logic {}
  foreach load [$net getITerms] {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      lappend logic [$load getName]
    }
  }
  if {![llength $logic]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name eco_port_buf_[incr port_buffers]
  utl::report "ECO: port buffer on $name, which met [join $logic {, }]"
}

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps at TT. A leaf whose pins come within 5 ps of that gets its driver one
# size up, up to three times. Only pins over the limit at SS, the slowest corner, are read at TT.
proc tt_slew_ps {pin} {
  utl::redirectStringBegin
  report_slews -scenes tt $pin
  set text [utl::redirectStringEnd]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split $text] 1 end]]
  if {![llength $values]} {
    utl::error FLW 114 "no TT slew read for [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}
set clock_limit_ps 55
set clock_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::time_sta_ui [get_property $pin slew_max]] <= $clock_limit_ps} continue
    set slew [tt_slew_ps $pin]
    if {$slew <= $clock_limit_ps} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        utl::report [format "ECO: clock pin %s at %.1f ps at TT, leaf driver %s" [get_full_name $pin] $slew \
          [[$iterm getInst] getName]]
      }
    }
  }
  if {![dict size $drivers]} break
  dict for {name inst} $drivers {
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      utl::warn FLW 115 "clock driver $name ([[$inst getMaster] getName]) has no larger size in the list"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    utl::report "ECO: clock driver $name to [lindex $clock_sizes [expr {$size + 1}]]"
  }
}

# THRESHOLD SWAPS
# An SLVT cell has the footprint and pins of its LVT twin, so a swap changes no wire. Each round swaps every LVT
# cell on the failing paths at SS and times the design once.
set scene [sta::find_scene ss]
set swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set swapped 0
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN_PS)]
  foreach end $ends {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr swapped
    }
  }
  incr swaps $swapped
  utl::report [format "ECO round %d: %d failing paths, %d cells to SLVT, setup WNS %.1f ps at SS" $round \
    [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  if {$swapped == 0} break
}
eco_report "after threshold swaps"

# SIZING
# What the swaps left is sized, with the moves the settings name. Buffer removal stays off, so that the port
# buffers stay. The margin covers the rerouted nets, which are timed here on placement estimates. The bit-slice
# registers keep their size, since a wider one would be legalized out of its slot.
# Cells on a net longer than ECO_LONG_NET_UM keep their size too. A resized cell moves and its nets are routed
# again, and on a long net the placement estimate was far off: in r12 a BUFx12f at the end of a 149 um net, sized
# up to BUFx16f, loaded that net to 375 ps of slew and took 194 ps once extracted.
proc long_net_cells {} {
  set block [ord::get_db_block]
  set limit [expr {$::env(ECO_LONG_NET_UM) * [$block getDbUnitsPerMicron]}]
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $limit} continue
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $cells]
}

set kept [concat [slotted_registers] [long_net_cells]]
utl::report "ECO: [llength $kept] cells keep their size (slotted registers and cells on long nets)"
foreach inst $kept {
  $inst setDoNotTouch 1
}
if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $::env(ECO_SETUP_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence $::env(ECO_SETUP_MOVES) \
    -skip_buffer_removal -max_iterations 200
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
eco_report "after sizing"

# ELECTRICAL
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
eco_report "after electrical repair"

# SLEW LEFT BY REPAIR
# repair_design left 12 pins over the limit in run r11, each on an extracted net of 35 to 66 um behind an x1 or x2
# driver. The driver of each such pin goes one size up; a register, a macro or a cell with no larger size gets a
# buffer halfway to the pin instead. Pins within ECO_SLEW_MARGIN percent of the limit count too, since the nets of
# resized cells are routed again.
proc slew_report {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  return [utl::redirectStringEnd]
}

proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew
  set text [utl::redirectStringEnd]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit]} {
    utl::error FLW 116 "no slew limit read from report_check_types: $text"
  }
  set_max_transition [expr {$limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  set text [slew_report]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

proc larger_master {name} {
  if {[regexp {^(SDF|DFF|ICG|HB)} $name] || ![regexp {^([A-Za-z0-9]+)x([0-9]+)f?_ASAP7_75t_(L|SL|R)$} $name -> family size vt]} {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$master getName] -> other]} continue
      if {$other > $size && ($best eq "NULL" || $other < $best_size)} {
        set best $master
        set best_size $other
      }
    }
  }
  return $best
}

set slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::warn FLW 117 "slew at $name, which is no cell pin, is left to the report"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict lappend drivers [[$other getInst] getName] $pin
      }
    }
  }
  dict for {driver_name loads} $drivers {
    set driver [$block findInst $driver_name]
    set master [[$driver getMaster] getName]
    set larger [expr {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] ? "NULL" : [larger_master $master]}]
    if {$larger ne "NULL"} {
      $driver swapMaster $larger
      utl::report "ECO: slew at [join [lmap load $loads {get_full_name $load}] {, }], driver $driver_name from $master to [$larger getName]"
      continue
    }
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax] + 2 * $load_x) / 4}]
      set y [expr {([$box yMin] + [$box yMax] + 2 * $load_y) / 4}]
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {[catch {insert_buffer -net [get_nets -of_objects $load] -load_pins $load -buffer_cell BUFx4_ASAP7_75t_L \
          -location $location -buffer_name eco_slew_buf_[incr slew_buffers]} message]} {
        utl::warn FLW 118 "no buffer at [get_full_name $load], which is left to the report: $message"
        continue
      }
      utl::report "ECO: slew at [get_full_name $load], buffer eco_slew_buf_$slew_buffers after $driver_name ($master)"
    }
  }
}
eco_report "after slew repair"

# HOLD
# Hold repair reads the SDC again with reference-pin budgets (budgets.tcl). Its margin is 12 ps, wider than the
# earlier stages', because the ECO times its new buffers on placement estimates: in r12 an SRAM address path that
# the ECO left at +5.0 ps read -4.5 ps at FF once extracted (r11: +5.0 and +4.1 ps).
reference_budgets
hold_cells
repair_timing -hold -hold_margin 12 -max_buffer_percent 2
eco_report "after hold repair"

# LEGALIZATION
# Only new and resized cells move: every other cell is locked around detailed placement and placed again after it.
# A threshold swap keeps the footprint and the pins, so its cell neither moves nor loses its wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
  return $base
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO: [llength $changed] new or resized cells to legalize, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# NETS TO ROUTE AGAIN
# The nets on new, resized or moved cells are counted, and the global route takes their new guides. Then every
# signal net loses its wires and the detailed route starts over from the guides, as in the route stage.
# In run r14 the route of the changed nets alone converged (8,227, then 558 violations) until the router stopped
# on a pin without an access point (DRT-1231) in its third pass. Its second attempt began from the wires that the
# stopped attempt had written (505 violations at its start) and held exactly 505 violations for 60 passes: it did
# not change them. A full route begins from no wires, so no attempt inherits another's.
set changed_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr changed_nets
  }
}
utl::report "ECO: $changed_nets pins of new, resized or moved cells on signal nets"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt

proc clear_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
utl::report "ECO: [clear_signal_wires] signal nets lose their wires; the detailed route starts over"

# DETAILED ROUTE
# If the router stops on a pin without an access point (DRT-1231), every signal net loses its wires again and the
# route is run once more from none; a second stop ends the stage.
proc clear_all_wires {pin_names} {
  return "[clear_signal_wires] nets lose their wires and the route starts over"
}
set route_args [detailed_route_once_more $::env(BUILD)/reports/eco_drc.rpt ECO clear_all_wires]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $::env(BUILD)/reports/eco_antenna_$round.rpt]} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD)/reports/eco_antenna.rpt

# The route must be free of violations.
check_route_clean $::env(BUILD)/reports/eco_drc.rpt

# FIGURES
# Rerouted nets keep their placement estimates here; the final stage extracts the whole design again.
eco_report after
report_check_types -max_slew -max_capacitance -violators

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
