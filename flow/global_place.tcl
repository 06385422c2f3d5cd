source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS
# Every endpoint is timed and every register clocked. The check prints nothing
# on a clean design.
utl::teeStringBegin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks]
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_clean eq "0" || $setup_messages ne ""} {
  error "$::env(SDC_FILE) leaves endpoints or registers untimed:\n$setup_messages"
}

# MACROS
# Every SRAM is fixed inside the core, turned as planned, on the site grid, with
# its top edge on the routing pitch, and clear of every other macro's halo.
set core_box [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [dbu $macro_halo]
set macro_faults {}
dict for {row banks} $macro_rows {
  foreach bank $banks {
    set inst [dict get $sram_insts $bank]
    set box [$inst getBBox]
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$core_box contains $rect]} {
      lappend macro_faults "$bank lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_faults "$bank is not fixed"
    }
    if {[$inst getOrient] ne [dict get $macro_orient $row]} {
      lappend macro_faults "$bank is turned [$inst getOrient], not [dict get $macro_orient $row]"
    }
    if {([$box xMin] - [$core_box xMin]) % $site_width != 0} {
      lappend macro_faults [format "%s at x %.3f um is off the site grid" $bank [um [$box xMin]]]
    }
    set top [um [$box yMax]]
    set offset [expr {$top - $macro_top_offset - round(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch}]
    if {abs($offset) > 0.005} {
      lappend macro_faults [format "%s top edge %.3f um is off the %.1f um pitch" $bank $top $macro_top_pitch]
    }
    dict for {other_bank other} $sram_insts {
      set other_box [$other getBBox]
      if {[string compare $bank $other_bank] < 0 && [$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo
          && [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
        lappend macro_faults "$bank and $other_bank overlap or share a halo"
      }
    }
  }
}
if {[llength $macro_faults] > 0} {
  error "illegal macro placement:\n[join [lsort -unique $macro_faults] \n]"
}

# SUPPLIES
# The grid must be one piece on each net, and every supply pin of every cell on
# its net. The cells' own rail connections are checked after legalization.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $layout_dir/reports/grid_$net.rpt]} {
    error "the $net grid is not connected, see reports/grid_$net.rpt"
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are not on their supply: [lrange $floating 0 9]"
}

# UNIT REGIONS
# A register-table unit is a crossbar, every table bit feeding many lanes, and
# its wires overflow a band that it is strung along. Each is held to a box with
# two to three times its cell area in rows. A cell goes with a unit when every
# register that it feeds is that unit's, or when no other unit feeds it, so a
# read-back multiplexer stays at its table and only the read word runs to the
# register file.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__s?e?df|__s?dl} [$master getName]]}]
}

# Instance names keep the netlist's escapes before brackets.
proc register_unit {inst units} {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      return $unit
    }
  }
  return other
}

# Each gate gets the units of the registers that it reaches, walking back from
# the register inputs or forward from their outputs.
proc cone_units {units direction} {
  set reached {}
  set front {}
  foreach inst [$::block getInsts] {
    if {[is_register $inst]} {
      dict set reached $inst [list [register_unit $inst $units]]
      lappend front $inst
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      set from [dict get $reached $inst]
      set neighbours {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {$direction eq "back" && [$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lappend neighbours [$driver getInst]
          }
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
          foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
              lappend neighbours [$sink getInst]
            }
          }
        }
      }
      foreach neighbour $neighbours {
        if {[is_register $neighbour]} {
          continue
        }
        set old [expr {[dict exists $reached $neighbour] ? [dict get $reached $neighbour] : {}}]
        set new [lsort -unique [concat $old $from]]
        if {$new ne $old} {
          dict set reached $neighbour $new
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return $reached
}

set units [dict keys $unit_regions]
set fed [cone_units $units back]
set feeding [cone_units $units forward]
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_register $inst]} {
    set unit [register_unit $inst $units]
  } else {
    set sinks [expr {[dict exists $fed $inst] ? [dict get $fed $inst] : {}}]
    set sources [lsearch -all -inline -not [expr {[dict exists $feeding $inst] ? [dict get $feeding $inst] : {}}] other]
    set unit other
    if {[llength $sinks] == 1 && $sinks ne "other"} {
      set unit [lindex $sinks 0]
    } elseif {[llength $sources] == 1} {
      set unit [lindex $sources 0]
    }
  }
  if {$unit ne "other"} {
    dict lappend members $unit $inst
  }
}

set middle_y [expr {([[[dict get $sram_insts [lindex [dict get $macro_rows south] 0]] getBBox] yMax] \
  + [[[dict get $sram_insts [lindex [dict get $macro_rows north] 0]] getBBox] yMin]) / 2}]
dict for {unit place} $unit_regions {
  lassign $place row west east reach
  set edges {}
  foreach column [list $west $east] {
    if {$column < [llength [dict get $macro_rows $row]]} {
      lappend edges [[[dict get $sram_insts [lindex [dict get $macro_rows $row] $column]] getBBox] xMin]
    } else {
      lappend edges [$core_box xMax]
    }
  }
  lassign $edges x0 x1
  set row_box [[dict get $sram_insts [lindex [dict get $macro_rows $row] 0]] getBBox]
  set row_east [[[dict get $sram_insts [lindex [dict get $macro_rows $row] end]] getBBox] xMax]
  set boxes {}
  if {$row eq "north"} {
    set y0 [expr {$reach eq "half" ? $middle_y : [$row_box yMax]}]
    lappend boxes [list $x0 $y0 $x1 [$core_box yMax]]
    if {$reach eq "column"} {
      lappend boxes [list $row_east $middle_y $x1 [$row_box yMax]]
    }
  } else {
    set y1 [expr {$reach eq "half" ? $middle_y : [$row_box yMin]}]
    lappend boxes [list $x0 [$core_box yMin] $x1 $y1]
    if {$reach eq "column"} {
      lappend boxes [list $row_east [$row_box yMin] $x1 $middle_y]
    }
  }
  set name [string map {. _ [ _ ] {}} $unit]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set box [lindex $boxes 0]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict get $members $unit] {
    $group addInst $inst
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  puts [format "region %s: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f" $unit \
    [llength [dict get $members $unit]] $area {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {um $value}]]
}

# GLOBAL PLACEMENT
# conb_1 beside some cells breaks the well rules, so it keeps a site free on each
# side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The placer judges routes on the layers and capacity of the congestion report.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1-met5 $route_layer_adjustment
set_global_routing_layer_adjustment met5 $top_layer_adjustment
global_placement -density $place_density

# The regions steer this global placement only, since repair buffers join no
# region. The channel density limits stay for the second placement after the
# repair (detailed placement stage).
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_stage 3_global_place
