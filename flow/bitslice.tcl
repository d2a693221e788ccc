source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set tiles $::env(LANE_TILES)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slot_rows $::env(SLOT_ROWS)

# REGISTERS BY NAME
# Instance names are matched without their escapes. A lane register is PATH/OPERAND[bit], or PATH/OPERAND for a single
# bit, and a path-metric register PATH/BANK[state*width+bit], each with the synthesis suffix after the last index.
set lane_pattern [string map {. \\. {[*]} {\[([0-9]+)\]}} $::env(SLICE_LANE_PATH)]
set operands [lsearch -all -inline -not -exact $::env(SLICE_OPERANDS) |]
set band_of [dict create]
set band 0
foreach word $::env(SLICE_OPERANDS) {
  if {$word eq "|"} {
    incr band
  } else {
    dict set band_of $word $band
  }
}
set bands [expr {$band + 1}]
set operand_pattern [join [lmap operand $operands {string map {[ \\[ ] \\] . \\.} $operand}] |]
set lane_regexp "^${lane_pattern}/($operand_pattern)(?:\\\[(\[0-9\]+)\\\])?(\\\$|\$)"
set lane_any_regexp "^${lane_pattern}/"
set pm_regexp "^[string map {. \\.} $::env(SLICE_PM_PATH)]/([join $::env(SLICE_PM_REGISTERS) |])\\\[(\[0-9\]+)\\\](\\\$|\$)"
set lane_registers [dict create]
set pm_found {}
set unlisted {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $lane_regexp $name -> lane operand bit]} {
    if {$bit eq ""} {
      set bit 0
    }
    dict set matched $operand 1
    dict lappend lane_registers $lane [list [lsearch -exact $operands $operand] $bit $inst [dict get $band_of $operand]]
  } elseif {[regexp $lane_any_regexp $name]} {
    lappend unlisted $name
  } elseif {[regexp $pm_regexp $name -> register index]} {
    set bank [lsearch -exact $::env(SLICE_PM_REGISTERS) $register]
    lappend pm_found [list $bank [expr {$index / $::env(SLICE_PM_WIDTH)}] [expr {$index % $::env(SLICE_PM_WIDTH)}] $inst]
  }
}

# Every lane register must have a slot, so a register that the operand list does not name stops the stage.
if {[llength $unlisted]} {
  utl::error FLW 54 "[llength $unlisted] lane registers are not in SLICE_OPERANDS, as [lrange $unlisted 0 3]"
}
set absent {}
foreach operand $operands {
  if {![dict exists $matched $operand]} {
    lappend absent $operand
  }
}
if {[llength $absent]} {
  utl::warn FLW 55 "no register matches the operands $absent"
}

# With fewer lanes than tiles (LANES = 2), each lane takes an equal share of the width.
set lanes [dict size $lane_registers]
if {$lanes == 0 || $lanes > $tiles} {
  utl::error FLW 50 "lane registers found for $lanes lanes, expected 1 to $tiles ($lane_regexp)"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $lane_registers $lane]} {
    utl::error FLW 53 "no registers of lane $lane match $lane_regexp"
  }
}
set tile_width [expr {([$core xMax] - [$core xMin]) / $lanes}]
if {![llength $pm_found]} {
  utl::error FLW 51 "no path-metric registers match $pm_regexp"
}

# PATH-METRIC REGISTERS BY READER
# Each metric register is placed with the butterfly input that reads it. In cycle c lane l, butterfly b reads states
# j = 2 LANES c + 2l + b and j + 32, so state s lies in lane ((s mod 32) / 2) mod LANES, at input 2b + s / 32 of that
# lane, and the banks and cycles of one input fill its column bit by bit.
set states [expr {[tcl::mathfunc::max {*}[lmap entry $pm_found {lindex $entry 1}]] + 1}]
set half [expr {$states / 2}]
set pm_registers [dict create]
foreach entry $pm_found {
  lassign $entry bank state bit inst
  set j [expr {$state % $half}]
  set lane [expr {($j / 2) % $lanes}]
  set input [expr {2 * ($j % 2) + $state / $half}]
  set cycle [expr {$j / (2 * $lanes)}]
  dict lappend pm_registers $lane [list $input $bit $bank $cycle $inst]
}

# FREE SITES
# Each row lists the spans that fixed cells, macros, blockages and already slotted registers take.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Nearest free site to x in row y for a cell of the given width, within the slot tolerance.
proc free_site {x y width} {
  upvar #0 rows rows taken taken site_width site_width core core dbu dbu
  if {![dict exists $rows $y]} {
    return ""
  }
  set reach [expr {int($::env(SLOT_TOLERANCE) * $dbu / $site_width)}]
  set base [expr {[$core xMin] + (($x - [$core xMin] + $site_width / 2) / $site_width) * $site_width}]
  for {set step 0} {$step <= 2 * $reach} {incr step} {
    set candidate [expr {$base + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    set inside 0
    foreach span [dict get $rows $y] {
      if {$candidate >= [lindex $span 0] && $candidate + $width <= [lindex $span 1]} {
        set inside 1
        set orient [lindex $span 2]
      }
    }
    if {!$inside} continue
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return [list $candidate $orient]
    }
  }
  return ""
}

# SLOTS
# Registers fill columns of SLOT_ROWS rows from the top down, columns spread evenly across the lane's tile under the
# north band: one band for each group of the lane's pipeline stages, then the path-metric registers it reads. A position
# that falls on a macro, halo or blockage is skipped, so a column folds around it and the group takes another column.
# Slotted registers are locked, so that global placement keeps them and arranges their logic around them.
set band_bottom [$core yMax]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] == [$core yMax]} {
      set band_bottom [expr {min($band_bottom, [$box yMin])}]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set band_bottom [expr {$band_bottom - round($::env(MACRO_HALO) * $dbu)}]
set first_row [expr {[$core yMin] + (($band_bottom - [$core yMin]) / $row_height - 2) * $row_height}]

proc slot_positions {tile_x top count width} {
  upvar #0 keepouts keepouts tile_width tile_width row_height row_height slot_rows slot_rows core core
  set columns [expr {max(1, ($count + $slot_rows - 1) / $slot_rows)}]
  while 1 {
    set pitch [expr {$tile_width / double($columns)}]
    set positions {}
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($tile_x + ($column + 0.5) * $pitch - $width / 2.0)}]
      for {set row 0} {$row < $slot_rows} {incr row} {
        set y [expr {$top - $row * $row_height}]
        set clear [expr {$y >= [$core yMin]}]
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$x < $kx1 && $x + $width > $kx0 && $y < $ky1 && $y + $row_height > $ky0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend positions [list $x $y]
        }
      }
    }
    if {[llength $positions] >= $count || $pitch < 2 * $width} {
      return $positions
    }
    incr columns
  }
}

set slot_file [open $::env(BUILD)/slots.txt w]
set missed {}
set placed 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tile_x [expr {[$core xMin] + $lane * $tile_width}]
  set lane_list [lsort -integer -index 1 [dict get $lane_registers $lane]]
  set lane_list [lsort -integer -index 0 $lane_list]
  set pm_list [dict get $pm_registers $lane]
  foreach index {3 2 1 0} {
    set pm_list [lsort -integer -index $index $pm_list]
  }
  set pm_list [lmap entry $pm_list {list {*}[lrange $entry 0 1] [lindex $entry end]}]
  set groups {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend groups lane$lane.band$band [lsearch -all -inline -index 3 -exact $lane_list $band]
  }
  lappend groups lane$lane.pm $pm_list
  set top $first_row
  foreach {label group} $groups {
    set widest [tcl::mathfunc::max 0 {*}[lmap entry $group {[[lindex $entry 2] getMaster] getWidth}]]
    set positions [slot_positions $tile_x $top [llength $group] $widest]
    foreach entry $group position $positions {
      if {$entry eq ""} break
      set inst [lindex $entry 2]
      set width [[$inst getMaster] getWidth]
      if {$position eq ""} {
        lappend missed [$inst getName]
        continue
      }
      lassign $position x y
      set site [free_site $x $y $width]
      if {$site eq ""} {
        lappend missed [$inst getName]
      } else {
        lassign $site legal_x orient
        $inst setOrient $orient
        $inst setLocation $legal_x $y
        $inst setPlacementStatus LOCKED
        dict lappend taken $y [list $legal_x [expr {$legal_x + $width}]]
        incr placed
      }
      puts $slot_file [format "%s %.3f %.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $label]
    }
    set top [expr {$top - ($slot_rows + 4) * $row_height}]
  }
}
close $slot_file
if {[llength $missed]} {
  utl::error FLW 52 "[llength $missed] registers found no free site within $::env(SLOT_TOLERANCE) um of their slot, as [lrange $missed 0 3]"
}
utl::report "bit-slice placement: $placed registers in $lanes lanes, of which [llength $pm_found] path-metric registers"

write_db $::env(OUTPUT)
