source $::env(FLOW)/load.tcl

set block [ord::get_db_block]

# EXTRACTION
# load.tcl extracted the routed wires before it read the SDC.
write_spef $::env(BUILD)/final.spef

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
close $summary
report_design_area

# LAYOUT PICTURE
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/routed.png

# OUTPUTS
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(OUTPUT)]_pg.v
write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUTPUT)].lef
