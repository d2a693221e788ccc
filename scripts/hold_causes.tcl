# Hold misses by cause, on a database with the tree built and no hold repair yet (the tree stage's output).
# Run as a flow stage (CLOCK_TREE_BUILT=placement), with the budgets that hold repair reads. For each corner it
# counts the endpoints that hold repair would buffer (slack under HOLD_MARGIN_PS), by class as the final report
# counts hold buffers (SRAM inputs, scan-in pins, paths from input ports, functional paths), counts the functional
# misses by launching and capturing unit, and writes a few expanded paths of each class to the report folder.
source $::env(FLOW)/load.tcl
source $::env(FLOW)/budgets.tcl
estimate_parasitics -placement
reference_budgets

# Times are in the libraries' unit, ps, in and out of the timer's Tcl commands.
set margin $::env(HOLD_MARGIN_PS)
set report_folder $::env(BUILD)/reports
set sample_count 6
set block [ord::get_db_block]

proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return top
  }
  return [regsub {\[[0-9]+\]$} [lindex $parts 0] {}]
}

foreach corner {ss ff} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set classes [dict create sram 0 scan 0 port 0 functional 0]
  set samples [dict create sram {} scan {} port {} functional {}]
  set by_pair [dict create]
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    set start_is_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
    set end_inst [$block findInst [file dirname $end_name]]
    if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
      set class sram
    } elseif {[regexp {/SI$} $end_name]} {
      set class scan
    } elseif {$start_is_port} {
      set class port
    } else {
      set class functional
    }
    dict incr classes $class
    if {[llength [dict get $samples $class]] < $sample_count} {
      dict lappend samples $class $end_pin
    }
    if {$class ne "functional"} continue
    set pair "[unit_of $start_name] -> [unit_of $end_name]"
    dict incr by_pair $pair
  }
  puts "HOLD $corner: [llength $ends] endpoints under $margin ps: SRAM inputs [dict get $classes sram],\
 scan-in pins [dict get $classes scan], input ports [dict get $classes port], functional [dict get $classes functional]"
  puts "HOLD $corner functional, by launching and capturing unit (top 15):"
  foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_pair] 0 29] {
    puts [format "  %6d  %s" $count $pair]
  }
  set file $report_folder/hold_causes_$corner.txt
  close [open $file w]
  foreach class {sram scan port functional} {
    foreach pin [dict get $samples $class] {
      report_checks -path_delay min -corner $corner -to $pin -format full_clock_expanded -fields {slew cap} -digits 1 >> $file
    }
  }
}
