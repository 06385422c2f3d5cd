source [file join [file dirname [info script]] route_setup.tcl]

# TREES
# Clock gates are copied to their registers and the clk pin drives a trunk of
# our own down to taps and leaves (clock_trunk.tcl). The builder builds the
# axi_clk tree alone. The clock-path slew limit sets its aim and holds only in
# this session, since the constraints set none.
source [file join [file dirname [info script]] clock_gate_copies.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

# The platform's layer values price clock wires below what the slow corner's
# extraction reads on routed trees (met5 0.154 against 0.261 fF/um, met1 and
# met2 0.893 against 1.66 ohm/um), so this stage takes the extracted ones.
foreach {layer resistance capacitance} $clock_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_max_transition -clock_path $tree_slew [all_clocks]

set tree_options [list -root_buf $tree_root_buffer -clk_nets [[[$block findBTerm axi_clk] getNet] getName]]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend tree_options {*}$::env(CTS_EXTRA_ARGS)
}
clock_tree_synthesis {*}$tree_options

# The trunk takes spaced wires on met4 and met5, which alone cross the macros,
# and wide ones on met4. A wider met5 wire only adds capacitance, since its
# resistance is already far below the driver's. Taps reach their leaves on
# met3 and met4, where a long net has a seventh of met1's resistance.
create_ndr -name clock_trunk -width {met4 *2} -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers met4-met5 [lmap net $trunk_nets {$net getName}]
set_net_routing -layers met3-met4 [lmap net $tap_nets {$net getName}]

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# DELAY CELLS
# Delay cells go in front of the given loads, one at a time, until the mean
# arrival at the sinks lies within half a cell's delay of the reference time at
# the slow corner. Returns the number of cells.
proc sink_mean {sinks} {
  set times {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at $sinks"
  }
  return [mean $times]
}

proc delay_until {reference sinks insert_options} {
  set gap [expr {$reference - [sink_mean $sinks]}]
  set step 0.0
  set count 0
  while {$gap > $step / 2.0} {
    insert_buffer -buffer_cell $::clock_delay_cell {*}$insert_options \
      -buffer_name clock_delay -net_name clock_delay
    incr count
    estimate_parasitics -placement
    set new_gap [expr {$reference - [sink_mean $sinks]}]
    set step [expr {$gap - $new_gap}]
    if {$step <= 0.0} {
      error "a $::clock_delay_cell in front of $sinks does not delay them"
    }
    set gap $new_gap
  }
  return $count
}

# LEAF BALANCE
# Leaves whose registers are reached early get delay cells at their input (behind
# a leaf gate, where one stands), as many as their gap to the target calls for,
# in two rounds against the target set below. A round that chases a new latest
# mean never settles, since every cell added loads its tap.
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv)_|sdlclkp} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set leaf_sinks {}
foreach leaf $leaf_cells {
  dict set leaf_sinks $leaf [tree_sinks [[[$block findInst $leaf] findITerm X] getNet]]
}

# LEAF GATES
# A leaf whose loads are all clock gates gets a clock gate in front of it,
# enabled by the OR of their enables and of their test enables, where its gates
# are reached earlier than the leaf target by at least leaf_gate_gap. The gate
# then takes the place of delay cells that the leaf would get below, so the
# insertion delay stays the target's, and a squelched slot stops the leaf
# buffer, its net and its gates' clock pins as well as the registers. The target
# is the latest leaf's mean arrival or leaf_target, whichever is later. A leaf
# gate that brings its leaf past the target is taken out again. The read
# capture gates, whose enable test mode holds at 0 in shift, keep their leaves
# open.
set leaf_or_count 0

# The OR of the nets by a tree of leaf_or_cells at location. Returns the net
# and the cells.
proc or_tree {nets name location} {
  set cells {}
  while {[llength $nets] > 1} {
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index 4} {
      set inputs [lrange $nets $index [expr {$index + 3}]]
      if {[llength $inputs] == 1} {
        lappend next [lindex $inputs 0]
        continue
      }
      set master [$::db findMaster [dict get $::leaf_or_cells [llength $inputs]]]
      incr ::leaf_or_count
      set inst [odb::dbInst_create $::block $master ${name}_or$::leaf_or_count]
      foreach input $inputs pin [lrange {A B C D} 0 [expr {[llength $inputs] - 1}]] {
        [$inst findITerm $pin] connect $input
      }
      set net [odb::dbNet_create $::block ${name}_or${::leaf_or_count}_net]
      [$inst findITerm X] connect $net
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend cells $inst
      lappend next $net
    }
    set nets $next
  }
  return [list [lindex $nets 0] $cells]
}

# The distinct nets on pin of the clock gates that leaf_net drives, or none if
# it drives anything else or a read capture gate.
proc gate_nets {leaf_net pin} {
  set nets {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [regexp {u_gate_cap[01]} [$inst getName]]} {
      return {}
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] has no $pin net"
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc front_gate {leaf} {
  set leaf_inst [$::block findInst $leaf]
  set input [$leaf_inst findITerm A]
  set tap_net [$input getNet]
  set leaf_net [[$leaf_inst findITerm X] getNet]
  set location [$leaf_inst getLocation]
  set gated_net [odb::dbNet_create $::block ${leaf}_gate_net]
  $gated_net setSigType CLOCK
  set gate [odb::dbInst_create $::block $::leaf_gate_master ${leaf}_gate]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $tap_net
  [$gate findITerm GCLK] connect $gated_net
  lassign [or_tree [gate_nets $leaf_net GATE] ${leaf}_gate_enable $location] enable enable_cells
  lassign [or_tree [gate_nets $leaf_net SCE] ${leaf}_gate_test $location] test test_cells
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $test
  $input disconnect
  $input connect $gated_net
  return [list $tap_net [concat [list $gate] $enable_cells $test_cells]]
}

proc remove_front_gate {leaf record} {
  lassign $record tap_net cells
  set input [[$::block findInst $leaf] findITerm A]
  $input disconnect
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
    }
  }
  $input connect $tap_net
}

set means {}
dict for {leaf pins} $leaf_sinks {
  dict set means $leaf [sink_mean $pins]
}
set latest_leaf [tcl::mathfunc::max {*}[dict values $means]]
set latest [expr {max($latest_leaf, $leaf_target)}]
set leaf_gate_master [$db findMaster $leaf_gate_cell]
set leaf_gates {}
set gate_leaves 0
dict for {leaf mean} $means {
  if {[llength [gate_nets [[[$block findInst $leaf] findITerm X] getNet] GATE]] == 0} {
    continue
  }
  incr gate_leaves
  if {$latest - $mean >= $leaf_gate_gap} {
    dict set leaf_gates $leaf [front_gate $leaf]
  }
}
global_connect
estimate_parasitics -placement
set gate_report [open $layout_dir/reports/leaf_gates.rpt w]
puts $gate_report [format "latest leaf %.3f ns, target %.3f ns, gap for a gate %.3f ns" $latest_leaf $latest $leaf_gate_gap]
puts $gate_report [format "%-44s %8s %8s %s" leaf gap after gate]
set removed 0
dict for {leaf mean} $means {
  if {![dict exists $leaf_gates $leaf]} {
    continue
  }
  set after [sink_mean [dict get $leaf_sinks $leaf]]
  set kept [expr {$after <= $latest}]
  puts $gate_report [format "%-44s %8.3f %8.3f %s" $leaf [expr {$latest - $mean}] $after [expr {$kept ? "kept" : "taken out"}]]
  if {!$kept} {
    remove_front_gate $leaf [dict get $leaf_gates $leaf]
    dict unset leaf_gates $leaf
    incr removed
  }
}
close $gate_report
estimate_parasitics -placement
set leaf_gate_or_cells 0
dict for {leaf record} $leaf_gates {
  incr leaf_gate_or_cells [expr {[llength [lindex $record 1]] - 1}]
}
puts "leaf gates [dict size $leaf_gates] of $gate_leaves leaves of gates ($removed taken out again), $leaf_gate_or_cells OR cells"

set leaf_delay_cells 0
foreach round {1 2} {
  set means {}
  dict for {leaf pins} $leaf_sinks {
    dict set means $leaf [sink_mean $pins]
  }
  dict for {leaf mean} $means {
    set cells [expr {int(floor(($latest - $mean) / $leaf_delay_step + 0.5))}]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $leaf/A] \
        -buffer_name clock_delay -net_name clock_delay
      incr leaf_delay_cells
    }
  }
  estimate_parasitics -placement
}

# AXI CLOCK
# Paths between the two domains are single-cycle, so axi_clk must reach its
# registers when clk reaches its own. Its tree is far smaller and comes out
# about 2.5 ns early, so delay cells at its root make up the difference.
set arrivals [clock_arrivals slow]
set axi_sinks [dict keys [dict get $arrivals axi_clk]]
set axi_port [$block findBTerm axi_clk]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_location [list [um [$axi_box xMin]] [um [$axi_box yMin]]]
set axi_delay_cells [delay_until [mean [dict values [dict get $arrivals clk]]] $axi_sinks \
  [list -net [[$axi_port getNet] getName] -location $axi_location]]

# SRAM CLOCK PINS
# The builder brings the ungated SRAM clock pins in up to 0.4 ns ahead of the
# capture registers, which sit behind their clock gates. Each pin that is early
# by more than half a delay cell gets cells in front of it.
set capture_pins {}
dict for {bank inst} $sram_insts {
  foreach port {0 1} {
    set sram_pin "[$inst getName]/clk$port"
    dict set capture_pins $sram_pin {}
    foreach pin [dict keys [dict get $arrivals clk]] {
      if {[string first "u_bank_$bank.cap$port\[" $pin] == 0} {
        dict lappend capture_pins $sram_pin $pin
      }
    }
    if {[llength [dict get $capture_pins $sram_pin]] == 0} {
      error "no capture registers behind $sram_pin"
    }
  }
}

proc capture_mean {arrivals pins} {
  return [mean [lmap pin $pins {dict get $arrivals $pin}]]
}

set sram_delay_cells 0
dict for {sram_pin pins} $capture_pins {
  incr sram_delay_cells [delay_until [capture_mean [dict get $arrivals clk] $pins] \
    [list $sram_pin] [list -load_pins [list $sram_pin]]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_constraints

# The offset of each SRAM clock pin from its capture registers, at each corner.
set sram_report [open $layout_dir/reports/sram_clock.rpt w]
puts $sram_report [format "%-8s %-34s %8s %8s %8s" corner pin sram capture offset]
set worst_offset 0.0
foreach corner $corners {
  set arrivals [dict get [clock_arrivals $corner] clk]
  dict for {sram_pin pins} $capture_pins {
    set sram_time [dict get $arrivals $sram_pin]
    set capture_time [capture_mean $arrivals $pins]
    set offset [expr {$sram_time - $capture_time}]
    puts $sram_report [format "%-8s %-34s %8.3f %8.3f %8.3f" $corner $sram_pin $sram_time $capture_time $offset]
    if {$corner eq "slow"} {
      set worst_offset [expr {max($worst_offset, abs($offset))}]
    }
  }
}
close $sram_report
if {$worst_offset > $sram_clock_offset_limit} {
  error [format "an SRAM clock pin lies %.3f ns from its capture registers, over %.3f ns; see reports/sram_clock.rpt" \
    $worst_offset $sram_clock_offset_limit]
}

# FIGURES
# Cells of the clock network are the buffers and inverters that drive a clock.
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__(clk)?(buf|inv)_} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      incr clock_cells
    }
  }
}
set lines [clock_report $layout_dir/reports/clock_tree.rpt]
lappend lines "clock_cells $clock_cells" "gate_copies $gate_copies" "tap_copies $tap_copies" "leaf_gates [dict size $leaf_gates]" "leaf_gate_or_cells $leaf_gate_or_cells" "leaf_delay_cells $leaf_delay_cells" "axi_clk_delay_cells $axi_delay_cells" "sram_delay_cells $sram_delay_cells"
lappend lines [format "sram_clock_offset_ns %.3f" $worst_offset]
write_summary clock_tree [concat $lines [slack_lines] [area_lines]]

write_stage 6_clock_tree
