set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_settings.tcl

set layout_dir $::env(LAYOUT_DIR)
set layout_input $::env(LAYOUT_INPUT)
file mkdir $layout_dir/reports

# CORNERS
# Every stage from the clock tree on times setup and hold at the slow and the
# fast corner in one session. The SRAM has a typical view only, which stands in
# at both. A stage may ask for other corners before it sources this file.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  read_liberty -corner $corner $sram_lib
}

read_db $layout_input

# CONSTRAINTS
# Port budgets count from the register whose clock arrives nearest the mean once
# the tree is built. A stage behind the tree sets ::clock_tree_built, and reads
# the constraints again once its wires are estimated and whenever the tree
# changes, so that register is chosen on them.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING} $messages]} {
    error "$::env(SDC_FILE) reads with warnings:\n$messages"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::repair_slew_limit]} {
    set_max_transition $::repair_slew_limit [current_design]
  }
}

read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# DATABASE
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# SRAM banks by name (a0 to b3), as in the placement stages.
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master
      && [regexp {u_bank_([ab][0-3])[./]} [$inst getName] -> bank]} {
    dict set sram_insts $bank $inst
  }
}

# TIMING FIGURES
# Setup and hold slack at each corner, as "name value" lines for the summary.
proc slack_lines {} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s_wns_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
    lappend lines [format "%s_tns_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
    lappend lines [format "%s_hold_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
  }
  return $lines
}

# Clock arrival at every rising-edge register and macro clock pin, midway
# between early and late as sign-off takes it: {clock {pin seconds}}. Clock gate
# pins are no sinks of the tree and are left out.
proc clock_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text] {
      dict set arrivals $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion and skew of each clock at each corner, as summary lines and a table.
proc clock_report {file} {
  set lines {}
  set channel [open $file w]
  puts $channel [format "%-8s %-8s %6s %8s %8s %8s %8s  %s" corner clock sinks first last mean skew "latest sink"]
  foreach corner $::corners {
    dict for {clock pins} [clock_arrivals $corner] {
      set sorted [lsort -real -stride 2 -index 1 $pins]
      set first [lindex $sorted 1]
      set last [lindex $sorted end]
      set average [mean [dict values $pins]]
      puts $channel [format "%-8s %-8s %6d %8.3f %8.3f %8.3f %8.3f  %s" $corner $clock [dict size $pins] \
        $first $last $average [expr {$last - $first}] [lindex $sorted end-1]]
      lappend lines [format "%s_%s_insertion_ns %.3f" $corner $clock $last]
      lappend lines [format "%s_%s_skew_ns %.3f" $corner $clock [expr {$last - $first}]]
    }
  }
  close $channel
  return $lines
}

# Standard-cell area with taps and buffers, fill left out, and its share of the
# core less the macros, as the placement reports count it.
proc area_lines {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {__(fill|decap)_} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [list [format "cell_area_um2 %.0f" $cells] \
    [format "utilization_pct %.1f" [expr {100.0 * $cells / ($core_area - $macros)}]]]
}

proc write_summary {name lines} {
  set channel [open $::layout_dir/reports/$name.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
