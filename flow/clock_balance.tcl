# CLOCK BALANCING
# The tree builder leaves the branches behind clock gates about 30 ps early and the macro clock pins up to 60 ps
# late. Each subtree whose sinks all arrive early gets delay buffers in front of its driver, placed from the root
# down, so that one buffer at a gate serves its whole branch. A leaf that drives a macro clock pin moves towards the
# pin first (CLOCK_MACRO_LEAF_SHIFT of the way), since the pin sits up to 37 um above the registers it shares the leaf
# with.
set balance_cell [get_lib_cells */$::env(CLOCK_DELAY_CELL)]
set balance_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

proc sink_latencies {} {
  sta::worst_slack_cmd max
  set latency [dict create]
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  foreach pin $sinks {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $clock [expr {[$path arrival] * 1e12}]]
      }
    }
    $paths finish
  }
  return $latency
}

# Sinks below a clock net, through buffers, inverters and clock gates, as {net pins} of each leaf.
proc clock_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list $iterm [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $children $sinks]
}

proc subtree_range {net latency} {
  global subtree
  lassign [clock_children $net] children sinks
  set values [lmap sink $sinks {expr {[dict exists $latency $sink] ? [lindex [dict get $latency $sink] 1] : [continue]}}]
  foreach child $children {
    lassign [subtree_range [lindex $child 1] $latency] low high
    if {$low ne ""} {
      lappend values $low $high
    }
  }
  if {![llength $values]} {
    return {"" ""}
  }
  set range [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict set subtree $net $range
  return $range
}

# Delay buffers in front of the pin that drives a subtree, each named after it.
proc delay_subtree {input count} {
  global balance_master balance_added
  set inst [$input getInst]
  lassign [$input getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$input getNet]
    set name "clkdelay_[incr balance_added]"
    set buffer [odb::dbInst_create [ord::get_db_block] $balance_master $name]
    set delayed [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Early sinks of a leaf that also drives late ones, such as the registers beside a macro clock pin, move to a
# delay buffer of their own on that leaf.
proc delay_sinks {net sinks count} {
  global balance_master balance_added
  set block [ord::get_db_block]
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set driving $net
  for {set step 0} {$step < $count} {incr step} {
    set name "clkdelay_[incr balance_added]"
    set buffer [odb::dbInst_create $block $balance_master $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $driving
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driving $delayed
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driving
  }
}

proc balance_down {net low_target high_target shift} {
  global subtree balance_step latency
  lassign [clock_children $net] children sinks
  set early {}
  set lowest ""
  foreach sink $sinks {
    if {![dict exists $latency $sink]} continue
    set value [expr {[lindex [dict get $latency $sink] 1] + $shift}]
    set iterm [[ord::get_db_block] findITerm $sink]
    if {$value < $low_target - $balance_step / 2 && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend early $iterm
      set lowest [expr {$lowest eq "" ? $value : min($lowest, $value)}]
    }
  }
  if {[llength $early] && [llength $early] < [llength $sinks]} {
    delay_sinks $net $early [expr {max(1, int(($low_target - $lowest) / $balance_step + 0.5))}]
  }
  foreach child $children {
    lassign $child input child_net
    if {![dict exists $subtree $child_net]} continue
    lassign [dict get $subtree $child_net] low high
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set count [expr {int(min(($low_target - $low) / $balance_step + 0.5, ($high_target - $high) / $balance_step))}]
    if {$count > 0} {
      delay_subtree $input $count
    }
    balance_down $child_net $low_target $high_target [expr {$shift + $count * $balance_step}]
  }
}

set block [ord::get_db_block]
set balance_added 0
# Latencies are taken without the SDC's derates, as the tree's own figures are.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# MACRO LEAVES
set latency [sink_latencies]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $latency $pin_name]} continue
    set leaf [$iterm getNet]
    set driver [lindex [lmap other [$leaf getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$driver getBBox]
    set x [expr {round([$box xMin] + $::env(CLOCK_MACRO_LEAF_SHIFT) * ($pin_x - [$box xMin]))}]
    set y [expr {round([$box yMin] + $::env(CLOCK_MACRO_LEAF_SHIFT) * ($pin_y - [$box yMin]))}]
    $driver setLocation $x $y
    utl::report "$pin_name: leaf [$driver getName] moved towards the pin, [format %.1f [lindex [dict get $latency $pin_name] 1]] ps before"
  }
}
estimate_parasitics -placement

# SUBTREES
# Each pass takes up what the one before left, once its buffers are timed.
foreach pass {1 2 3} {
  set latency [sink_latencies]
  foreach clock [all_clocks] {
    set values [lmap {sink entry} $latency {expr {[lindex $entry 0] eq [get_name $clock] ? [lindex $entry 1] : [continue]}}]
    set high_target [expr {min([tcl::mathfunc::max {*}$values], $::env(CLOCK_INSERTION_TARGET_PS))}]
    set low_target [expr {$high_target - $::env(CLOCK_SKEW_TARGET_PS)}]
    set balance_step $::env(CLOCK_DELAY_STEP_PS)
    set subtree [dict create]
    set root_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    subtree_range $root_net $latency
    set before $balance_added
    balance_down $root_net $low_target $high_target 0
    utl::report [format "clock balancing pass %d, %s: sinks %.1f to %.1f ps, %d delay buffers added" $pass \
      [get_name $clock] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$balance_added - $before}]]
  }
  estimate_parasitics -placement
}
