# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST PINS
# Functional mode holds the test pins low, and scan shifting is timed in shift.sdc.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Budgets count from the registers' mean clock arrival. Sign-off gives it as a reference pin. OpenROAD's repair times
# the whole design again after every move when an input delay has a reference pin, so the flow sets numeric_budgets
# and gets the mean arrival as a number instead: the slow corner's with -max, the fast corner's with -min.
proc port_budget {direction clock budget ports} {
  if {[info exists ::numeric_budgets] && $::numeric_budgets} {
    set late [mean_clock_arrival $clock ss]
    set early [mean_clock_arrival $clock ff]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set_${direction}_delay -clock $clock -max [expr {$budget + $sign * $late}] $ports
    set_${direction}_delay -clock $clock -min [expr {$sign * $early}] $ports
  } else {
    set outside [at_mean_arrival $clock]
    set_${direction}_delay {*}$outside -max $budget $ports
    set_${direction}_delay {*}$outside -min 0 $ports
  }
}

# CORE_CLK: SAMPLE STREAM
port_budget input core_clk 400 [get_ports {s_in_data[*] s_in_valid}]
port_budget output core_clk 400 [get_ports s_in_ready]

# CORE_CLK: RESULT STREAM
port_budget input core_clk 450 [get_ports r_out_ready]
port_budget output core_clk 450 [get_ports {r_out_data[*] r_out_valid r_out_last}]

# CORE_CLK: SCAN CHAINS 0 TO 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
port_budget input core_clk 400 [get_ports $core_scan_in]
port_budget output core_clk 400 [get_ports $core_scan_out]

# HCLK: AHB-LITE AND INTERRUPT
port_budget input hclk 1250 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
port_budget output hclk 1250 [get_ports {hrdata[*] hreadyout hresp irq}]

# HCLK: SCAN CHAIN 16
port_budget input hclk 1250 [get_ports {scan_in[16]}]
port_budget output hclk 1250 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asserted asynchronously and released through bcp_reset_sync, so their pins get a bound instead of a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# The synchronizers take care of release, so no hold relation exists to an outside edge.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# CLOCK CROSSINGS
# core_clk and hclk are asynchronous. Every crossing lands in a bcp_sync or in hold registers that a synchronized
# request or acknowledge qualifies two edges later, so each path is bound to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold has no meaning between the two asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
