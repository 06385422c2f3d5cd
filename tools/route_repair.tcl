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
# analysis, are buffered too (-case_ports). The slew limit in force is the
# flow's, which keeps its margin under the constraints' own. Returns the
# violations left.
proc route_repair_timing {} {
  unset_dont_use $::hold_delay_cells
  repair_routed_timing -hold_margin $::route_hold_margin \
    -extract_args [list -ext_model_file [dict get $::corner_rc slow]] \
    -design_args [list -case_ports] -route_args $::route_options
  repair_routed_timing -hold_margin $::route_hold_margin -skip_design \
    -extract_args [list -ext_model_file [dict get $::corner_rc fast]] \
    -route_args $::route_options
  set_dont_use $::hold_delay_cells
  return [detailed_route_num_drvs]
}

# The tree builder's tuning of the routed tree: each round moves and resizes
# clock cells, routes and extracts again, and is kept only where the skew falls
# and no limit breaks. On the routed base of pass 6, five rounds judged by skew
# alone took clk from 1.216 to 0.793 ns at the slow corner in 47 s, with setup
# +0.226 ns and hold +0.043 ns at the fast corner; judged by slack they stopped
# at 0.868 ns. The aim is the tree builder's own 0.4 ns. Its rounds are also
# judged by the slew at the register clock pins, 0.17 ns at the slow corner,
# about 0.13 ns at typical and under the flow's 0.14 ns leaf limit. Clock
# gates' pins are not judged, and behind the rounds of pass 16 the flow still
# found 37 slow leaves on the base, clock gates' pins counted (38 in pass 8 on
# the final revision, with no slew given). Returns the violations that its
# route leaves.
proc route_repair_clock_tree {} {
  repair_clock_tree -max_skew 0.4 -max_slew 0.17 -no_timing -rounds 5 -more_rounds \
    -route_args $::route_options \
    -extract_args [list -ext_model_file [dict get $::corner_rc slow]]
  return [detailed_route_num_drvs]
}
