# CLOCK TRUNK
# An H-tree of inverters from the clk pin to one tap for each cell of a
# trunk_columns x trunk_rows grid over the core. Every branch of one level has
# the same length and the same cells, so the taps are reached together. A
# repeater goes in for each trunk_spacing um of a branch, and a cell that would
# stand on a macro moves to the nearest free row.
set trunk_master [$db findMaster $trunk_cell]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $trunk_halo}] [expr {[um [$box yMin]] - $trunk_halo}] \
      [expr {[um [$box xMax]] + $trunk_halo}] [expr {[um [$box yMax]] + $trunk_halo}]]
  }
}

proc free_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, $::core_x0 + 2.0), $::core_x1 - 10.0)}]
  set y [expr {min(max($y, $::core_y0 + 2.0), $::core_y1 - 4.0)}]
  return [list $x $y]
}

proc clock_cell {master name x y input_net} {
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [expr {[$master findMTerm Y] ne "NULL" ? "Y" : "X"}]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  return $net
}

set trunk_nets {}
proc trunk_cell {name x y input_net} {
  set net [clock_cell $::trunk_master $name $x $y $input_net]
  lappend ::trunk_nets $net
  return $net
}

proc branch {name x0 y0 x1 y1 input_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {int(ceil($length / $::trunk_spacing)) - 1}]
  set net $input_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set net [trunk_cell ${name}_r$index [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return [list $net $repeaters]
}

# ROOT AND STEM
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set net [trunk_cell clk_trunk_root $pin_x $core_y1 $clock_net]
lassign [branch clk_trunk_stem $pin_x $core_y1 $centre_x $centre_y $net] net stem_repeaters
set inverters [expr {1 + $stem_repeaters}]

# H-TREE
# Each level halves the cells along their longer side, counted in grid cells.
set cell_width [expr {($core_x1 - $core_x0) / $trunk_columns}]
set cell_height [expr {($core_y1 - $core_y0) / $trunk_rows}]
set nodes [list [list $centre_x $centre_y [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $net clk_trunk]]
while {[lindex $nodes 0 2] > $cell_width + 1.0 || [lindex $nodes 0 3] > $cell_height + 1.0} {
  set next {}
  foreach node $nodes {
    lassign $node x y width height net name
    set node_net [trunk_cell ${name}_n $x $y $net]
    set horizontal [expr {$width / $cell_width >= $height / $cell_height}]
    foreach side {0 1} {
      set sign [expr {$side ? 1 : -1}]
      if {$horizontal} {
        set child [list [expr {$x + $sign * $width / 4.0}] $y [expr {$width / 2.0}] $height]
      } else {
        set child [list $x [expr {$y + $sign * $height / 4.0}] $width [expr {$height / 2.0}]]
      }
      lassign $child child_x child_y
      lassign [branch ${name}_$side $x $y $child_x $child_y $node_net] branch_net repeaters
      lappend next [concat $child [list $branch_net ${name}_$side]]
    }
  }
  incr inverters [expr {1 + $repeaters}]
  set nodes $next
}

# TAPS
# A tap is an inverter or a buffer, whichever leaves an even count of
# inverters from the pin.
set tap_master [$db findMaster [expr {$inverters % 2 ? $trunk_cell : $trunk_tap_buffer}]]
set tap_nets {}
set tap_cells {}
foreach node $nodes {
  lassign $node x y width height net name
  set tap_net [clock_cell $tap_master ${name}_tap $x $y $net]
  lappend tap_nets $tap_net
  lappend tap_cells [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
    [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}] $tap_net]
}

foreach iterm $sinks {
  lassign [pin_location $iterm] x y
  set x [um $x]
  set y [um $y]
  set nearest {}
  set nearest_distance inf
  foreach cell $tap_cells {
    lassign $cell x0 y0 x1 y1 tap_net
    set distance [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
    if {$distance < $nearest_distance} {
      set nearest $tap_net
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}

# LEAVES
# Each tap drives a buffer for each group of its sinks, placed at the group.
# Registers without a gate get leaves of their own, since they are reached a
# gate's delay earlier and are delayed on their own below.
set leaf_master [$db findMaster $leaf_cell]
set leaf_cells {}
foreach tap_net $tap_nets {
  set gated {}
  set ungated {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match *sdlclkp* [$master getName]] || [$master isBlock]} {
      lappend gated $iterm
    } else {
      lappend ungated $iterm
    }
  }
  set groups [split_group $gated $leaf_span $leaf_size]
  if {[llength $ungated] > 0} {
    lappend groups $ungated
  }
  set number 0
  foreach group $groups {
    lassign [group_centre $group] x y
    incr number
    set name [$tap_net getName]_leaf$number
    set leaf_net [clock_cell $leaf_master $name [um $x] [um $y] $tap_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaf_cells $name
  }
}

# TAP COPIES
# A tap with more than tap_leaves leaves gets copies beside it on its own input,
# one for each further group of at most tap_leaves of its leaves, split by
# location; the group nearest the tap stays on it. Each tap net then reaches a
# part of its grid cell, with sharper edges at the leaves, and the branch in
# front gains only the copies' input pins.
set tap_copies 0
set copy_nets {}
foreach tap_net $tap_nets {
  set tap_inst [[$tap_net getFirstOutput] getInst]
  set leaves {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves $iterm
    }
  }
  if {[llength $leaves] <= $tap_leaves} {
    continue
  }
  set groups [split_group $leaves 1e9 $tap_leaves]
  lassign [pin_location [$tap_inst findITerm A]] tap_x tap_y
  set nearest 0
  set nearest_distance inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set input_net [[$tap_inst findITerm A] getNet]
  lassign [$tap_inst getLocation] x y
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    incr tap_copies
    set copy_net [clock_cell [$tap_inst getMaster] [$tap_inst getName]_copy$tap_copies [um $x] [um $y] $input_net]
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend copy_nets $copy_net
  }
}
lappend tap_nets {*}$copy_nets
puts "tap copies $tap_copies"

global_connect
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}
