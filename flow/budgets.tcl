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
