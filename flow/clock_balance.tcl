# CLOCK BALANCING
# The tree builder leaves the branches behind clock gates about 30 ps early, and the SRAM clock pins and the leaves
# at the far end of long branches up to 60 ps late. Each SRAM clock pin first gets a driver of its own, late leaves
# move to a copy of their branch's driver placed nearer to them, and then each subtree whose sinks all arrive early
# gets delay buffers in front of its driver, placed from the root down, so that one buffer at a gate serves its
# whole branch. Every change is legalized before it is timed: left on top of the cell it drives, a new buffer was
# moved up to 36 um away by the legalizer after the stage had timed it.
set balance_cell [get_lib_cells */$::env(CLOCK_DELAY_CELL)]
set balance_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

source $::env(FLOW)/clock_sinks.tcl

# Latest arrival at SS of each sink, keyed by its instance and pin name, as {clock arrival}.
proc sink_latencies {} {
  set latency [dict create]
  foreach entry [clock_sink_arrivals [clock_sink_pins]] {
    lassign $entry pin clock value
    set iterm [sta::sta_to_db_pin $pin]
    dict set latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $clock $value]
  }
  return $latency
}

# Mean delay of the delay buffers placed so far at the slow corner, or the given step while there are none.
proc delay_step {step} {
  sta::worst_slack_cmd max
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkdelay_* [$inst getName]]} continue
    set ends {}
    foreach pin_name {A Y} {
      set paths [[lindex [[get_pins [$inst getName]/$pin_name] vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ ss } [$path tag]]} {
          lappend ends [expr {[$path arrival] * 1e12}]
          break
        }
      }
      $paths finish
    }
    if {[llength $ends] == 2} {
      lappend delays [expr {[lindex $ends 1] - [lindex $ends 0]}]
    }
  }
  if {![llength $delays]} {
    return $step
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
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

# A subtree that starts before the window gets as many buffers as bring its middle nearest to the window's centre,
# at least one, as long as its latest sink stays in the window. One that ends after the window gets none, and its
# children see no negative shift: counted as negative, such a subtree made its children look early by a step or two,
# and their buffers pushed them past the window.
proc balance_down {net low_target high_target shift} {
  global subtree balance_step latency
  lassign [clock_children $net] children sinks
  set early {}
  set lowest ""
  foreach sink $sinks {
    if {![dict exists $latency $sink]} continue
    set value [expr {[lindex [dict get $latency $sink] 1] + $shift}]
    set iterm [[ord::get_db_block] findITerm $sink]
    if {$value < $low_target && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend early $iterm
      set lowest [expr {$lowest eq "" ? $value : min($lowest, $value)}]
    }
  }
  if {[llength $early] && ([llength $early] < [llength $sinks] || [llength $children])} {
    delay_sinks $net $early [expr {max(1, int(($low_target - $lowest) / $balance_step + 0.5))}]
  }
  foreach child $children {
    lassign $child input child_net
    if {![dict exists $subtree $child_net]} continue
    lassign [dict get $subtree $child_net] low high
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set count 0
    if {$low < $low_target} {
      set to_centre [expr {($low_target + $high_target - $low - $high) / 2.0}]
      set count [expr {max(0, min(max(1, round($to_centre / $balance_step)), int(floor(($high_target - $high) / $balance_step))))}]
    }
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

# MACRO PINS
# Each macro clock pin gets a driver of its own, of the leaf's size, just outside the macro's halo beside the pin. On
# the leaf itself the pin's 25 fF made the pin and the registers beside it the latest sinks of the tree. The driver is
# fed one level above the leaf, from the input of the buffer that drives the leaf, so that it starts early and the
# subtree passes below delay it into the window: fed from the leaf's input, u_bank0's macro pin was the latest sink
# of core_clk in run r16, 12 ps after the latest register (61.2 ps of skew at SS against 49.2 ps without it).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set gate [clock_gate_driver [$iterm getNet]]
    if {$gate eq "" && [[$iterm getNet] getSigType] ne "CLOCK"} continue
    if {$gate ne ""} {
      set leaf_driver [clock_buffer_driver [[$gate findITerm CLK] getNet]]
    } else {
      set leaf_driver [clock_buffer_driver [$iterm getNet]]
    }
    if {$leaf_driver eq ""} continue
    set branch [[$leaf_driver findITerm A] getNet]
    set parent_driver [clock_buffer_driver $branch]
    if {$parent_driver ne ""} {
      set branch [[$parent_driver findITerm A] getNet]
    }

    # A gated pin keeps its clock gate as its own driver, which moves to the branch and beside the pin. The RTL's
    # ICGx2 took 88 ps at SS from the branch to a bank's pin, 30 ps more than the BUFx8 of an ungated pin, and
    # made the gated pins the latest sinks; ICGx4 takes 63 ps.
    if {$gate ne ""} {
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
      set buffer $gate
      set name [$gate getName]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $branch
    } else {
      set name "clkmacro_[incr balance_added]"
      set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
      set macro_net [odb::dbNet_create $block "${name}_net"]
      $macro_net setSigType CLOCK
      [$buffer findITerm A] connect $branch
      [$buffer findITerm Y] connect $macro_net
      $iterm disconnect
      $iterm connect $macro_net
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set master [$buffer getMaster]
    set gap [expr {round(($::env(MACRO_HALO) + 1) * [$block getDbUnitsPerMicron])}]
    set sides [list \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "[$inst getName]/[[$iterm getMTerm] getName]: own driver $name on [$branch getName], above [$leaf_driver getName]"
  }
}
legalize
estimate_parasitics -placement

# LATE LEAVES
# Leaves whose sinks end after the insertion target hang at the far end of a long branch, mostly beside a macro.
# Those of one branch move to a copy of the branch's driver, fed from that driver's input and placed half way from
# it to them. A second round takes the leaves that the first left late, and a driver left without loads goes.
foreach round {1 2} {
  set latency [sink_latencies]
  set late_leaves [dict create]
  set late_leaf_set [dict create]
  dict for {sink entry} $latency {
    if {[lindex $entry 1] <= $::env(CLOCK_INSERTION_TARGET_PS)} continue
    set leaf_driver [clock_buffer_driver [[$block findITerm $sink] getNet]]
    if {$leaf_driver eq ""} continue
    set branch_driver [clock_buffer_driver [[$leaf_driver findITerm A] getNet]]
    if {$branch_driver ne "" && ![dict exists $late_leaf_set $leaf_driver]} {
      dict set late_leaf_set $leaf_driver 1
      dict lappend late_leaves $branch_driver $leaf_driver
    }
  }
  dict for {branch_driver leaf_drivers} $late_leaves {
    set name "clkbranch_[incr balance_added]"
    set buffer [odb::dbInst_create $block [$branch_driver getMaster] $name]
    set branch_net [odb::dbNet_create $block "${name}_net"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect [[$branch_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch_net
    set xs {}
    set ys {}
    foreach leaf_driver $leaf_drivers {
      [$leaf_driver findITerm A] disconnect
      [$leaf_driver findITerm A] connect $branch_net
      lappend xs [lindex [$leaf_driver getLocation] 0]
      lappend ys [lindex [$leaf_driver getLocation] 1]
    }
    lassign [$branch_driver getLocation] x y
    $buffer setLocation [expr {($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}] [expr {($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::report "[$branch_driver getName]: [llength $leaf_drivers] late leaves on a copy, $name"
    set old_net [[$branch_driver findITerm Y] getNet]
    if {[llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $branch_driver
      odb::dbNet_destroy $old_net
    }
  }
  legalize
  estimate_parasitics -placement
}

# SUBTREES
# The first pass sets each clock's window: it ends at the latest sink, or at the insertion target if that is earlier,
# and spans CLOCK_SKEW_TARGET_PS. Later passes keep it, so that a buffer that overshoots does not raise it. They also
# take the delay step from the buffers already placed, which take 20 to 27 ps each at the slow corner.
set windows [dict create]
set balance_step $::env(CLOCK_DELAY_STEP_PS)
foreach pass {1 2 3} {
  set latency [sink_latencies]
  foreach clock [all_clocks] {
    set values [lmap {sink entry} $latency {expr {[lindex $entry 0] eq [get_name $clock] ? [lindex $entry 1] : [continue]}}]
    if {![dict exists $windows [get_name $clock]]} {
      dict set windows [get_name $clock] [expr {min([tcl::mathfunc::max {*}$values], $::env(CLOCK_INSERTION_TARGET_PS))}]
    }
    set high_target [dict get $windows [get_name $clock]]
    set low_target [expr {$high_target - $::env(CLOCK_SKEW_TARGET_PS)}]
    set subtree [dict create]
    set root_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    subtree_range $root_net $latency
    set before $balance_added
    balance_down $root_net $low_target $high_target 0
    utl::report [format "clock balancing pass %d, %s: sinks %.1f to %.1f ps, window %.1f to %.1f ps, step %.1f ps, %d delay buffers added" \
      $pass [get_name $clock] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $low_target $high_target \
      $balance_step [expr {$balance_added - $before}]]
  }
  legalize
  estimate_parasitics -placement
  set balance_step [delay_step $balance_step]
}
set latency [sink_latencies]
foreach clock [all_clocks] {
  set values [lmap {sink entry} $latency {expr {[lindex $entry 0] eq [get_name $clock] ? [lindex $entry 1] : [continue]}}]
  utl::report [format "clock balancing done, %s: sinks %.1f to %.1f ps" [get_name $clock] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}
