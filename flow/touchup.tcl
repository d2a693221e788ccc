# LAST REPAIRS ON THE ROUTED DESIGN
# What the ECO's full route and the threshold swaps leave over the limits is mended here with as few cells as
# possible, timed on the extraction of the routed design: long-net splits, then hold repair. Only new and
# resized cells are placed, and only the nets that touch them are routed again, so every other wire stays as
# extracted. The stage runs ahead of fill, since removing the fillers here leaves the estimator in a state that
# stops insert_buffer (EST-0104). In run r24 the ECO's route left 13 pins of one 33-pin path-metric net over
# the slew limit (353 ps at FF behind a BUFx24) and six SRAM address pins of bank 2 at -2.3 ps of hold at FF.
set corners {ss tt ff}
source $::env(FLOW)/routed_open.tcl
set_routing_settings
reference_budgets

proc touchup_report {label} {
  slack_report touch-up $label
}
touchup_report before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# LONG NETS
# A pin over the slew limit whose driver is the largest of its family gets a buffer for the loads that lie as far
# from the driver as the nearest such pin or farther, placed at their centre, so that the driver keeps the near
# part of the net and the buffer takes the far one. repair_design mends nothing here, since it judges each net by
# its placement estimate and not by the extraction.
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
set nets [dict create]
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend nets [[$iterm getNet] getName] $iterm
}
set split_buffers 0
dict for {net_name over} $nets {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 140 "slew on $net_name, which has no cell driver, is left to the report"
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![regexp {^BUFx(24|16f)_} $driver_master]} {
    utl::warn FLW 141 "slew on $net_name behind $driver_master is left to the report"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set nearest {}
  foreach iterm $over {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $nearest} continue
    lappend loads [get_pins [$iterm getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]]
  insert_buffer -net [get_nets $net_name] -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
    -buffer_name touchup_split_buf_[incr split_buffers] -net_name touchup_split_net_$split_buffers
  utl::report "touch-up: $net_name behind $driver_master split, [llength $loads] of its [llength [$net getITerms]] pins to touchup_split_buf_$split_buffers at $location"
}
touchup_report "after the net splits"

# HOLD
hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
touchup_report "after hold repair"

# LEGALIZATION AND ROUTE
# New and resized cells only: every other placed cell is locked around detailed placement. The nets of the new and
# resized cells lose their wires and take new guides; the router then routes them among the others.
set added [legalize_changed_cells $before touch-up]
route_cell_nets $added touch-up touchup

# New nets keep their placement estimates here; the final stage extracts the whole design again.
touchup_report after

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
