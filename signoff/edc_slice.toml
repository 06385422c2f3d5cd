include = ["signoff/edc_slice.limits.toml", "signoff/edc_slice.$variant.toml", "signoff/edc_slice.sources.toml"]
name = "edc_slice-$variant"
design = "designs/edc_slice_$variant.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "base"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[files]
synth = "build/$variant/synth/edc_slice.v"
def = "build/$variant/layout/final.def"
gds = "build/$variant/layout/final.gds"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edc_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/edc_slice.capture.sdc"]

# BOUNDARY
# Every pin is driven from a buf_4 at the slice edge and sees 10 fF outside it.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The tester gets 5 ns at each end of the chains, in every mode.
[[timing.port]]
name = "scan_in"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 5.0]

# In the test modes every port keeps at least 5 ns of the 50 ns cycle outside.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["u_bank_*.u_sram.u_macro/addr0", "u_bank_*.u_sram.u_macro/addr1", "u_bank_*.u_sram.u_macro/wmask0"]
reason = "the SRAM view limits these pins to a 0.04 ns slew, which no cell of the kit meets; they are held to the SDC limit of 0.75 ns"

# CROSSINGS
# In the test modes the tester holds both resets released, so the synchronizers
# are crossings of the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_rst_axi.stage1", "u_rst_axi.stage2"]
modes = ["func"]
reason = "axi_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of axi_clk"

# NETLIST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL declares their ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so the two low address bits select nothing"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "the macro model drives read data with delays after the falling edge, which only its own text keeps"
