lassign $argv threads variant out_dir sdc_file
set rtl_files [lrange $argv 4 end]

# LIBRARIES
# The slow corner comes first, since it sets the units, and the SRAM last.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)

# Probe, low-power and delay cells are barred as in the kit's flow. Scan and enable
# flip-flops are left to scan insertion, which swaps plain ones for their scan twins.
# and2_0 is barred as in the layout, since it breaks npc.2 against some neighbours.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__and2_0
}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that sign-off
# can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# DESIGN
if {$variant eq "final"} {
  read_rtl -top edc_slice -define EDC_FINAL $rtl_files
} else {
  read_rtl -top edc_slice $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated, and always-enabled ones must stay too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_check_types > $out_dir/design_rules.txt
write_register_record $out_dir/registers.tsv

# CELL COUNTS
set total 0
set buffers 0
set ties 0
set flops 0
set gates 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[string match sky130_fd_sc_hd__conb_* $name]} {
    incr ties
  } elseif {[get_property $cell is_buffer] || [string match sky130_fd_sc_hd__clkbuf_* $name]} {
    incr buffers
  } elseif {[regexp {__(s?dl)?clkp_} $name]} {
    incr gates
  } elseif {[regexp {__(s|e|se)?df} $name]} {
    incr flops
  }
}

# SUMMARY
# The estimate of the layout counts sized cells, buffered nets and the clock tree;
# the ideal timing counts wires by fan-out on the cells as mapped.
set estimate [open $out_dir/estimate.txt]
set slacks {}
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
  lappend slacks $value
}
close $estimate

set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "flip_flops $flops"
puts $summary "clock_gates $gates"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "slack_estimate_ns [lindex [lsort -real $slacks] 0]"
puts $summary "slack_ideal_ns [format %.3f [worst_slack -max]]"
puts $summary "tns_ideal_ns [format %.3f [total_negative_slack -max]]"
close $summary

# NETLIST
write_netlist $out_dir/edc_slice.v
