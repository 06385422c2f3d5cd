set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [rect_of [$block getCoreArea]]
set die [rect_of [$block getDieArea]]
lassign $core cx0 cy0 cx1 cy1

# MACRO GRID
# Each bank stands in its row and column, turned so that port 0 data faces west
# and the control edge faces the middle band.
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_bank_([ab][0-3])[./]} [$inst getName] -> bank]} {
    dict set sram_insts $bank $inst
  }
}
check [expr {[dict size $sram_insts] == 8}] "eight SRAM banks"

proc pin_side {inst pin} {
  set box [rect_of [[$inst findITerm $pin] getBBox]]
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  lassign $box px0 py0 px1 py1
  set distances [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
    south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set macro_top_limit 0.01
dict for {row banks} $macro_rows {
  set previous_x -1
  set row_y {}
  foreach bank $banks {
    set inst [dict get $sram_insts $bank]
    set orient [$inst getOrient]
    check [expr {$orient eq [dict get $macro_orient $row]}] "$bank orientation $orient in the $row row"
    check [expr {[pin_side $inst dout0\[0\]] eq "west"}] "$bank port 0 data faces west"
    check [expr {[pin_side $inst dout1\[0\]] eq "east"}] "$bank port 1 data faces east"
    set control [expr {$row eq "north" ? "south" : "north"}]
    check [expr {[pin_side $inst csb0] eq $control}] "$bank control edge faces the middle band"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$bank is fixed"

    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    check [expr {$x0 > $previous_x}] "$bank lies east of its west neighbour"
    set previous_x $x0
    lappend row_y $y0
    set top [um $y1]
    set offset [expr {$top - $macro_top_offset - round(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch}]
    check [expr {abs($offset) < $macro_top_limit}] [format "%s top edge %.2f um on the %.1f um grid" $bank $top $macro_top_pitch]
  }
  check [expr {[llength [lsort -unique $row_y]] == 1}] "$row row stands on one line"
}
set north_y [[[dict get $sram_insts [lindex [dict get $macro_rows north] 0]] getBBox] yMin]
set south_y [[[dict get $sram_insts [lindex [dict get $macro_rows south] 0]] getBBox] yMin]
check [expr {$north_y > $south_y}] "north row above south row"

# CHANNEL BITS
# The port bits of every bank come from the RTL. In each channel, and at each
# end, the A and B buses that meet must serve the same output bit.
set rtl [open $::env(CHECK_RTL)]
set text [read $rtl]
close $rtl
set port_bits {}
foreach {match port0 port1 bank} [regexp -all -inline {PORT0_BIT\s*\(\s*(\d+)\s*\)\s*,\s*\.PORT1_BIT\s*\(\s*(\d+)\s*\)\s*\)\s*u_bank_([ab][0-3])} $text] {
  dict set port_bits $bank [list $port0 $port1]
}
check [expr {[dict size $port_bits] == 8}] "port bits of eight banks in the RTL"

proc meets {west west_port east east_port where} {
  set west_bit [lindex [dict get $::port_bits $west] $west_port]
  set east_bit [lindex [dict get $::port_bits $east] $east_port]
  set tables [lsort [list [string index $west 0] [string index $east 0]]]
  check [expr {$west_bit == $east_bit && $tables eq {a b}}] \
    "$where: $west port $west_port bit $west_bit meets $east port $east_port bit $east_bit"
}
if {[dict size $port_bits] == 8} {
  set north [dict get $macro_rows north]
  set south [dict get $macro_rows south]
  meets [lindex $north 0] 0 [lindex $south 0] 0 "west end"
  foreach row {north south} {
    set banks [dict get $macro_rows $row]
    for {set column 1} {$column < 4} {incr column} {
      meets [lindex $banks [expr {$column - 1}]] 1 [lindex $banks $column] 0 "channel $column $row"
    }
  }
  meets [lindex $north 3] 1 [lindex $south 3] 1 "east end"
}

# KEEP-OUTS
# No standard cell inside a macro or its halo, and no row piece under the
# minimum width.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
dict for {bank inst} $sram_insts {
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [rect_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside macro halos"
set short_rows 0
foreach row [$block getRows] {
  lassign [rect_of [$row getBBox]] x0 y0 x1 y1
  if {[um [expr {$x1 - $x0}]] < $row_min_width} {
    incr short_rows
  }
}
check [expr {$short_rows == 0}] "$short_rows rows under $row_min_width um"

# UTILIZATION
# Standard cells with taps and buffers, without fill or decap, over the core less
# the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {__(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
check [expr {$utilization <= $utilization_limit}] [format "utilization %.1f%% within %d%%" $utilization $utilization_limit]

# PINS
# Each group of ports on its edge and layer; the span at the middle band, the
# DAC codes in code order from north to south.
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [rect_of $box] [[$box getTechLayer] getName]]
}

proc edge_of {rect} {
  lassign $rect x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$x0 == $dx0} { return west }
  if {$x1 == $dx1} { return east }
  if {$y0 == $dy0} { return south }
  if {$y1 == $dy1} { return north }
  return none
}

set pin_groups [list \
  west $horizontal_pin_layer {^(span_data\[[0-9]+\]|span_valid|squelch)$} \
  east $horizontal_pin_layer {^dac_code\[[0-9]+\]$} \
  north $vertical_pin_layer {^(s_axi_.*|clk|rst_n|axi_clk|axi_rst_n)$} \
  south $vertical_pin_layer {^(scan_in\[[0-9]\]|scan_out\[[0-9]\]|scan_en|test_mode)$}]
set misplaced {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed [pin_box $name]
  set matched 0
  foreach {edge layer pattern} $pin_groups {
    if {[regexp $pattern $name]} {
      set matched 1
      dict incr counts $edge
      if {[llength $placed] == 0 || [edge_of [lindex $placed 0]] ne $edge || [lindex $placed 1] ne $layer} {
        lappend misplaced $name
      }
    }
  }
  if {!$matched} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges and layers ([llength $misplaced] off: [lrange $misplaced 0 4])"
check [expr {[dict get $counts west] == 42 && [dict get $counts east] == 192}] "42 west pins and 192 east pins"

set middle_y0 [[[dict get $sram_insts [lindex [dict get $macro_rows south] 0]] getBBox] yMax]
set middle_y1 $north_y
set outside 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(span_data\[[0-9]+\]|span_valid|squelch)$} [$bterm getName]]} {
    lassign [lindex [pin_box [$bterm getName]] 0] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set margin [expr {round(10.0 * $dbu)}]
    if {$y < $middle_y0 - $margin || $y > $middle_y1 + $margin} {
      incr outside
    }
  }
}
check [expr {$outside == 0}] "span pins at the middle band ($outside outside)"
set previous_y $cy1
set in_order 1
for {set bit 0} {$bit < 192} {incr bit} {
  lassign [lindex [pin_box "dac_code\[$bit\]"] 0] x0 y0 x1 y1
  if {$y0 >= $previous_y} {
    set in_order 0
  }
  set previous_y $y0
}
check $in_order "dac_code pins in code order from north to south"

# ROUTING LAYERS
# Signals on met1 to met5, the grid on met1, met4 and met5, and no wire of
# either outside those.
check [expr {$signal_layers eq {met1 met5}}] "flow routes signals on $signal_layers"
set stray {}
# Signal wires are read from the DEF's NETS section, since the database gives
# no layer for each segment of a routed wire. The router writes one segment or
# via a line.
set channel [open $::env(CHECK_DEF)]
set section {}
set net_name {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> section]} {
    continue
  }
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
    set section {}
    continue
  }
  if {$section ne "NETS"} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net_name $name
  }
  # A segment has two points or a rectangle; a single point with a via name is
  # a via, named by its lower layer (li1 under every met1 pin access).
  if {[regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]
      && ([regexp -all {\(} $rest] >= 2 || [string match *RECT* $rest])
      && $layer ni {met1 met2 met3 met4 met5}} {
    lappend stray $net_name
  }
}
close $channel
foreach net [$block getNets] {
  # Via stacks from the rails to met4 land on small met2 and met3 patches.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {met1 met4 met5}
          && [$box getWireShapeType] ne "DRCFILL"} {
        lappend stray [$net getName]
      }
    }
  }
}
check [expr {[llength $stray] == 0}] "wires on allowed layers ([llength [lsort -unique $stray]] nets off)"

# SCAN CHAINS
# Chains run from scan_in to scan_out through each flop's scan data pin; eight
# of them, every flop on exactly one, one clock domain each, none ending on a
# flop fed from a port or the other domain.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dl?clkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

proc is_flop {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  return [clock_root $pin]
}

proc crosses_domain {inst domain} {
  set pending {}
  foreach pin {D DE SET_B RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 4000 || [lsearch [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] >= 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      if {[flop_clock $source] ne $domain} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] isBlock] || [regexp {__(s?dl|dlx|dlr)} [[$source getMaster] getName]]} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# Repair may put buffers, hold delay cells or inverter pairs (bufbuf and bufinv
# among them) between a flop and the next scan pin, so the search goes through
# them, and takes only a pin of even inversion.
proc next_scan_pin {net} {
  set pending [list $net 0]
  set found {}
  for {set step 0} {$step < 64 && [llength $pending] > 0} {incr step} {
    set pending [lassign $pending net inverted]
    foreach bterm [$net getBTerms] {
      if {[regexp "^$::scan_out_port\\\[" [$bterm getName]] && !$inverted} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {!$inverted} {
          lappend found $iterm
        }
      } elseif {[regexp {__(clkbuf|bufbuf|buf|clkinvlp|clkinv|bufinv|inv|dlygate[0-9a-z]+|dlymetal[0-9a-z]+|clkdlybuf[0-9a-z]+)_} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {[string match *inv* $kind] ? !$inverted : $inverted}]
          }
        }
      }
    }
  }
  return $found
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flop_total
  }
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set domains {}
  set last {}
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $flop_total} {
    set next [next_scan_pin $net]
    if {[llength $next] != 1} {
      break
    }
    set pin [lindex $next 0]
    if {[string match *dbBTerm* $pin]} {
      set ended [expr {[$pin getName] eq "$scan_out_port\[$chain\]"}]
      break
    }
    set inst [$pin getInst]
    dict incr on_chain [$inst getName]
    dict set domains [flop_clock $inst] 1
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  set domain [lindex [dict keys $domains] 0]
  check [expr {$ended && $length > 0}] "chain $chain runs from scan_in to scan_out ($length flops)"
  check [expr {[dict size $domains] == 1 && $domain in $scan_clocks}] "chain $chain stays in one domain ([dict keys $domains])"
  if {$last ne ""} {
    check [expr {![crosses_domain $last $domain]}] "chain $chain ends on [$last getName], no synchronizer first stage"
  }
}
set twice [llength [lsearch -all [dict values $on_chain] 2]]
check [expr {[dict size $on_chain] == $flop_total && $twice == 0}] \
  "every flop on one chain ([dict size $on_chain] of $flop_total)"

# Chains of the large domain differ by one flop at most; the small domain's
# chain holds that whole domain.
set sorted [lsort -integer $lengths]
set large [lrange $sorted 1 end]
check [expr {[lindex $large end] - [lindex $large 0] <= 1}] "chain lengths $lengths"

puts "[expr {$failures == 0 ? "PASS" : "FAIL"}] floorplan check, $failures failures"
if {$failures > 0} {
  error "$failures floorplan checks failed"
}
