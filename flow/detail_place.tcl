source [file join [file dirname [info script]] setup.tcl]

# DESIGN RULES
# Slew, load and fanout limits, on the stitched netlist. scan_en and test_mode
# are held at 0 by case analysis in the functional mode, which keeps buffering
# and repair off their nets, so the case is lifted here and both get their port
# buffers and buffer trees with the rest.
estimate_parasitics -placement
unset_case_analysis [get_ports [list $scan_enable test_mode]]

# PORT BUFFERS
# Every switching port meets one buffer at the pin, so the chip sees the same
# load and drive on every slice. The clock pins lead straight to their trees.
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]

# PLACEMENT AGAIN
# The first placement spreads the cells before the repair's buffers and sizes
# exist and before its high-fanout nets are buffered, so its route estimate is
# of little use. Placed again from where they stand, with the repaired netlist,
# the routing layers and capacity of the congestion report and the channel
# density limits, the cells make room where the routes are short of tracks,
# aiming at 90% of the capacity so that the setup repair and legalization
# below have some left. The unit boxes are gone by now: the routes' estimate
# inside them was no guide.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1-met5 $route_layer_adjustment
set_global_routing_layer_adjustment met5 $top_layer_adjustment
global_placement -incremental -density $place_density -routability_target_rc_metric 0.9

# The channel density limits steer global placement only: the legalizer takes
# a partial blockage for a full one.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SETUP
# Ideal clocks, with the uncertainty and derates of the functional constraints.
repair_timing -setup

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/reports/grid_$net.rpt
}

write_stage 5_detail_place
