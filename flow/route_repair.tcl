set ::clock_tree_built 1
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
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental {*}[expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]

# ROUTE
set route_options [list \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -output_drc $layout_dir/reports/route_repair_drc.rpt \
  -verbose 1]
if {[info exists ::env(ROUTE_EXTRA_ARGS)]} {
  lappend route_options {*}$::env(ROUTE_EXTRA_ARGS)
}
detailed_route {*}$route_options
set violations [detailed_route_num_drvs]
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
write_summary route_repair [concat $lines [slack_lines] [list "route_violations $violations" \
  "antenna_nets $antenna_nets"] [area_lines]]
