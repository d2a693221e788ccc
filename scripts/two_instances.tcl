set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count 4

# PORT BUDGETS
# The specification's budgets in functional mode, in ps from the registers' mean clock arrival. htrans[0] is never
# read, so it has no arc. Scan ports are timed in shift mode only, and the resets are bound inside the block.
set budgets {
  core_clk input  400  {s_in_data[*] s_in_valid}
  core_clk output 400  {s_in_ready}
  core_clk input  450  {r_out_ready}
  core_clk output 450  {r_out_data[*] r_out_valid r_out_last}
  hclk     input  1250 {hsel haddr[*] htrans[1] hwrite hsize[*] hwdata[*] hready}
  hclk     output 1250 {hrdata[*] hreadyout hresp irq}
}
set periods {core_clk 1000 hclk 2500}
set setup_uncertainty {core_clk 30 hclk 75}
set hold_uncertainty 8

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "two_instances $::corner: FAIL, [llength $::failures] problems"
    exit 1
  }
}

# VIEWS
set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
set buffer_lib $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz
set block_lef $views/bcp.lef
set block_lib $views/bcp_$corner.lib
set arrival_file $views/bcp_$corner.arrival
foreach file [list $tech_lef $cell_lef $buffer_lib $block_lef $block_lib $arrival_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
finish

set arrival [dict create]
set handle [open $arrival_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\w+) (-?[0-9.]+)$} $line -> clock time]} {
    fail "$arrival_file: cannot read '$line'"
    continue
  }
  dict set arrival $clock $time
}
close $handle
foreach clock [dict keys $periods] {
  if {![dict exists $arrival $clock]} {
    fail "$arrival_file gives no mean arrival for $clock"
  }
}
finish

# Any warning while the views are read or linked stops the test, since a pin that the netlist names and a view lacks
# is only warned about.
utl::teeStringBegin
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $buffer_lib
read_liberty $block_lib
read_verilog tests/two_instances/bcp_pair.v
link_design bcp_pair
foreach message [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} [utl::teeStringEnd]] {
  fail "reading the views: $message"
}
finish

# PINS OF THE VIEWS
set cell [sta::find_liberty_cell bcp]
if {$cell eq "NULL" || $cell eq ""} {
  fail "$block_lib has no cell bcp"
  finish
}
set lib_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      lappend lib_pins [[$bits next] name]
    }
    $bits finish
  } else {
    lappend lib_pins [$port name]
  }
}
$ports finish
# write_timing_model gives VDD and VSS as plain input pins, so the supply pins are compared too.
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster bcp] getMTerms] {
  lappend lef_pins [$mterm getName]
}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    fail "pin $pin is in the Liberty view but not in the LEF"
  }
}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    fail "pin $pin is in the LEF but not in the Liberty view"
  }
}

# ARCS
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set from] ne "NULL" && [$arc_set to] ne "NULL"} {
    dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
  }
}
foreach {clock direction budget patterns} $budgets {
  set needed [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $lib_pins [string map {[ \\[ ] \\]} $pattern]]
    if {![llength $matched]} {
      fail "no pin of the Liberty view matches $pattern"
    }
    foreach pin $matched {
      foreach role $needed {
        if {![dict exists $arcs $pin] || [list $clock $role] ni [dict get $arcs $pin]} {
          fail "$pin has no $role arc from $clock"
        }
      }
    }
  }
}
finish

# CLOCKS AND ENVIRONMENT
# Both blocks hang on the same clock ports, and the outside registers sit at the blocks' mean clock arrival. The
# clocks must be propagated, because with ideal clocks the timer takes the model's clock tree delay off every arc.
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" bcp*]
set_load 5 [all_outputs]

foreach {clock direction budget patterns} $budgets {
  set mean [dict get $arrival $clock]
  foreach instance {0 1} {
    set ports [get_ports [lmap pattern $patterns {string cat bcp${instance}_ $pattern}]]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $mean}] $ports
      set_input_delay -clock $clock -min $mean $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
      set_output_delay -clock $clock -min [expr {-$mean}] $ports
    }
  }
}

# SLACK AT EVERY BUDGETED PIN
puts [format "%-9s %-9s %-6s %6s %5s %9s %9s  %s" instance clock dir budget pins "setup ps" "hold ps" ports]
set timed 0
foreach {clock direction budget patterns} $budgets {
  foreach instance {0 1} {
    set worst {max 1e30 min 1e30}
    set count 0
    foreach pattern $patterns {
      foreach pin [get_pins u_bcp$instance/$pattern] {
        incr count
        foreach side {max min} {
          set slack [get_property $pin slack_$side]
          if {$slack eq "INF"} {
            fail "[get_full_name $pin] has no [expr {$side eq "max" ? "setup" : "hold"}] path"
          } elseif {$slack < 0} {
            fail [format "%s misses its %s budget by %.1f ps (%s)" [get_full_name $pin] $direction [expr {-$slack}] \
              [expr {$side eq "max" ? "setup" : "hold"}]]
          }
          if {$slack ne "INF"} {
            dict set worst $side [expr {min([dict get $worst $side], $slack)}]
          }
        }
      }
    }
    incr timed $count
    puts [format "%-9s %-9s %-6s %6d %5d %9.1f %9.1f  %s" u_bcp$instance $clock $direction $budget $count \
      [dict get $worst max] [dict get $worst min] [join $patterns { }]]
  }
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
finish
puts "two_instances $corner: PASS, $timed pins of two blocks within their budgets"
