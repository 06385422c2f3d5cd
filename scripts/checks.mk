# PROJECT CHECKS
# Scan shift and capture, unknowns after reset and the share of gated flip-flops,
# all on the placed netlist with scan. Each check runs on every call and stops
# make when it fails. CHECK_NETLIST and CHECK_REPORT take another netlist or
# chain report, with the *_DIR variables pointing the results elsewhere.
.PHONY: checks scan-sim xcheck gating-share reset-crossings

CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
SCAN_SIM_DIR ?= $(BUILD)/scan-sim
XCHECK_DIR ?= $(BUILD)/xcheck
GATING_DIR ?= $(BUILD)/gating-share
GATING_MINIMUM ?= 90
RESET_CROSSINGS_DIR ?= $(BUILD)/reset-crossings
SCAN_SIM_TIMEOUT ?= 600
XCHECK_TIMEOUT ?= 300

KIT_VERILOG := $(PDK_REF)/sky130_fd_sc_hd/verilog
SRAM_MODEL := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
GATE_SIM := tools/sim/gate_sim.sh
CHECK_ENV := SIM_RUN="$(SIM_RUN)" SIM_THREADS=$(THREADS)

# run DIR, COMMAND
define check_run
	@mkdir -p $(1)
	@$(CHECK_ENV) $(2) > $(1)/result.log 2>&1; status=$$?; cat $(1)/result.log; exit $$status
endef

checks: scan-sim xcheck gating-share reset-crossings

scan-sim: $(CHECK_NETLIST)
	$(call check_run,$(SCAN_SIM_DIR),python3 -B scripts/scan_sim.py --netlist $(CHECK_NETLIST) \
	  --report $(CHECK_REPORT) --liberty $(SLOW_LIB) --macro-liberty $(SRAM_LIB) --models $(SRAM_MODEL) \
	  --kit $(KIT_VERILOG) --simulator $(GATE_SIM) --out $(SCAN_SIM_DIR) --timeout $(SCAN_SIM_TIMEOUT))

xcheck: $(CHECK_NETLIST)
	$(call check_run,$(XCHECK_DIR),python3 -B scripts/xcheck.py --netlist $(CHECK_NETLIST) \
	  --models $(SRAM_MODEL) --kit $(KIT_VERILOG) --simulator $(GATE_SIM) --out $(XCHECK_DIR) --timeout $(XCHECK_TIMEOUT))

gating-share: $(CHECK_NETLIST)
	$(call check_run,$(GATING_DIR),python3 -B scripts/gating_share.py --netlist $(CHECK_NETLIST) \
	  --liberty $(SLOW_LIB) --liberty $(SRAM_LIB) --minimum $(GATING_MINIMUM) --report $(GATING_DIR)/gates.txt)

# Registers cleared by one domain's reset whose output a clock of the other
# domain captures through logic alone; only the core reset's synchronizer on
# axi_clk may do so.
reset-crossings: $(CHECK_NETLIST)
	$(call check_run,$(RESET_CROSSINGS_DIR),python3 -B scripts/reset_crossings.py --netlist $(CHECK_NETLIST) \
	  --liberty $(SLOW_LIB) --liberty $(SRAM_LIB) --reset rst_n=clk --reset axi_rst_n=axi_clk \
	  --synchronizer 'u_regfile.u_sync_core_reset.stage1*' --report $(RESET_CROSSINGS_DIR)/crossings.txt)

# CHECKS OF THE ROUTED LAYOUT
# The routed DEF is named directly, since the layout rules are included later.
# Clock insertion delay and skew of both trees at every corner and mode, and
# squelched idle against full-load standard-cell power with SRAM selection
# while squelched, on the extracted parasitics, at the targets' corner (ss,
# 1.60 V, 100 C: slow cell views and slow extraction; the SRAM has a typical
# view only).
.PHONY: clock-check idle-power shift-capture same-outline

CLOCK_CHECK_DIR ?= $(BUILD)/clock-check
IDLE_POWER_DIR ?= $(BUILD)/idle-power
IDLE_POWER_LIMIT ?= 15

clock-check: $(LAYOUT_DIR)/final.def $(SRAM_LIB_LAYOUT)
	$(call check_run,$(CLOCK_CHECK_DIR),LAYOUT_DIR=$(LAYOUT_DIR) scripts/clock_check.sh $(CLOCK_CHECK_DIR)/clock_check.txt)

idle-power: $(LAYOUT_DIR)/final.def $(SRAM_LIB_LAYOUT)
	$(call check_run,$(IDLE_POWER_DIR),python3 -B scripts/idle_power.py --netlist $(LAYOUT_DIR)/final.v \
	  --spef $(LAYOUT_DIR)/final_slow.spef --sdc $(FUNC_SDC) --liberty $(SLOW_LIB) \
	  --macro-liberty $(SRAM_LIB_LAYOUT) --models $(SRAM_MODEL) --kit $(KIT_VERILOG) \
	  $(if $(filter final,$(VARIANT)),--define EDC_FINAL) --simulator $(GATE_SIM) --threads 4 \
	  --limit $(IDLE_POWER_LIMIT) --out $(IDLE_POWER_DIR))

# Both revisions against each other, whatever VARIANT says: die, core rows,
# every pin and the bench latency of their sign-off reports. The inputs are not
# prerequisites, so that a missing one fails the check and is never rebuilt.
SAME_OUTLINE_DIR ?= build/same-outline

same-outline:
	$(call check_run,$(SAME_OUTLINE_DIR),python3 -B scripts/same_outline.py \
	  --base-def build/base/layout/final.def --final-def build/final/layout/final.def \
	  --base-report build/base/signoff/report.json --final-report build/final/signoff/report.json \
	  --lef $(TECH_LEF) --out $(SAME_OUTLINE_DIR)/result.txt)

# The read capture registers in shift mode, which the timer leaves unclocked
# there (scripts/shift_capture.tcl says why), at the slow and fast corners.
shift-capture: $(LAYOUT_DIR)/final.def $(SRAM_LIB_LAYOUT)
	@mkdir -p $(BUILD)/shift-capture
	@status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) openroad -exit -no_splash -threads 2 scripts/shift_capture.tcl \
	    > $(BUILD)/shift-capture/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|capture)|Error' $(BUILD)/shift-capture/$$corner.log; \
	done; exit $$status
