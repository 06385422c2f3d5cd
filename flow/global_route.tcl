set ::clock_tree_built 1
source [file join [file dirname [info script]] route_setup.tcl]

# LAYERS
# Signals use met1 to met5, and clock nets met3 to met5, since met2 has nearly
# six times the resistance of met3. With met2 open to them, the base's clock
# tree read 4.47 ns of insertion and 1.21 ns of skew on the global routes,
# against 4.05 ns and 0.69 ns without, in a run whose channel straps stood
# elsewhere. The grid's straps on
# met4 and met5 are obstructions to the router. The capacity held back is that
# of the placement's congestion estimate, so an estimate without overflow
# routes here without it: 20% on met1 to met4 for pin access, and none on met5,
# whose two tracks in a gcell any reserve would round down to one.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1-met5 $route_layer_adjustment
set_global_routing_layer_adjustment met5 $top_layer_adjustment

# A placement that still overflows routes only with ALLOW_CONGESTION=1, to try
# the later stages on it.
set congestion_options {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion_options -allow_congestion
}

# ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
utl::teeStringBegin
global_route -congestion_report_file $layout_dir/reports/global_route_congestion.rpt \
  -verbose {*}$congestion_options
set route_messages [utl::teeStringEnd]

# The router's last table gives the demand and the overflow summed over all
# gcell edges, before the repairs below.
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> capacity demand usage overflow]} {
  error "no congestion table in the global route's report"
}

# TIMING ON THE ROUTES
# Detours of the global route lengthen some nets beyond the placement's
# estimate, so slew, setup and hold are repaired again on its wires.
estimate_parasitics -global_routing
read_constraints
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental {*}$congestion_options
check_placement -verbose

# ANTENNAS
# The SRAM view gives each input a gate area, so nets into the macros are
# protected too.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_cell} {
    incr diodes
  }
}

# FIGURES
estimate_parasitics -global_routing
read_constraints
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $layout_dir/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $layout_dir/reports/global_route_hold.rpt
set lines [list "route_demand_pct $usage" "route_overflow $overflow" "antenna_diodes $diodes"]
write_summary global_route [concat $lines [slack_lines] [area_lines] \
  [clock_report $layout_dir/reports/global_route_clock.rpt]]

write_stage 8_global_route
