# CORNERS
# Sign-off extracts the slow corner with the kit's largest RC and the fast one
# with its smallest, and checks clock slew at typical.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_libs [dict create \
  slow $slow_lib \
  fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  typical $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]
set corner_rc [dict create \
  slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
  fast $rcx_dir/rules.openrcx.sky130A.min.calibre \
  typical $rcx_dir/rules.openrcx.sky130A.nom.calibre]

# CLOCK TREE
# Limits at the slow corner, and the clock-pin slew that sign-off allows at
# typical. The clock-path limit sets the builder's aim at the leaves: under
# 0.27 ns it aimed at 0.208 ns, which read up to 0.156 ns at typical on the
# extracted base layout, and under 0.24 ns at about 0.185 ns. A lower aim
# adds levels, and insertion delay, to the tree. Since the repair on the
# routed wires grows or copies the drivers of slow leaves without adding a
# stage, a looser aim no longer costs a stage behind the router: under 0.3 ns
# the builder's clk tree came to 3.93 ns (base) and 3.26 ns (final) at the
# placement estimate, against 4.73 and 3.89 ns under 0.24 ns, and the repair
# brought every clock pin within 0.140 ns at typical ("Clock insertion delay in
# the frozen core", pass 21).
set insertion_limit 3.5
set skew_limit 0.6
set typical_clock_slew_limit 0.150
set tree_slew 0.3
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16

# CLOCK STRUCTURE
# Gate copies drive their registers directly, so a group stays within what a
# sdlclkp_4 drives at about 0.4 ns at the slow corner.
set gate_group_span 100
set gate_group_size 10
set gate_strong_size 4
set gate_cell sky130_fd_sc_hd__sdlclkp_2
set gate_strong_cell sky130_fd_sc_hd__sdlclkp_4

# Trunk of clkinv_16 over a 4 x 4 grid of taps; a branch of up to 700 um of
# wide met4 or met5 takes about 0.2 ns a stage at the slow corner.
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_tap_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_columns 4
set trunk_rows 4
set trunk_spacing 700.0
set trunk_halo 8.0
# A tap drives at most this many leaves; further groups get copies beside it.
set tap_leaves 10

# Leaf buffers below the taps, each for a group of gates and SRAM clock pins.
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set leaf_span 200
set leaf_size 12
set leaf_delay_step 0.2

# Routed leaf balance (route_repair.tcl): its triggers (skew and the latest
# register, against the check's 0.6 and 3.5 ns), the band at either end of the
# arrivals in which leaves lose or gain a delay cell, and the setup slack that a
# move leaves the leaf's registers beyond the cell's delay.
set balance_aim 0.45
set insertion_aim 3.45
set balance_band 0.05
set balance_slack 0.05

# Leaf gates in front of leaves of gates (clock_tree.tcl): a sdlclkp_4 driving
# one clkbuf_16 takes about 0.27 ns at the slow corner at the placement
# estimate. Leaves are balanced to leaf_target, or to the latest leaf if that is
# later. On the release 1.0 placements the latest leaf's mean lay at 2.76 to
# 2.79 ns, and a target of 2.88 ns left about 100 leaves of each revision room
# for a gate ("Clock insertion delay in the frozen core", pass 31). On the
# placements of the IDLE change 88 (base) and 81 (final) leaves of gates had
# room for less than the gate's delay there, and idle power at the slow corner
# read 15.3% and 15.6%; at 2.92 ns 169 and 111 leaves take a gate ("IDLE reset
# crossing and the targets' power corner").
set leaf_gate_cell sky130_fd_sc_hd__sdlclkp_4
set leaf_gate_gap 0.2
set leaf_target 2.92
set leaf_or_cells {2 sky130_fd_sc_hd__or2_1 3 sky130_fd_sc_hd__or3_1 4 sky130_fd_sc_hd__or4_1}

# Per-layer resistance (kohm/um) and capacitance (pF/um) fitted to the routed
# clock nets of the slow corner's extraction ("Clock insertion delay in the
# frozen core", pass 28).
set clock_layer_rc {
  met1 1.66e-03 2.09e-04
  met2 1.66e-03 1.72e-04
  met3 2.31e-04 2.20e-04
  met4 2.31e-04 1.72e-04
  met5 2.5e-05 2.61e-04
}

# A leaf clock net whose registers see more than this slew at typical behind the
# router is split by buffers. On the routed base of pass 6 a clkbuf_4 put in by
# a split drove 0.073 pF at 0.349 ns of slew at the slow corner, was split again
# behind it, and the two cells took 0.89 ns in front of the register file's
# command gate, whose registers then failed port skew; a clkbuf_8 drives such a
# net at about half the slew.
set leaf_slew_limit 0.14

# After the routed balance, the driver of a clock net whose registers or gates
# see more than this slew at typical grows one size, without splits. On the
# base of pass 34 sign-off's extraction gave a gated net 13% more wire
# capacitance than the flow's, and read 150.52 ps at a register where the flow
# read 0.137 ns; splitting from 0.13 ns instead left the final revision of
# pass 35 with ten slow leaves and 0.50 ns of skew.
set clock_grow_slew_limit 0.13
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_8

# Share of the constraints' slew limit, in percent, that the repair on the
# routed wires keeps in hand: without one, sign-off found 2 pins up to 0.004 ns
# (base) and 9 pins up to 0.036 ns (final) over the 0.75 ns limit at the slow
# corner. With 5%, its extraction read 0.767 ns at the end of a 500 um net that
# the flow put at 0.598 ns (pass 15). The margin holds for the hold repair too:
# with 25% on the slew repair alone, a hold buffer chain of pass 16 was left at
# 0.729 ns in the flow's reading and 0.768 ns in sign-off's.
set design_slew_limit 0.75
set route_slew_margin 25

# The cell that lengthens the axi_clk tree at its root and delays the SRAM clock
# pins, about 0.2 ns at the slow corner.
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2

# An SRAM clock pin may stand this far from the mean arrival at the capture
# registers of its port.
set sram_clock_offset_limit 0.3

# TIMING REPAIR
# Hold margin at both corners, for what extraction adds to the estimate.
set hold_margin 0.15
# On extracted wires, behind the router, the estimate no longer differs.
set route_hold_margin 0.05
set hold_delay_cells {
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
}

# ANTENNAS
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# FINISH
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
