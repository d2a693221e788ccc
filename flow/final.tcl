source $::env(FLOW)/load.tcl

# OUTPUTS
# Written before extraction, which drops the router's patch wires.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(OUTPUT)]_pg.v
write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUTPUT)].lef

# EXTRACTION
# The SDC is read again once the wires are extracted, so that the port budgets follow the tree.
annotate_extraction $::env(BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SCAN ENABLE
# load.tcl frees scan_en at the ideal clock edge. With the tree built that edge lies a whole insertion delay before
# the registers, and every SE pin would get hold buffers. The pin is driven from the registers' mean arrival at the
# slow corner, as a number for both corners, since one number can't be right at both. At FF that leaves SE hold
# about 120 ps optimistic, which no mode of sign-off times: both hold scan_en constant.
set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

set block [ord::get_db_block]

# REPORTS
# Setup is read with the SDC's numeric port budgets, as repair read it; hold with reference-pin budgets
# (budgets.tcl), since the numeric ones put the fast corner's mean arrival into every -min delay and left the slow
# corner's hold figure about 125 ps short at the inputs.
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 20 -scenes ss -format full_clock_expanded > $reports/final_setup_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
set setup_figures [dict create]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  dict set setup_figures $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
source $::env(FLOW)/budgets.tcl
reference_budgets
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
report_checks -path_delay min -group_path_count 20 -scenes ff -format full_clock_expanded > $reports/final_hold_ff.txt
report_checks -path_delay min -group_path_count 20 -scenes ss -format full_clock_expanded > $reports/final_hold_ss.txt
set summary [open $reports/final_summary.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  lassign [dict get $setup_figures $corner] wns tns
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $wns $tns \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# CELLS AND HOLD BUFFERS
# Repair names its hold buffers hold<n>, inside the hierarchy of the pin it mends. A chain of them is classed by the
# pins at its far end: an SRAM input, a scan-in pin, or else by its source, an input port or a functional path. The
# far end is found through buffers and inverters too: a register's QN reaches its macro pin through an inverter, and
# repair often put the hold buffers in front of that inverter. Counted up to the inverter, 2,948 of the 4,925 buffers
# of run r14's tree stage were functional, where 4,504 of them reach SRAM inputs.
proc is_hold_buffer {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc hold_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[hold_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc hold_source_is_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![is_hold_buffer [$iterm getInst]]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [hold_source_is_port [$input getNet]]
      }
    }
  }
  return 0
}

set counts [dict create cells 0 physical 0 clock 0 hold 0 sram 0 scan 0 port 0 functional 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  if {[regexp {(^|/)clk(buf|load)} [$inst getName]]} {
    dict incr counts clock
  }
  if {![is_hold_buffer $inst]} continue
  dict incr counts hold
  set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set sinks [hold_sinks [$output getNet]]
  if {[lsearch -exact [lmap sink $sinks {[[$sink getInst] getMaster] isBlock}] 1] >= 0} {
    dict incr counts sram
  } elseif {[lsearch -exact [lmap sink $sinks {[$sink getMTerm] getName}] SI] >= 0} {
    dict incr counts scan
  } elseif {[hold_source_is_port [$input getNet]]} {
    dict incr counts port
  } else {
    dict incr counts functional
  }
}
puts $summary [format "cells %d (taps, fillers and decaps %d apart), clock tree buffers %d" \
  [dict get $counts cells] [dict get $counts physical] [dict get $counts clock]]
puts $summary [format "hold buffers %d: SRAM inputs %d, scan-in hops %d, input ports %d, functional paths %d" \
  [dict get $counts hold] [dict get $counts sram] [dict get $counts scan] [dict get $counts port] [dict get $counts functional]]
close $summary
report_design_area

# LAYOUT PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/routed.png

