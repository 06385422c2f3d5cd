# CLOCK TREE, ROUTING AND VIEWS
# Stages after detailed placement, each from the one before, in the same folder
# and with the same content stamps as the placement stages. Options that only
# one tool takes come from tools/: CTS_EXTRA_ARGS for the tree builder,
# ROUTE_EXTRA_ARGS for the detailed router and ROUTE_REPAIR_HOOK for the repair
# on the routed wires. ALLOW_CONGESTION=1 lets a placement
# that still overflows go through global routing.
ROUTE_COMMON := $(LAYOUT_COMMON) flow/route_setup.tcl flow/route_settings.tcl flow/route.mk
ROUTE_FINAL := $(LAYOUT_DIR)/final.def
ROUTE_GDS := $(LAYOUT_DIR)/final.gds
ROUTE_VIEWS := $(LAYOUT_DIR)/views

CTS_EXTRA_ARGS ?=
ROUTE_EXTRA_ARGS ?=
ROUTE_REPAIR_HOOK ?=
ALLOW_CONGESTION ?= 0
export CTS_EXTRA_ARGS ROUTE_EXTRA_ARGS ROUTE_REPAIR_HOOK ALLOW_CONGESTION

.PHONY: cts route gds views route-check

cts: $(LAYOUT_DIR)/7_post_cts.odb
route: $(ROUTE_FINAL)
gds: $(ROUTE_GDS)
views: $(ROUTE_VIEWS)/edc_slice.lef $(ROUTE_VIEWS)/edc_slice_slow.lib $(ROUTE_VIEWS)/edc_slice_fast.lib \
  $(ROUTE_VIEWS)/edc_slice_slow.spef $(ROUTE_VIEWS)/edc_slice_fast.spef \
  $(ROUTE_VIEWS)/edc_slice.v $(ROUTE_VIEWS)/edc_slice.gds

# CLOCK TREE
# Both trees, axi_clk balanced to clk and the SRAM clock pins to their capture
# registers.
$(LAYOUT_DIR)/6_clock_tree.sha256: $(LAYOUT_DIR)/5_detail_place.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/5_detail_place.sha256 $(ROUTE_COMMON) flow/clock_tree.tcl flow/clock_gate_copies.tcl flow/clock_trunk.tcl,$(PNR_RUN) $(CTS_EXTRA_ARGS))

$(LAYOUT_DIR)/6_clock_tree.odb: $(LAYOUT_DIR)/6_clock_tree.sha256
	$(call layout_run,6_clock_tree,$(LAYOUT_DIR)/5_detail_place.odb,clock_tree)

# SETUP AND HOLD BEHIND THE TREE
$(LAYOUT_DIR)/7_post_cts.sha256: $(LAYOUT_DIR)/6_clock_tree.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/6_clock_tree.sha256 $(ROUTE_COMMON) flow/post_cts.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/7_post_cts.odb: $(LAYOUT_DIR)/7_post_cts.sha256
	$(call layout_run,7_post_cts,$(LAYOUT_DIR)/6_clock_tree.odb,post_cts)

# GLOBAL ROUTE AND ANTENNAS
$(LAYOUT_DIR)/8_global_route.sha256: $(LAYOUT_DIR)/7_post_cts.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/7_post_cts.sha256 $(ROUTE_COMMON) flow/global_route.tcl,$(PNR_RUN) $(ALLOW_CONGESTION))

$(LAYOUT_DIR)/8_global_route.odb: $(LAYOUT_DIR)/8_global_route.sha256
	$(call layout_run,8_global_route,$(LAYOUT_DIR)/7_post_cts.odb,global_route)

# DETAILED ROUTE
$(LAYOUT_DIR)/9_detail_route.sha256: $(LAYOUT_DIR)/8_global_route.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/8_global_route.sha256 $(ROUTE_COMMON) flow/detail_route.tcl,$(PNR_RUN) $(ROUTE_EXTRA_ARGS))

$(LAYOUT_DIR)/9_detail_route.odb: $(LAYOUT_DIR)/9_detail_route.sha256
	$(call layout_run,9_detail_route,$(LAYOUT_DIR)/8_global_route.odb,detail_route)

# REPAIR ON THE ROUTED WIRES
# Setup, hold and slew on extracted parasitics, then the touched nets routed
# again, in rounds (flow/route_repair.tcl).
$(LAYOUT_DIR)/10_route_repair.sha256: $(LAYOUT_DIR)/9_detail_route.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/9_detail_route.sha256 $(ROUTE_COMMON) flow/route_repair.tcl $(ROUTE_REPAIR_HOOK),$(PNR_RUN) $(ROUTE_EXTRA_ARGS) $(ALLOW_CONGESTION))

$(LAYOUT_DIR)/10_route_repair.odb: $(LAYOUT_DIR)/10_route_repair.sha256
	$(call layout_run,10_route_repair,$(LAYOUT_DIR)/9_detail_route.odb,route_repair)

# FINISH
# Fill, the final checks, the database, DEF and netlist, and a SPEF file and
# timing report for each corner.
$(LAYOUT_DIR)/11_finish.sha256: $(LAYOUT_DIR)/10_route_repair.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/10_route_repair.sha256 $(ROUTE_COMMON) flow/finish.tcl,$(PNR_RUN))

$(ROUTE_FINAL): $(LAYOUT_DIR)/11_finish.sha256
	$(call layout_run,11_finish,$(LAYOUT_DIR)/10_route_repair.odb,finish)

# The clock and routing targets of reports/route_check.txt; fails on any miss.
route-check: $(ROUTE_FINAL)
	@cat $(LAYOUT_DIR)/reports/route_check.txt
	@! grep -q '^FAIL' $(LAYOUT_DIR)/reports/route_check.txt

# GDS
# The routed DEF with the layouts of the cells and the SRAM, streamed by the open
# layout viewer.
ROUTE_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
ROUTE_LEF_FILES := $(ROUTE_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ROUTE_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(LAYOUT_SRAM_LEF))
ROUTE_GDS_FILES := $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_REF)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

$(ROUTE_GDS): $(ROUTE_FINAL) flow/gds.py $(LAYOUT_SRAM_LEF)
	klayout -zz -r flow/gds.py -rd def_file=$(ROUTE_FINAL) -rd out_file=$@ \
	  -rd tech_file=$(ROUTE_PLATFORM)/sky130hd.lyt -rd lef_files="$(ROUTE_LEF_FILES)" \
	  -rd gds_files="$(ROUTE_GDS_FILES)" > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 2 $(LAYOUT_DIR)/gds.log

# VIEWS
# The abstract and a timing model for each corner, each corner in a session of
# its own, from constraints without the boundary's driving cells, which the
# model would otherwise count into every arc.
ROUTE_VIEW_SDC := $(ROUTE_VIEWS)/sdc/edc_slice.func.sdc

$(ROUTE_VIEW_SDC): $(LAYOUT_SDC_FILES)
	@mkdir -p $(@D)
	for file in $(LAYOUT_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*.sdc

$(ROUTE_VIEWS)/edc_slice_%.lib: $(ROUTE_FINAL) $(ROUTE_VIEW_SDC) flow/views.tcl $(ROUTE_COMMON)
	env $(LAYOUT_ENV) SDC_FILE=$(ROUTE_VIEW_SDC) LAYOUT_INPUT=$(LAYOUT_DIR)/final.odb VIEW_CORNER=$* \
	  VIEW_DIR=$(ROUTE_VIEWS) $(PNR_RUN) flow/views.tcl > $(ROUTE_VIEWS)/views_$*.log 2>&1 \
	  || { tail -n 20 $(ROUTE_VIEWS)/views_$*.log; exit 1; }

$(ROUTE_VIEWS)/edc_slice.lef: $(ROUTE_VIEWS)/edc_slice_slow.lib

$(ROUTE_VIEWS)/edc_slice.v: $(ROUTE_FINAL)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(ROUTE_VIEWS)/edc_slice_%.spef: $(ROUTE_FINAL)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final_$*.spef $@

$(ROUTE_VIEWS)/edc_slice.gds: $(ROUTE_GDS)
	@mkdir -p $(@D)
	cp $< $@
