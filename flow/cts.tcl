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
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with $best of [llength $registers] input registers"
}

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
