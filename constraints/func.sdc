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

# CORE_CLK: SAMPLE STREAM
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {s_in_data[*] s_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_in_data[*] s_in_valid}]
set_output_delay {*}$core_outside -max 400 [get_ports s_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports s_in_ready]

# CORE_CLK: RESULT STREAM
set_input_delay {*}$core_outside -max 450 [get_ports r_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports r_out_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {r_out_data[*] r_out_valid r_out_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {r_out_data[*] r_out_valid r_out_last}]

# CORE_CLK: SCAN CHAINS 0 TO 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# HCLK: AHB-LITE AND INTERRUPT
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$bus_outside -max 1250 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus_outside -min 0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$bus_outside -max 1250 [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$bus_outside -min 0 [get_ports {hrdata[*] hreadyout hresp irq}]

# HCLK: SCAN CHAIN 16
set_input_delay {*}$bus_outside -max 1250 [get_ports {scan_in[16]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus_outside -max 1250 [get_ports {scan_out[16]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[16]}]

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
