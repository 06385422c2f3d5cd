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
# Leaves whose registers are reached early get delay cells at their input, as
# many as their gap to the latest leaf's mean calls for, in two rounds against
# that first mean. A round that chases a new latest mean never settles, since
# every cell added loads its tap.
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
set leaf_delay_cells 0
set latest {}
foreach round {1 2} {
  set means {}
  dict for {leaf pins} $leaf_sinks {
    dict set means $leaf [sink_mean $pins]
  }
  if {$latest eq {}} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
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
lappend lines "clock_cells $clock_cells" "gate_copies $gate_copies" "leaf_delay_cells $leaf_delay_cells" "axi_clk_delay_cells $axi_delay_cells" "sram_delay_cells $sram_delay_cells"
lappend lines [format "sram_clock_offset_ns %.3f" $worst_offset]
write_summary clock_tree [concat $lines [slack_lines] [area_lines]]

write_stage 6_clock_tree
