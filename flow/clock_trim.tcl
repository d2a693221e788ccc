# CLOCK SKEW TRIM ON THE EXTRACTED WIRES
# Sourced by eco.tcl. The balancer works on placement estimates: on the routed design of run r17 our clock script
# read 50.0 ps of core_clk skew at SS against 50 ps (48.0 ps at global route), its latest sinks behind the branch
# copies that the balancer makes for late leaves. Here the tree is timed on the extracted wires and its buffers are
# sized, never moved or added, so that every wire keeps its extracted parasitics and each move is timed exactly: the
# driver of the latest sink's leaf or one of the two buffers above it goes one size up, or the driver of the
# earliest sink's leaf one size down. A move stays only if it lowers the skew of core_clk at SS by at least
# trim_min_gain_ps, and a smaller driver only if every clock pin it drives stays within the clock pin slew limit at
# TT; the trim stops at trim_max_moves moves or when no move gains. The ECO's full route then moves every wire, so
# the final figure comes from the final extraction.
# Skew is measured as our clock script measures it, from the latest arrival of each sink's rising clock edge at SS.
# The SDC's derates scale every clock cell and wire alike (5% late), so they stay in, and the log gives the figure
# both with them and without.

set trim_sizes {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set trim_derate 1.05
set trim_max_moves 40
set trim_min_gain_ps 0.2

# The clock pins of core_clk's sinks: register clock pins and the macros' clock pins.
proc trim_sinks {} {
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

# Latest rising arrival of core_clk at SS at each sink, in ps, as {pin arrival} pairs.
proc trim_arrivals {sinks} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $sinks {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        set value [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend arrivals $pin $latest
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 120 "clock trim: no core_clk arrival at SS on any sink"
  }
  return $arrivals
}

proc trim_range {arrivals} {
  set low ""
  set high ""
  foreach {pin value} $arrivals {
    if {$low eq "" || $value < [lindex $low 1]} {
      set low [list $pin $value]
    }
    if {$high eq "" || $value > [lindex $high 1]} {
      set high [list $pin $value]
    }
  }
  return [list $low $high]
}

# The buffer that drives a net, or "".
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The buffers on a sink's clock path, leaf driver first, up to three.
proc trim_path_buffers {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[llength $buffers] < 3} {
    set driver [trim_driver $net]
    if {$driver eq ""} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# The master one size up or down within the list, keeping the threshold flavour, or "".
proc trim_resize {inst step} {
  global trim_sizes
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $name -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $trim_sizes $size]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $trim_sizes]} {
    return ""
  }
  set master [[ord::get_db] findMaster "[lindex $trim_sizes $next]$flavour"]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Every clock pin that the buffer drives stays within the TT limit of the slew section.
proc trim_slew_ok {inst} {
  global clock_limit_ps
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::db_pin_to_sta $iterm]
    if {[sta::is_clock $pin] && [tt_slew_ps $pin] > $clock_limit_ps} {
      return 0
    }
  }
  return 1
}

set trim_pins [trim_sinks]
lassign [trim_range [trim_arrivals $trim_pins]] low high
set skew [expr {[lindex $high 1] - [lindex $low 1]}]
utl::report [format "ECO clock trim start: core_clk %.1f to %.1f ps at SS, skew %.1f ps (%.1f ps without derates), earliest %s, latest %s" \
  [lindex $low 1] [lindex $high 1] $skew [expr {$skew / $trim_derate}] [get_full_name [lindex $low 0]] \
  [get_full_name [lindex $high 0]]]
set trim_moves 0
set trim_tried [dict create]
while {$trim_moves < $trim_max_moves} {
  set candidates {}
  foreach buffer [trim_path_buffers [lindex $high 0]] {
    lappend candidates [list $buffer 1]
  }
  foreach buffer [lrange [trim_path_buffers [lindex $low 0]] 0 0] {
    lappend candidates [list $buffer -1]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate inst step
    set key "[$inst getName] $step [[$inst getMaster] getName]"
    if {[dict exists $trim_tried $key]} continue
    dict set trim_tried $key 1
    set master [trim_resize $inst $step]
    if {$master eq ""} continue
    set old [$inst getMaster]
    $inst swapMaster $master
    lassign [trim_range [trim_arrivals $trim_pins]] try_low try_high
    set try_skew [expr {[lindex $try_high 1] - [lindex $try_low 1]}]
    if {$try_skew <= $skew - $trim_min_gain_ps && ($best eq "" || $try_skew < [lindex $best 2])
        && ($step > 0 || [trim_slew_ok $inst])} {
      set best [list $inst $master $try_skew [$old getName]]
    }
    $inst swapMaster $old
  }
  if {$best eq ""} break
  lassign $best inst master new_skew old_name
  $inst swapMaster $master
  incr trim_moves
  lassign [trim_range [trim_arrivals $trim_pins]] low high
  set skew [expr {[lindex $high 1] - [lindex $low 1]}]
  utl::report [format "ECO clock trim %d: %s %s to %s, skew %.1f ps (%.1f ps without derates), earliest %s, latest %s" \
    $trim_moves [$inst getName] $old_name [$master getName] $skew [expr {$skew / $trim_derate}] \
    [get_full_name [lindex $low 0]] [get_full_name [lindex $high 0]]]
}
utl::report [format "ECO clock trim done: %d moves, core_clk %.1f to %.1f ps at SS, skew %.1f ps (%.1f ps without derates)" \
  $trim_moves [lindex $low 1] [lindex $high 1] $skew [expr {$skew / $trim_derate}]]
