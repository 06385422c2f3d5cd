# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_box [$block getCoreArea]
set grid_x0 [um [$core_box xMin]]
set grid_y0 [um [$core_box yMin]]
set grid_x1 [um [$core_box xMax]]
set grid_y1 [um [$core_box yMax]]

# MACRO STRIPES
# A turned macro has its met4 supply stripes along its north and south edges,
# parallel to the met5 straps. Each gets a met5 strap of its own width exactly
# over it, across the whole core, so that it meets the met4 straps of every
# channel. Rows share stripe heights, so each height is taken once.
set macro_straps {}
dict for {bank inst} $sram_insts {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        if {[$rect dx] < [$rect dy]} {
          error "SRAM $bank has an upright met4 stripe; is the macro turned?"
        }
        dict set macro_straps [list $net [$rect yMin] [$rect yMax]] 1
      }
    }
  }
}

# CORE STRAPS
# The bands and macro rows each get met5 straps of both nets, evenly spaced, about
# one pair per pitch and at least one pair in each. Over the macros met5 is the
# only layer left for signals, and the channel cells there draw little, so the
# rows take a wider pitch.
set edges [list $grid_y0 $grid_y1]
set row_bottoms {}
dict for {bank inst} $sram_insts {
  lappend edges [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]
  lappend row_bottoms [um [[$inst getBBox] yMin]]
}
set edges [lsort -real -unique $edges]
set met5_spacing [um [[$tech findLayer met5] getSpacing]]
set core_straps {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
  set pitch [expr {$y0 in $row_bottoms ? $met5_row_pitch : $met5_pitch}]
  set count [expr {2 * max(1, round(($y1 - $y0) / $pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]
    set y [expr {round($y / 0.01) * 0.01}]
    set low [dbu [expr {$y - $met5_width / 2.0}]]
    set high [dbu [expr {$y + $met5_width / 2.0}]]
    foreach key [dict keys $macro_straps] {
      lassign $key other_net other_low other_high
      if {$low < $other_high + [dbu $met5_spacing] && $high > $other_low - [dbu $met5_spacing]} {
        error "met5 strap at $y um runs into a macro strap"
      }
    }
    lappend core_straps [list [expr {$i % 2 == 0 ? "VDD" : "VSS"}] $low $high]
  }
}

# CHANNEL STRAPS
# The channel centres lie equally far apart, since the channels either side of
# the middle one are equally wide. met4 pairs repeat at a whole fraction of that
# distance, so a pair stands centred in every channel.
proc channel_center {column} {
  set west [um [[[dict get $::sram_insts [lindex $::macro_rows 1 $column]] getBBox] xMax]]
  set east [um [[[dict get $::sram_insts [lindex $::macro_rows 1 [expr {$column + 1}]]] getBBox] xMin]]
  return [expr {($west + $east) / 2.0}]
}
set channel_center [channel_center 0]
set met4_pitch [expr {([channel_center 1] - $channel_center) / $met4_per_column}]
set met4_pitch [expr {round($met4_pitch / 0.01) * 0.01}]
if {abs(([channel_center 2] - [channel_center 1]) - ([channel_center 1] - $channel_center)) > 1.0} {
  error "the channel centres are not equally spaced"
}
set met4_offset [expr {$channel_center - $met4_pitch / 4.0 - $grid_x0}]
set met4_offset [expr {$met4_offset - floor($met4_offset / $met4_pitch) * $met4_pitch}]
set met4_offset [expr {round($met4_offset / 0.01) * 0.01}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
  -offset $met4_offset -starts_with POWER

# A macro's stripes come in pairs of both nets, 1.66 um apart. Each pair is one
# strap set, since two sets that close are taken for a short.
set stripes [lsort -integer -index 1 [dict keys $macro_straps]]
foreach {lower upper} $stripes {
  lassign $lower net low high
  lassign $upper other_net other_low other_high
  if {$net eq $other_net || $other_low - $high > [dbu 5.0]} {
    error "macro stripes do not pair up: $lower $upper"
  }
  set width [um [expr {$high - $low}]]
  add_pdn_stripe -grid core -layer met5 -number_of_straps 2 \
    -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] \
    -width $width -spacing [um [expr {$other_low - $high}]] \
    -offset [expr {[um [expr {($low + $high) / 2}]] - $grid_y0}] \
    -pitch [expr {$grid_y1 - $grid_y0}] -extend_to_boundary
}
foreach strap $core_straps {
  lassign $strap net low high
  add_pdn_stripe -grid core -layer met5 -nets $net -number_of_straps 1 \
    -width [um [expr {$high - $low}]] -offset [expr {[um [expr {($low + $high) / 2}]] - $grid_y0}] \
    -pitch [expr {$grid_y1 - $grid_y0}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros need no straps of their own: this grid only puts via arrays between
# their met4 stripes and the met5 straps over them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $layout_dir/reports/grid_$net.rpt
}

# FEED POINTS
# Both ends of every met5 strap, at the die edge, for the IR analysis and sign-off.
set feeds [open $layout_dir/reports/feed_points.csv w]
puts $feeds "net,layer,x,y"
foreach net {VDD VSS} {
  set vsrc [open $layout_dir/reports/$net.vsrc w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire getDX] < [$wire getDY]} {
        continue
      }
      set y [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      set width [um [$wire getDY]]
      foreach x [list [um [expr {[$wire xMin] + [$wire getDY] / 2}]] [um [expr {[$wire xMax] - [$wire getDY] / 2}]]] {
        puts $feeds [format "%s,met5,%.3f,%.3f" $net $x $y]
        puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" $x $y $width [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
      }
    }
  }
  close $vsrc
}
close $feeds
