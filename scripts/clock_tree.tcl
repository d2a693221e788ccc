set insertion_limit_ps [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit_ps [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 50}]
set judged_corner ss

proc measure {} {
  global insertion_limit_ps skew_limit_ps judged_corner
  foreach name {INPUT BUILD FLOW THREADS SDC} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  if {![file exists $::env(INPUT)]} {
    error "no database $::env(INPUT)"
  }
  source $::env(FLOW)/load.tcl
  set block [ord::get_db_block]
  if {[lsort $corners] ne {ff ss}} {
    error "the setup defines corners $corners, not ss and ff"
  }

  # CLOCK TREE PRESENT
  set clock_nets 0
  set tree_cells 0
  set gates {}
  set guided 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    if {[llength [$net getGuides]]} {
      incr guided
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr tree_cells
      } else {
        lappend gates [[$iterm getInst] getName]
      }
    }
  }
  if {$tree_cells == 0} {
    error "no buffer or inverter drives a clock net of $::env(INPUT), so it has no clock tree"
  }
  puts "database: $::env(INPUT), $clock_nets clock nets, $tree_cells tree buffers and inverters"

  # PARASITICS
  # estimate_parasitics gives the nets of an ideal clock no wire, so the clocks are propagated first.
  set_propagated_clock [all_clocks]
  set spef_given [expr {[info exists ::env(SPEF_SS)] + [info exists ::env(SPEF_FF)]}]
  if {$spef_given == 1} {
    error "set both SPEF_SS and SPEF_FF, or neither"
  }
  if {$spef_given == 2} {
    foreach corner {ss ff} {
      set spef $::env(SPEF_[string toupper $corner])
      if {![file exists $spef]} {
        error "no SPEF $spef"
      }
      read_spef -corner $corner $spef
    }
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set missing [regexp -all -inline -line {^ (\S+)$} [utl::redirectStringEnd]]
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set clock_drivers 0
    foreach {line driver} $missing {
      set pin [get_pins -quiet $driver]
      if {$driver in $clock_ports || [llength $pin] && [sta::is_clock $pin]} {
        incr clock_drivers
      }
    }
    if {$clock_drivers} {
      error "the SPEF leaves $clock_drivers clock net drivers without parasitics"
    }
    puts "parasitics: SPEF $::env(SPEF_SS) at ss, $::env(SPEF_FF) at ff, [expr {[llength $missing] / 2}] drivers unannotated, none in a clock tree"
  } elseif {$guided > 0} {
    estimate_parasitics -global_routing
    puts "parasitics: estimate_parasitics -global_routing ($guided of $clock_nets clock nets have guides)"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimate_parasitics -placement (no routing guides in the database)"
  }
  if {$routed > 0 && $spef_given == 0} {
    puts "note: $routed clock nets have detailed routes, but no SPEF was given, so the estimate stands in for extraction"
  }

  # The tree is judged on its own, so the SDC's on-chip variation derates are taken out.
  unset_timing_derate
  sta::worst_slack_cmd max
  puts "arrivals: latest path of each sink's active clock edge, SDC derates removed"

  # SINKS
  # Every register and macro clock pin is a sink. A cell that passes the clock on, such as a clock gate, is not.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  foreach gate $gates {
    foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
      set sinks [dict remove $sinks [get_full_name $pin]]
    }
  }
  puts "cells that pass a clock on and are no sinks: [llength $gates] ([lrange [lsort $gates] 0 5])"

  # LATENCIES
  # Each sink's clock edge is the one its clock-to-output arcs start from, rise when it has none.
  set latency {}
  set unclocked {}
  dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    set paths [$vertex path_iterator $active max]
    set clocked 0
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
      set source_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      dict set latency $clock $corner $name [expr {([$path arrival] - $source_time) * 1e12}]
      set clocked 1
    }
    $paths finish
    if {!$clocked} {
      lappend unclocked $name
    }
  }
  puts "sinks that no clock reaches: [llength $unclocked] ([lrange [lsort $unclocked] 0 5])"

  # MACRO CLOCK PINS
  # Each macro clock pin with the cell that drives it, a buffer of its own or a clock gate, and its latency.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $sinks $name] || [$iterm getNet] eq "NULL"} continue
      set driver "none"
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver "[[$candidate getInst] getName] ([[[$candidate getInst] getMaster] getName])"
        }
      }
      set times {}
      foreach corner {ss ff} {
        foreach clock [dict keys $latency] {
          if {[dict exists $latency $clock $corner $name]} {
            lappend times [format "%s %.1f ps" $corner [dict get $latency $clock $corner $name]]
          }
        }
      }
      puts "macro pin $name: driven by $driver, [join $times {, }]"
    }
  }

  # FIGURES
  set misses 0
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    if {![dict exists $latency $clock]} {
      error "clock $clock reaches no sink"
    }
    foreach corner {ss ff} {
      if {![dict exists $latency $clock $corner]} {
        error "clock $clock has no arrivals at $corner"
      }
      set ranked [lsort -real -stride 2 -index 1 [dict get $latency $clock $corner]]
      set count [expr {[llength $ranked] / 2}]
      set values [dict values [dict get $latency $clock $corner]]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
      set skew [expr {$high - $low}]
      puts [format "%s %s: %d sinks, insertion min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock $corner $count $low $high $mean $skew]
      foreach {time sink} [lrange [lreverse $ranked] 0 9] {
        puts [format "  latest   %7.1f ps  %s" $time $sink]
      }
      foreach {sink time} [lrange $ranked 0 9] {
        puts [format "  earliest %7.1f ps  %s" $time $sink]
      }
      if {$corner eq $judged_corner} {
        if {$high > $insertion_limit_ps} {
          puts [format "MISS %s %s insertion %.1f ps over %s ps" $clock $corner $high $insertion_limit_ps]
          incr misses
        }
        if {$skew > $skew_limit_ps} {
          puts [format "MISS %s %s skew %.1f ps over %s ps" $clock $corner $skew $skew_limit_ps]
          incr misses
        }
      }
      lappend summary [format "%s %s %.0f/%.0f ps" $clock $corner $high $skew]
    }
  }
  return [list $misses [join $summary ", "]]
}

if {[catch {measure} result]} {
  puts "FAIL clock_tree could not run: $result"
  exit 2
}
lassign $result misses summary
if {$misses} {
  puts "FAIL clock_tree $misses misses against $insertion_limit_ps ps insertion and $skew_limit_ps ps skew at $judged_corner (max insertion/skew: $summary)"
  exit 1
}
puts "PASS clock_tree within $insertion_limit_ps ps insertion and $skew_limit_ps ps skew at $judged_corner (max insertion/skew: $summary)"
exit 0
