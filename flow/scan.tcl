source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP REPLACEMENT
# DFFHQNx1..3 become SDFHx1..3 of the same threshold flavour, keeping name, D, CLK and QN. SI is tied to the flop's own QN
# until the chains are stitched, which keeps the pin driven without a new long net. Flops with an asynchronous reset
# (the reset synchronizers) have another master and no scan twin, so they stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 30 "no scan_en net"
}
set replaced 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr replaced
}
utl::report "replaced $replaced flops by scan flops"
dict for {master count} $kept {
  utl::report "kept $count $master"
}

# SCAN SETTINGS
# The chains are stitched by location after global placement: 16 on core_clk and one on hclk, never mixing clocks.
utl::report "scan chains: $::env(SCAN_CHAINS_CORE) on core_clk, $::env(SCAN_CHAINS_HCLK) on hclk"

# SUPPLY CHECKS
global_connect
check_supply_pins

write_db $::env(OUTPUT)
