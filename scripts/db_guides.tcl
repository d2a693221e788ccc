# Writes each net's global-route guides from a flow database, one line a net: name, count, then layer and box of each
# guide in database units. Two databases whose DEF and guides are equal hold the same placement, wiring and guides.
# Usage: INPUT=x.odb OUTPUT=x.guides openroad -no_init -no_splash -exit scripts/db_guides.tcl
foreach name {INPUT OUTPUT} {
  if {![info exists ::env($name)]} {
    puts stderr "db_guides: $name is not set"
    exit 1
  }
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
set n 0
foreach net [$block getNets] {
  set gl {}
  foreach g [$net getGuides] {
    set b [$g getBox]
    lappend gl "[[$g getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
    incr n
  }
  puts $out "[$net getName] [llength $gl] [join $gl {;}]"
}
close $out
puts "guides: $n"
