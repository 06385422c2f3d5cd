# Router-specific steps of the repair on the routed wires (flow/route_repair.tcl),
# sourced there through ROUTE_REPAIR_HOOK.

# A round of the flow's own repair is a trial, which is taken back with its
# wires where the route does not close it.
proc route_repair_begin {} {
  begin_trial
}

proc route_repair_keep {} {
  end_trial -keep
}

proc route_repair_undo {} {
  end_trial -undo
}

# The router's repair of routed timing: setup, slew, load and hold on the slow
# corner's extraction, then hold again on the fast corner's, since it extracts
# one corner at a time. It routes each round and takes back the cells round any
# violation that its route leaves. Scan enable and test mode, held by case
# analysis, are buffered too (-case_ports), and slew keeps the flow's margin.
# Returns the violations left.
proc route_repair_timing {} {
  unset_dont_use $::hold_delay_cells
  repair_routed_timing -hold_margin $::route_hold_margin \
    -extract_args [list -ext_model_file [dict get $::corner_rc slow]] \
    -design_args [list -case_ports -slew_margin $::route_slew_margin] -route_args $::route_options
  repair_routed_timing -hold_margin $::route_hold_margin -skip_design \
    -extract_args [list -ext_model_file [dict get $::corner_rc fast]] \
    -route_args $::route_options
  set_dont_use $::hold_delay_cells
  return [detailed_route_num_drvs]
}
