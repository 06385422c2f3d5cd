# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $::env(SRAM_LEF_LAYOUT)
set sram_lib $::env(SRAM_LIB_LAYOUT)
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
# An and2_0 stood at each of the three npc.2 markers that we looked at in the
# first routed base (four in all), against a cell in the next row.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__and2_0
}

# OUTLINE
# Fixed at RTL freeze: 4665 sites by 493 rows (2145.90 x 1340.96 um, 1.6:1).
set core_sites 4665
set core_rows 493
set core_margin 10.0

# MACRO GRID
# Banks are listed by row, from west to east. Every macro turns its port 0 data
# edge west and its control edge towards the middle band.
set macro_rows {
  north {a0 b1 a2 b3}
  south {b0 a1 b2 a3}
}
set macro_orient {north MXR90 south R270}
set west_column 45.0
set channel_widths {70.0 110.0 70.0}
set north_band 175.0
set middle_band 80.0
set macro_halo 5.0
set row_min_width 14.0

# The router met every macro whose top edge lay 0.8 um above a multiple of 6.9 um.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# CHANNELS
# Most cell density in a tree channel during global placement, in percent.
set channel_density 40

# PINS
set horizontal_pin_layer met3
set vertical_pin_layer met2
set west_pin_pitch 1.36
set north_pin_pitch 1.84
set east_pin_margin 20.0
set south_pin_margin 60.0

# POWER GRID
set rail_width 0.48
set met4_width 1.6
# met4 strap pairs between two channel centres. Each strap's via stacks down to
# the rails take met2 and met3 tracks at every row, and two thirds of the
# placed base's horizontal overflow lay within one gcell of a strap at eight
# pairs; four pairs keep the placed IR estimate under 1%.
set met4_per_column 4
set met5_width 3.2
set met5_pitch 100.0
set met5_row_pitch 240.0
set supply_volts 1.8

# ROUTING
set signal_layers {met1 met5}
set clock_layers {met3 met5}

# PLACEMENT
set place_density 0.50

# During global placement each unit below is held to a box between the west
# edges of two macro columns (counted from 0 at the west, 4 for the core's east
# edge). A box reaches from the core edge on its row's side to the middle of the
# middle band (half) or to the macro row (band); a column box reaches to the
# macro row and adds the east column beyond the row's last macro up to the
# middle of the middle band, so that the unit keeps out of the middle band,
# whose east end carries all the band's wires into the east column. No other
# cell may be placed in a box.
set unit_regions {
  u_lin_i {north 3 4 column}
  u_lin_q {south 3 4 column}
  u_tails.g_half[0] {north 0 2 band}
  u_tails.g_half[1] {south 0 3 band}
}

# SCAN
set scan_chains 8
set scan_clocks {clk axi_clk}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 20.0

# CHECKS
# Placed utilization, repair buffers included, that the floorplan check allows.
set utilization_limit 60

# REPORTS
# met5 has two tracks in a gcell, and any reserve rounds that down to one.
set route_layer_adjustment 0.2
set top_layer_adjustment 0.0
set sram_power_mw 8.0
set congestion_units {u_lin_i u_lin_q u_tails.g_half[0] u_tails.g_half[1]}
set picture_width 800
set picture_units {u_lin_i u_lin_q u_tails u_tree u_bank u_regfile u_window}
