# Hand-off package

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(FLOW_DIR)/handoff
HANDOFF_CORNERS = ss:_SS_ tt:_TT_ ff:_FF_
HANDOFF_LEF_FILES = $(CELL_LEF_FILES) $(MACRO_LEF_FILES)

# Routed layout of the package and the stage that writes it
# A later release built on this layout sets these, and its release number and change, on a make
# call of its own.
HANDOFF_LAYOUT ?= gds
HANDOFF_DEF ?= $(ROUTED_DEF)
HANDOFF_GDS ?= $(ROUTED_GDS)
HANDOFF_ODB ?= $(FLOW_DIR)/eco.odb
HANDOFF_DEF_SCRIPT ?= flow/eco.tcl
HANDOFF_ODB_SCRIPT ?= flow/eco.tcl
HANDOFF_TARGET ?= handoff
HANDOFF_RELEASE ?= $(RELEASE)
HANDOFF_CHANGE ?= Release 2.0 is a new set of base layers. It carries the read-modify-write command of release 1.2 \
  (CTRL bit 1, RMW_EN, and command code 7) in its RTL, and the ID register reads 0x46555003, with the revision \
  byte driven by tie cells of its own. The outline, pins, pin order and supply grid are those of release 1.0.
export HANDOFF_DIR HANDOFF_ODB

# Run one timer session of the package: $(1) log name, $(2) step, $(3) corner, $(4) Liberty tag, $(5) mode
handoff_session = HANDOFF_STEP=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIB_TAG=$(4) HANDOFF_MODE=$(5) \
  HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) FAILED"; exit 1; }

# Clock gates as sign-off reads them
# The kit's clock-gate cells give their GCLK arcs a condition, under which the timer passes no
# clock edge when the test enable holds the gate open. In shift mode the registers behind the
# gates would then drop out of the clock arrivals that pick each port budget's reference
# register, and the shift views would leave those registers unclocked. Sign-off reads the cells
# without the condition, and the package is written from such a copy of the kit's sequential
# views, made at run time in the build folder.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
HANDOFF_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
HANDOFF_SEQ_LIBS = $(foreach lib,$(SS_LIB_FILES) $(subst _SS_,_TT_,$(SS_LIB_FILES)) $(FF_LIB_FILES),\
  $(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))

# Write one mode's constraints at one corner in the open timer: $(1) corner, $(2) Liberty tag, $(3) mode
handoff_sdc = ROUTED_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$(1) HANDOFF_LIB_TAG=$(2) HANDOFF_MODE=$(3) \
  HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
  $(CHECK_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(3)_$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/sdc_$(3)_$(1).log; echo "handoff: sdc_$(3)_$(1) FAILED"; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_LAYOUT)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: building the package in $(HANDOFF_DIR), logs in $(HANDOFF_WORK)"

	@# Extract the routed layout
	@echo "handoff: extracting, log in $(HANDOFF_WORK)/extract.log"
	@ROUTED_DEF=$(HANDOFF_DEF) $(CHECK_TIMER) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/extract.log; echo "handoff: extraction FAILED"; exit 1; }
	cp $(HANDOFF_DIR)/fup_ss.spef $(HANDOFF_DIR)/fup_tt.spef
	cp $(HANDOFF_DIR)/fup_ss.spef $(HANDOFF_DIR)/fup_ff.spef

	@# Copy the sequential views without the clock gates' condition
	@mkdir -p $(HANDOFF_LIBERTY)
	@[ -n "$(strip $(HANDOFF_SEQ_LIBS))" ] || { echo "handoff: FAIL, no sequential views to copy"; exit 1; }
	@for lib in $(HANDOFF_SEQ_LIBS); do \
	  count=$$(grep -c '$(HANDOFF_GATE_CONDITION)' $$lib); \
	  [ "$$count" -gt 0 ] || { echo "handoff: FAIL, $$lib has no clock-gate condition to take out"; exit 1; }; \
	  grep -v '$(HANDOFF_GATE_CONDITION)' $$lib > $(HANDOFF_LIBERTY)/$$(basename $$lib); \
	done
	@echo "handoff: $(words $(HANDOFF_SEQ_LIBS)) sequential views copied without the clock-gate condition"

	@# Write both modes' timing views and constraints at each corner, side by side
	@pids=""; \
	for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; tag=$${entry#*:}; \
	  for mode in func shift; do \
	    ( $(call handoff_session,$${mode}_$$corner,model,$$corner,$$tag,$$mode); \
	      $(call handoff_sdc,$${corner},$${tag},$${mode}) ) & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "handoff: FAIL, a timing view or constraint file was not written"; exit 1; }
	@echo "handoff: timing views and constraints written"

	@# Write the abstract and the netlists
	@$(call handoff_session,layout,layout,ss,_SS_,func)
	@echo "handoff: abstract and netlists written"

	@# Copy the layout
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/fup.gds
	cp $(HANDOFF_DEF) $(HANDOFF_DIR)/fup.def
	cp $(HANDOFF_ODB) $(HANDOFF_DIR)/fup.odb

	@# Measure the clock trees on the package's parasitics
	@$(CHECKS_MAKE) check-clock-tree CHECK_DEF=$(HANDOFF_DEF) CLOCK_TREE_SPEF=$(HANDOFF_DIR)/fup_ss.spef CLOCK_TREE_DIR=$(HANDOFF_WORK)/clock_tree \
	  CLOCK_TREE_MEASURED=$(HANDOFF_DIR)/fup_offsets.tsv CLOCK_TREE_CLOCKS_TABLE=$(HANDOFF_DIR)/fup_clocks.tsv

	@# Copy the spare cells' positions
	cp $(FLOW_DIR)/spare_sites.tsv $(HANDOFF_DIR)/fup_spares.tsv

	@# Trace the scan chains through the netlist
	python3 flow/chain_map.py --netlist $(HANDOFF_DIR)/fup.v --chains $(FLOW_DIR)/scan_chains.txt \
	  --lef $(HANDOFF_LEF_FILES) --commit $$(git rev-parse HEAD) --out $(HANDOFF_DIR)/fup_scan_chains.txt

	@# Mark the files and list them
	python3 flow/handoff.py $(HANDOFF_DIR) --target $(HANDOFF_TARGET) \
	  --def-script $(HANDOFF_DEF_SCRIPT) --odb-script $(HANDOFF_ODB_SCRIPT) \
	  $(if $(HANDOFF_RELEASE),--release $(HANDOFF_RELEASE) --change "$(HANDOFF_CHANGE)")
	@echo "handoff: package written to $(HANDOFF_DIR)"

# The chain map must stop on a chain that the netlist does not carry through
.PHONY: chain-map-bad
chain-map-bad:
	@mkdir -p $(HANDOFF_WORK)/chain_map_bad
	@python3 tests/cases/checks_scan_break.py $(HANDOFF_DIR)/fup.v $(FLOW_DIR)/scan_chains.txt 5 \
	  $(HANDOFF_WORK)/chain_map_bad/broken.v
	@if python3 flow/chain_map.py --netlist $(HANDOFF_WORK)/chain_map_bad/broken.v --chains $(FLOW_DIR)/scan_chains.txt \
	    --lef $(HANDOFF_LEF_FILES) --out $(HANDOFF_WORK)/chain_map_bad/chains.txt > $(HANDOFF_WORK)/chain_map_bad/log 2>&1; then \
	  cat $(HANDOFF_WORK)/chain_map_bad/log; echo "chain-map-bad: the broken chain was not caught"; exit 1; \
	fi
	@grep '^chain_map: chain 5 after' $(HANDOFF_WORK)/chain_map_bad/log || { \
	  tail -n 5 $(HANDOFF_WORK)/chain_map_bad/log; echo "chain-map-bad: the map failed, but not on chain 5"; exit 1; }
	@echo "chain-map-bad: the broken chain was caught, as it should be"
