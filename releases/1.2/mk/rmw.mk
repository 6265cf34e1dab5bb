# Release 1.2: the metal-only change on the routed layout of release 1.1
# The stage reads the routed database that the unchanged flow rebuilds, moves spare pins as the
# connection table lists, and routes only the nets whose pins changed, on M2 to M5, with every
# other net's wiring held. No cell is added, removed, moved or resized.

RMW_DIR = build/rmw
RMW_CONNECTIONS = eco/rmw_connections.tsv
RMW_LAYERS = M2-M5
RMW_DEF = $(RMW_DIR)/fup_rmw.def
RMW_NETLIST = $(RMW_DIR)/fup_rmw.v
RMW_GDS = $(RMW_DIR)/fup_rmw.gds
RMW_DB = $(RMW_DIR)/fup_rmw.odb
RMW_SCRIPTS = flow/rmw_edit.tcl flow/held_route.tcl flow/def_splice.py flow/held_check.tcl

rmw: export RMW_DIR := $(RMW_DIR)
rmw: export RMW_CONNECTIONS := $(RMW_CONNECTIONS)
rmw: export ECO_DEF = $(RMW_DIR)/rmw_edited.def
rmw: export ECO_NETS = $(RMW_DIR)/changed_nets.txt
rmw: export ECO_LAYERS = $(RMW_LAYERS)
rmw: export ECO_REPORT_DIR = $(RMW_DIR)/reports
rmw: export ECO_ROUTED_DEF = $(RMW_DIR)/rmw_scratch.def
rmw: export ECO_SPLICED_DEF = $(RMW_DEF)
rmw: export ECO_NETLIST = $(RMW_NETLIST)
rmw: export ECO_DB = $(RMW_DB)

.PHONY: rmw rmw-gds rmw-layout
rmw: eco
	@mkdir -p $(RMW_DIR)/reports
	$(call flow_stage,rmw,$(FLOW_DIR)/eco.digest $(RMW_SCRIPTS) $(RMW_CONNECTIONS) mk/rmw.mk flow/image.tcl \
	  $(FLOW_KIT) tools/tools.mk,\
	  $(PNR) flow/rmw_edit.tcl && $(PNR) flow/held_route.tcl && python3 flow/def_splice.py \
	  && $(PNR) flow/held_check.tcl && IMAGE_DEF=$(RMW_DEF) IMAGE_PNG=$(RMW_DIR)/fup_rmw.png $(IMAGE),\
	  $(RMW_DEF))

rmw-gds: rmw
	$(call flow_stage,rmw_gds,$(FLOW_DIR)/rmw.digest flow/gds.py $(CELL_GDS_FILES) $(GDS_LAYERS) $(FLOW_COMMON),\
	  klayout -zz -r flow/gds.py -rd def_file=$(RMW_DEF) -rd gds_out=$(RMW_GDS),$(RMW_GDS))

rmw-layout: rmw-gds

# Hand-off package of release 1.2
# The package of release 1.1 is built again from the changed layout, with its own extraction,
# views, clock tables and chain map, in a folder of its own.
RMW_RELEASE = 1.2
RMW_CHANGE = A metal-only change on the routed layout of release 1.1 adds CTRL bit 1, RMW_EN. While it is set, \
  a line write that release 1.1 sends as WRM (code 5) goes out as a read-modify-write command (code 7), \
  counted with the WRM commands, and the ID register reads 0x46555002. The change is built from spare cells \
  already in place, so no cell is added, removed, moved or resized, and the ports, pins and outline are those \
  of release 1.1.
RMW_HANDOFF_DIR = $(RMW_DIR)/handoff
RMW_HANDOFF_WORK = $(RMW_DIR)/handoff-work

.PHONY: rmw-handoff
rmw-handoff:
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=rmw-layout HANDOFF_TARGET=rmw-handoff \
	  HANDOFF_DIR=$(RMW_HANDOFF_DIR) HANDOFF_WORK=$(RMW_HANDOFF_WORK) \
	  HANDOFF_DEF=$(RMW_DEF) HANDOFF_GDS=$(RMW_GDS) HANDOFF_ODB=$(RMW_DB) \
	  HANDOFF_DEF_SCRIPT=flow/def_splice.py HANDOFF_ODB_SCRIPT=flow/held_check.tcl \
	  HANDOFF_RELEASE=$(RMW_RELEASE) HANDOFF_CHANGE="$(strip $(RMW_CHANGE))"

# Read the package back against a sign-off run of signoff/fup_rmw.toml with timing
# Its report lists the layout of release 1.1 among its inputs as the frozen start, so the routed
# DEF is named. The damaged copies are those of the package check of release 1.1.
RMW_SIGNOFF_REPORT ?= build/signoff-runs/rmw-full/report.json
RMW_HANDOFF_CHECK = CHECKS_DIR=$(RMW_DIR)/checks HANDOFF_DIR=$(RMW_HANDOFF_DIR) \
  HANDOFF_SIGNOFF_REPORT=$(RMW_SIGNOFF_REPORT) HANDOFF_SIGNOFF_DEF=$(RMW_DEF)

.PHONY: check-rmw-handoff check-rmw-handoff-bad
check-rmw-handoff:
	@$(MAKE) --no-print-directory check-handoff $(RMW_HANDOFF_CHECK)

check-rmw-handoff-bad:
	@$(MAKE) --no-print-directory check-handoff-bad $(RMW_HANDOFF_CHECK)

# Patched copy of the committed tree
# The RTL, model and testbench of release 1.2 exist only as eco/rmw.patch on a copy of the
# committed tree, so that the committed RTL stays that of release 1.1. The copy keeps its build
# folder beside it, and its own stages decide what to run again.
RMW_TREE = $(RMW_DIR)/tree
RMW_TREE_BUILD = $(abspath $(RMW_DIR))/tree-build
RMW_PATCH = eco/rmw.patch
RMW_DESIGN = $(RMW_DIR)/design_rmw.json
RMW_TREE_MAKE = $(MAKE) --no-print-directory -C $(RMW_TREE) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS)

.PHONY: rmw-tree rmw-synth rmw-bench rmw-unit rmw-xprop
rmw-tree:
	@git rev-parse --verify -q HEAD > /dev/null || { echo "rmw-tree: this is not a git checkout"; exit 1; }
	rm -rf $(RMW_TREE)
	@mkdir -p $(RMW_TREE) $(RMW_TREE_BUILD)
	git archive HEAD | tar -x -C $(RMW_TREE)
	patch -d $(RMW_TREE) -p1 --forward --no-backup-if-mismatch < $(RMW_PATCH)
	ln -s $(RMW_TREE_BUILD) $(RMW_TREE)/build
	python3 flow/rmw_design.py $(RMW_TREE) > $(RMW_DESIGN)
	@echo "rmw-tree: $(RMW_TREE) holds commit $$(git rev-parse --short HEAD) with $(RMW_PATCH)"

# Synthesis of the patched RTL, which the sign-off of the change proves the layout equal to
rmw-synth: rmw-tree
	$(RMW_TREE_MAKE) synth

# Testbench, unit benches and the four-state reset check on the patched design
rmw-bench: rmw-tree
	$(RMW_TREE_MAKE) bench

rmw-unit: rmw-tree
	$(RMW_TREE_MAKE) unit

rmw-xprop: rmw-tree
	$(RMW_TREE_MAKE) check-xprop check-xprop-bad

# Own checks on the changed layout
# Every check of `make checks` reads the fix's DEF, netlist and patched RTL, and the spare check
# also reads the connection table. Utilization is judged on the floorplan of release 1.1, which
# a change in metal does not move, and only the layout's figure is taken from the fix.
RMW_CHECKS_DIR = $(RMW_DIR)/checks
RMW_CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RMW_DESIGN)"))["files"]))')
RMW_CHECK_ARGS = CHECK_DEF=$(RMW_DEF) CHECK_NETLIST=$(RMW_NETLIST) CHECKS_DIR=$(RMW_CHECKS_DIR) \
  CHECK_RTL="$(RMW_CHECK_RTL)" SPARES_USED=$(RMW_CONNECTIONS)

# The bad inputs of utilization, hold buffers and SLVT share are a fixed DEF of their own, so
# only the other checks' cases are run on the fix.
RMW_CHECKS_BAD = spares clock-tree scan-shift xprop

.PHONY: rmw-checks rmw-checks-bad rmw-extract rmw-leaf-hold rmw-leaf-hold-bad rmw-pointer-spread
rmw-checks: rmw rmw-tree
	@[ -n "$(strip $(RMW_CHECK_RTL))" ] || { echo "rmw-checks: $(RMW_DESIGN) lists no RTL"; exit 1; }
	@echo "rmw-checks: $(RMW_DEF), $(words $(RMW_CHECK_RTL)) patched RTL files, results in $(RMW_CHECKS_DIR)"
	@$(CHECKS_MAKE) checks $(RMW_CHECK_ARGS)

rmw-checks-bad: rmw rmw-tree rmw-extract
	@[ -n "$(strip $(RMW_CHECK_RTL))" ] || { echo "rmw-checks-bad: $(RMW_DESIGN) lists no RTL"; exit 1; }
	@failed=""; \
	for check in $(RMW_CHECKS_BAD); do \
	  $(CHECKS_MAKE) check-$$check-bad $(RMW_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	$(CHECKS_MAKE) rmw-leaf-hold-bad || failed="$$failed leaf-hold"; \
	if [ -n "$$failed" ]; then echo "rmw-checks-bad: not caught:$$failed"; exit 1; fi; \
	echo "rmw-checks-bad: every planted fault was caught"

# Extraction of the changed layout
RMW_SPEF = $(RMW_DIR)/fup_rmw.spef

rmw-extract: export RMW_EXTRACT_DB = $(RMW_DIR)/fup_rmw.odb
rmw-extract: export RMW_EXTRACT_SPEF = $(RMW_SPEF)
rmw-extract: rmw
	$(call flow_stage,rmw_extract,$(FLOW_DIR)/rmw.digest flow/rmw_extract.tcl $(RCX_RULES) $(FLOW_KIT),\
	  $(PNR) flow/rmw_extract.tcl,$(RMW_SPEF))

# Hold at FF on the clock leaves that the new flip-flops join
# The leaves and flip-flops are the clock rows of the connection table. Both modes are timed,
# each in a session of its own, with the routed wires.
RMW_LEAF_NETS = $(shell awk -F'\t' '$$2 == "CLK" { print $$3 }' $(RMW_CONNECTIONS) | sort -u)
RMW_LEAF_FLOPS = $(shell awk -F'\t' '$$2 == "CLK" { print $$1 }' $(RMW_CONNECTIONS))
RMW_LEAF_MARGIN ?= 0
RMW_LEAF_LOGS ?= $(RMW_DIR)/logs/leaf_hold

rmw-leaf-hold: export LEAF_HOLD_DB = $(RMW_DIR)/fup_rmw.odb
rmw-leaf-hold: export LEAF_HOLD_SPEF = $(RMW_SPEF)
rmw-leaf-hold: export LEAF_HOLD_NETS = $(RMW_LEAF_NETS)
rmw-leaf-hold: export LEAF_HOLD_FLOPS = $(RMW_LEAF_FLOPS)
rmw-leaf-hold: export LEAF_HOLD_MARGIN = $(RMW_LEAF_MARGIN)
rmw-leaf-hold: export LEAF_HOLD_CORNER = FF
rmw-leaf-hold: rmw-extract
	@[ -n "$(RMW_LEAF_NETS)" ] || { echo "rmw-leaf-hold: $(RMW_CONNECTIONS) puts no pin on a clock"; exit 1; }
	@mkdir -p $(RMW_LEAF_LOGS)
	@failed=""; \
	for mode in func shift; do \
	  log=$(RMW_LEAF_LOGS)/$$mode.log; \
	  echo "rmw-leaf-hold: FF $$mode, log in $$log"; \
	  LEAF_HOLD_MODE=$$mode LEAF_HOLD_SDC=constraints/fup_$$mode.sdc $(PNR) checks/leaf_hold.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep '^leaf_hold:' $$log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^leaf_hold: FF $$mode FAIL" $$log || { tail -n 5 $$log; echo "rmw-leaf-hold: $$mode did not finish"; }; \
	    failed="$$failed $$mode"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "rmw-leaf-hold: FAIL in$$failed"; exit 1; fi; \
	echo "rmw-leaf-hold: PASS in func and shift"

# The same report must fail when every leaf is held to 500 ps
rmw-leaf-hold-bad:
	@mkdir -p $(RMW_DIR)/logs
	@echo "rmw-leaf-hold-bad: every leaf held to 500 ps"
	@if $(CHECKS_MAKE) rmw-leaf-hold RMW_LEAF_MARGIN=500 RMW_LEAF_LOGS=$(RMW_DIR)/logs/leaf_hold_bad \
	    > $(RMW_DIR)/logs/leaf_hold_bad.log 2>&1; then \
	  cat $(RMW_DIR)/logs/leaf_hold_bad.log; echo "rmw-leaf-hold-bad: the margin was not caught"; exit 1; \
	fi
	@caught=$$(grep -c '^leaf_hold: FAIL FF .*: hold on clknet_.* below 500 ps' $(RMW_DIR)/logs/leaf_hold_bad.log); \
	echo "rmw-leaf-hold-bad: $$caught of $(words $(RMW_LEAF_NETS) $(RMW_LEAF_NETS)) leaves and modes caught"; \
	[ $$caught -eq $(words $(RMW_LEAF_NETS) $(RMW_LEAF_NETS)) ]

# Gray pointer spread on the changed layout
rmw-pointer-spread: export POINTER_SPREAD_DB = $(RMW_DIR)/fup_rmw.odb
rmw-pointer-spread: export POINTER_SPREAD_SPEF = $(RMW_SPEF)
rmw-pointer-spread: rmw-extract
	@$(CHECKS_MAKE) pointer-spread POINTER_SPREAD_LOGS=$(RMW_DIR)/logs/pointer_spread

# Picture of the change: the rerouted nets and the used spares over the macros
RMW_PICTURE = $(RMW_DIR)/fup_rmw_change.png

.PHONY: rmw-picture
rmw-picture: rmw
	@RMW_IMAGE_DEF=$(RMW_DEF) RMW_IMAGE=$(RMW_PICTURE) RMW_IMAGE_NETS=$(RMW_DIR)/changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui checks/rmw_image.tcl > $(RMW_DIR)/picture.log 2>&1; \
	  status=$$?; grep '^rmw_image:' $(RMW_DIR)/picture.log; exit $$status
