# Hand-off package

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = ss:_SS_ tt:_TT_ ff:_FF_
HANDOFF_LEF_FILES = $(CELL_LEF_FILES) $(MACRO_LEF_FILES)
export HANDOFF_DIR

# Run one timer session of the package: $(1) log name, $(2) step, $(3) corner, $(4) Liberty tag, $(5) mode
handoff_session = HANDOFF_STEP=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIB_TAG=$(4) HANDOFF_MODE=$(5) \
  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) FAILED"; exit 1; }

.PHONY: handoff
handoff: gds
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: building the package in $(HANDOFF_DIR), logs in $(HANDOFF_WORK)"

	@# Extract the routed layout
	@echo "handoff: extracting, log in $(HANDOFF_WORK)/extract.log"
	@ROUTED_DEF=$(ROUTED_DEF) $(CHECK_TIMER) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/extract.log; echo "handoff: extraction FAILED"; exit 1; }
	cp $(HANDOFF_DIR)/fup_ss.spef $(HANDOFF_DIR)/fup_tt.spef
	cp $(HANDOFF_DIR)/fup_ss.spef $(HANDOFF_DIR)/fup_ff.spef

	@# Write both modes' timing views at each corner, side by side
	@pids=""; \
	for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; tag=$${entry#*:}; \
	  for mode in func shift; do \
	    ( $(call handoff_session,$${mode}_$$corner,model,$$corner,$$tag,$$mode) ) & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "handoff: FAIL, a timing view was not written"; exit 1; }
	@echo "handoff: timing views written"

	@# Write both modes' constraints, the abstract and the netlists
	@$(call handoff_session,sdc_func,sdc,ss,_SS_,func)
	@$(call handoff_session,sdc_shift,sdc,ss,_SS_,shift)
	@$(call handoff_session,layout,layout,ss,_SS_,func)
	@echo "handoff: constraints, abstract and netlists written"

	@# Copy the layout
	cp $(ROUTED_GDS) $(HANDOFF_DIR)/fup.gds
	cp $(ROUTED_DEF) $(HANDOFF_DIR)/fup.def
	cp $(FLOW_DIR)/eco.odb $(HANDOFF_DIR)/fup.odb

	@# Measure the clock trees on the package's parasitics
	@$(CHECKS_MAKE) check-clock-tree CLOCK_TREE_SPEF=$(HANDOFF_DIR)/fup_ss.spef CLOCK_TREE_DIR=$(HANDOFF_WORK)/clock_tree \
	  CLOCK_TREE_MEASURED=$(HANDOFF_DIR)/fup_offsets.tsv CLOCK_TREE_CLOCKS_TABLE=$(HANDOFF_DIR)/fup_clocks.tsv

	@# Trace the scan chains through the netlist
	python3 flow/chain_map.py --netlist $(HANDOFF_DIR)/fup.v --chains $(FLOW_DIR)/scan_chains.txt \
	  --lef $(HANDOFF_LEF_FILES) --commit $$(git rev-parse HEAD) --out $(HANDOFF_DIR)/fup_scan_chains.txt

	@# Mark the files and list them
	python3 flow/handoff.py $(HANDOFF_DIR)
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
