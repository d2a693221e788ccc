# Repair names each hold buffer hold<n>.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set stages {5_1_cts 5_2_cts_repair 6_1_global_route 6_2_route 6_3_eco 6_3_touchup 6_3_hold 6_4_fill 6_5_swaps final}
set previous ""
set first 1
foreach stage $stages {
  set file $build/$stage.odb
  if {![file exists $file]} {
    puts stderr "hold_ledger: $file is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names [dict create]
  set masters [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set added 0
  set removed 0
  if {!$first} {
    foreach name [dict keys $names] {
      if {![dict exists $previous $name]} {
        incr added
      }
    }
    foreach name [dict keys $previous] {
      if {![dict exists $names $name]} {
        incr removed
      }
    }
  }
  puts [format "%-17s hold buffers %5d, new %5d, gone %5d, masters: %s" $stage [dict size $names] $added $removed \
    [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}] ", "]]
  set previous $names
  set first 0
  odb::dbDatabase_destroy $db
}
