# Gives every unplaced cell a made-up PLACED location in the core, so that flow/scan_stitch.tcl, which needs
# placed flops, can stitch chains without a global placement. The chain order follows these locations and means
# nothing for timing or wiring; only the logic of the stitched database is used.
read_db $::env(INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin] - 2000}]
set height [expr {[$core yMax] - [$core yMin] - 2000}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isPlaced]} continue
  $inst setLocation [expr {[$core xMin] + ($count * 7919) % $width}] [expr {[$core yMin] + ($count * 104729) % $height}]
  $inst setPlacementStatus PLACED
  incr count
}
utl::report "gave $count cells made-up locations"
write_db $::env(OUTPUT)
