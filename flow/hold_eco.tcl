# HOLD ON THE EXTRACTION OF THE ROUTED DESIGN
# The touch-up's hold repair times the nets that it works on by the resizer's placement estimates. In run r24, after
# that repair, the resizer read the 2-pin net from bank 2's addr_q[5] QN (to the inverter ahead of the SRAM's
# addr_in[5], and to a lane's scan input) at 16.0 fF where the extraction gives 8.8 fF. It therefore took that
# endpoint for +15.5 ps of hold at FF, left it without a buffer and reported +8.0 ps, while the extraction of the
# routed result read -1.35 ps at FF, as did sign-off. This stage times the touch-up's routed design on its own
# extraction and puts the kit's delay cell in front of each endpoint that is still under the margin at any corner,
# where the endpoint's setup slack allows it. Only the new cells are placed and only their nets are routed. The
# design is then extracted again, and any endpoint left under zero is listed in the log.
set corners {ss tt ff}
source $::env(FLOW)/routed_open.tcl
set_routing_settings

# The margin covers the clock swaps after fill, which move clock arrivals by a few ps on the extraction that this
# stage reads (fill adds no signal wire). The setup floor keeps a delay cell (about 15 ps at FF and 40 ps at SS)
# off any endpoint that needs its time for setup.
set hold_margin_ps 5.0
set setup_floor_ps 60.0
set delay_cell HB4xp67_ASAP7_75t_L
set cells_per_endpoint 4

proc read_timing {} {
  read_routed_sdc
  reference_budgets
}

proc hold_report {label} {
  slack_report "hold ECO" $label
}

# Endpoints under a slack, the worst over the corners, from the report's end format. A line of that table that
# does not parse stops the stage.
proc hold_endpoints {limit_ps} {
  set endpoints [dict create]
  foreach corner $::corners {
    utl::redirectStringBegin
    report_checks -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $limit_ps -format end
    set text [utl::redirectStringEnd]
    set table 0
    foreach line [split $text \n] {
      if {[string match ----* $line]} {
        set table 1
        continue
      }
      if {!$table || [string trim $line] eq ""} {
        set table [expr {$table && [string trim $line] ne ""}]
        continue
      }
      if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line \
          match pin kind required actual slack]} {
        utl::error FLW 150 "hold ECO: a line of the endpoint report does not parse: $line"
      }
      if {![dict exists $endpoints $pin] || $slack < [lindex [dict get $endpoints $pin] 0]} {
        dict set endpoints $pin [list $slack $corner $kind]
      }
    }
  }
  return $endpoints
}

proc pin_slack {pin_name min_max} {
  set worst {}
  foreach corner $::corners {
    set path [lindex [find_timing_paths -path_delay $min_max -to [get_pins $pin_name] -scenes $corner] 0]
    if {$path eq ""} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

reference_budgets
hold_report "on the extraction"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# DELAY CELLS
# One cell at a time in front of the endpoint's pin, placed at the pin, until the endpoint reads the margin.
# insert_buffer appends the resizer's running number to the name it is given, so the cells are named hold<n>, as
# repair names its hold buffers, and are counted with them.
set endpoints [hold_endpoints $hold_margin_ps]
utl::report "hold ECO: [dict size $endpoints] endpoints under $hold_margin_ps ps of hold on the extraction"
set inserted 0
set left {}
if {[dict size $endpoints]} {
  global_route -start_incremental
  hold_cells
  dict for {pin_name entry} $endpoints {
    lassign $entry slack corner kind
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      utl::warn FLW 151 "hold ECO: $pin_name ($kind, $slack ps at $corner) is no cell pin and is left to the report"
      lappend left $pin_name
      continue
    }
    set count 0
    while {$count < $cells_per_endpoint} {
      set hold [pin_slack $pin_name min]
      set setup [pin_slack $pin_name max]
      if {$hold >= $hold_margin_ps} break
      if {$setup ne {} && $setup < $setup_floor_ps} {
        utl::warn FLW 152 "hold ECO: $pin_name at $hold ps of hold has $setup ps of setup, under the floor, and is left"
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $delay_cell -location $location \
        -buffer_name hold -net_name hold_net
      incr inserted
      incr count
      set cell_name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      utl::report "hold ECO: $pin_name at $hold ps of hold and $setup ps of setup, delay cell $cell_name at $location"
    }
    set hold [pin_slack $pin_name min]
    utl::report "hold ECO: $pin_name reads $hold ps of hold on estimates after $count delay cells"
    if {$hold < $hold_margin_ps} {
      lappend left $pin_name
    }
  }
  hold_report "after the delay cells, on estimates for their nets"

  # LEGALIZATION AND ROUTE
  # New cells only: every other placed cell is locked around detailed placement, and only the new cells' nets are
  # routed again.
  set added [legalize_changed_cells $before "hold ECO"]
  route_cell_nets $added "hold ECO" hold_eco
}
utl::report "hold ECO: $inserted delay cells; [llength $left] endpoints left under the margin on estimates"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# CHECK ON THE NEW EXTRACTION
# After the database is written, since extraction drops the router's patch wires (extract.tcl). The SPEF is
# written for this check alone: fill's extraction is the one that later stages read.
if {$inserted} {
  annotate_extraction [file rootname $::env(OUTPUT)].spef
  read_timing
  hold_report "after the route, on the extraction"
  dict for {pin_name entry} [hold_endpoints 0.0] {
    utl::warn FLW 155 "hold ECO: $pin_name is left at [lindex $entry 0] ps of hold at [lindex $entry 1] on the extraction"
  }
}
