source $::env(BUILD)/setup.tcl
set_thread_count $::env(THREADS)

# DESIGN AND LIBRARIES
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
if {[file extension $::env(INPUT)] ne ".odb"} {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}
set_dont_use [get_lib_cells $dont_use]

# PARASITICS
source $platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_wire_rc -clock -layer M5

# EXTRACTION
# extract_parasitics keeps its networks in the database. The timer sees them only once the SPEF is read back, and
# a SPEF read without -corner left the fast corner on the slow one's wires.
proc annotate_extraction {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
}

# CONSTRAINTS
# Once the tree is built the SDC measures the port budgets from the registers' mean clock arrival, which needs
# parasitics before it is read.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
  if {$::env(CLOCK_TREE_BUILT) eq "extraction"} {
    annotate_extraction [file rootname $::env(OUTPUT)].spef
  } else {
    estimate_parasitics -$::env(CLOCK_TREE_BUILT)
  }
}
set ::numeric_budgets 1
# read_sdc only warns about a name that matches nothing, so any warning it prints stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd]]
if {[llength $sdc_messages]} {
  utl::error FLW 1 "$::env(SDC) does not read cleanly: [join $sdc_messages {; }]"
}
# The flow frees scan_en, which the SDC holds low, because repair leaves a constant net unbuffered. Its paths get
# ten cycles, the shift period, rather than the functional one. test_mode stays low, since freed it would time the
# reset pins through the synchronizer bypass.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
# scan_en reaches the scan_out ports only through the gates that hold them low in functional mode. Both modes hold
# scan_en constant, so the path exists only in the flow, where repair would chase it (-545 ps to scan_out[16]).
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# CHECKS
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    utl::error FLW 2 "[llength $floating] supply pins are unconnected, as [lrange $floating 0 4]"
  }
}

# Each macro lies inside the core, on the manufacturing grid, at R0 or MY, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      utl::error FLW 3 "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 5 "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 6 "$name has orientation [$inst getOrient]"
    }
    foreach other $placed {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
        utl::error FLW 7 "$name overlaps $other_name"
      }
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# LEGALIZATION AROUND THE SLOTS
# Repair may have resized a bit-slice register. One that still fits its slot is locked for detailed placement. One
# that now overlaps a fixed cell or another slotted register is legalized with the rest, and check_slots judges how
# far it went.
proc slotted_registers {} {
  set block [ord::get_db_block]
  set slotted {}
  set slot_file [open $::env(BUILD)/slots.txt]
  foreach line [split [read $slot_file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4} {
      lappend slotted [$block findInst [lindex $fields 0]]
    } elseif {[llength $fields]} {
      utl::error FLW 62 "the slot file has a line without instance, x, y and group: $line"
    }
  }
  close $slot_file
  if {"NULL" in $slotted} {
    utl::error FLW 61 "the slot file names instances that are not in the design"
  }
  return $slotted
}

proc legalize {} {
  set block [ord::get_db_block]
  set slotted [slotted_registers]
  set fixed_spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst $slotted {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set relocked 0
  foreach inst $slotted {
    set box [$inst getBBox]
    set fits 1
    foreach span [dict get $fixed_spans [$box yMin]] {
      lassign $span sx0 sx1 other
      if {$other ne $inst && [$box xMin] < $sx1 && [$box xMax] > $sx0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      $inst setPlacementStatus LOCKED
      incr relocked
    }
  }
  utl::report "$relocked of [llength $slotted] bit-slice registers locked for detailed placement"
  detailed_placement
  foreach inst $slotted {
    $inst setPlacementStatus PLACED
  }
}
