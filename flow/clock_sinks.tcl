# CLOCK SINKS AND THEIR ARRIVALS
# The one copy of the procedures that list the clock sinks and read their arrivals, sourced by the clock balancer
# (clock_balance.tcl, in the tree stage) and by the threshold-swap stage (route_swaps.tcl). Our clock script
# (scripts/clock_tree.tcl) is a check on the flow's result and keeps a measurement of its own.

# The clock pins of the sinks: register clock pins and the macros' clock pins.
proc clock_sink_pins {} {
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The latest rising arrival at SS of each clock at each sink, in ps, as a list of {pin clock arrival}, with the pins
# as timing pins. Derates stay as the caller has set them.
proc clock_sink_arrivals {sinks} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $sinks {
    set latest [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set value [expr {[$path arrival] * 1e12}]
        if {![dict exists $latest $clock] || $value > [dict get $latest $clock]} {
          dict set latest $clock $value
        }
      }
    }
    $paths finish
    dict for {clock value} $latest {
      lappend arrivals [list $pin $clock $value]
    }
  }
  return $arrivals
}

# The buffer that drives a net, or "".
proc clock_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate that drives a net, or "".
proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
