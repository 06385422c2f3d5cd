# GATE COPIES
# A clock gate whose registers spread wider than one leaf can drive is copied
# once for each group of them, and each copy stands at its group. The groups
# halve the registers along the longer side of their box until each spans at
# most gate_group_span um (half perimeter) and holds at most gate_group_size.
# The original gate keeps the group nearest to it.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_group {pins span size} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[um [expr {$span_x + $span_y}]] <= $span && [llength $pins] <= $size} {
    return [list $pins]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $pins {list [lindex [pin_location $pin] $axis] $pin}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_group $first $span $size] [split_group $second $span $size]]
}

proc group_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend pins $iterm
    }
  }
  set groups [split_group $pins $gate_group_span $gate_group_size]

  lassign [pin_location [$inst findITerm CLK]] gate_x gate_y
  set nearest 0
  set nearest_distance inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }

  set number 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set master [$db findMaster [expr {[llength $group] > $gate_strong_size ? $gate_strong_cell : $gate_cell}]]
    lassign [group_centre $group] x y
    if {$index == $nearest} {
      $inst swapMaster $master
      $inst setLocation $x $y
      continue
    }
    incr number
    set copy [odb::dbInst_create $block $master [$inst getName]_copy$number]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$number]
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
detailed_placement
