foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# PARASITICS
# A netlist without parasitics is taken as placed, before the clock tree, so
# its clocks stay ideal and each net is the load of its pins alone.
set routed [expr {$::env(POWER_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(POWER_SPEF)
}

# CONSTRAINTS
# As the flow reads them behind the tree: the port budgets take the register
# nearest the mean clock arrival, with every clock propagated.
set ::clock_tree_built $routed
read_sdc $::env(POWER_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
if {$routed} {
  report_parasitic_annotation
}

# POWER
set macros [get_cells -filter "ref_name == $::env(POWER_MACRO)"]
puts "macro instances [llength $macros]"
report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_REPORT).design.json
report_power -instances $macros -format json -digits 9 > $::env(POWER_REPORT).macros.json
