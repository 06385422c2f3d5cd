# HANDOFF
# One folder for the chip, from the signed-off layout of one revision.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_FILES := edc_slice.gds edc_slice.lef edc_slice.v edc_slice_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),edc_slice_$(corner).lib edc_slice_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),edc_slice.$(mode).sdc)

.PHONY: handoff pin-table pin-table-check

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# COPIES
$(HANDOFF_DIR)/edc_slice.gds: $(ROUTE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/edc_slice.lef: $(ROUTE_VIEWS)/edc_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/edc_slice_%.lib): $(HANDOFF_DIR)/edc_slice_%.lib: $(ROUTE_VIEWS)/edc_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/edc_slice.v: $(ROUTE_FINAL)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/edc_slice_%.spef): $(HANDOFF_DIR)/edc_slice_%.spef: $(ROUTE_FINAL)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final_$*.spef $@

# NETLIST WITH SUPPLIES
$(HANDOFF_DIR)/edc_slice_pg.v: $(ROUTE_FINAL) flow/handoff_netlist.tcl $(ROUTE_COMMON)
	@mkdir -p $(@D)
	env $(LAYOUT_ENV) LAYOUT_INPUT=$(LAYOUT_DIR)/final.odb NETLIST_FILE=$@ \
	  $(PNR_RUN) flow/handoff_netlist.tcl > $(LAYOUT_DIR)/handoff_netlist.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/handoff_netlist.log; exit 1; }
	grep -q '\.VPWR(VDD)' $@ && grep -q '\.VGND(VSS)' $@ && grep -q '\.vccd1(VDD)' $@ && grep -q '\.vssd1(VSS)' $@
	! grep -qE '^ *sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_' $@

# CONSTRAINTS
# Each mode with the files it sources written in place and the port budgets
# resolved, then read again alone, where a leftover source line or a name that
# matches nothing fails.
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/edc_slice.%.sdc): $(HANDOFF_DIR)/edc_slice.%.sdc: $(ROUTE_FINAL) $(LAYOUT_SDC_FILES) flow/handoff_sdc.tcl $(ROUTE_COMMON)
	@mkdir -p $(@D)
	env $(LAYOUT_ENV) SDC_FILE=constraints/edc_slice.$*.sdc LAYOUT_INPUT=$(LAYOUT_DIR)/final.odb \
	  VARIANT=$(VARIANT) HANDOFF_SDC=$@ $(PNR_RUN) flow/handoff_sdc.tcl > $(LAYOUT_DIR)/handoff_sdc_$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/handoff_sdc_$*.log; exit 1; }
	env $(LAYOUT_ENV) SDC_FILE=$@ LAYOUT_INPUT=$(LAYOUT_DIR)/final.odb \
	  $(PNR_RUN) flow/route_setup.tcl > $(LAYOUT_DIR)/handoff_sdc_$*_read.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/handoff_sdc_$*_read.log; exit 1; }

# MANIFEST
# Written on every call, so that it names the commit of the call.
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) FORCE
	@rm -f $@
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "missing or empty: $(HANDOFF_DIR)/$$file"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	( echo "edc_slice, $(VARIANT) revision"; \
	  echo "commit $$commit$${changes:+-dirty}"; \
	  echo "The SRAM has a typical Liberty view only, which stands in at the slow and fast corners, so SRAM paths timed there are estimates."; \
	  echo; \
	  echo "bytes sha256 file"; \
	  cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
	    sum=$$(sha256sum $$file) || exit 1; \
	    echo "$$(stat -c %s $$file) $${sum%% *} $$file"; \
	  done ) > $@.new || { rm -f $@.new; exit 1; }; \
	mv $@.new $@
	@cat $@

# PIN TABLE
# The committed table comes from the base revision's abstract. The abstract is
# no prerequisite, so a missing one fails here and never starts the layout.
PIN_TABLE := doc/pin_table.rst
PIN_TABLE_LEF := build/base/layout/views/edc_slice.lef

pin-table:
	python3 -B scripts/pin_table.py --revision base $(PIN_TABLE_LEF) $(PIN_TABLE)

pin-table-check:
	@table=$$(mktemp); python3 -B scripts/pin_table.py --revision base $(PIN_TABLE_LEF) $$table \
	  && diff -u $(PIN_TABLE) $$table; status=$$?; rm -f $$table; exit $$status
