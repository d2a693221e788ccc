source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains $::env(SCAN_CHAINS_CORE)
set hclk_chains $::env(SCAN_CHAINS_HCLK)
set chains [expr {$core_chains + $hclk_chains}]

# PROCEDURES
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 70 "port $name is missing or unconnected"
  }
  return [$port getNet]
}

proc loads {net} {
  set count 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $drivers] > 1} {
    utl::error FLW 71 "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![info exists cell_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[string match ICG* $name]} {
      set cell_kinds($name) gate
    } elseif {$cell ne "" && [$cell is_buffer]} {
      set cell_kinds($name) buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set cell_kinds($name) inverter
    } else {
      set cell_kinds($name) other
    }
  }
  return $cell_kinds($name)
}

# Follows a net back through buffers, inverters and clock gates (their CLK pin) to an input port, and returns the
# port name with the number of inversions on the way. Any other driver stops the trace with an error.
proc source_port {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set ports [lmap port [$net getBTerms] {if {[$port getIoType] eq "INPUT"} {set port} else continue}]
  set iterm [driver $net]
  if {[llength $ports] + ($iterm ne "") != 1} {
    utl::error FLW 72 "net [$net getName] has [llength $ports] input ports and [expr {$iterm ne ""}] cell drivers"
  }
  if {[llength $ports]} {
    set source_of($net) [list [[lindex $ports 0] getName] 0]
    return $source_of($net)
  }
  set inst [$iterm getInst]
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "gate"} {
    set input [$inst findITerm CLK]
  } elseif {$kind in {buffer inverter}} {
    set input [first_input $inst]
  } else {
    utl::error FLW 73 "net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), which is\
      neither a buffer, an inverter nor a clock gate"
  }
  if {[$input getNet] eq "NULL"} {
    utl::error FLW 74 "[$inst getName]/[[$input getMTerm] getName] is unconnected"
  }
  lassign [source_port [$input getNet]] port inversions
  set source_of($net) [list $port [expr {$inversions + ($kind eq "inverter")}]]
  return $source_of($net)
}

# Follows a net back through cells of the given kinds and returns the first other driver pin ("" for a port or no
# driver) with the cells passed on the way.
proc trace_back {net kinds} {
  set cells {}
  while {$net ne "NULL" && [set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] ni $kinds} {
      return [list $iterm $cells]
    }
    lappend cells $inst
    set net [[first_input $inst] getNet]
  }
  return [list "" $cells]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [center [$iterm getInst]] x y
  }
  return [list $x $y]
}

# Orders flops, given as {x y inst}, in horizontal strips taken alternately west to east and east to west, from the
# south edge up or from the north edge down. Strips about sqrt(3 A / n) high give the shortest serpentine.
proc serpentine {flops upward} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set area [expr {max(1.0, double($width) * max(1, $y1 - $y0))}]
  set strips [expr {max(1, round(($y1 - $y0) / sqrt(3.0 * $area / [llength $flops])))}]
  # Going up, an odd count makes the top strip end on the east side, next to the way down.
  if {$upward && $strips % 2 == 0} {
    incr strips
  }
  set height [expr {max(1.0, double($y1 - $y0 + 1) / $strips)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set strip [expr {min($strips - 1, int(($upward ? $y - $y0 : $y1 - $y) / $height))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] {*}$flop]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $flop 2 end}]
}

proc microns {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# PORTS
set scan_ports [dict create scan_in 0 scan_out 0]
foreach port [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[[0-9]+\]$} [$port getName] -> bus]} {
    dict incr scan_ports $bus
  }
}
if {[dict get $scan_ports scan_in] != $chains || [dict get $scan_ports scan_out] != $chains} {
  utl::error FLW 75 "expected $chains scan_in and scan_out ports, found [dict values $scan_ports]"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[loads [port_net "scan_in\[$chain\]"]]} {
    utl::error FLW 76 "scan_in\[$chain\] already has loads"
  }
}
foreach port {core_clk hclk scan_en} {
  port_net $port
}

# FLOPS BY CLOCK DOMAIN
# Flops with an asynchronous set or reset (the reset synchronizers and reset-state flags) have no scan twin and stay
# out of the chains. Any other flop that is not a scan flop stops the stage.
set domains [dict create core_clk {} hclk {}]
set kept {}
set tie_buffers {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match ICG* $name]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
      utl::error FLW 77 "the test enable of clock gate [$inst getName] does not come from scan_en"
    }
    incr gates
    continue
  }
  if {[string match DFFASRHQN* $name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![string match SDFHx* $name]} {
    utl::error FLW 78 "[$inst getName] has master $name, which is neither a scan flop nor an asynchronous reset flop"
  }
  if {![$inst isPlaced]} {
    utl::error FLW 79 "[$inst getName] is not placed"
  }
  foreach pin {CLK SE SI QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 80 "[$inst getName]/$pin is unconnected"
    }
  }
  # Placement may have buffered the QN net, so SI can sit behind a buffer of its own flop's output.
  lassign [trace_back [[$inst findITerm SI] getNet] buffer] tie buffers
  if {$tie eq "" || [$tie getInst] ne $inst} {
    utl::error FLW 81 "SI of [$inst getName] is not tied to its own QN, so the design may be stitched already"
  }
  lappend tie_buffers {*}$buffers
  if {[source_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
    utl::error FLW 82 "SE of [$inst getName] does not come from scan_en"
  }
  lassign [source_port [[$inst findITerm CLK] getNet]] clock inversions
  if {![dict exists $domains $clock] || $inversions % 2} {
    utl::error FLW 83 "the clock of [$inst getName] comes from $clock through $inversions inverters,\
      not from core_clk or hclk"
  }
  dict lappend domains $clock [list {*}[center $inst] $inst]
}
utl::report "scan flops: [llength [dict get $domains core_clk]] on core_clk, [llength [dict get $domains hclk]] on hclk"
utl::report "clock gates with their test enable on scan_en: $gates"
utl::report "flops kept out of the chains: [llength $kept]"
foreach name [lsort $kept] {
  utl::report "  $name"
}

# SYNCHRONIZER FIRST STAGES
# A first stage is a flop of a bcp_sync instance whose D does not come, through buffers and inverters, from another
# flop of the same instance. The scan output port would load it, so no chain may end on one.
set first_stages {}
foreach module_inst [$block getModInsts] {
  if {![string match {bcp_sync$*} [[$module_inst getMaster] getName]]} continue
  set prefix [$module_inst getHierarchicalName]/
  set found 0
  foreach flop [concat {*}[dict values $domains]] {
    set inst [lindex $flop 2]
    if {[string first $prefix [$inst getName]] != 0} continue
    set source [lindex [trace_back [[$inst findITerm D] getNet] {buffer inverter}] 0]
    if {$source ne ""} {
      set source [$source getInst]
    }
    if {$source eq "" || [string first $prefix [$source getName]] != 0 || ![[$source getMaster] isSequential]} {
      lappend first_stages $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 84 "no first-stage flop found in synchronizer [$module_inst getHierarchicalName]"
  }
}
if {[llength $first_stages] == 0} {
  utl::error FLW 85 "no bcp_sync instance found"
}
utl::report "synchronizer first stages: [join [lsort [lmap inst $first_stages {$inst getName}]] {, }]"

# CHAIN ORDER
# Each domain is cut into columns of equal flop counts, one a chain, west to east. A chain runs up the west half of
# its column and down the east half, so that both of its ends lie near the scan pins on the south edge.
set order {}
set chain 0
foreach {clock count} [list core_clk $core_chains hclk $hclk_chains] {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  if {[llength $flops] < 2 * $count} {
    utl::error FLW 86 "$clock has [llength $flops] scan flops, too few for $count chains"
  }
  set start 0
  for {set column 0} {$column < $count} {incr column} {
    set size [expr {[llength $flops] / $count + ($column < [llength $flops] % $count)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set flops_up [serpentine [lrange $members 0 [expr {$half - 1}]] 1]
    set flops_down [serpentine [lrange $members $half end] 0]
    set chain_insts [lmap flop [concat $flops_up $flops_down] {lindex $flop 2}]

    # The last flop trades places with the nearest flop before it that is not a synchronizer first stage.
    if {[lindex $chain_insts end] in $first_stages} {
      set last [expr {[llength $chain_insts] - 1}]
      set other [expr {$last - 1}]
      while {$other >= 0 && [lindex $chain_insts $other] in $first_stages} {
        incr other -1
      }
      if {$other < 0} {
        utl::error FLW 87 "chain $chain holds synchronizer first stages only"
      }
      utl::report "chain $chain: [[lindex $chain_insts $last] getName] moved from the end to position $other"
      set moved [lindex $chain_insts $last]
      lset chain_insts $last [lindex $chain_insts $other]
      lset chain_insts $other $moved
    }
    dict set order $chain [list $clock $chain_insts]
    incr chain
  }
}

# STITCHING
set scan_enable [port_net scan_en]
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
# Buffers that fed only the SI of their own flop are left without loads and go with the constant cells below.
set removable $tie_buffers
dict for {chain entry} $order {
  lassign $entry clock chain_insts
  if {[llength $chain_insts] == 0} {
    utl::error FLW 88 "chain $chain is empty"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $chain_insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # In the RTL scan_out is constant, so the port is driven by a tie cell, possibly through buffers. That cone is
  # collected here and removed once every port has been moved.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  lassign [trace_back [$out_port getNet] {buffer inverter}] tie cells
  if {$tie ne ""} {
    set tie [$tie getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 89 "scan_out\[$chain\] is driven by [$tie getName] ([[$tie getMaster] getName]), not by a constant"
    }
    lappend cells $tie
  }
  lappend removable {*}$cells
  set old_net [$out_port getNet]
  $out_port disconnect

  # The port shows the chain only while scan_en is high. In functional mode it stays low, as the RTL has it, rather
  # than following an unreset register that is unknown after reset.
  set last [lindex $chain_insts end]
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
  $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  $out_port connect $gated_net
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# UNUSED CELLS
# A cell goes once none of its outputs has a load left, which may free the cell before it.
set removed 0
set removable [lsort -unique $removable]
while {[llength $removable]} {
  set remaining {}
  foreach inst $removable {
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
    if {[tcl::mathop::+ 0 {*}[lmap net $outputs {loads $net}]]} {
      lappend remaining $inst
      continue
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
  if {[llength $remaining] == [llength $removable]} break
  set removable $remaining
}
utl::report "removed $removed tie cells and buffers left without loads, kept [llength $removable] that drive logic"

# CHAIN LIST AND REPORT
# The stitched list is this stage's own file. The clock stage reads it and writes the chains it reorders by leaf to
# scan_chains.txt, so that a clock stage run again reads the chains of the database it starts from.
set list_file [open $::env(BUILD)/scan_chains_stitched.txt w]
set total_hops 0
set total_ports 0
utl::report [format "%-5s %-8s %6s %10s %9s %10s" chain clock flops "hops (um)" "max (um)" "ports (um)"]
dict for {chain entry} $order {
  lassign $entry clock chain_insts
  set hops 0
  set longest 0
  set position 0
  set previous_xy {}
  foreach inst $chain_insts {
    puts $list_file "$chain $position [$inst getName]"
    set xy [pin_xy [$inst findITerm SI]]
    if {[llength $previous_xy]} {
      set hop [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      incr hops $hop
      set longest [expr {max($longest, $hop)}]
    }
    set previous_xy [pin_xy [$inst findITerm QN]]
    incr position
  }
  set ports 0
  set first_xy [pin_xy [[lindex $chain_insts 0] findITerm SI]]
  foreach {port xy} [list "scan_in\[$chain\]" $first_xy "scan_out\[$chain\]" $previous_xy] {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr ports [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
  }
  incr total_hops $hops
  incr total_ports $ports
  utl::report [format "%-5d %-8s %6d %10s %9s %10s" $chain $clock [llength $chain_insts] [microns $hops]\
    [microns $longest] [microns $ports]]
}
close $list_file
utl::report "hop wire length [microns $total_hops] um, port wires [microns $total_ports] um (Manhattan, pin to pin)"

write_db $::env(OUTPUT)
