source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# SRAM CLOCK PINS
# Each macro clock pin leaves the tree builder's view and later joins the leaf that clocks the macro's own input
# registers. On a separate macro tree the macros were clocked far from their registers, which costs hold buffers.
proc macro_inputs {master_name clock_pin} {
  if {$clock_pin eq "rclk"} {
    return {raddr_in ren_in}
  }
  if {$clock_pin eq "wclk"} {
    return {waddr_in wdata_in wen_in wmask_in}
  }
  return {addr_in ce_in we_in wd_in}
}

# The flops that drive a net, through buffers and inverters.
proc source_flops {net depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || $depth > 4} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [list $inst]
  }
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[source_flops [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach clock_pin {clk rclk wclk} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set clock_net [$iterm getNet]

    # A gated macro clock pin stays on its gate, and the gate's clock input leaves the tree in its place.
    foreach candidate [$clock_net getITerms] {
      if {[$candidate isOutputSignal] && [regexp {^ICG} [[[$candidate getInst] getMaster] getName]]} {
        set iterm [[$candidate getInst] findITerm CLK]
        set clock_net [$iterm getNet]
      }
    }
    set registers {}
    foreach pattern [macro_inputs [$master getName] $clock_pin] {
      foreach input [$inst getITerms] {
        if {![string match "${pattern}*" [[$input getMTerm] getName]] || [$input getNet] eq "NULL"} continue
        foreach flop [source_flops [$input getNet] 0] {
          if {[[$flop findITerm CLK] getNet] eq $clock_net} {
            dict incr registers [$flop getName]
          }
        }
      }
    }
    if {![dict size $registers]} {
      utl::error FLW 70 "[$inst getName]/$clock_pin: no input register on its clock"
    }
    $iterm disconnect
    lappend detached [list $iterm $clock_net [dict keys $registers]]
    utl::report "[$inst getName]/$clock_pin: [dict size $registers] input registers"
  }
}

# CLOCK TREES
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAM CLOCK PINS ON THE REGISTER TREE
# The macro joins the leaf that clocks most of its input registers.
foreach entry $detached {
  lassign $entry iterm clock_net registers
  set leaves [dict create]
  foreach name $registers {
    dict incr leaves [[[$block findInst $name] findITerm CLK] getNet]
  }
  set leaf ""
  set best 0
  dict for {net count} $leaves {
    if {$count > $best} {
      set leaf $net
      set best $count
    }
  }
  $iterm connect $leaf
  set gate [$iterm getInst]
  if {[regexp {^ICG} [[$gate getMaster] getName]]} {
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
  }
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with $best of [llength $registers] input registers"
}

source $::env(FLOW)/clock_balance.tcl

# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree existed, so a hop often joined two leaves whose arrivals
# differ by more than the hop's delay, and hold repair buffered it. Each chain keeps its flops and its last flop
# (never a synchronizer's first stage), and now visits its leaves in a serpentine of their centres, taking each
# leaf's flops together in a serpentine of their own.
proc leaf_serpentine {items upward} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set area [expr {max(1.0, double($width) * max(1, $y1 - $y0))}]
  set strips [expr {max(1, round(($y1 - $y0) / sqrt(3.0 * $area / [llength $items])))}]
  if {$upward && $strips % 2 == 0} {
    incr strips
  }
  set height [expr {max(1.0, double($y1 - $y0 + 1) / $strips)}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set strip [expr {min($strips - 1, int(($upward ? $y - $y0 : $y1 - $y) / $height))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] {*}$item]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $item 2 end}]
}

set chain_file [open $::env(BUILD)/scan_chains_stitched.txt]
set chain_members [dict create]
foreach line [split [read $chain_file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 3} {
    dict lappend chain_members [lindex $fields 0] [lindex $fields 2]
  } elseif {[llength $fields]} {
    utl::error FLW 90 "the chain list has a line without chain, position and flop: $line"
  }
}
close $chain_file

# The list must describe the chains of the database: each flop's scan input is fed, through buffers and inverters,
# by the flop before it, and the first flop's by its scan_in port. The reorder below starts each chain from the net
# that feeds the listed first flop, so a list that does not match the database would join a chain into a loop and
# leave its port unconnected, as a clock stage run on its own once did with the reordered list.
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return "flop [$inst getName]"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return "cell [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "no source"
}
set chain_mismatches 0
dict for {chain names} $chain_members {
  set expected "port scan_in\[$chain\]"
  foreach name $names {
    set source [chain_source [[$block findInst $name] findITerm SI]]
    if {$source ne $expected && [incr chain_mismatches] <= 10} {
      utl::warn FLW 93 "chain $chain: $name is fed by $source, where the list gives $expected"
    }
    set expected "flop $name"
  }
}
if {$chain_mismatches} {
  utl::error FLW 94 "the chain list does not match the database's chains at $chain_mismatches scan inputs"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set reordered [dict create]
set leaf_hops 0
dict for {chain names} $chain_members {
  set last [$block findInst [lindex $names end]]
  if {$last eq "NULL" || [llength [lsearch -all -exact [lmap name $names {$block findInst $name}] NULL]]} {
    utl::error FLW 91 "chain $chain names flops that are not in the design"
  }
  set leaves [dict create]
  foreach name [lrange $names 0 end-1] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    dict lappend leaves [[$inst findITerm CLK] getNet] [list [$box xMin] [$box yMin] $inst]
  }
  set centres {}
  dict for {leaf flops} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    lappend centres [list $x $y $leaf]
  }
  set centres [lsort -integer -index 0 $centres]
  set half [expr {([llength $centres] + 1) / 2}]
  set leaf_order [concat [leaf_serpentine [lrange $centres 0 [expr {$half - 1}]] 1] \
    [leaf_serpentine [lrange $centres $half end] 0]]
  set insts {}
  foreach centre $leaf_order {
    set flops [dict get $leaves [lindex $centre 2]]
    lappend insts {*}[lmap flop [leaf_serpentine $flops [expr {[llength $insts] % 2 == 0}]] {lindex $flop 2}]
  }
  lappend insts $last
  incr leaf_hops [expr {[llength $leaf_order]}]

  # The chain starts from the net that fed its old first flop, the port buffer's output, not from the port's own
  # net, which would leave the port meeting a flop unbuffered.
  set previous [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  dict set reordered $chain [lmap inst $insts {$inst getName}]
}
set chain_file [open $::env(BUILD)/scan_chains.txt w]
dict for {chain names} $reordered {
  set position 0
  foreach name $names {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file
utl::report "scan chains reordered by leaf: [dict size $reordered] chains, $leaf_hops hops between leaves"

# LEGALIZATION
legalize
check_placement -verbose
global_connect
check_supply_pins

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
