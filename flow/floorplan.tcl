source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The core starts on whole sites and rows from the die corner, and the die
# leaves the same margin beyond its far side.
set site_obj NULL
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_obj $found
  }
}
set site_width [um [$site_obj getWidth]]
set row_height [um [$site_obj getHeight]]

set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# MACROS
# A turned macro is as wide as the master is tall. Columns snap to whole sites, and
# each row's top edge to the pitch that routed cleanly.
set sram [$db findMaster $sram_master]
set macro_width [um [$sram getHeight]]
set macro_height [um [$sram getWidth]]

set north_top [expr {$core_y1 - $north_band}]
set north_top [expr {round(($north_top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
set north_y [expr {$north_top - $macro_height}]
set south_top [expr {$north_y - $middle_band}]
set south_top [expr {round(($south_top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
set south_y [expr {$south_top - $macro_height}]
set row_y [dict create north $north_y south $south_y]

foreach {row banks} $macro_rows {
  set column 0
  set offset $west_column
  foreach bank $banks {
    set x [expr {$core_x0 + round($offset / $site_width) * $site_width}]
    if {$column < [llength $channel_widths]} {
      set offset [expr {$offset + $macro_width + [lindex $channel_widths $column]}]
    }
    set inst [dict get $sram_insts $bank]
    place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $row]] \
      -orientation [dict get $macro_orient $row] -exact
    puts [format "macro %s %-28s %s at %.2f %.2f" $row [$inst getName] [dict get $macro_orient $row] $x [dict get $row_y $row]]
    incr column
  }
}

# CHANNELS
# Region edges from the placed macros, for the pins, blockages and grid below.
set macro_columns {}
foreach bank [lindex $macro_rows 1] {
  set box [[dict get $sram_insts $bank] getBBox]
  lappend macro_columns [list [um [$box xMin]] [um [$box xMax]]]
}
set middle_y0 [expr {$south_y + $macro_height}]
set middle_y1 $north_y
set middle_center [expr {($middle_y0 + $middle_y1) / 2.0}]
puts [format "bands: south %.2f middle %.2f north %.2f" \
  [expr {$south_y - $core_y0}] [expr {$middle_y1 - $middle_y0}] [expr {$core_y1 - $north_y - $macro_height}]]
for {set column 0} {$column < 3} {incr column} {
  set west_edge [lindex $macro_columns $column 1]
  set east_edge [lindex $macro_columns [expr {$column + 1}] 0]
  puts [format "channel %d: %.2f um, x %.2f to %.2f" [expr {$column + 1}] [expr {$east_edge - $west_edge}] $west_edge $east_edge]
}
puts [format "west column %.2f um, east column %.2f um" \
  [expr {[lindex $macro_columns 0 0] - $core_x0}] [expr {$core_x1 - [lindex $macro_columns 3 1]}]]

# Partial blockages hold each channel to a density that leaves room for its
# buses. Global placement removes them again.
for {set column 0} {$column < 3} {incr column} {
  set x0 [lindex $macro_columns $column 1]
  set x1 [lindex $macro_columns [expr {$column + 1}] 0]
  foreach y [list $south_y $north_y] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y] [dbu $x1] [dbu [expr {$y + $macro_height}]]]
    $blockage setMaxDensity $channel_density
  }
}

# MOUTH
# Soft blockage over the east end of the middle band, where the band's
# horizontal wires meet the east column.
set east_edge [lindex $macro_columns 3 1]
set mouth [odb::dbBlockage_create $block [dbu [expr {$east_edge - 200.0}]] [dbu $middle_y0] [dbu $east_edge] [dbu $middle_y1]]
$mouth setSoft

# CHANNEL MOUTHS
# Soft blockages over the outer end of each channel half, where the channel's
# wires turn into the band.
for {set column 0} {$column < 3} {incr column} {
  set x0 [lindex $macro_columns $column 1]
  set x1 [lindex $macro_columns [expr {$column + 1}] 0]
  set south_mouth [odb::dbBlockage_create $block [dbu $x0] [dbu $south_y] [dbu $x1] [dbu [expr {$south_y + 90.0}]]]
  $south_mouth setSoft
  set north_mouth [odb::dbBlockage_create $block [dbu $x0] [dbu [expr {$north_y + $macro_height - 90.0}]] [dbu $x1] [dbu [expr {$north_y + $macro_height}]]]
  $north_mouth setSoft
}

# PINS
# Pins are centred on a line along one edge, at a fixed pitch, in list order.
proc place_pin_line {pins layer edge center pitch} {
  set count [llength $pins]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $start] }
      east  { set location [list $::die_x1 $start] }
      north { set location [list $start $::die_y1] }
      south { set location [list $start 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc bus {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West: the span enters at the middle band, listed north to south.
set west_pins [concat {squelch span_valid} [bus span_data 39 0]]
place_pin_line [lreverse $west_pins] $horizontal_pin_layer west $middle_center $west_pin_pitch

# East: the DAC codes in code order, dac_code[0] at the north end.
set east_span [expr {$core_height - 2 * $east_pin_margin}]
set track3 [expr {[um [[$tech findLayer $horizontal_pin_layer] getPitch]]}]
set east_pitch [expr {floor($east_span / 191.0 / $track3) * $track3}]
place_pin_line [lreverse [bus dac_code 0 191]] $horizontal_pin_layer east \
  [expr {($core_y0 + $core_y1) / 2.0}] $east_pitch

# North: clocks and resets at the centre, the read channels west of them and the
# write channels east.
set read_pins [concat [bus s_axi_araddr 11 0] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] s_axi_rvalid s_axi_rready]
set write_pins [concat s_axi_awready s_axi_awvalid [bus s_axi_awaddr 0 11] \
  s_axi_wready s_axi_wvalid [bus s_axi_wstrb 0 3] [bus s_axi_wdata 0 31] \
  s_axi_bready s_axi_bvalid [bus s_axi_bresp 0 1]]
set north_pins [concat $read_pins {rst_n clk axi_clk axi_rst_n} $write_pins]
place_pin_line $north_pins $vertical_pin_layer north [expr {($core_x0 + $core_x1) / 2.0}] $north_pin_pitch

# South: one scan pair per eighth of the edge, test controls at the centre.
set pair_step [expr {($core_width - 2 * $south_pin_margin) / ($scan_chains - 1)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + $south_pin_margin + $chain * $pair_step}]
  place_pin_line [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] $vertical_pin_layer south $x $north_pin_pitch
}
place_pin_line {scan_en test_mode} $vertical_pin_layer south [expr {($core_x0 + $core_x1) / 2.0}] $north_pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

source $flow_dir/tapcells.tcl
source $flow_dir/power_grid.tcl

write_stage 1_floorplan
