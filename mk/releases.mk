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
