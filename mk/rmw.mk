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
rmw: export ECO_DB = $(RMW_DIR)/fup_rmw.odb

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
