read_db $::env(INPUT)
set block [ord::get_db_block]

# SCAN INPUTS
# Each line names a source flop and a target flop. The target's SI moves onto the source's QN net, as the stitcher
# would connect neighbours in a chain.
set file [open $::env(LINKS)]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+) (\S+)$} $line -> from to]} continue
  set source [$block findInst $from]
  set target [$block findInst $to]
  if {$source eq "NULL" || $target eq "NULL"} {
    utl::error FLW 90 "$from or $to is not in [file tail $::env(INPUT)]"
  }
  set scan_input [$target findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$source findITerm QN] getNet]
  utl::report "SI of $to now on the QN net of $from"
}
close $file

write_db $::env(OUTPUT)
