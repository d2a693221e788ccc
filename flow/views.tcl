source $::env(BUILD)/setup.tcl
set_thread_count $::env(THREADS)

# One corner a session, since with several loaded the fast view takes the slow corner's clock-to-output and its hold
# arcs vanish behind the slow ones.
set corner $::env(VIEW_CORNER)

# DESIGN AND LIBRARIES
read_db $::env(INPUT)
define_corners $corner
foreach lib [concat [set libs_$corner] $macro_libs] {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $::env(SPEF)

# CONSTRAINTS
# write_timing_model adds the delay of the clock port's driving cell to every arc, so the model is made from a copy
# of the functional SDC without set_driving_cell. The port delays and loads play no part in the model.
set sdc_file [open $::env(SDC)]
set kept {}
set dropped 0
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $sdc_file
if {$dropped == 0} {
  utl::error FLW 71 "$::env(SDC) has no set_driving_cell line to leave out"
}
set model_sdc [file rootname $::env(OUTPUT)].sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file

set ::clock_tree_built 1
set ::numeric_budgets 1
utl::teeStringBegin
read_sdc $model_sdc
set sdc_messages [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd]]
if {[llength $sdc_messages]} {
  utl::error FLW 72 "$model_sdc does not read cleanly: [join $sdc_messages {; }]"
}
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVAL
# The port budgets count from the registers' mean clock arrival, which the model's arcs do not show, so it goes
# beside the model for whoever times the block's ports.
set arrival_file [open [file rootname $::env(OUTPUT)].arrival w]
puts $arrival_file "# Mean clock arrival at the registers of bcp, ps, corner $corner. Written by flow/views.tcl (make handoff)."
foreach clock {core_clk hclk} {
  puts $arrival_file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival_file

# TIMING MODEL
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name bcp_$corner -cell_name bcp $::env(OUTPUT)
