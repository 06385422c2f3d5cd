VARIANT ?= base
BUILD := build/$(VARIANT)

include tools/tools.mk

.PHONY: all ci synth eq-synth eq-place bench early early-synth macro-views FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: synth

# The landing checks, for both revisions.
ci: tools-check
	scripts/ci.sh

# SOURCES
RTL_FILES := rtl/edc_pkg.sv $(filter-out rtl/edc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/edc_slice.func.sdc
SIGNOFF_CONFIG := signoff/edc_slice.toml

# KIT
PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
export SLOW_LIB := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIB := $(PDK_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export SRAM_LEF := $(PDK_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# CONTENT STAMPS
# A stage runs again when the hash of its inputs changes, whatever their dates. The
# stamp is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# MACRO VIEWS FOR LAYOUT
# No cell meets the SRAM's 0.04 ns slew limit on its address and mask pins, so the
# layout gets a Liberty copy without it, and those pins keep the SDC's limit. The
# macro LEF has no antenna data, so its copy gives every input a gate area, and
# the router protects the nets into it.
MACRO_DIR := build/macros
export SRAM_LIB_LAYOUT := $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export SRAM_LEF_LAYOUT := $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

macro-views: $(SRAM_LIB_LAYOUT) $(SRAM_LEF_LAYOUT)

$(SRAM_LIB_LAYOUT): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

$(SRAM_LEF_LAYOUT): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/edc_slice.v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(VARIANT) $(SLOW_LIB) $(SRAM_LIB) $(TECH_LEF) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	/usr/bin/time -f "%e" -o $(SYNTH_DIR)/seconds.txt \
	  $(SYNTH_RUN) $(VARIANT) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@echo "seconds $$(cat $(SYNTH_DIR)/seconds.txt)" >> $(SYNTH_DIR)/summary.txt
	@cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
EQ_SYNTH_DIR := $(BUILD)/eq-synth

eq-synth: $(EQ_SYNTH_DIR)/result.txt

$(EQ_SYNTH_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(EQ_SCRIPTS),$(VARIANT) $(SLOW_LIB) $(SRAM_LIB) $(TOOL_VERSIONS))

$(EQ_SYNTH_DIR)/result.txt: $(EQ_SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(EQ_RUN) synthesis $(EQ_SYNTH_DIR) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(VARIANT) $(RTL_FILES)

# LAYOUT
include flow/layout.mk

# EQUIVALENCE OF THE PLACED NETLIST
# The netlist with scan, as placed, against the RTL in functional mode.
EQ_PLACE_DIR := $(BUILD)/eq-place
PLACED_NETLIST := $(EQ_PLACE_DIR)/edc_slice.v

eq-place: $(EQ_PLACE_DIR)/result.txt

$(PLACED_NETLIST): $(LAYOUT_DIR)/5_detail_place.odb $(PLACED_NETLIST_SCRIPT)
	@mkdir -p $(@D)
	PLACED_ODB=$< PLACED_NETLIST=$@ $(PNR_RUN) $(PLACED_NETLIST_SCRIPT) > $(EQ_PLACE_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQ_PLACE_DIR)/netlist.log; exit 1; }

$(EQ_PLACE_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	$(call stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQ_SCRIPTS),$(VARIANT) $(SLOW_LIB) $(SRAM_LIB) $(TOOL_VERSIONS))

$(EQ_PLACE_DIR)/result.txt: $(EQ_PLACE_DIR)/inputs.sha256
	rm -f $@
	$(EQ_RUN) layout $(EQ_PLACE_DIR)/job $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(VARIANT) $(RTL_FILES)
	cp $(EQ_PLACE_DIR)/job/result.txt $@

# SIGN-OFF CHECKS
# The configuration names the antenna copy of the SRAM LEF, so every run needs it.
bench: macro-views
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --only lock,design,bench,mutants,coverage --out $(BUILD)/bench

early-synth: $(SYNTH_NETLIST) macro-views
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(SYNTH_NETLIST) --out $(BUILD)/early-synth

early: $(LAYOUT_PLACED) macro-views
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(LAYOUT_PLACED) --out $(BUILD)/early

# PROJECT CHECKS
include scripts/checks.mk

# CLOCK TREE, ROUTING AND VIEWS
include flow/route.mk

# HANDOFF
include flow/handoff.mk

# SIGN-OFF
# Both revisions from their sources to GDS and views, the sign-off command in
# full and the project's own checks on the final netlist (scripts/signoff.sh).
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_CORES ?= 12
FINAL_NETLIST := $(LAYOUT_DIR)/final.v

.PHONY: signoff signoff-run signoff-sources final-floorplan final-scan-sim final-xcheck final-gating-share final-reset-crossings routed-picture

signoff:
	scripts/signoff.sh

signoff-run: $(ROUTE_GDS) macro-views
	@mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_DIR) \
	  > $(BUILD)/signoff.txt 2>&1; status=$$?; tail -n 60 $(BUILD)/signoff.txt; exit $$status

# A picture of the routed layout, drawn from its DEF as for the placed one;
# runs/layout_final.png is a copy of the final revision's.
routed-picture: $(ROUTE_FINAL)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTE_FINAL) PICTURE_PNG=$(LAYOUT_DIR)/layout_routed.png \
	  SRAM_LEF_LAYOUT=$(LAYOUT_SRAM_LEF) SRAM_LIB_LAYOUT=$(LAYOUT_SRAM_LIB) \
	  openroad -threads $(THREADS) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture_routed.log; exit 1; }

# The IR-drop sources follow the floorplan; the committed copy must match it.
signoff-sources: $(LAYOUT_DIR)/1_floorplan.odb
	python3 scripts/feed_points.py $(LAYOUT_DIR)/reports/feed_points.csv $(BUILD)/edc_slice.sources.toml
	cmp $(BUILD)/edc_slice.sources.toml signoff/edc_slice.sources.toml

final-floorplan: $(ROUTE_FINAL)
	env $(LAYOUT_ENV) CHECK_DEF=$(ROUTE_FINAL) CHECK_RTL=rtl/edc_slice.sv \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/final_check.txt.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/final_check.txt.log | tee $(LAYOUT_DIR)/final_check.txt | grep -v '^PASS'; exit $$status

final-scan-sim: $(ROUTE_FINAL)
	$(MAKE) scan-sim CHECK_NETLIST=$(FINAL_NETLIST) SCAN_SIM_DIR=$(BUILD)/final-scan-sim

final-xcheck: $(ROUTE_FINAL)
	$(MAKE) xcheck CHECK_NETLIST=$(FINAL_NETLIST) XCHECK_DIR=$(BUILD)/final-xcheck

final-gating-share: $(ROUTE_FINAL)
	$(MAKE) gating-share CHECK_NETLIST=$(FINAL_NETLIST) GATING_DIR=$(BUILD)/final-gating-share

final-reset-crossings: $(ROUTE_FINAL)
	$(MAKE) reset-crossings CHECK_NETLIST=$(FINAL_NETLIST) RESET_CROSSINGS_DIR=$(BUILD)/final-reset-crossings
