# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH_RUN = gatesyn tools/synth.tcl $(SYNTH_THREADS)

# LAYOUT
THREADS ?= 7
PNR_RUN = laypnr -exit -threads $(THREADS)

# SIMULATION
SIM_RUN = poppy sim

# EQUIVALENCE
export EQ_THREADS ?= 4
EQ_RUN = tools/equivalence/prove.sh
EQ_SCRIPTS = tools/equivalence/prove.sh tools/equivalence/drop_port.py tools/equivalence/placed_netlist.tcl

# Versions, so that a new tool reruns the stages that it builds.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; eqcheck --version 2>/dev/null)
PLACED_NETLIST_SCRIPT = tools/equivalence/placed_netlist.tcl

# TOOL CHECK
# Every tool that the flow calls must be on the path; their versions go to the log.
.PHONY: tools-check
tools-check:
	@for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -n 1; laypnr --version | head -n 1; eqcheck --version | head -n 1; signoff --version | tail -n 1

# STAGES AFTER PLACEMENT
# The tree builder bounds skew only when asked; 0.4 ns leaves its own reserve
# for routing within the 0.6 ns target.
CTS_EXTRA_ARGS = -max_skew 0.4

# The repair on the routed wires takes the router's own repair of routed timing
# and its trials, which take a round back with its wires (flow/route_repair.tcl).
ROUTE_REPAIR_HOOK = tools/route_repair.tcl
