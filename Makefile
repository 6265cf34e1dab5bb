# Damavand-FUP build

include tools/tools.mk
-include mk/bench.mk
-include mk/model.mk
-include mk/formal.mk
-include flow/flow.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/releases.mk
-include mk/grade.mk

RELEASE = 2.0
SIGNOFF_CONFIG = signoff/fup.toml
SIGNOFF_OUT = build/signoff-runs

.PHONY: ci check-function check-early lock

# Run the landing checks
ci: check-grade check-grade-bad check-function unit bench-probe bench-revision-bad bench-table-fill-64 \
  formal place equivalence check-floorplan check-floorplan-bad check-spares-placed check-early
	@echo "ci: all landing checks passed"

# Check lock, design and bench with the sign-off command
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Check constraints and taps on the placed design
check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Spare cells on the placed design, and the check's two bad inputs
.PHONY: check-spares-placed
check-spares-placed: place
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(PLACED_DEF)
	$(MAKE) --no-print-directory check-spares-bad SPARES_DEF=$(PLACED_DEF)

# Compare the lock
lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(SIGNOFF_OUT)/lock

# Copy the layout pictures into the documents
# The flow draws them at 0.1 um a pixel, and the spare check its picture at 0.08 um a pixel. The
# documents take them 1,000 pixels wide.
.PHONY: pictures
pictures: layout
	convert $(FLOW_DIR)/fup_routed.png -resize 1000x -strip doc/images/fup_routed.png
	convert $(FLOW_DIR)/fup_placed.png -resize 1000x -strip doc/images/fup_placed.png
	$(MAKE) --no-print-directory check-spares
	convert $(CHECKS_DIR)/spares.png -resize 1000x -strip doc/images/fup_spares.png
