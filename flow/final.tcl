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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SCAN ENABLE
# load.tcl frees scan_en at the ideal clock edge. With the tree built that edge lies a whole insertion delay before
# the registers, and every SE pin would get hold buffers. The pin is driven from the registers' mean arrival at the
# slow corner, as a number for both corners, since one number can't be right at both. At FF that leaves SE hold
# about 120 ps optimistic, which no mode of sign-off times: both hold scan_en constant.
set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]
# scan_en reaches the scan_out ports only through the gates that hold them low in functional mode. Both modes hold
# scan_en constant, so the path exists only in the flow, where it crosses to hclk at scan_out[16].
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

set block [ord::get_db_block]

# REPORTS
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 20 -scenes ss -format full_clock_expanded > $reports/final_setup_ss.txt
report_checks -path_delay min -group_path_count 20 -scenes ff -format full_clock_expanded > $reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
set summary [open $reports/final_summary.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# CELLS AND HOLD BUFFERS
# Repair names its hold buffers hold<n>, inside the hierarchy of the pin it mends. One that drives an SRAM input, directly or through other hold buffers,
# counts for that macro.
proc drives_macro {net seen} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [$inst getName] ni $seen} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[drives_macro [$output getNet] [concat $seen [$inst getName]]]} {
        return 1
      }
    }
  }
  return 0
}
set counts [dict create cells 0 physical 0 clock 0 hold 0 hold_sram 0]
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
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    dict incr counts hold
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {[drives_macro [$output getNet] [list [$inst getName]]]} {
      dict incr counts hold_sram
    }
  }
}
puts $summary [format "cells %d (taps, fillers and decaps %d apart), clock tree buffers %d, hold buffers %d, of which on SRAM inputs %d" \
  [dict get $counts cells] [dict get $counts physical] [dict get $counts clock] [dict get $counts hold] [dict get $counts hold_sram]]
close $summary
report_design_area

# LAYOUT PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/routed.png

