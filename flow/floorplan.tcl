source $::env(FLOW)/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE SIZE
# The outline was sized at the RTL freeze from 56% utilization of that netlist and is fixed since. Its height steps by
# 2.16 um so that rows (0.27) and the M4 pin grid of the north-flush macros (0.048) both line up, and its width by
# four sites a tile.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {abs($macro_area - $::env(MACRO_AREA)) > 1.0} {
  utl::error FLW 10 "macro area [format %.1f $macro_area] um2 differs from the planned $::env(MACRO_AREA) um2"
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set tile_width [expr {$core_width / $::env(LANE_TILES)}]
set margin $::env(CORE_MARGIN)
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
utl::report [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACROS BY MASTER
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend memories [[$inst getMaster] getName] [$inst getName]
  }
}
set expected [dict create fakeram_256x128 $::env(LANE_TILES) fakeram_256x64 $::env(LANE_TILES) fakeregfile_128x64 1 fakeram7_64x256 1]
dict for {master count} $expected {
  if {![dict exists $memories $master] || [llength [dict get $memories $master]] != $count} {
    utl::error FLW 11 "expected $count instances of $master"
  }
  dict set memories $master [lsort -dictionary [dict get $memories $master]]
}
set sample_banks [dict get $memories fakeram_256x128]
set twiddle_tables [dict get $memories fakeram_256x64]
set survivor [dict get $memories fakeregfile_128x64]
set config [dict get $memories fakeram7_64x256]

# MACRO PLACEMENT
# Each entry: instance, orientation, lower-left corner of its outline, and halo widths (west south east north).
# The halos are hard placement blockages with rows cut under them, since an odb halo box would lose its asymmetry.
set placements {}
set halo $::env(MACRO_HALO)
for {set lane 0} {$lane < $::env(LANE_TILES)} {incr lane} {
  set tile_x [expr {$x0 + $lane * $tile_width}]
  set twiddle [$block findInst [lindex $twiddle_tables $lane]]
  set sample [$block findInst [lindex $sample_banks $lane]]
  set twiddle_height [expr {[[$twiddle getMaster] getHeight] / double($dbu)}]
  set sample_width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
  set sample_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
  lappend placements [list $twiddle MY $tile_x [expr {$y1 - $twiddle_height}] [list 0 $halo $halo 0]]
  lappend placements [list $sample R0 [expr {$tile_x + $tile_width - $sample_width}] [expr {$y1 - $sample_height}] [list $halo $halo 0 0]]
}
set survivor_inst [$block findInst $survivor]
set survivor_width [expr {[[$survivor_inst getMaster] getWidth] / double($dbu)}]
set survivor_x [expr {round(($x0 + $x1 - $survivor_width) / 2.0 / 0.054) * 0.054}]
lappend placements [list $survivor_inst R0 $survivor_x $y0 [list $halo 0 0 0]]
set config_inst [$block findInst $config]
lappend placements [list $config_inst MY $x0 $y0 [list 0 0 $halo 0]]

set keepouts {}
foreach placement $placements {
  lassign $placement inst orient x y widths
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  lassign [lmap width $widths {expr {round($width * $dbu)}}] west south east north
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  lappend keepouts [list [expr {$bx0 - $west}] [expr {$by0 - $south}] [expr {$bx1 + $east}] [expr {$by1 + $north}]]
  foreach strip [list [list [expr {$bx0 - $west}] $by0 $bx0 $by1] [list [expr {$bx0 - $west}] [expr {$by0 - $south}] [expr {$bx1 + $east}] $by0] \
      [list $bx1 $by0 [expr {$bx1 + $east}] $by1] [list $bx0 $by1 $bx1 [expr {$by1 + $north}]]] {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 > $sx0 && $sy1 > $sy0} {
      odb::dbBlockage_create $block $sx0 $sy0 $sx1 $sy1
    }
  }
  utl::report [format "%-40s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# MACRO LEGALITY
check_macros

# PLACEMENT BLOCKAGE
# A band of 20 um along the configuration memory's east pin edge stays free of cells for its pin escape. Rows stop
# at it like at a halo, since a tap or end cap under a hard blockage fails the placement check.
set config_box [$config_inst getBBox]
set blockage [odb::dbBlockage_create $block [$config_box xMax] [$config_box yMin] \
  [expr {[$config_box xMax] + round($::env(CONFIG_BLOCKAGE) * $dbu)}] [$config_box yMax]]
set blockage_end [expr {([$config_box xMax] / double($dbu)) + $::env(CONFIG_BLOCKAGE)}]
set blockage_box [$blockage getBBox]
lappend keepouts [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]

# ROWS AROUND MACROS
# Rows stop at each macro's halo, and stubs shorter than two tap cells are dropped.
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set core_x0 [expr {round($x0 * $dbu)}]
set core_x1 [expr {round($x1 * $dbu)}]
set minimum_width [expr {round(2.0 * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_y [$row_box yMin]
  set row_top [$row_box yMax]
  set name [$row getName]
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < $row_top && $ky1 > $row_y} {
      lappend blocked [list $kx0 $kx1]
    }
  }
  if {![llength $blocked]} continue
  odb::dbRow_destroy $row
  set start $core_x0
  set segment 0
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $core_x1 $core_x1]]] {
    lassign $span bx0 bx1
    set end [expr {$core_x0 + (($bx0 - $core_x0) / $site_width) * $site_width}]
    if {$end - $start >= $minimum_width} {
      odb::dbRow_create $block ${name}_$segment $site $start $row_y $orient HORIZONTAL [expr {($end - $start) / $site_width}] $site_width
      incr segment
    }
    set start [expr {max($start, $core_x0 + (($bx1 - $core_x0 + $site_width - 1) / $site_width) * $site_width)}]
  }
}

# PINS
# West and east edges carry the streams, the south edge the bus, clocks and scan, clear of the
# configuration memory's blockage and of the survivor memory.
set die_x1 [expr {$x1 + $margin}]
set survivor_box [$survivor_inst getBBox]
set survivor_west [expr {[$survivor_box xMin] / double($dbu) - $halo}]
set survivor_east [expr {[$survivor_box xMax] / double($dbu) + $halo}]
lassign $::env(SAMPLE_PIN_RANGE) sample_low sample_high
lassign $::env(RESULT_PIN_RANGE) result_low result_high
set bus_range [list [expr {$blockage_end + 2}] [expr {$survivor_west - 2}]]
set clock_range [list [expr {$survivor_east + 2}] [expr {$survivor_east + 12}]]
set scan_range [list [expr {max($survivor_east + 14, ($x0 + $x1) / 2.0)}] [expr {$die_x1 - $margin - 2}]]
set pin_groups [list \
  [list {s_in_data[*] s_in_valid s_in_ready} left $sample_low $sample_high] \
  [list {r_out_data[*] r_out_valid r_out_last r_out_ready} right $result_low $result_high] \
  [list {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp irq} bottom {*}$bus_range] \
  [list {core_clk core_rst_n hclk hresetn} bottom {*}$clock_range] \
  [list {scan_en test_mode scan_in[*] scan_out[*]} bottom {*}$scan_range]]
set pin_file [open $::env(BUILD)/pin_ranges.txt w]
foreach group $pin_groups {
  lassign $group patterns edge low high
  set names [lmap port [get_ports $patterns] {get_full_name $port}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
  puts $pin_file [format "%s %.3f %.3f %s" $edge $low $high $names]
}
close $pin_file
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
