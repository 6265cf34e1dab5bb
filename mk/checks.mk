# Project checks

CHECKS_DIR ?= build/checks
CHECK_TIMER = openroad -no_init -no_splash -exit
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The routed design by default
CHECK_DEF ?= $(FLOW_DIR)/fup_routed.def
# The netlist that placement starts from, on the floorplan
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/fup_floorplan.def
CHECK_NETLIST ?= $(FLOW_DIR)/fup_routed.v
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_OFFSETS ?= flow/clock_offsets.tsv
CHECK_SPARES ?= $(FLOW_DIR)/spare_sites.tsv

# Limits of the specification
UTILIZATION_WINDOW ?= 51.5 52.5
HOLD_BUFFERS_LIMIT = 10
HOLD_BUFFERS_PATTERN ?= hold*
SLVT_SHARE_LIMIT = 25
CLOCK_TREE_INSERTION_LIMIT = 350
CLOCK_TREE_SKEW_LIMIT = 80
CLOCK_TREE_OFFSET_LIMIT = 150
CLOCK_TREE_OFFSET_TOLERANCE = 15
CLOCK_TREE_OFFSET_MARGIN = 5
SPARES_DISTANCE_LIMIT = 40

# Views at each corner
# The register files have one typical view, which serves every corner.
CHECK_LIBS_SS = $(SS_LIB_FILES) $(MACRO_LIB_FILES)
CHECK_LIBS_TT = $(subst _SS_,_TT_,$(SS_LIB_FILES)) $(MACRO_LIB_FILES)
CHECK_LIBS_FF = $(subst _SS_,_FF_,$(SS_LIB_FILES)) $(MACRO_LIB_FILES)

CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MODELS = $(wildcard tb/models/*.v)

CHECKS = utilization hold-buffers slvt-share spares clock-tree scan-shift xprop

.PHONY: checks checks-bad $(CHECKS:%=check-%) $(CHECKS:%=check-%-bad)

# Run every check and list the failures
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "checks: $$check"; \
	  $(CHECKS_MAKE) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Show that every check fails on its bad input
checks-bad:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(CHECKS_MAKE) check-$$check-bad || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: not caught:$$failed"; exit 1; fi; \
	echo "checks-bad: every planted fault was caught"

# Run a timer script and show its own lines: $(1) check, $(2) script
define timer_check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): log in $(CHECKS_DIR)/$(1).log"
	@$(CHECK_TIMER) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^($(1):|FIGURE |Error|\[ERROR)' $(CHECKS_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && ! grep -q '^$(1): FAIL' $(CHECKS_DIR)/$(1).log; then \
	  echo "$(1): FAIL, the check did not finish"; \
	fi; \
	exit $$status
endef

# Expect a check to fail with a given line: $(1) check, $(2) make arguments, $(3) expected line
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@echo "check-$(1)-bad: running the check on a bad input"
	@if $(CHECKS_MAKE) check-$(1) $(2) > $(CHECKS_DIR)/$(1)-bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/$(1)-bad.log; echo "check-$(1)-bad: the check passed a bad input"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_DIR)/$(1)-bad.log || { \
	  tail -n 15 $(CHECKS_DIR)/$(1)-bad.log; \
	  echo "check-$(1)-bad: the check failed, but not on the planted fault"; exit 1; }
	@echo "check-$(1)-bad: the planted fault was caught"
endef

# Utilization
# The floorplan is judged against the specification's 52%, and the layout's figure is reported.
check-utilization: export UTILIZATION_DEF = $(CHECK_FLOORPLAN_DEF)
check-utilization: export UTILIZATION_WINDOW := $(UTILIZATION_WINDOW)
check-utilization: export UTILIZATION_SPARES = $(CHECK_SPARES)
check-utilization:
	$(call timer_check,utilization,checks/utilization.tcl)
	@$(CHECKS_MAKE) report-utilization

.PHONY: report-utilization
report-utilization: export UTILIZATION_DEF = $(CHECK_DEF)
report-utilization: export UTILIZATION_WINDOW = report
report-utilization: export UTILIZATION_SPARES = $(CHECK_SPARES)
report-utilization:
	$(call timer_check,utilization_report,checks/utilization.tcl)

check-utilization-bad:
	$(call expect_failure,utilization,CHECK_FLOORPLAN_DEF=tests/cases/checks_sparse.def,utilization: .* lies outside)

# Hold buffers
check-hold-buffers: export HOLD_BUFFERS_DEF = $(CHECK_DEF)
check-hold-buffers: export HOLD_BUFFERS_PATTERN := $(HOLD_BUFFERS_PATTERN)
check-hold-buffers: export HOLD_BUFFERS_LIMIT := $(HOLD_BUFFERS_LIMIT)
check-hold-buffers:
	$(call timer_check,hold_buffers,checks/hold_buffers.tcl)

check-hold-buffers-bad:
	$(call expect_failure,hold-buffers,CHECK_DEF=tests/cases/checks_sparse.def,hold_buffers: .* is not under)

# SLVT share
check-slvt-share: export SLVT_SHARE_DEF = $(CHECK_DEF)
check-slvt-share: export SLVT_SHARE_LIMIT := $(SLVT_SHARE_LIMIT)
check-slvt-share:
	$(call timer_check,slvt_share,checks/slvt_share.tcl)

check-slvt-share-bad:
	$(call expect_failure,slvt-share,CHECK_DEF=tests/cases/checks_sparse.def,slvt_share: SLVT cells are .* above)

# Clock trees and offsets
# Without CLOCK_TREE_SPEF the routed wires are extracted here. CLOCK_TREE_PARASITICS=placement
# times a placed tree on estimated wires, for work before routing.
CLOCK_TREE_SPEF ?=
CLOCK_TREE_PARASITICS ?= $(if $(CLOCK_TREE_SPEF),spef,extract)
CLOCK_TREE_DIR ?= $(CHECKS_DIR)/clock_tree
CLOCK_TREE_MEASURED ?= $(CHECKS_DIR)/clock_offsets_measured.tsv
CLOCK_TREE_CLOCKS_TABLE ?= $(CHECKS_DIR)/clock_arrivals.tsv

check-clock-tree: export CLOCK_TREE_DEF = $(CHECK_DEF)
check-clock-tree: export CLOCK_TREE_OFFSETS = $(CHECK_OFFSETS)
check-clock-tree: export CLOCK_TREE_SDC = constraints/fup_func.sdc
check-clock-tree: export CLOCK_TREE_CLOCKS = lclk mclk hclk
check-clock-tree: export CLOCK_TREE_CORNERS = SS TT FF
check-clock-tree: export CLOCK_TREE_LIBS_SS = $(CHECK_LIBS_SS)
check-clock-tree: export CLOCK_TREE_LIBS_TT = $(CHECK_LIBS_TT)
check-clock-tree: export CLOCK_TREE_LIBS_FF = $(CHECK_LIBS_FF)
check-clock-tree: export CLOCK_TREE_PARASITICS := $(CLOCK_TREE_PARASITICS)
check-clock-tree: export CLOCK_TREE_SPEF := $(CLOCK_TREE_SPEF)
check-clock-tree: export CLOCK_TREE_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
check-clock-tree: export CLOCK_TREE_WORK = $(CLOCK_TREE_DIR)
check-clock-tree: export CLOCK_TREE_MEASURED := $(CLOCK_TREE_MEASURED)
check-clock-tree: export CLOCK_TREE_CLOCKS_TABLE := $(CLOCK_TREE_CLOCKS_TABLE)
check-clock-tree: export CLOCK_TREE_INSERTION_LIMIT := $(CLOCK_TREE_INSERTION_LIMIT)
check-clock-tree: export CLOCK_TREE_SKEW_LIMIT := $(CLOCK_TREE_SKEW_LIMIT)
check-clock-tree: export CLOCK_TREE_OFFSET_LIMIT := $(CLOCK_TREE_OFFSET_LIMIT)
check-clock-tree: export CLOCK_TREE_OFFSET_TOLERANCE := $(CLOCK_TREE_OFFSET_TOLERANCE)
check-clock-tree: export CLOCK_TREE_OFFSET_MARGIN := $(CLOCK_TREE_OFFSET_MARGIN)
check-clock-tree:
	@tclsh checks/clock_tree.tcl

# Every target moved by 60 ps
# Each group must then miss at SS, so that the case means something even while some targets
# are missed at other corners.
CLOCK_TREE_BAD = CHECK_OFFSETS=$(CHECKS_DIR)/clock_tree_bad/offsets.tsv CLOCK_TREE_DIR=$(CHECKS_DIR)/clock_tree_bad \
  CLOCK_TREE_MEASURED=$(CHECKS_DIR)/clock_tree_bad/measured.tsv CLOCK_TREE_CLOCKS_TABLE=$(CHECKS_DIR)/clock_tree_bad/clocks.tsv

# A margin of 14.9 ps, which leaves a group almost no room to miss its target
CLOCK_TREE_NARROW = CLOCK_TREE_OFFSET_MARGIN=14.9 CLOCK_TREE_DIR=$(CHECKS_DIR)/clock_tree_narrow \
  CLOCK_TREE_MEASURED=$(CHECKS_DIR)/clock_tree_narrow/measured.tsv CLOCK_TREE_CLOCKS_TABLE=$(CHECKS_DIR)/clock_tree_narrow/clocks.tsv

check-clock-tree-bad:
	@mkdir -p $(CHECKS_DIR)/clock_tree_bad
	@awk -f tests/cases/checks_offsets_shifted.awk $(CHECK_OFFSETS) > $(CHECKS_DIR)/clock_tree_bad/offsets.tsv
	$(call expect_failure,clock-tree,$(CLOCK_TREE_BAD),clock_tree: FAIL offset)
	@groups=$$(awk 'NR > 1 && NF' $(CHECK_OFFSETS) | wc -l); \
	caught=$$(grep -c '^clock_tree: FAIL offset .* at SS ' $(CHECKS_DIR)/clock-tree-bad.log); \
	echo "check-clock-tree-bad: $$caught of $$groups moved targets caught at SS"; \
	[ $$caught -eq $$groups ]
	$(call expect_failure,clock-tree,$(CLOCK_TREE_NARROW),clock_tree: FAIL offset .* inside the)

# Scan shift through every chain
SCAN_SHIFT_DIR ?= $(CHECKS_DIR)/scan_shift

check-scan-shift:
	@python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(SCAN_SHIFT_DIR) \
	  --liberty $(SS_LIB_FILES) --models $(CHECK_MODELS) --threads $(THREADS)

# The middle link of chain 5 tied low
SCAN_SHIFT_BAD = CHECK_NETLIST=$(CHECKS_DIR)/scan_shift_bad/broken.v SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_bad

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@python3 tests/cases/checks_scan_break.py $(CHECK_NETLIST) $(CHECK_CHAINS) 5 $(CHECKS_DIR)/scan_shift_bad/broken.v
	$(call expect_failure,scan-shift,$(SCAN_SHIFT_BAD),scan_shift: FAIL chain 5)

# Spare cells
SPARES_DEF ?= $(CHECK_DEF)
SPARES_SITES ?= $(FLOW_DIR)/spare_sites.tsv
SPARES_CHAINS ?= $(CHECK_CHAINS)
SPARES_IMAGE ?= $(CHECKS_DIR)/spares.png
# Likely fix sites, each of which must leave the coverage within the bound without its nearest cluster
SPARES_FIX_SITES ?= $(FLOW_DIR)/fix_sites.tsv
# The flow abuts the two ties of each revision bit
SPARES_TIE_PAIR_LIMIT = 2
# Connection table of a metal-only fix, empty for a layout that uses no spare
SPARES_USED ?=
# The spares are highlighted by a selection, which only the viewer's own session (-gui) accepts.
SPARES_VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui

check-spares: export SPARES_DEF := $(SPARES_DEF)
check-spares: export SPARES_SITES := $(SPARES_SITES)
check-spares: export SPARES_CHAINS := $(SPARES_CHAINS)
check-spares: export SPARES_DISTANCE_LIMIT := $(SPARES_DISTANCE_LIMIT)
check-spares: export SPARES_FIX_SITES := $(SPARES_FIX_SITES)
check-spares: export SPARES_TIE_PAIR_LIMIT := $(SPARES_TIE_PAIR_LIMIT)
check-spares: export SPARES_IMAGE := $(SPARES_IMAGE)
check-spares: export SPARES_USED := $(SPARES_USED)
check-spares:
	$(call timer_check,spares,checks/spares.tcl)
	$(if $(SPARES_IMAGE),@$(SPARES_VIEWER) checks/spares_image.tcl > $(CHECKS_DIR)/spares_image.log 2>&1; \
	  status=$$?; grep '^spares:' $(CHECKS_DIR)/spares_image.log; exit $$status)

# Copies of the layout with spare_05_nand2 removed, with the output of spare_05_buf2 driving
# the input of a gate, with both ties of revision bit 0 on the bit's net, and with the TIELO of
# bit 1 moved 5 um from its TIEHI. The layout itself is run against a bound of 30 um, below its
# distances, and with a single fix site on the cluster whose loss leaves cells farthest from the
# rest. A layout with a fix adds a copy with input A of the used spare_01_nand2 back on its tie net.
SPARES_BAD = $(CHECKS_DIR)/spares_bad
SPARES_USED_TIED = ^spares: FAIL used spare_01_nand2/A is on its tie net spare_01_hi, the table connects it to port_net14$$
SPARES_BAD_CASE = $(CHECK_TIMER) tests/cases/$(1).tcl > $(SPARES_BAD)/$(1).log 2>&1 || \
  { tail -n 5 $(SPARES_BAD)/$(1).log; echo "check-spares-bad: $(1) could not be written"; exit 1; }

check-spares-bad: export SPARES_DEF := $(SPARES_DEF)
check-spares-bad: export SPARES_SITES := $(SPARES_SITES)
check-spares-bad: export SPARES_BAD_DIR = $(SPARES_BAD)
check-spares-bad:
	@mkdir -p $(SPARES_BAD)
	@$(call SPARES_BAD_CASE,spares_removed)
	@$(call SPARES_BAD_CASE,spares_output_used)
	@$(call SPARES_BAD_CASE,revision_both_joined)
	@$(call SPARES_BAD_CASE,revision_pair_apart)
	@$(call SPARES_BAD_CASE,spares_fix_far)
	@grep '^spares_fix_far:' $(SPARES_BAD)/spares_fix_far.log
	$(call expect_failure,spares,SPARES_DEF=$(SPARES_BAD)/spares_removed.def SPARES_IMAGE=,^spares: FAIL spare_05_nand2 is missing from the layout$$)
	$(call expect_failure,spares,SPARES_DEF=$(SPARES_BAD)/spares_output_used.def SPARES_IMAGE=,^spares: FAIL output spare_05_buf2/Y is connected to net spare_05_buf2_used with 1 other pin$$)
	$(call expect_failure,spares,SPARES_DEF=$(SPARES_BAD)/revision_both_joined.def SPARES_IMAGE=,^spares: FAIL revision bit 0 has its net .* on both .*u_high/H and .*u_low/L$$)
	$(call expect_failure,spares,SPARES_DEF=$(SPARES_BAD)/revision_pair_apart.def SPARES_IMAGE=,^spares: FAIL revision bit 1 ties are .* um apart, above $(SPARES_TIE_PAIR_LIMIT) um$$)
	$(call expect_failure,spares,SPARES_DISTANCE_LIMIT=30 SPARES_IMAGE=,^spares: FAIL coverage .* above 30(\.0)? um)
	$(call expect_failure,spares,SPARES_FIX_SITES=$(SPARES_BAD)/spares_fix_far.tsv SPARES_IMAGE=,^spares: FAIL fix site far at .* above $(SPARES_DISTANCE_LIMIT) um for )
	$(if $(SPARES_USED),@$(call SPARES_BAD_CASE,spares_used_tied))
	$(if $(SPARES_USED),$(call expect_failure,spares,SPARES_DEF=$(SPARES_BAD)/spares_used_tied.def SPARES_IMAGE=,$(SPARES_USED_TIED)))

# Control outputs after reset, in four states
XPROP_DIR ?= $(CHECKS_DIR)/xprop

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@tclsh constraints/grade.tcl > $(XPROP_DIR)/grade.txt || { echo "xprop: FAIL, the grade table can't be read"; exit 1; }
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) checks/xprop_tb.sv > $(XPROP_DIR)/files.f
	@echo "xprop: $(words $(CHECK_RTL)) RTL files, log in $(XPROP_DIR)/sim.log"
	@periods=$$(awk '$$1 ~ /^[lmh]clk_period$$/ { printf "+%s_ps=%s ", substr($$1, 1, 4), $$2 }' $(XPROP_DIR)/grade.txt); \
	echo "xprop: periods $$periods"; \
	$(call sim_run,$(XPROP_DIR)/files.f,fup_xprop_tb,$(XPROP_DIR)/cache) $$periods > $(XPROP_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(xprop:|XPROP|ERROR)' $(XPROP_DIR)/sim.log; \
	verdict=$$(grep -E '^XPROP (PASS|FAIL)$$' $(XPROP_DIR)/sim.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "XPROP PASS" ]; then \
	  echo "xprop: PASS"; \
	else \
	  tail -n 5 $(XPROP_DIR)/sim.log; echo "xprop: FAIL (exit $$status)"; exit 1; \
	fi

# The link reset of the outstanding-flit count removed in a copy
# The file is found among the checked RTL, which may be a patched copy of the tree.
XPROP_LINK_IN = $(filter %rtl/fup_link_in.v,$(CHECK_RTL))
XPROP_BAD = XPROP_DIR=$(CHECKS_DIR)/xprop_bad \
  CHECK_RTL="$(patsubst $(XPROP_LINK_IN),$(CHECKS_DIR)/xprop_bad/fup_link_in.v,$(CHECK_RTL))"

check-xprop-bad:
	@[ $(words $(XPROP_LINK_IN)) -eq 1 ] || { echo "check-xprop-bad: no single fup_link_in.v among the RTL files"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xprop_bad
	@sed -f tests/cases/checks_xprop_no_reset.sed $(XPROP_LINK_IN) > $(CHECKS_DIR)/xprop_bad/fup_link_in.v
	@if cmp -s $(XPROP_LINK_IN) $(CHECKS_DIR)/xprop_bad/fup_link_in.v; then \
	  echo "check-xprop-bad: the reset line was not found, nothing was removed"; exit 1; \
	fi
	$(call expect_failure,xprop,$(XPROP_BAD),xprop: lk_credit_return is x)

# Hand-off package
# The package is read back as a chip would read it.
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_WORK ?= $(CHECKS_DIR)/handoff
HANDOFF_SESSIONS ?= 6
HANDOFF_TIMEOUT ?= 900
HANDOFF_CHECK_THREADS ?= 4
# The flat reading must agree with these figures within 1 ps
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_RUN_DIR)/report.json
# The routed DEF among the report's inputs, needed where the report lists a frozen start too
HANDOFF_SIGNOFF_DEF ?=
# Chip integration places the abstract of release 1.0, so the package's must equal it
HANDOFF_REFERENCE_LEF ?= releases/1.0/fup.lef

.PHONY: check-handoff check-handoff-bad
check-handoff:
	@python3 checks/handoff.py --package $(HANDOFF_DIR) --work $(HANDOFF_CHECK_WORK) --offsets $(CHECK_OFFSETS) \
	  --signoff-report $(HANDOFF_SIGNOFF_REPORT) --reference-lef $(HANDOFF_REFERENCE_LEF) \
	  $(if $(HANDOFF_SIGNOFF_DEF),--signoff-def $(HANDOFF_SIGNOFF_DEF)) \
	  --libs-ss "$(CHECK_LIBS_SS)" --libs-tt "$(CHECK_LIBS_TT)" --libs-ff "$(CHECK_LIBS_FF)" \
	  --timer "$(CHECK_TIMER)" --threads $(THREADS) --sessions $(HANDOFF_SESSIONS) \
	  --timeout $(HANDOFF_TIMEOUT)

# Damaged copies of the package
# Each copy links every file of the package and replaces one: the LEF without lk_flit_last, the
# LEF with lk_flit_valid moved 0.144 um, and the functional constraints at SS with a budget
# on a port that does not exist. Two more cases read the package as it is against sign-off
# reports: one whose func setup slack at SS is 2.6 ps higher, the gap that the package once had,
# and one of another layout. The last reads the package with a sequential view of the kit whose
# clock gates carry another condition, which the check must refuse to read as it is.
HANDOFF_BAD = $(CHECKS_DIR)/handoff_bad
HANDOFF_SOURCE = $(abspath $(HANDOFF_DIR))
HANDOFF_DROP_PIN = HANDOFF_DIR=$(HANDOFF_BAD)/drop_pin HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/drop_pin_work
HANDOFF_PIN_MOVED = HANDOFF_DIR=$(HANDOFF_BAD)/pin_moved HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/pin_moved_work
HANDOFF_UNDEFINED_PORT = HANDOFF_DIR=$(HANDOFF_BAD)/undefined_port HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/undefined_port_work
HANDOFF_SIGNOFF_SHIFTED = HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/signoff_shifted_work \
  HANDOFF_SIGNOFF_REPORT=$(HANDOFF_BAD)/signoff_shifted/report.json
HANDOFF_SIGNOFF_OTHER = HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/signoff_other_work \
  HANDOFF_SIGNOFF_REPORT=$(HANDOFF_BAD)/signoff_other/report.json
HANDOFF_SEQ_SS = $(firstword $(foreach lib,$(SS_LIB_FILES),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))))
HANDOFF_GATE_VIEW = $(HANDOFF_BAD)/gate_condition/$(notdir $(HANDOFF_SEQ_SS))
HANDOFF_GATE_CONDITION_BAD = HANDOFF_CHECK_WORK=$(HANDOFF_BAD)/gate_condition_work \
  CHECK_LIBS_SS="$(patsubst $(HANDOFF_SEQ_SS),$(HANDOFF_GATE_VIEW),$(CHECK_LIBS_SS))"

check-handoff-bad:
	@[ -d $(HANDOFF_SOURCE) ] || { echo "check-handoff-bad: there is no package in $(HANDOFF_SOURCE)"; exit 1; }
	@for case in drop_pin pin_moved undefined_port; do \
	  rm -rf $(HANDOFF_BAD)/$$case && mkdir -p $(HANDOFF_BAD)/$$case && \
	  ln -s $(HANDOFF_SOURCE)/* $(HANDOFF_BAD)/$$case/ || exit 1; \
	done
	@rm $(HANDOFF_BAD)/drop_pin/fup.lef
	@sed -f tests/cases/handoff_drop_pin.sed $(HANDOFF_SOURCE)/fup.lef > $(HANDOFF_BAD)/drop_pin/fup.lef
	@rm $(HANDOFF_BAD)/pin_moved/fup.lef
	@sed -f tests/cases/handoff_pin_moved.sed $(HANDOFF_SOURCE)/fup.lef > $(HANDOFF_BAD)/pin_moved/fup.lef
	@rm $(HANDOFF_BAD)/undefined_port/fup_func_ss.sdc
	@sed -f tests/cases/handoff_undefined_port.sed $(HANDOFF_SOURCE)/fup_func_ss.sdc \
	  > $(HANDOFF_BAD)/undefined_port/fup_func_ss.sdc
	@rm -rf $(HANDOFF_BAD)/signoff_shifted && mkdir -p $(HANDOFF_BAD)/signoff_shifted
	@python3 tests/cases/handoff_signoff_shifted.py $(HANDOFF_SIGNOFF_REPORT) setup_slack_func_SS_ns 2.6 \
	  $(HANDOFF_BAD)/signoff_shifted/report.json
	@rm -rf $(HANDOFF_BAD)/signoff_other && mkdir -p $(HANDOFF_BAD)/signoff_other
	@python3 tests/cases/handoff_signoff_other_layout.py $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_BAD)/signoff_other/report.json \
	  $(HANDOFF_SIGNOFF_DEF)
	@rm -rf $(HANDOFF_BAD)/gate_condition && mkdir -p $(HANDOFF_BAD)/gate_condition
	@sed -f tests/cases/handoff_gate_condition.sed $(HANDOFF_SEQ_SS) > $(HANDOFF_GATE_VIEW)
	@if cmp -s $(HANDOFF_SEQ_SS) $(HANDOFF_GATE_VIEW); then \
	  echo "check-handoff-bad: no clock-gate condition was found in $(HANDOFF_SEQ_SS), nothing was changed"; exit 1; \
	fi
	@if cmp -s $(HANDOFF_SOURCE)/fup.lef $(HANDOFF_BAD)/drop_pin/fup.lef; then \
	  echo "check-handoff-bad: pin lk_flit_last was not found, nothing was removed"; exit 1; \
	fi
	@if cmp -s $(HANDOFF_SOURCE)/fup.lef $(HANDOFF_BAD)/pin_moved/fup.lef; then \
	  echo "check-handoff-bad: pin lk_flit_valid was not found, nothing was moved"; exit 1; \
	fi
	$(call expect_failure,handoff,$(HANDOFF_DROP_PIN),^handoff: FAIL pin lk_flit_last missing from fup.lef$$)
	$(call expect_failure,handoff,$(HANDOFF_PIN_MOVED),^handoff: FAIL fup.lef differs from .* on 1 line,.*RECT +93.888 133.566 93.912 133.65)
	$(call expect_failure,handoff,$(HANDOFF_UNDEFINED_PORT),^handoff: FAIL sdc func (ss|tt|ff): \[WARNING STA-0366\] port .lk_flit_pause. not found)
	$(call expect_failure,handoff,$(HANDOFF_SIGNOFF_SHIFTED),^handoff: FAIL sdc func ss: setup slack .* more than 1 ps$$)
	$(call expect_failure,handoff,$(HANDOFF_SIGNOFF_OTHER),^handoff: FAIL the sign-off report is of another layout)
	$(call expect_failure,handoff,$(HANDOFF_GATE_CONDITION_BAD),^handoff: FAIL the kit.s sequential views can.t be copied: .* [0-9]+ clock-gate cells and 0 gate arcs)

# Full sign-off
# The unit testbenches, the latency probe, the bench against release 2.0's RTL, the table fill
# at 64 lines and the grade table's checks run first. The block is
# then rebuilt from the committed sources through the layout, judged by the sign-off command at
# its release bars and by the checks above with their bad inputs, and the hand-off package is
# built and read back. The checks run even when
# the command fails, so that one run shows all that is left, and only SIGNOFF PASS with every
# check passing passes.
SIGNOFF_CONFIG ?= signoff/fup.toml
SIGNOFF_OUT ?= build/signoff-runs
SIGNOFF_RUN_DIR ?= $(SIGNOFF_OUT)/full
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	@if [ -z "$(FLOW_DIR)" ] || [ -z "$(SIGNOFF_OUT)" ]; then \
	  echo "signoff: FAIL, FLOW_DIR or SIGNOFF_OUT is empty"; exit 1; \
	fi
	@changes=$$(git status --porcelain) || { echo "signoff: FAIL, this is not a git checkout"; exit 1; }; \
	if [ -n "$$changes" ]; then \
	  git status --short | head -n 20; \
	  echo "signoff: FAIL, the work tree differs from its last commit"; exit 1; \
	fi
	@echo "signoff: rebuilding $$(git rev-parse --short HEAD) from an empty build folder"
	rm -rf $(FLOW_DIR) $(CHECKS_DIR) $(SIGNOFF_RUN_DIR)
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	$(CHECKS_MAKE) unit || failed="$$failed unit"; \
	$(CHECKS_MAKE) bench-probe || failed="$$failed bench-probe"; \
	$(CHECKS_MAKE) bench-revision-bad || failed="$$failed bench-revision-bad"; \
	$(CHECKS_MAKE) bench-release-2.0 || failed="$$failed bench-release-2.0"; \
	$(CHECKS_MAKE) bench-release-2.0-bad || failed="$$failed bench-release-2.0-bad"; \
	$(CHECKS_MAKE) bench-table-fill-64 || failed="$$failed bench-table-fill-64"; \
	$(CHECKS_MAKE) check-grade || failed="$$failed check-grade"; \
	$(CHECKS_MAKE) check-grade-bad || failed="$$failed check-grade-bad"; \
	if $(CHECKS_MAKE) layout; then \
	  signoff run $(SIGNOFF_CONFIG) --release $(SIGNOFF_ARGS) --out $(SIGNOFF_RUN_DIR) 2>&1 | tee $(CHECKS_DIR)/signoff.log; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(CHECKS_DIR)/signoff.log | tail -n 1); \
	  echo "signoff: the command gave '$$verdict'"; \
	  echo "$$verdict" | grep -q -E '^SIGNOFF PASS( |$$)' || failed="$$failed sign-off"; \
	  python3 flow/worst_paths.py $(SIGNOFF_RUN_DIR) > $(CHECKS_DIR)/worst_paths.txt \
	    || failed="$$failed worst-paths"; \
	  cat $(CHECKS_DIR)/worst_paths.txt; \
	  $(CHECKS_MAKE) checks || failed="$$failed checks"; \
	  $(CHECKS_MAKE) checks-bad || failed="$$failed checks-bad"; \
	  $(CHECKS_MAKE) pointer-spread || failed="$$failed pointer-spread"; \
	  $(CHECKS_MAKE) pointer-spread-bad || failed="$$failed pointer-spread-bad"; \
	  $(CHECKS_MAKE) rr-band || failed="$$failed rr-band"; \
	  if $(CHECKS_MAKE) handoff; then \
	    $(CHECKS_MAKE) check-handoff THREADS=$(HANDOFF_CHECK_THREADS) || failed="$$failed check-handoff"; \
	    $(CHECKS_MAKE) check-handoff-bad THREADS=$(HANDOFF_CHECK_THREADS) || failed="$$failed check-handoff-bad"; \
	    $(CHECKS_MAKE) chain-map-bad || failed="$$failed chain-map-bad"; \
	  else \
	    failed="$$failed handoff"; \
	  fi; \
	else \
	  failed=" layout"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS, release $(RELEASE)"
