# One corner a session, since with several loaded the fast view takes the slow corner's clock-to-output.
set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW)/load.tcl

write_timing_model -library_name bcp_$::env(VIEW_CORNER) $::env(OUTPUT)
