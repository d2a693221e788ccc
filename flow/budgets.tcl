# HOLD BUDGETS
# Numeric budgets put the fast corner's mean arrival into every -min delay, which at SS leaves each input about
# 125 ps short of hold, and hold repair buffered all of them. Hold repair therefore reads the SDC again with
# reference pins, right at each corner. Setup repair keeps the numbers, since with reference pins it re-timed the
# design after every move.
proc reference_budgets {} {
  set ::numeric_budgets 0
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk [mean_clock_arrival core_clk ss] [get_ports scan_en]
}

# HOLD CELLS
# Every SRAM input has a flat 50 ps hold time at every corner in the macros' one Liberty, and at FF the registers
# that drive them leave about 40 ps of it to repair. The kit's BUFx2 gives about 10 ps a stage there, so the tree
# stage of run r14 put 4,504 of its 4,925 hold buffers on SRAM inputs. The kit's delay cell HB4xp67, which the
# flow's dont-use list keeps out of synthesis and repair with the other xp cells, gives the same delay in fewer
# stages: on r14's tree it mended the same 1,595 endpoints with 1,833 buffers. It is allowed for hold repair only.
proc hold_cells {} {
  unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
}
