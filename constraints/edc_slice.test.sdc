# CLOCKS
# The tester drives both clock pins with one 20 MHz clock.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axi_clk -period 50.0 [get_ports axi_clk]

source [file join [file dirname [info script]] edc_slice.common.sdc]

# RESETS
# Test mode bypasses the reset synchronizers and hands both resets to the
# tester. The tester holds them released while either test clock pulses, and
# resets the block only with both clocks stopped, so neither reset changes near
# a test clock edge.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]
