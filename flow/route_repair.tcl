set ::clock_tree_built 1
set corners {slow fast typical}
source [file join [file dirname [info script]] route_setup.tcl]

# SLEW LIMIT
# Every repair of this stage, the hold repair among them, keeps the slew margin
# under the constraints' limit, which each reading of the constraints sets
# again.
set repair_slew_limit [expr {$design_slew_limit * (100 - $route_slew_margin) / 100.0}]
set_max_transition $repair_slew_limit [current_design]

# PARASITICS
# Extracted from the routed wires, with the largest RC at the slow corner and the
# smallest at the fast one, as sign-off reads them.
proc load_parasitics {} {
  foreach corner $::corners {
    extract_parasitics -ext_model_file [dict get $::corner_rc $corner]
    write_spef $::layout_dir/reports/route_repair_$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $::layout_dir/reports/route_repair_$corner.spef
  }
  read_constraints
}

# LAYERS
# As for the global route.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1-met5 $route_layer_adjustment
set_global_routing_layer_adjustment met5 $top_layer_adjustment
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set congestion_options {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion_options -allow_congestion
}

# REPAIR
# Slew, load, setup and hold on the extracted wires, then the incremental global
# route of the nets that the repair touched or whose pins moved. With timing
# off, only slow clock leaves are split, and hold repaired behind them; with
# the clock step "ports", late port registers move up their clock path instead,
# and with "drivers" the buffers that drive slow clock leaves grow a size.
proc repair {cluster_size timing {clock_step leaves}} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$timing} {
    # scan_en and test_mode are held by case analysis in the functional mode,
    # which keeps repair off their trees, so the case is lifted for the slew
    # repair. On the first routed final revision sign-off found 659 scan enable
    # pins over the slew limit.
    unset_case_analysis [get_ports [list $::scan_enable test_mode]]
    repair_design
    set_case_analysis 0 [get_ports [list $::scan_enable test_mode]]
    repair_timing -setup
  }
  # Hold last, on the clock arrivals behind the split leaves: a split without
  # it left the final revision 0.033 ns short of hold at the fast corner.
  if {$clock_step eq "ports"} {
    move_port_clocks
  } elseif {$clock_step eq "sram"} {
    trim_sram_clocks
  } elseif {$clock_step eq "drivers"} {
    strengthen_clock_leaves
  } elseif {$clock_step eq "balance"} {
    balance_clock_leaves
  } elseif {$clock_step eq "none"} {
  } else {
    split_clock_leaves $cluster_size
  }
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $::route_hold_margin
  set_dont_use $::hold_delay_cells

  # Only new and resized cells are legalized, so that few routed nets move.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental {*}$::congestion_options
}

# CLOCK LEAVES
# Where the router led a leaf clock net round a crowded area, its registers see
# a slow edge at typical, where sign-off reads it (up to 0.295 ns in the first
# routed final revision, against sign-off's 0.150 ns). The sinks of each such
# net are grouped by place, a few to a group, and each group gets a buffer at
# its middle, so that the detour drives only buffer inputs and the registers
# hang on short nets. One buffer for a whole net left a net of eleven
# flip-flops with the same detour behind it (0.18 pF, 0.350 ns at typical).
# A net still slow in a later round is split again, two sinks to a buffer, and
# then one.
#
# A split puts one more cell on the clock path of every sink of the net, and
# on the routed layouts of pass 8 the splits and the tuning of the tree that
# had to make up for them took the clk skew at the slow corner from 0.614 and
# 0.468 ns after detailed routing to 0.897 and 1.079 ns. So the driver of a
# slow leaf first grows a size, and a driver at its largest size gets a copy
# for the farther half of its sinks (see copy_leaf_driver). Only a net that
# neither mends is split.
set leaf_cluster_size 4
set clock_buffer_sizes {1 2 4 8 16}
set plain_buffer_sizes {1 2 4 6 8 12 16}
set clock_gate_sizes {1 2 4}

# Sinks {name x y} in groups of about size, by a few rounds of k-means from
# sinks spread along x.
proc cluster_sinks {sinks size} {
  set count [expr {int(ceil([llength $sinks] / double($size)))}]
  if {$count <= 1} {
    return [list $sinks]
  }
  set sorted [lsort -real -index 1 $sinks]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set sink [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $sink 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink name x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] > 0} {
        lset centres $i [list [mean [lmap sink $group {lindex $sink 1}]] [mean [lmap sink $group {lindex $sink 2}]]]
      }
    }
  }
  return [lsearch -all -inline -not -exact $groups {}]
}
# Clock gates' clock pins count with the registers', as in the final report:
# after the placement for routes the slowest edge at typical was at a gate.
proc slow_clock_leaves {} {
  set slow_leaves {}
  set clock_pins [all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
      lappend clock_pins [get_pins [$inst getName]/CLK]
    }
  }
  foreach pin $clock_pins {
    with_output_to_variable text {report_slews -scenes typical -digits 4 $pin}
    foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$slew > $::leaf_slew_limit} {
        dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return $slow_leaves
}

# The driver of a slow leaf, a buffer or a clock gate, one size up. Returns 1
# if it grew.
proc grow_leaf_driver {net_name} {
  set driver [[$::block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} $master -> prefix size]} {
    set sizes $::clock_buffer_sizes
  } elseif {[regexp {^(sky130_fd_sc_hd__buf_)([0-9]+)$} $master -> prefix size]} {
    set sizes $::plain_buffer_sizes
  } elseif {[regexp {^(sky130_fd_sc_hd__sdlclkp_)([0-9]+)$} $master -> prefix size]} {
    set sizes $::clock_gate_sizes
  } else {
    return 0
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return 0
  }
  set grown $prefix[lindex $sizes [expr {$index + 1}]]
  replace_cell [get_cells [$inst getName]] $grown
  puts "slow clock leaf $net_name: driver [$inst getName] grown to $grown"
  return 1
}

# A copy of a buffer, inverter or clock gate that drives a slow leaf, on the
# driver's own inputs and beside it, takes over the farther half of its sinks, so that the
# sinks keep the number of cells on their clock path. A copy at the middle of
# the farther half lengthened the net in front of it, and on the base of pass 16
# the sinks behind that net came up to 0.45 ns later. The copy's net is named
# apart from the copy, since a SPEF file that gives a net and an instance one
# name lost the net's parasitics in sign-off. Returns 1 if a copy was made. An
# inverter's copy keeps the polarity, since it takes the same input; its output
# pin is named as on the driver.
set leaf_copies 0

proc copy_leaf_driver {net_name} {
  set net [$::block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set inputs [expr {[regexp {__sdlclkp_} [[$inst getMaster] getName]] ? {CLK GATE SCE} : {A}}]
  foreach pin $inputs {
    set input [$inst findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend sinks [list $iterm [um $pin_x] [um $pin_y]]
  }
  if {[llength $sinks] < 2} {
    return 0
  }

  lassign [$inst getLocation] driver_x driver_y
  set far {}
  set far_distance -1
  foreach group [cluster_sinks $sinks [expr {int(ceil([llength $sinks] / 2.0))}]] {
    set x [mean [lmap sink $group {lindex $sink 1}]]
    set y [mean [lmap sink $group {lindex $sink 2}]]
    set distance [expr {abs($x - [um $driver_x]) + abs($y - [um $driver_y])}]
    if {$distance > $far_distance} {
      set far $group
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }
  if {[llength $far] == [llength $sinks]} {
    return 0
  }

  incr ::leaf_copies
  set copy [odb::dbInst_create $::block [$inst getMaster] clock_copy_$::leaf_copies]
  set copy_net [odb::dbNet_create $::block clock_copy_net_$::leaf_copies]
  $copy_net setSigType CLOCK
  foreach pin $inputs {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $driver_x $driver_y
  $copy setPlacementStatus PLACED
  puts [format "slow clock leaf %s: driver %s copied as %s for %d of %d sinks round %.0f %.0f um" \
    $net_name [$inst getName] [$copy getName] [llength $far] [llength $sinks] $far_x $far_y]
  return 1
}

proc split_clock_leaves {cluster_size} {
  set slow_leaves [slow_clock_leaves]
  foreach net_name [dict keys $slow_leaves] {
    if {[grow_leaf_driver $net_name] || [copy_leaf_driver $net_name]} {
      continue
    }
    set sinks {}
    foreach iterm [[$::block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [um $pin_x] [um $pin_y]]
      }
    }
    foreach cluster [cluster_sinks $sinks $cluster_size] {
      set x [mean [lmap sink $cluster {lindex $sink 1}]]
      set y [mean [lmap sink $cluster {lindex $sink 2}]]
      insert_buffer -buffer_cell $::clock_leaf_cell -load_pins [lmap sink $cluster {lindex $sink 0}] \
        -location [list $x $y] -buffer_name clock_leaf -net_name clock_leaf
    }
  }
  puts "slow clock leaves: [dict size $slow_leaves]"
}

# PORT REGISTERS
# Sign-off holds the clock arrival of every register that takes data from an
# input port or gives data to an output port, through logic alone, within 0.5 ns
# of their mean at each corner (port skew). Those registers, clock gates whose
# enable comes from a port among them, are found by walking the netlist from
# the ports; the clock ports, scan enable, test mode and the resets, which the
# functional mode holds or times by a delay alone, are left out. The registers
# at the ends of the scan chains count, as sign-off counts them.
set port_skew_aim 0.4

proc is_register {inst} {
  return [regexp {__(s?e?df|sdlclkp|dlx|dlr)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set skip [concat $::scan_clocks [list $::scan_enable test_mode rst_n axi_rst_n]]
  set registers {}
  set seen {}
  set queue {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$net eq "NULL" || $port in $skip} {
      continue
    }
    lappend queue [list [$bterm getIoType] $net]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item direction net
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {$direction eq "INPUT" && [$iterm isInputSignal] && [$mterm getSigType] ne "CLOCK"} {
        if {[is_register $inst]} {
          dict set registers [$inst getName] 1
        } else {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend queue [list INPUT [$other getNet]]
            }
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set registers [$inst getName] 1
        } else {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
              lappend queue [list OUTPUT [$other getNet]]
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# The timer's pin of an instance, with the brackets of its name taken
# literally.
proc instance_pin {inst_name pin_name} {
  return [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
}

# Rising arrival at a pin at the slow corner, midway between early and late,
# with its clock: {clock seconds}, or {} where none arrives.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# Each port register whose clock arrives more than the aim after the mean of
# its clock moves its clock pin up its own clock path, past plain buffers only,
# so that it stays behind the same clock gate, to the first net that the clock
# reaches within the aim of the mean. Returns the moves made.
proc move_port_clocks {} {
  set arrivals {}
  foreach name [port_registers] {
    set found [pin_arrival [instance_pin $name CLK]]
    if {[llength $found] == 2} {
      dict set arrivals [lindex $found 0] $name [lindex $found 1]
    }
  }
  set moves {}
  dict for {clock times} $arrivals {
    set average [mean [dict values $times]]
    dict for {name time} $times {
      if {$time - $average <= $::port_skew_aim} {
        continue
      }
      set iterm [[$::block findInst $name] findITerm CLK]
      set net [$iterm getNet]
      set target ""
      for {set step 0} {$step < 10} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {![regexp {__(clk)?buf_[0-9]+$} [[$buffer getMaster] getName]]} {
          break
        }
        set input [$buffer findITerm A]
        set net [$input getNet]
        set found [pin_arrival [instance_pin [$buffer getName] A]]
        if {[llength $found] != 2} {
          break
        }
        if {[lindex $found 1] - $average <= $::port_skew_aim} {
          set target $net
          break
        }
      }
      if {$target eq ""} {
        puts [format "port register %s: %.3f ns after the mean, no net up its clock path within the aim" $name [expr {$time - $average}]]
        continue
      }
      $iterm disconnect
      $iterm connect $target
      puts [format "port register %s: %.3f ns after the mean of %d, moved to %s" $name [expr {$time - $average}] [dict size $times] [$target getName]]
      lappend moves $name
    }
  }
  return $moves
}

# A register moved up its clock path hangs on a net that was built for other
# loads, and the wire to it can slow that net's edge: in a trial with another
# global route (pass 9) the step hung one base register 44 to 50 um from the
# pins of a net driven by a clkbuf_1, and three final-revision registers on one
# split leaf net, and sign-off read 159.56 and 234.38 ps of clock slew at
# typical (limit 150). A split would put a buffer in front of the moved
# registers and make them late again, so the buffer that drives each slow
# clock leaf grows a size instead, which also brings its sinks earlier.
proc strengthen_clock_leaves {} {
  set grown 0
  foreach net_name [dict keys [slow_clock_leaves]] {
    incr grown [grow_leaf_driver $net_name]
  }
  return $grown
}

# SRAM CLOCK PINS
# The delay cells in front of each SRAM clock pin were counted on the
# placement's estimate, to meet the mean of the pin's capture registers. On the
# routed base of pass 16 four pins came 0.17 to 0.33 ns after that mean, and
# the latest of them set the clk skew. A pin later than its capture registers
# by more than half the delay cell in front of it loses that cell, and the next,
# until it is not. The first cell of a chain stays, since it drives the pin
# from beside it: on placement seed 4 of the final revision (pass 21) a pin
# that lost its only cell hung on its leaf's wire from a driver far away, and
# its clock slew stayed at 0.255 ns at typical, which copies of that driver
# beside itself could not mend. Returns the late pins, as {pin offset} pairs,
# or with trim set the number of cells taken out.
proc late_sram_clocks {{trim 0}} {
  set arrivals [dict get [clock_arrivals slow] clk]
  set late {}
  set removed 0
  dict for {bank inst} $::sram_insts {
    foreach port {0 1} {
      set sram_pin "[$inst getName]/clk$port"
      set captures {}
      dict for {pin time} $arrivals {
        if {[string first "u_bank_$bank.cap$port\[" $pin] == 0} {
          lappend captures $time
        }
      }
      if {[llength $captures] == 0 || ![dict exists $arrivals $sram_pin]} {
        error "no clock arrival at $sram_pin or its capture registers"
      }
      set offset [expr {[dict get $arrivals $sram_pin] - [mean $captures]}]
      set iterm [$inst findITerm clk$port]
      while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ne $::clock_delay_cell || ![string match clock_delay* [$cell getName]]} {
          break
        }
        set input [$cell findITerm A]
        set feeder [[$input getNet] getFirstOutput]
        if {$feeder eq "NULL" || [[[$feeder getInst] getMaster] getName] ne $::clock_delay_cell
            || ![string match clock_delay* [[$feeder getInst] getName]]} {
          break
        }
        set cell_delay [expr {[lindex [pin_arrival [instance_pin [$cell getName] X]] 1]
          - [lindex [pin_arrival [instance_pin [$cell getName] A]] 1]}]
        if {$offset <= $cell_delay / 2.0} {
          break
        }
        if {!$trim} {
          lappend late [list $sram_pin $offset]
          break
        }
        set output_net [$driver getNet]
        foreach sink [$output_net getITerms] {
          if {[$sink isInputSignal]} {
            $sink disconnect
            $sink connect [$input getNet]
          }
        }
        puts [format "SRAM clock pin %s: %.3f ns after its capture registers, delay cell %s taken out" \
          $sram_pin $offset [$cell getName]]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        set offset [expr {$offset - $cell_delay}]
        incr removed
      }
    }
  }
  return [expr {$trim ? $removed : $late}]
}

proc trim_sram_clocks {} {
  return [late_sram_clocks 1]
}

proc late_port_registers {} {
  set late 0
  set arrivals {}
  foreach name [port_registers] {
    set found [pin_arrival [instance_pin $name CLK]]
    if {[llength $found] == 2} {
      dict set arrivals [lindex $found 0] $name [lindex $found 1]
    }
  }
  dict for {clock times} $arrivals {
    set average [mean [dict values $times]]
    foreach time [dict values $times] {
      if {$time - $average > $::port_skew_aim} {
        incr late
      }
    }
  }
  return $late
}

# LEAF BALANCE
# The delay cells in front of the leaves were counted on the placement's
# estimate, and the routed tap nets reach their leaves up to 0.25 ns apart from
# it: on placement seed 3 of the base the latest registers sat behind a leaf
# with three delay cells and the earliest behind one with one, for 0.679 ns of
# skew. On the routed wires, a leaf whose latest register lies within
# balance_band of the latest of all loses the delay cell next to it, if its
# earliest register then stays after the earliest of all, and a leaf whose
# earliest register lies within balance_band of the earliest of all gains one,
# if its latest then stays before the latest of all. Either move must leave the
# paths into (or out of) the leaf's registers balance_slack of setup beyond the
# cell's delay: on the final revision of pass 31 a move without that check took
# setup from +0.011 to -0.125 ns. While the latest register lies past
# insertion_aim, a leaf among the latest that has a leaf gate and no delay cell
# loses its gate instead (with a delay cell put in where the leaf would
# otherwise come before the earliest of all), under the same conditions: on the
# final revision with the leaf target at 2.92 ns, a gated leaf of the north-west
# tap reached its registers at 3.507 ns. Returns the cells taken out and put in.
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_|sdlclkp} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[leaf_registers [$output getNet]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Worst setup slack at the slow corner through the given pin of each register,
# its data inputs (D) or its outputs (Q); a macro counts with all its pins.
proc register_slack {names side} {
  set worst 1e9
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "no register $name"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {($side eq "Q" && ![$iterm isOutputSignal]) || ($side eq "D" && [$iterm isOutputSignal])} {
        continue
      }
      set slack [get_property [get_pins $name/[$mterm getName]] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The logic cells whose outputs reach the pin alone: the cone behind it, up to
# nets that also feed something else. The repair may have remapped or buffered
# a leaf gate's OR trees, so the cells are found by their connections, not by
# their names: on the final revision of pass 36 an or3 that the repair had put
# into an OR tree was left with an undriven input when only the named OR cells
# were taken out.
proc exclusive_cone {iterm} {
  set cells {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {__(s?dlclkp|s?e?df|dl[xr]|conb)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cells
}

# Takes the leaf gate in front of leaf_inst out, with the logic that feeds its
# enable and test enable alone, and hangs the leaf on the tap net again.
proc remove_leaf_gate {leaf_inst gate} {
  set tap_net [[$gate findITerm CLK] getNet]
  set cells [concat [exclusive_cone [$gate findITerm GATE]] [exclusive_cone [$gate findITerm SCE]]]
  set or_cells [llength $cells]
  lappend cells $gate
  set input [$leaf_inst findITerm A]
  $input disconnect
  $input connect $tap_net
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      error "net [$net getName] keeps pins after leaf gate [$leaf_inst getName]_gate came out"
    }
  }
  return $or_cells
}

proc clock_latest {corner} {
  return [tcl::mathfunc::max {*}[dict values [dict get [clock_arrivals $corner] clk]]]
}

proc balance_clock_leaves {} {
  set arrivals {}
  dict for {pin time} [dict get [clock_arrivals slow] clk] {
    dict set arrivals [string map {\\ {}} $pin] $time
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set removed 0
  set added 0
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[regexp {_leaf[0-9]+$} [$inst getName]] && [regexp {__clkbuf_} [[$inst getMaster] getName]]} {
      lappend leaves $inst
    }
  }
  foreach inst $leaves {
    set times {}
    set registers {}
    foreach pin [leaf_registers [[$inst findITerm X] getNet]] {
      set key [string map {\\ {}} $pin]
      if {[dict exists $arrivals $key]} {
        lappend times [dict get $arrivals $key]
        dict set registers [file dirname $pin] 1
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set leaf_latest [tcl::mathfunc::max {*}$times]
    set leaf_earliest [tcl::mathfunc::min {*}$times]
    set input [$inst findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$leaf_latest > $latest - $::balance_band && $latest > $::insertion_aim && $cell ne "NULL"
        && [$cell getName] eq "[$inst getName]_gate" && [string match *sdlclkp* [[$cell getMaster] getName]]} {
      set gate_delay [expr {[lindex [pin_arrival [instance_pin [$cell getName] GCLK]] 1]
        - [lindex [pin_arrival [instance_pin [$cell getName] CLK]] 1]}]
      set refill [expr {$leaf_earliest - $gate_delay < $earliest}]
      set shift [expr {$gate_delay - ($refill ? $::leaf_delay_step : 0.0)}]
      if {$shift <= 0.0 || $leaf_earliest - $shift < $earliest
          || [register_slack [dict keys $registers] D] < $shift + $::balance_slack} {
        continue
      }
      set or_cells [remove_leaf_gate $inst $cell]
      if {$refill} {
        insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list [$inst getName]/A] \
          -buffer_name clock_delay -net_name clock_delay
        incr added
      }
      puts [format "leaf %s: latest register %.3f ns, leaf gate and %d enable cells taken out%s" [$inst getName] \
        $leaf_latest $or_cells [expr {$refill ? ", delay cell put in" : ""}]]
      incr removed
    } elseif {$leaf_latest > $latest - $::balance_band && $cell ne "NULL"
        && [[$cell getMaster] getName] eq $::clock_delay_cell && [string match clock_delay* [$cell getName]]} {
      set cell_delay [expr {[lindex [pin_arrival [instance_pin [$cell getName] X]] 1]
        - [lindex [pin_arrival [instance_pin [$cell getName] A]] 1]}]
      if {$leaf_earliest - $cell_delay < $earliest
          || [register_slack [dict keys $registers] D] < $cell_delay + $::balance_slack} {
        continue
      }
      set feed [[$cell findITerm A] getNet]
      set output_net [$driver getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      puts [format "leaf %s: latest register %.3f ns, delay cell taken out" [$inst getName] $leaf_latest]
      incr removed
    } elseif {$leaf_earliest < $earliest + $::balance_band && $leaf_latest + $::leaf_delay_step < $latest
        && [register_slack [dict keys $registers] Q] >= $::leaf_delay_step + $::balance_slack} {
      insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list [$inst getName]/A] \
        -buffer_name clock_delay -net_name clock_delay
      puts [format "leaf %s: earliest register %.3f ns, delay cell put in" [$inst getName] $leaf_earliest]
      incr added
    }
  }
  puts "leaf balance: $removed delay cells or leaf gates taken out, $added delay cells put in"
  return [expr {$removed + $added}]
}

# ROUTE
# First on top of the old wires, which keeps most nets as the repair timed them.
# Where that leaves violations after a few rounds, the nets that the report
# names lose their wires and are routed again among the others; then every
# wire is routed again on the guides of the incremental global route, which
# keep the ways that the repair timed. Only if that fails too does the whole
# route start again. On the base revision the route on the old wires kept
# shorts at the east mouth of the middle band, between the linearizer regions
# (x 1,870 to 1,930 um, y 600 to 720 um), and moving the repair's new cells out
# of there did not clear them; a fresh route closed, but with longer wires on
# the die-crossing nets, and setup fell from -0.76 to -1.22 ns.
set route_options [list \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -output_drc $layout_dir/reports/route_repair_drc.rpt \
  -verbose 1]
if {[info exists ::env(ROUTE_EXTRA_ARGS)]} {
  lappend route_options {*}$::env(ROUTE_EXTRA_ARGS)
}
set route_rounds 10

# Nets named by the violations of the last report.
proc violation_nets {} {
  set nets {}
  set channel [open $::layout_dir/reports/route_repair_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Routes what a repair changed. Returns the violations left and how the route
# closed. Where the old wires do not take the change and a hook from tools/ can
# take a change back (route_repair_undo), the round is undone; else the whole
# route starts again.
proc route {} {
  detailed_route {*}$::route_options -droute_end_iter $::route_rounds
  set violations [detailed_route_num_drvs]
  set how incremental
  if {$violations > 0} {
    set names [violation_nets]
    puts "rip-up: $violations violations, [llength $names] nets routed again"
    destroy_wires [lsearch -all -inline -not [lmap name $names {$::block findNet [string map {\\ {}} $name]}] NULL]
    detailed_route {*}$::route_options -droute_end_iter $::route_rounds
    set violations [detailed_route_num_drvs]
    set how rip-up
  }
  if {$violations > 0 && [llength [info commands route_repair_undo]] > 0} {
    puts "the route on the old wires left $violations violations; the round is undone"
    route_repair_undo
    set violations 0
    set how undone
  } elseif {$violations > 0} {
    puts "the route on the old wires left $violations violations; routing again from the start"
    destroy_wires [$::block getNets]
    global_route -congestion_report_file $::layout_dir/reports/route_repair_congestion.rpt {*}$::congestion_options
    detailed_route {*}$::route_options
    set violations [detailed_route_num_drvs]
    set how fresh
  }
  return [list $violations $how]
}

# ROUNDS
# A hook from tools/ may bring a router's own repair of routed timing
# (route_repair_timing, which returns the violations that its route leaves) and
# a way to take a round back (route_repair_begin, route_repair_keep,
# route_repair_undo).
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}
proc repair_round {name cluster_size timing {clock_step leaves}} {
  if {[llength [info commands route_repair_begin]] > 0} {
    route_repair_begin
  }
  repair $cluster_size $timing $clock_step
  lassign [route] violations how
  if {$how ne "undone" && [llength [info commands route_repair_keep]] > 0} {
    route_repair_keep
  }
  # Extraction drops the router's patches from the database, so the stage is
  # written before it.
  write_stage 10_route_repair
  load_parasitics
  set slow_leaves [dict size [slow_clock_leaves]]
  set design_rules [design_rule_violations]
  lappend ::lines "${name}_route $how" "${name}_route_violations $violations" \
    [format "%s_slow_wns_ns %.3f" $name [sta::worst_slack -max -corner slow]] \
    [format "%s_fast_hold_ns %.3f" $name [sta::worst_slack -min -corner fast]] \
    "${name}_slow_clock_leaves $slow_leaves" "${name}_design_rule_violations $design_rules"
  return [list $violations $how]
}

# Slew and load are judged with scan_en and test_mode free, since sign-off
# judges their nets in every mode: on the final revision of pass 31 a routed
# detour gave a buffer of the scan enable tree 1.26 ns of slew at the slow
# corner, which the case analysis had hidden from this stage.
proc design_rule_violations {} {
  unset_case_analysis [get_ports [list $::scan_enable test_mode]]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports [list $::scan_enable test_mode]]
  return [regexp -all {VIOLATED} $text]
}

proc clean {} {
  return [expr {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0
    && [dict size [slow_clock_leaves]] == 0 && [design_rule_violations] == 0}]
}

load_parasitics
set before [slack_lines]
set lines [lmap line $before {string map {_ns _before_ns} $line}]

# First the repair and leaf split above.
lassign [repair_round round1 $leaf_cluster_size 1] violations how
if {$violations == 0 && ![clean]} {
  if {[llength [info commands route_repair_timing]] > 0} {
    # Then the router's own repair of routed timing, which takes back what
    # its route does not close.
    set violations [route_repair_timing]
    set how hook
    write_stage 10_route_repair
    load_parasitics
    lappend lines [format "hook_slow_wns_ns %.3f" [sta::worst_slack -max -corner slow]] \
      [format "hook_fast_hold_ns %.3f" [sta::worst_slack -min -corner fast]]
    # And the leaves that are still slow, two sinks to a buffer and then one,
    # with the router's repair once more if that leaves anything.
    foreach size [list [expr {$leaf_cluster_size / 2}] 1] {
      if {$violations == 0 && [dict size [slow_clock_leaves]] > 0} {
        lassign [repair_round leaves$size $size 0] violations how
      }
    }
    if {$violations == 0 && ![clean]} {
      set violations [route_repair_timing]
      set how hook
      write_stage 10_route_repair
      load_parasitics
    }
  } else {
    lassign [repair_round round2 [expr {$leaf_cluster_size / 2}] 1] violations how
  }
}

# A slew or load violation left on the scan enable or test mode nets, whose
# case analysis keeps the router's repair off them, gets a round of the
# design-rule repair with the case lifted.
if {$violations == 0 && [design_rule_violations] > 0} {
  lassign [repair_round rules 0 1 none] violations how
}

set late_srams [late_sram_clocks]
lappend lines "late_sram_clock_pins [llength $late_srams]"
if {$violations == 0 && [llength $late_srams] > 0} {
  lassign [repair_round sram 0 0 sram] violations how
}

# CLOCK SKEW
# Detours of the routed clock nets and the leaf splits spread the arrivals: on
# the base of pass 6 the skew of clk at the slow corner went from 0.586 ns on
# the global route's estimate to 1.216 ns extracted, and port skew failed at
# sign-off. A hook from tools/ may even out the routed tree
# (route_repair_clock_tree, which returns the violations that its route
# leaves). That tuning judges the registers' clock pins only and left clock
# gates' clock pins at up to 0.295 ns of slew at typical, so the slow leaves
# are mended again behind it, and the router's repair of routed timing runs
# once more where setup, hold or slew is left.
#
# The tuning slows the early branches, so it adds insertion delay, and the
# leaves that it leaves slow add cells again. It runs only where the skew is
# over the target, as a trial that is kept only if the skew falls: on the
# final revision of pass 8 it went from 1.412 to 0.822 ns in its own reading,
# and the leaves mended behind it took the skew back to 1.079 ns.
proc clock_skew {corner} {
  set times [dict values [dict get [clock_arrivals $corner] clk]]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set skew_before [clock_skew slow]
lappend lines [format "clock_skew_before_tuning_ns %.3f" $skew_before]
if {$violations == 0 && $skew_before > $skew_limit && [llength [info commands route_repair_clock_tree]] > 0
    && [llength [info commands route_repair_begin]] > 0} {
  # The tuning keeps to the constraints' own slew limit: under the repair's, its
  # first round on the base of pass 16 left 11 pins over and was taken back.
  route_repair_begin
  set_max_transition $design_slew_limit [current_design]
  set violations [route_repair_clock_tree]
  set how hook
  write_stage 10_route_repair
  load_parasitics
  lappend lines [format "clock_skew_slow_wns_ns %.3f" [sta::worst_slack -max -corner slow]] \
    [format "clock_skew_fast_hold_ns %.3f" [sta::worst_slack -min -corner fast]]
  foreach size [list $leaf_cluster_size [expr {$leaf_cluster_size / 2}] 1] {
    if {$violations == 0 && [dict size [slow_clock_leaves]] > 0} {
      lassign [repair_round skew_leaves$size $size 0] violations how
    }
  }
  if {$violations == 0 && ![clean] && [llength [info commands route_repair_timing]] > 0} {
    set violations [route_repair_timing]
    write_stage 10_route_repair
    load_parasitics
  }

  # Taken back with its wires, the design is routed once more on them, which
  # restores the router's patches that extraction drops.
  set skew_after [clock_skew slow]
  lappend lines [format "clock_skew_after_tuning_ns %.3f" $skew_after]
  if {$violations == 0 && $skew_after < $skew_before} {
    route_repair_keep
  } else {
    puts [format "clock tuning taken back: skew %.3f ns against %.3f ns before" $skew_after $skew_before]
    route_repair_undo
    lassign [route] violations how
    write_stage 10_route_repair
    load_parasitics
  }
}

# The routed leaf balance above runs while the skew lies over balance_aim or
# the latest register past insertion_aim, as trials that are kept only where
# one of the two falls and neither rises past its aim, up to three rounds.
foreach round {1 2 3} {
  set skew_before [clock_skew slow]
  set latest_before [clock_latest slow]
  if {$violations != 0 || ($skew_before <= $balance_aim && $latest_before <= $insertion_aim)
      || [llength [info commands route_repair_begin]] == 0} {
    break
  }
  route_repair_begin
  lassign [repair_round balance$round 0 0 balance] violations how
  if {$violations == 0 && ![clean] && [llength [info commands route_repair_timing]] > 0} {
    set violations [route_repair_timing]
    write_stage 10_route_repair
    load_parasitics
  }
  set skew_after [clock_skew slow]
  set latest_after [clock_latest slow]
  lappend lines [format "balance%d_skew_ns %.3f" $round $skew_after] [format "balance%d_latest_ns %.3f" $round $latest_after]
  if {$violations == 0 && ($skew_after < $skew_before || $latest_after < $latest_before)
      && $skew_after <= max($skew_before, $balance_aim) && $latest_after <= max($latest_before, $insertion_aim)
      && [sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0} {
    route_repair_keep
  } else {
    puts [format "leaf balance taken back: skew %.3f ns against %.3f ns before, latest register %.3f ns against %.3f ns" \
      $skew_after $skew_before $latest_after $latest_before]
    route_repair_undo
    lassign [route] violations how
    write_stage 10_route_repair
    load_parasitics
    break
  }
}

# Port registers left late by the tree go up their clock paths (see PORT
# REGISTERS), with hold repaired behind them; the drivers of clock leaves that
# the moves left slow grow, up to two rounds; and the router's repair runs once
# more where setup, hold, slew or a slow leaf is left. In the trial of pass 9
# the final revision's split leaf net with three moved registers stayed at
# 0.154 ns of clock slew at typical behind a clkbuf_16; split again, it met the
# slew but three of the registers were late once more, so no split follows.
set late_ports [late_port_registers]
lappend lines "late_port_registers $late_ports"
if {$violations == 0 && $late_ports > 0} {
  lassign [repair_round ports 0 0 ports] violations how
  foreach round {1 2} {
    if {$violations == 0 && [dict size [slow_clock_leaves]] > 0} {
      lassign [repair_round port_drivers$round 0 0 drivers] violations how
    }
  }
  if {$violations == 0 && ![clean] && [llength [info commands route_repair_timing]] > 0} {
    set violations [route_repair_timing]
    set how hook
    write_stage 10_route_repair
    load_parasitics
  }
  lappend lines "late_port_registers_after [late_port_registers]"
}

# CLOCK SLEW MARGIN
# The drivers of clock nets over clock_grow_slew_limit at typical grow one size,
# up to two rounds, as trials kept where setup and hold still hold.
set split_slew_limit $leaf_slew_limit
set leaf_slew_limit $clock_grow_slew_limit
foreach round {1 2} {
  if {$violations != 0 || [dict size [slow_clock_leaves]] == 0 || [llength [info commands route_repair_begin]] == 0} {
    break
  }
  route_repair_begin
  lassign [repair_round grow$round 0 0 drivers] violations how
  if {$violations == 0 && [sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0} {
    route_repair_keep
  } else {
    puts "clock driver growth taken back"
    route_repair_undo
    lassign [route] violations how
    write_stage 10_route_repair
    load_parasitics
    break
  }
}
lappend lines "clock_nets_over_grow_limit [dict size [slow_clock_leaves]]"
set leaf_slew_limit $split_slew_limit

set antenna_nets [check_antennas -report_file $layout_dir/reports/route_repair_antenna.rpt]

# FIGURES
# Slack before the repair, on the routed wires, and after it, on the new ones.
write_summary route_repair [concat $lines [slack_lines] [list "route_violations $violations" "route $how" \
  "antenna_nets $antenna_nets"] [area_lines]]
