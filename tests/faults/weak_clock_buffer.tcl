set database build/flow/final.odb
read_db $database
set block [ord::get_db_block]

# Clock port at the top of a net's tree, through buffers and clock gates
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# BRANCH BUFFER
# The core_clk buffer that drives the most other tree cells, so that a few hundred registers sit below it.
set chosen ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set branches 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![$master isSequential] && ![$master isBlock]} {
      incr branches
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {$branches > $most && [root_port $net] eq "core_clk"} {
    set chosen $driver
    set most $branches
  }
}
if {$chosen eq ""} {
  utl::error FLW 1 "no buffer of the core_clk tree drives another tree cell in $database"
}

# A hold buffer has the pins of a buffer and far less drive, so every register below it falls far behind the rest.
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set old_master [[$chosen getMaster] getName]
if {![$chosen swapMaster $weak]} {
  utl::error FLW 2 "[$chosen getName] cannot take HB1xp67_ASAP7_75t_L"
}
puts "weak_clock_buffer: [$chosen getName] ($old_master, driving $most tree cells) is now HB1xp67_ASAP7_75t_L"
write_db $database
