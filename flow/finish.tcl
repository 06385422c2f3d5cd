set ::clock_tree_built 1
set corners {slow fast typical}
source [file join [file dirname [info script]] route_setup.tcl]

set reports $layout_dir/reports

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
# The router's own rule check over the whole die, the antenna rules and the
# grid with every cell on its rails.
drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $reports/final_antenna.rpt]
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $reports/final_grid_$net.rpt]} {
    error "the $net grid is not connected, see reports/final_grid_$net.rpt"
  }
}

# LAYOUT
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v

# PARASITICS
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rc $corner]
  write_spef $layout_dir/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final_$corner.spef
}

# TIMING
# The port budgets are taken again from the extracted tree.
read_constraints
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_hold.rpt
# Design rules with scan_en and test_mode free, as sign-off reads their nets.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_design_rules.rpt
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
set lines [concat [slack_lines] [clock_report $reports/final_clock.rpt] [area_lines]]

# Slew at the clock pins of registers, macros and clock gates at typical,
# where sign-off reads it.
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    lappend clock_pins [get_pins [$inst getName]/CLK]
  }
}
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  with_output_to_variable text {report_slews -scenes typical -digits 4 $pin}
  foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
lappend lines [format "typical_clock_slew_ns %.3f" $worst_slew]
lappend lines "route_violations $violations" "antenna_nets $antenna_nets"
write_summary final $lines
puts "slowest clock edge at typical: $worst_pin"

# TARGETS
# The clock targets of the specification, which sign-off does not judge, and the
# routing checks that it does, as PASS or FAIL lines. Every target is an upper
# bound.
set figures {}
foreach line $lines {
  dict set figures {*}$line
}
set targets [list \
  slow_clk_insertion_ns $insertion_limit \
  slow_axi_clk_insertion_ns $insertion_limit \
  slow_clk_skew_ns $skew_limit \
  slow_axi_clk_skew_ns $skew_limit \
  typical_clock_slew_ns $typical_clock_slew_limit \
  route_violations 0 \
  antenna_nets 0]
set channel [open $reports/route_check.txt w]
foreach {name limit} $targets {
  set value [dict get $figures $name]
  puts $channel "[expr {$value <= $limit ? "PASS" : "FAIL"}] $name $value (limit $limit)"
}
close $channel
