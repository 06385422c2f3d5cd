set ::clock_tree_built 1
set corners {slow fast typical}
source [file join [file dirname [info script]] route_setup.tcl]

# PARASITICS
# Extracted from the routed wires, with the largest RC at the slow corner and the
# smallest at the fast one, as sign-off reads them.
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rc $corner]
  write_spef $layout_dir/reports/route_repair_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $layout_dir/reports/route_repair_$corner.spef
}
read_constraints
set before [slack_lines]

# LAYERS
# As for the global route.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1-met5 $route_layer_adjustment
set_global_routing_layer_adjustment met5 $top_layer_adjustment

# REPAIR
# Slew, load, setup and hold on the extracted wires. The incremental route
# reroutes only the nets that the repair touched or whose pins moved.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# scan_en and test_mode are held by case analysis in the functional mode, which
# keeps repair off their trees, so the case is lifted for the slew repair. On
# the first routed final revision sign-off found 659 scan enable pins over the
# slew limit.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin

# CLOCK LEAVES
# Where the router led a leaf clock net round a crowded area, its registers see
# a slow edge at typical, where sign-off reads it (up to 0.295 ns in the first
# routed final revision, against sign-off's 0.150 ns). Each such net gets a buffer at the middle of its
# sinks, so that the detour drives one input and the sinks hang on a short net.
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_slews -scenes typical -digits 4 $pin}
  foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    if {$slew > $leaf_slew_limit} {
      dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
foreach net_name [dict keys $slow_leaves] {
  set sinks {}
  set x 0.0
  set y 0.0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set x [expr {$x + [um $pin_x]}]
      set y [expr {$y + [um $pin_y]}]
    }
  }
  insert_buffer -buffer_cell $clock_leaf_cell -load_pins $sinks \
    -location [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]] \
    -buffer_name clock_leaf -net_name clock_leaf
}
puts "clock leaves split: [dict size $slow_leaves]"

# Only new and resized cells are legalized, so that few routed nets move.
set locked {}
foreach inst [$block getInsts] {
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
set congestion_options {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion_options -allow_congestion
}
global_route -end_incremental {*}$congestion_options

# ROUTE
# First on top of the old wires, which keeps most nets as the repair timed
# them. Where that leaves violations after a few rounds, both routes start
# again on the repaired netlist: on the base revision the first kind kept
# shorts at the south-east corner of u_bank_b3 after 25 minutes, where a fresh
# route closed in about 5, though with longer wires on the die-crossing nets.
set route_options [list \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -output_drc $layout_dir/reports/route_repair_drc.rpt \
  -verbose 1]
if {[info exists ::env(ROUTE_EXTRA_ARGS)]} {
  lappend route_options {*}$::env(ROUTE_EXTRA_ARGS)
}
set incremental_route_rounds 10
detailed_route {*}$route_options -droute_end_iter $incremental_route_rounds
set violations [detailed_route_num_drvs]
set fresh_route 0
if {$violations > 0} {
  puts "the route on the old wires left $violations violations; routing again from the start"
  set fresh_route 1
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_report_file $layout_dir/reports/route_repair_congestion.rpt {*}$congestion_options
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
}
set antenna_nets [check_antennas -report_file $layout_dir/reports/route_repair_antenna.rpt]

# Extraction drops the router's patches from the database, so the stage is
# written first.
write_stage 10_route_repair

# FIGURES
# Slack before the repair, on the routed wires, and after it, on the new ones.
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rc $corner]
  write_spef $layout_dir/reports/route_repair_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $layout_dir/reports/route_repair_$corner.spef
}
read_constraints
set lines [lmap line $before {string map {_ns _before_ns} $line}]
write_summary route_repair [concat $lines [slack_lines] [list "route_violations $violations" "fresh_route $fresh_route" \
  "antenna_nets $antenna_nets"] [area_lines]]
