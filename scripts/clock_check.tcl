set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set layout_dir $::env(LAYOUT_DIR)
set constraints_dir [file join [file dirname [file normalize [info script]]] .. constraints]

# INPUTS
# One corner per session, since clock latencies mix when several are loaded.
# The layout is read from its DEF, because openroad can't read the router's
# database schema. The typical SRAM view stands in at every corner.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lef_files [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  $::env(SRAM_LEF)]
set lib_files [list $lib_dir/sky130_fd_sc_hd__[dict get $corner_names $corner].lib $::env(SRAM_LIB_LAYOUT)]
set def_file $layout_dir/final.def
set spef_file $layout_dir/final_$corner.spef
set sdc_file $constraints_dir/edc_slice.$mode.sdc

foreach file [concat $lef_files $lib_files $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

foreach file $lef_files {
  read_lef $file
}
foreach file $lib_files {
  read_liberty $file
}
read_def $def_file
utl::teeStringBegin
read_spef $spef_file
set messages [utl::teeStringEnd]
if {[regexp {WARNING} $messages]} {
  error "$spef_file reads with warnings:\n$messages"
}

# CONSTRAINTS
# With the tree built, the SDC takes its port budgets from the clock arrivals.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
if {[regexp {WARNING} $messages]} {
  error "$sdc_file reads with warnings:\n$messages"
}
set_propagated_clock [all_clocks]

# A clock net that the SPEF misses would be timed as ideal wire. The tree's
# dummy loads drive no net and are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [sta::find_pin $driver]
  if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
    error "$spef_file has no parasitics for the clock net driven by $driver"
  }
}

# ARRIVALS
# Sinks are the clock pins of the edge-triggered registers, the SRAM clk0 and
# clk1 pins among them. Clock gates are latches and part of the tree, so their
# CLK pins are left out. Each arrival is the rising edge at a rising pin,
# midway between early and late, from the clock port. A pin that the mode
# holds constant is no sink: in test mode the read capture registers stand
# behind gates that the constants close.
set arrivals {}
set unparsed {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text]
  if {![llength $found] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend unclocked $name
  }
  foreach {match clock early late} $found {
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      dict lappend unparsed $clock "$name $match"
      continue
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    dict lappend arrivals $clock $name [expr {($early + $late) / 2.0 - $edge}]
  }
}

# TARGETS
# The specification sets 3.5 ns of insertion and 0.6 ns of skew at the slow
# corner. The same limits hold here at every corner, where the tree reads
# faster, so a miss at typical or fast is the stricter reading.
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]

if {[llength $unclocked]} {
  puts "FAIL registers $corner $mode [llength $unclocked] clock pins reach no clock, first [lindex $unclocked 0]"
}

foreach clock {clk axi_clk} {
  set where "$clock $corner $mode"
  if {[dict exists $unparsed $clock]} {
    set pins [dict get $unparsed $clock]
    puts "FAIL $where unparsed arrival at [llength $pins] sinks, first [lindex $pins 0]"
    continue
  }
  if {![dict exists $arrivals $clock]} {
    puts "FAIL $where no clock sinks found"
    continue
  }
  set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals $clock]]
  set insertion [lindex $sorted end]
  set skew [expr {$insertion - [lindex $sorted 1]}]
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s insertion %.3f ns (limit %s) skew %.3f ns (limit %s) sinks %d latest %s" \
    $verdict $where $insertion $insertion_limit $skew $skew_limit [expr {[llength $sorted] / 2}] \
    [lindex $sorted end-1]]
}
