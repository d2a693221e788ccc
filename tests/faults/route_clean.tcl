source flow/route_check.tcl
check_route_clean tests/faults/eco_drc.rpt
puts "route clean: tests/faults/eco_drc.rpt"
