if {![info exists ::env(INPUT)] || ![file exists $::env(INPUT)]} {
  error "INPUT must name a flow database"
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set every [expr {[info exists ::env(EVERY)] && $::env(EVERY)}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc table {header rows} {
  puts ".. list-table::"
  puts "   :header-rows: 1"
  puts ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts [string trimright [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]]
      set first 0
    }
  }
  puts ""
}

# SIGNAL PINS
# Each pin goes to its nearest die edge, and its place along that edge is the centre of its shape.
set edge_order {west east south north}
set pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
  set edge [lindex $edge_order [lsearch $distances [tcl::mathfunc::min {*}$distances]]]
  set along [expr {$edge in {west east} ? $y : $x}]
  set across [expr {$edge in {west east} ? "x = [microns $x]" : "y = [microns $y]"}]
  set size "[microns [expr {[$shape xMax] - [$shape xMin]}]] x [microns [expr {[$shape yMax] - [$shape yMin]}]]"
  set name [$port getName]
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] || $every} {
    set bus $name
    set index ""
  }
  dict lappend pins [list $edge $bus] [list $along $index $name [[$shape getTechLayer] getName] $size $across]
}

# A bus is cut into runs wherever two of its bits lie more than ten pin pitches apart, and a run of one bit is
# listed as a single pin.
set pitches {}
foreach edge $edge_order {
  set places {}
  dict for {key members} $pins {
    if {[lindex $key 0] eq $edge} {
      lappend places {*}[lmap member $members {lindex $member 0}]
    }
  }
  set places [lsort -integer $places]
  for {set position 1} {$position < [llength $places]} {incr position} {
    lappend pitches [expr {[lindex $places $position] - [lindex $places [expr {$position - 1}]]}]
  }
}
set pin_pitch [tcl::mathfunc::min {*}$pitches]

set runs {}
dict for {key members} $pins {
  set run {}
  foreach member [lsort -integer -index 0 $members] {
    if {[llength $run] && [lindex $member 0] - [lindex $run end 0] > 10 * $pin_pitch} {
      lappend runs [list $key $run]
      set run {}
    }
    lappend run $member
  }
  lappend runs [list $key $run]
}

set rows {}
foreach entry $runs {
  lassign $entry key members
  set edge [lindex $key 0]
  lassign [lindex $members 0] low - first_name layer size across
  lassign [lindex $members end] high - last_name
  set order [lsearch $edge_order $edge]
  if {[llength $members] == 1} {
    lappend rows [list $order $low [list "$edge ($across)" "``$first_name``" $layer $size [microns $low] "" "" ""]]
    continue
  }
  set indices [lmap member $members {lindex $member 1}]
  if {$indices eq [lsort -integer $indices]} {
    set note "lowest bit first"
  } elseif {$indices eq [lsort -integer -decreasing $indices]} {
    set note "highest bit first"
  } else {
    set note "bits not in index order"
  }
  set others {}
  dict for {other_key other_members} $pins {
    if {[lindex $other_key 0] ne $edge || $other_key eq $key} continue
    foreach member $other_members {
      if {[lindex $member 0] > $low && [lindex $member 0] < $high} {
        lappend others [list [lindex $member 0] ``[lindex $member 2]``]
      }
    }
  }
  if {[llength $others]} {
    append note ", with [join [lmap other [lsort -integer -index 0 $others] {lindex $other 1}] {, }] among them"
  }
  set range [tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]
  lappend rows [list $order $low [list "$edge ($across)" "``[lindex $key 1]\[$range\]``" $layer $size \
    "[microns $low] (``$first_name``)" "[microns $high] (``$last_name``)" [microns $pin_pitch] $note]]
}
set rows [lmap row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {lindex $row 2}]

# The edge is named on its first row only.
set previous ""
set rows [lmap row $rows {
  set edge [lindex $row 0]
  if {$edge eq $previous} {
    lset row 0 ""
  }
  set previous $edge
  set row
}]
table {Edge Pins Layer {Shape (um)} {First (um)} {Last (um)} {Pitch (um)} Note} $rows

# MACROS
# A keep-out is the widest placement blockage that abuts a side of the macro along its whole length.
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set keepouts [dict create west 0 south 0 east 0 north 0]
  foreach blockage $blockages {
    set covers_y [expr {[$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]}]
    set covers_x [expr {[$blockage xMin] <= [$box xMin] && [$blockage xMax] >= [$box xMax]}]
    set widths [dict create \
      west [expr {$covers_y && [$blockage xMax] == [$box xMin] ? [$box xMin] - [$blockage xMin] : 0}] \
      east [expr {$covers_y && [$blockage xMin] == [$box xMax] ? [$blockage xMax] - [$box xMax] : 0}] \
      south [expr {$covers_x && [$blockage yMax] == [$box yMin] ? [$box yMin] - [$blockage yMin] : 0}] \
      north [expr {$covers_x && [$blockage yMin] == [$box yMax] ? [$blockage yMax] - [$box yMax] : 0}]]
    dict for {side width} $widths {
      if {$width > [dict get $keepouts $side]} {
        dict set keepouts $side $width
      }
    }
  }
  set sides [lmap {side width} $keepouts {expr {$width ? "$side [format %g [microns $width]]" : [continue]}}]
  lappend rows [list "``[$inst getName]``" "``[[$inst getMaster] getName]``" [$inst getOrient] \
    "[microns [$box xMin]], [microns [$box yMin]]" "[microns [$box xMax]], [microns [$box yMax]]" [join $sides {, }]]
}
table {Instance Macro Orientation {Lower left (um)} {Upper right (um)} {Keep-out (um)}} [lsort -dictionary -index 0 $rows]

# SUPPLY STRAPS ON M8 AND M9
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {M8 M9}} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set span [list [$shape yMin] [$shape yMax]]
      } else {
        set width [expr {[$shape yMax] - [$shape yMin]}]
        set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set span [list [$shape xMin] [$shape xMax]]
      }
      dict lappend straps [list [$net getName] [$layer getName] [string tolower [$layer getDirection]] $width] [list $along {*}$span]
    }
  }
}
if {[dict size $straps]} {
  set rows {}
  dict for {key members} $straps {
    lassign $key net layer direction width
    set members [lsort -integer -index 0 $members]
    set centres [lmap member $members {lindex $member 0}]
    set pitch ""
    if {[llength $centres] > 1} {
      set pitch [microns [expr {[lindex $centres 1] - [lindex $centres 0]}]]
    }
    set low [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
    lappend rows [list "$layer $net [lindex $centres 0]" [list $layer $net $direction [format %g [microns $width]] \
      [llength $members] [microns [lindex $centres 0]] [microns [lindex $centres end]] $pitch "[microns $low] to [microns $high]"]]
  }
  set rows [lmap row [lsort -dictionary -index 0 $rows] {lindex $row 1}]
  table {Layer Net Direction {Width (um)} Count {First centre (um)} {Last centre (um)} {Pitch (um)} {Extent (um)}} $rows
}
