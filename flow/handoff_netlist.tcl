set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(LAYOUT_INPUT)

# NETLIST WITH SUPPLIES
# write_verilog keeps fill and tap cells unless they are named, although they
# carry no logic.
set physical_cells [concat $fill_cells $tap_master sky130_fd_sc_hd__decap_*]
write_verilog -include_pwr_gnd -remove_cells $physical_cells $::env(NETLIST_FILE)

# SUPPLY PINS
# Every supply pin of a written cell, the SRAMs' vccd1 and vssd1 included, must
# be on a net, or the netlist leaves it open.
proc is_physical {master} {
  foreach pattern $::physical_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_physical [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
}
