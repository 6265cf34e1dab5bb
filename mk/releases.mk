# Earlier releases

# Abstract of release 1.0
# Chip integration places the 1.0 abstract, so every later package must hold the same LEF. The
# committed releases/1.0/fup.lef is a generated file: this target rebuilds release 1.0 from its
# commit in a work tree of its own, with its own build folder, and writes the package's LEF
# without its comment lines, which name the commit and the tool. It takes about as long as the
# layout flow and the package together.
RELEASE_1_0_COMMIT = ad4619e14744df46886ef1b0b1c617eed795a231
RELEASE_1_0_DIR = $(abspath build)/release-1.0
RELEASE_1_0_LEF = releases/1.0/fup.lef

.PHONY: release-1.0-lef
release-1.0-lef:
	rm -rf $(RELEASE_1_0_DIR)
	git worktree prune
	git worktree add --detach $(RELEASE_1_0_DIR)/source $(RELEASE_1_0_COMMIT)
	mkdir -p $(RELEASE_1_0_DIR)/build
	ln -s $(RELEASE_1_0_DIR)/build $(RELEASE_1_0_DIR)/source/build
	$(MAKE) -C $(RELEASE_1_0_DIR)/source handoff THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  > $(RELEASE_1_0_DIR)/handoff.log 2>&1 || { tail -n 20 $(RELEASE_1_0_DIR)/handoff.log; exit 1; }
	{ echo "# Abstract of Damavand-FUP release 1.0, commit $(RELEASE_1_0_COMMIT): the package's fup.lef without its comment lines."; \
	  echo "# Generated file, written by make release-1.0-lef (mk/releases.mk), which rebuilds it from that commit."; \
	  grep -v '^#' $(RELEASE_1_0_DIR)/build/handoff/fup.lef; } > $(RELEASE_1_0_LEF)
	git worktree remove --force $(RELEASE_1_0_DIR)/source
	@git diff --stat --exit-code $(RELEASE_1_0_LEF) && echo "release-1.0-lef: the rebuilt abstract equals the committed one"

# Past releases
# The head holds only the newest release's RTL, so a past release is rebuilt from its commit in a
# work tree of its own under build/releases/RELEASE, with its own build folder, by that commit's
# `make signoff`: its layout, its sign-off at the release bars, its own checks and its package.
# Releases 1.1 and 1.2 come from commit 2598072, whose `make signoff` rebuilds 1.1 and then makes
# the change of 1.2 on it. The sign-off command compares the project's copy of the locked limits
# with the lock folder beside the checkout, so the work tree is given this checkout's neighbours
# as links. The commit's make runs with a clean environment, so that no variable of this build
# reaches it, and its log is build/releases/RELEASE/signoff.log.
PAST_RELEASE ?= 1.2
PAST_COMMIT_1.1 = 2598072933561e6b1498df029cfee7bbae3a23c9
PAST_COMMIT_1.2 = 2598072933561e6b1498df029cfee7bbae3a23c9
PAST_DIR = $(abspath build)/releases/$(PAST_RELEASE)
PAST_ENV = PATH HOME LANG FLOW_HOME PDK_ROOT PYTHON_EXE

.PHONY: past-release
past-release:
	@commit="$(PAST_COMMIT_$(PAST_RELEASE))"; \
	if [ -z "$$commit" ]; then echo "past-release: FAIL, no commit is known for release '$(PAST_RELEASE)'"; exit 1; fi
	rm -rf $(PAST_DIR)
	git worktree prune
	mkdir -p $(PAST_DIR)
	@for entry in $(dir $(abspath .))*; do \
	  [ "$$entry" = "$(abspath .)" ] || ln -s "$$entry" $(PAST_DIR)/; \
	done
	git worktree add --detach $(PAST_DIR)/source $(PAST_COMMIT_$(PAST_RELEASE))
	@echo "past-release: make signoff of $(PAST_COMMIT_$(PAST_RELEASE)) in $(PAST_DIR)/source, log $(PAST_DIR)/signoff.log"
	@start=$$(date +%s); \
	env -i $(foreach name,$(PAST_ENV),$(name)="$$$(name)") THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  make -C $(PAST_DIR)/source signoff > $(PAST_DIR)/signoff.log 2>&1; status=$$?; \
	minutes=$$(( ($$(date +%s) - start + 59) / 60 )); \
	tail -n 3 $(PAST_DIR)/signoff.log; \
	if [ $$status -ne 0 ]; then echo "past-release: FAIL, release $(PAST_RELEASE) (make signoff exit $$status, $$minutes min)"; exit 1; fi; \
	echo "past-release: PASS, release $(PAST_RELEASE) rebuilt and signed off from $(PAST_COMMIT_$(PAST_RELEASE)) in $$minutes min"
