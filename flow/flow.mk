# Layout flow

FLOW_DIR ?= build/flow
FLOW_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC = constraints/fup_flow.sdc
FLOW_SDC_PARTS = constraints/fup_common.sdc constraints/fup_scan_chains.sdc constraints/grade.tcl constraints/grade.tsv \
  /opt/signoff/sdc.tcl

# Kit views: slow corner, three thresholds, typical-only register files
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FLOW_VTS = RVT LVT SLVT
SS_LIB_FILES = $(foreach vt,$(FLOW_VTS),\
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FF_LIB_FILES = $(subst _SS_,_FF_,$(SS_LIB_FILES))
MACRO_LIB_FILES = $(FLOW_LIB_DIR)/fakeregfile_128x64.lib $(FLOW_LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
RC_FILE = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

PIN_PLAN = flow/pin_plan.tsv

export FLOW_DIR FLOW_TOP FLOW_SDC PIN_PLAN PLATFORM_DIR SS_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEF_FILES \
  MACRO_LEF_FILES RC_FILE THREADS

PLACED_DEF = $(FLOW_DIR)/fup_placed.def
ROUTED_DEF = $(FLOW_DIR)/fup_routed.def

# Pictures come from the open timer's viewer, which reads the DEF
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

# The router's result depends on its thread count
ROUTE_THREADS ?= 8
export ROUTE_THREADS

FLOW_STAGES = floorplan macros pins pdn scan_swap gpl scan_stitch spares dpl

# Inputs of every layout stage
# The kit's views count as inputs, so that a changed library or RC table runs the stages again.
FLOW_KIT = $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) $(SS_LIB_FILES) $(MACRO_LIB_FILES) $(RC_FILE)
FLOW_COMMON = flow/flow.mk tools/tools.mk flow/load.tcl $(FLOW_SDC) $(FLOW_SDC_PARTS) $(FLOW_KIT)
FLOW_OFFSETS = flow/offsets.tcl flow/clock_offsets.tsv

# Stage digests
# Each stage keeps a digest of its inputs and of the thread counts beside its checkpoint, and runs
# again when that digest changes or the checkpoint is gone. The thread counts are in it because
# the placer and the router may give another layout with another count. Build dates are not
# used, since the build folder may come from another session.
# An input that can't be read stops the stage, since its digest would quietly leave it out.
# $(1) stage, $(2) input files, $(3) command, $(4) checkpoint
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	@for file in $(2); do \
	  [ -r $$file ] || { echo "flow: $(1) can't read its input $$file"; exit 1; }; \
	done
	@digest=$$({ cat $(2); echo "threads $(THREADS), router threads $(ROUTE_THREADS)"; } | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ -f $(FLOW_DIR)/$(1).digest ] && [ "$$(cat $(FLOW_DIR)/$(1).digest)" = "$$digest" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).digest; \
	  echo "flow: $(1) running, log in $(FLOW_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(3) ) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	    echo "$$digest" > $(FLOW_DIR)/$(1).digest; \
	    echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth place cts grt drt eco route gds layout $(FLOW_STAGES)

synth:
	$(call flow_stage,synth,$(SYNTH_SCRIPT) design.json $(FLOW_RTL) $(FLOW_SDC) $(FLOW_SDC_PARTS) $(SS_LIB_FILES) \
	  $(MACRO_LIB_FILES) flow/flow.mk tools/tools.mk,\
	  $(SYNTH) $(SYNTH_SCRIPT) $(FLOW_DIR)/synth $(FLOW_TOP) $(FLOW_SDC) $(FLOW_RTL),$(FLOW_DIR)/synth/fup.v)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_DIR)/synth.digest flow/floorplan.tcl $(FLOW_COMMON),$(PNR) flow/floorplan.tcl,$(FLOW_DIR)/floorplan.odb)

macros: floorplan
	$(call flow_stage,macros,$(FLOW_DIR)/floorplan.digest flow/macros.tcl $(FLOW_COMMON),$(PNR) flow/macros.tcl,$(FLOW_DIR)/macros.odb)

# Pins follow the macros, since the data lanes are placed over the macros that hold them.
pins: macros
	$(call flow_stage,pins,$(FLOW_DIR)/macros.digest flow/pins.tcl $(PIN_PLAN) $(FLOW_COMMON),$(PNR) flow/pins.tcl,$(FLOW_DIR)/pins.odb)

pdn: pins
	$(call flow_stage,pdn,$(FLOW_DIR)/pins.digest flow/pdn.tcl $(FLOW_COMMON),$(PNR) flow/pdn.tcl,$(FLOW_DIR)/pdn.odb)

# Write the pin plan anew from the pins script
# The flow places the pins by the same script and stops where they differ from this table.
.PHONY: pin-plan
pin-plan: macros
	PIN_PLAN_WRITE=1 $(PNR) flow/pins.tcl > $(FLOW_DIR)/logs/pin_plan.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/pin_plan.log; exit 1; }
	@grep "^pins:" $(FLOW_DIR)/logs/pin_plan.log

scan_swap: pdn
	$(call flow_stage,scan_swap,$(FLOW_DIR)/pdn.digest flow/scan_swap.tcl $(FLOW_COMMON),$(PNR) flow/scan_swap.tcl,$(FLOW_DIR)/scan_swap.odb)

gpl: scan_swap
	$(call flow_stage,gpl,$(FLOW_DIR)/scan_swap.digest flow/gpl.tcl $(FLOW_COMMON),$(PNR) flow/gpl.tcl,$(FLOW_DIR)/gpl.odb)

scan_stitch: gpl
	$(call flow_stage,scan_stitch,$(FLOW_DIR)/gpl.digest flow/scan_stitch.tcl $(FLOW_OFFSETS) $(FLOW_COMMON),$(PNR) flow/scan_stitch.tcl,$(FLOW_DIR)/scan_stitch.odb)

# Spare cells, after global placement and stitching, so that they join no chain
spares: scan_stitch
	$(call flow_stage,spares,$(FLOW_DIR)/scan_stitch.digest flow/spares.tcl $(FLOW_COMMON),$(PNR) flow/spares.tcl,\
	  $(FLOW_DIR)/spares.odb)

dpl: spares
	$(call flow_stage,dpl,$(FLOW_DIR)/spares.digest flow/dpl.tcl flow/image.tcl $(FLOW_COMMON),\
	  $(PNR) flow/dpl.tcl && IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(FLOW_DIR)/fup_placed.png $(IMAGE),\
	  $(FLOW_DIR)/dpl.odb)

place: dpl

# Clock trees, routing and layout
# These stages time the slow and fast corners together.
FLOW_REPORT = $(FLOW_OFFSETS) flow/report.tcl $(FF_LIB_FILES)

cts: dpl
	$(call flow_stage,cts,$(FLOW_DIR)/dpl.digest flow/cts.tcl $(FLOW_REPORT) $(FLOW_COMMON),$(PNR) flow/cts.tcl,$(FLOW_DIR)/cts.odb)

grt: cts
	$(call flow_stage,grt,$(FLOW_DIR)/cts.digest flow/grt.tcl $(FLOW_REPORT) $(FLOW_COMMON),$(PNR) flow/grt.tcl,$(FLOW_DIR)/grt.odb)

drt: grt
	$(call flow_stage,drt,$(FLOW_DIR)/grt.digest flow/drt.tcl $(FLOW_REPORT) $(RCX_RULES) $(FLOW_COMMON),$(PNR) flow/drt.tcl,$(FLOW_DIR)/drt.odb)

# Timing repair on the extracted routes
eco: drt
	$(call flow_stage,eco,$(FLOW_DIR)/drt.digest flow/eco.tcl flow/image.tcl $(FLOW_REPORT) $(RCX_RULES) \
	  $(FLOW_COMMON),\
	  $(PNR) flow/eco.tcl && IMAGE_DEF=$(ROUTED_DEF) IMAGE_PNG=$(FLOW_DIR)/fup_routed.png $(IMAGE),\
	  $(FLOW_DIR)/eco.odb)

route: eco

# GDS merge with the kit's cells
# The register files have no drawn layout, so their cells are left empty.
ROUTED_GDS = $(FLOW_DIR)/fup.gds
CELL_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_*
GDS_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS_FILES GDS_ALLOW_EMPTY

gds: eco
	$(call flow_stage,gds,$(FLOW_DIR)/eco.digest flow/gds.py $(CELL_GDS_FILES) $(GDS_LAYERS) $(FLOW_COMMON),\
	  klayout -zz -r flow/gds.py -rd def_file=$(ROUTED_DEF) -rd gds_out=$(ROUTED_GDS),$(ROUTED_GDS))

layout: gds

# Bit spread of the Gray pointers on the routed layout
# Each corner is timed in a session of its own. Every corner runs, so that one call shows all
# that fails, and the target fails if any corner does.
POINTER_SPREAD_CORNERS = SS TT FF
POINTER_SPREAD_SDC ?= constraints/fup_func.sdc
POINTER_SPREAD_LOGS ?= $(FLOW_DIR)/logs/pointer_spread

.PHONY: pointer-spread pointer-spread-bad
pointer-spread: eco
	@mkdir -p $(POINTER_SPREAD_LOGS)
	@failed=""; \
	for corner in $(POINTER_SPREAD_CORNERS); do \
	  log=$(POINTER_SPREAD_LOGS)/$$corner.log; \
	  echo "pointer-spread: $$corner, log in $$log"; \
	  POINTER_SPREAD_CORNER=$$corner POINTER_SPREAD_SDC=$(POINTER_SPREAD_SDC) $(PNR) flow/pointer_spread.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep '^pointer_spread:' $$log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^pointer_spread: $$corner FAIL" $$log || { tail -n 5 $$log; echo "pointer-spread: $$corner did not finish"; }; \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "pointer-spread: FAIL at$$failed"; exit 1; fi; \
	echo "pointer-spread: PASS at $(POINTER_SPREAD_CORNERS)"

# The same report must fail where the constraints ask for less than the measured spread
pointer-spread-bad: eco
	@echo "pointer-spread-bad: every pointer held to 10 ps"
	@if $(MAKE) --no-print-directory pointer-spread POINTER_SPREAD_SDC=tests/cases/pointer_spread_tight.sdc \
	    POINTER_SPREAD_LOGS=$(FLOW_DIR)/logs/pointer_spread_bad > $(FLOW_DIR)/logs/pointer_spread_bad.log 2>&1; then \
	  cat $(FLOW_DIR)/logs/pointer_spread_bad.log; echo "pointer-spread-bad: the tight bound was not caught"; exit 1; \
	fi
	@grep -E '^pointer_spread: FAIL .* spread .* exceeds' $(FLOW_DIR)/logs/pointer_spread_bad.log || { \
	  tail -n 15 $(FLOW_DIR)/logs/pointer_spread_bad.log; \
	  echo "pointer-spread-bad: the report failed, but not on the spread"; exit 1; }
	@echo "pointer-spread-bad: the tight bound was caught, as it should be"

# Equivalence of the placed netlist with the RTL
EQUIV_DIR = $(FLOW_DIR)/equiv

.PHONY: equivalence
equivalence: dpl
	@echo "equivalence: placed netlist against the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	tclsh tools/equiv.tcl $(EQUIV_DIR) $(FLOW_TOP) $(FLOW_DIR)/fup_placed.v $(FLOW_DIR)/synth/stages $(FLOW_RTL)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
	@echo "equivalence: passed"

# Floorplan and scan check of the placed design
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: dpl
	$(PNR) flow/check_floorplan.tcl

# The same check must catch a pin moved off its edge and one moved along it
FLOORPLAN_BAD_CASES = floorplan_pin_moved:lk_flit_valid floorplan_pin_shifted:mc_cmd_ready

check-floorplan-bad: dpl
	@for entry in $(FLOORPLAN_BAD_CASES); do \
	  input=$${entry%%:*}; pin=$${entry#*:}; \
	  echo "check-floorplan-bad: $$input, moving $$pin"; \
	  $(PNR) tests/cases/$$input.tcl > $(FLOW_DIR)/logs/$$input.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/$$input.log; exit 1; }; \
	  if CHECK_DEF=$(FLOW_DIR)/cases/$$input.def $(PNR) flow/check_floorplan.tcl \
	      > $(FLOW_DIR)/logs/check_$$input.log 2>&1; then \
	    echo "check-floorplan-bad: the moved pin $$pin was not caught"; exit 1; \
	  fi; \
	  grep "^FAIL pin $$pin" $(FLOW_DIR)/logs/check_$$input.log \
	    || { tail -n 20 $(FLOW_DIR)/logs/check_$$input.log; echo "check-floorplan-bad: $$input failed, but not on $$pin"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every moved pin was caught, as it should be"

# Read-return band: wire length by layer and a picture of the band
.PHONY: rr-band
rr-band: eco
	python3 flow/rr_band.py $(ROUTED_DEF) $(FLOW_DIR)/rr_band.ppm > $(FLOW_DIR)/rr_band.txt \
	  || { cat $(FLOW_DIR)/rr_band.txt; exit 1; }
	@cat $(FLOW_DIR)/rr_band.txt
	convert $(FLOW_DIR)/rr_band.ppm -strip $(FLOW_DIR)/rr_band.png

# Placed timing with ideal clocks behind each offset target
.PHONY: offset-basis
offset-basis: dpl
	$(PNR) flow/offset_basis.tcl > $(FLOW_DIR)/logs/offset_basis.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/offset_basis.log; exit 1; }
	@grep '^offset_basis:' $(FLOW_DIR)/logs/offset_basis.log | tee $(FLOW_DIR)/offset_basis.txt
