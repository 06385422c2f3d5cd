set corner $::env(CHECK_CORNER)
set layout_dir $::env(LAYOUT_DIR)
set constraints_dir [file join [file dirname [file normalize [info script]]] .. constraints]

# INPUTS
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lef_files [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  $::env(SRAM_LEF)]
set lib_files [list $lib_dir/sky130_fd_sc_hd__[dict get $corner_names $corner].lib $::env(SRAM_LIB_LAYOUT)]
set def_file $layout_dir/final.def
set spef_file $layout_dir/final_$corner.spef
set sdc_file $constraints_dir/edc_slice.shift.sdc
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
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CAPTURE GATES
# In shift mode test_mode holds the enable of each read capture gate at 0 and
# scan_en opens the gate through its test pin. The timer takes the gate's
# output for constant from the enable alone, so these registers go untimed.
# In this session only, each enable pin is moved to the net of the gate's test
# pin, so the timer sees the gate open, as the test pin holds it in shift.
# The clock stage copies a gate for each group of its registers, so each of
# the 16 gates may stand as several cells.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set capture_gates {}
set originals {}
foreach gate $gates {
  if {[regexp {^(u_bank_[ab][0-3]\.u_gate_cap[01]\.u_cell)(_copy[0-9]+)?$} [get_full_name $gate] -> original]} {
    lappend capture_gates $gate
    dict set originals $original 1
  }
}
if {[dict size $originals] != 16} {
  error "found [dict size $originals] read capture gates, expected 16"
}
puts "read capture gates: 16, as [llength $capture_gates] cells"
set block [ord::get_db_block]
foreach gate $capture_gates {
  set inst [$block findInst [get_full_name $gate]]
  set enable [$inst findITerm GATE]
  $enable disconnect
  $enable connect [[$inst findITerm SCE] getNet]
}

# CAPTURE REGISTERS
set registers {}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^u_bank_[ab][0-3]\.cap[01]\[} [get_full_name $pin]]} {
    lappend registers [get_cells -of_objects $pin]
    lappend clock_pins $pin
  }
}
if {[llength $registers] != 512} {
  error "found [llength $registers] read capture registers, expected 512"
}
set clocked 0
foreach clock_pin $clock_pins {
  with_output_to_variable text [list report_arrival -digits 4 $clock_pin]
  if {[regexp {\(clk \^\) r} $text]} {
    incr clocked
  }
}

# SLACK
# Worst setup and hold into and out of the capture registers.
set results {}
foreach kind {max min} {
  set worst ""
  foreach direction {-to -from} {
    with_output_to_variable text [list report_checks -path_delay $kind $direction $registers -group_path_count 1 -digits 4]
    foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  lappend results $kind $worst
}
set failures 0
puts [format "capture registers clocked in shift at %s: %d of 512" $corner $clocked]
if {$clocked != 512} {
  incr failures
}
foreach {kind slack} $results {
  set name [expr {$kind eq "max" ? "setup" : "hold"}]
  if {$slack eq ""} {
    puts "FAIL shift $corner $name: no path through the capture registers"
    incr failures
  } else {
    set ns $slack
    puts [format "%s shift %s %s %.3f ns" [expr {$ns >= 0 ? "PASS" : "FAIL"}] $corner $name $ns]
    if {$ns < 0} {
      incr failures
    }
  }
}
if {$failures > 0} {
  exit 1
}
