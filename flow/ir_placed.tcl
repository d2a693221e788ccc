set corners tt
source $::env(FLOW)/load.tcl

set out $::env(OUTPUT)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# DEFAULT ACTIVITY
# The report stage's estimate, repeated at TT: default activity and evenly spread bumps, no macro powers.
report_power -corner tt > $out/power_default.txt
set_pdnsim_source_settings -bump_dx $::env(BUMP_PITCH) -bump_dy $::env(BUMP_PITCH) -bump_size $::env(BUMP_PAD)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -source_type BUMPS
}

# WORKLOAD ACTIVITY
# The dump holds RTL names. Ports, macro pins and clock gates match the netlist directly, and the flops are matched
# by their register bit names. Everything else is propagated from these.
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation
set flops [open $out/flops.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      puts $flops "[$inst getName] [$mterm getName] [expr {[$mterm getName] eq "QN"}]"
    }
  }
}
close $flops
puts [exec python3 $::env(FLOW)/vcd_activity.py --vcd $::env(VCD) --scope [string map {/ .} $::env(VCD_SCOPE)] \
  --flops $out/flops.txt --out $out/flop_activity.tcl]
source $out/flop_activity.tcl
report_activity_annotation > $out/annotation.txt
report_activity_annotation

# MACRO POWER
# The fakeram Liberty power stands in for no real array, so each macro gets the plan's figure instead.
set macro_power {fakeram_256x128 5e-3 fakeram_256x64 3e-3 fakeregfile_128x64 2e-3 fakeram7_64x256 3e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner tt
    puts "macro power [$inst getName] $master [dict get $macro_power $master] W"
  }
}
report_power -corner tt > $out/power.txt
report_power -corner tt

# STATIC DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
