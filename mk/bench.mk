# Top-level testbench

BENCH_DIR ?= build/bench
BENCH_JSON = python3 -c 'import json, sys; bench = json.load(open("design.json")); $(1)'

BENCH_TOP := $(shell $(call BENCH_JSON,print(bench["bench"]["top"])))
BENCH_PERIOD := $(shell $(call BENCH_JSON,print(bench["clocks"][0]["period_ns"])))
BENCH_SOURCES := $(shell $(call BENCH_JSON,print(" ".join(bench["bench"]["files"]))))
BENCH_MODELS := $(wildcard tb/models/*.v)

# The design's own files; BENCH_RTL=FILE runs the bench against another model of fup
BENCH_RTL ?= $(shell $(call BENCH_JSON,print(" ".join(bench["files"]))))
BENCH_ALL := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)

# BENCH_MCLK_NS=N runs every bench with +mclk_ns=N in place of the design description's
BENCH_MCLK_NS ?=
BENCH_MCLK = $(if $(BENCH_MCLK_NS),sed 's/+mclk_ns=[^ ]*/+mclk_ns=$(BENCH_MCLK_NS)/',cat)

# Grade, ID and crossing depth that the design description gives every run: the first entry's
# plusargs after +test
BENCH_GRADE_ARGS := $(shell $(call BENCH_JSON,print(" ".join(bench["bench"]["plusargs"][0].split()[1:]))) | $(BENCH_MCLK))

# Runs as design.json lists them, one plusargs entry a line; BENCH_TESTS=a,b runs +test=a and +test=b instead
BENCH_TESTS ?=
BENCH_LIST = $(call BENCH_JSON,wanted = [name for name in "$(BENCH_TESTS)".split(",") if name]; \
  [print(args) for args in (["+test=" + name + " $(BENCH_GRADE_ARGS)" for name in wanted] or bench["bench"]["plusargs"])]) \
  | $(BENCH_MCLK)

# BENCH_SEED=N adds +seed=N to every run
BENCH_SEED ?=
BENCH_SEED_ARG = $(if $(BENCH_SEED),+seed=$(BENCH_SEED))

BENCH_BUILD_JOBS ?= 4
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -O1 --build-jobs $(BENCH_BUILD_JOBS)

# Judge one log: exit status, then the last line that the simulator itself did not print
BENCH_VERDICT = verdict=$$(grep -v -E '^(- |FIGURE |[a-z]+: (warning|note)|\s*$$)' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); echo "  PASS  $$name ($$(( $$(date +%s) - start )) s)"; \
  else \
    failed=$$((failed + 1)); echo "  FAIL  $$name: $$verdict (see $$log)"; \
  fi

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_ALL) design.json mk/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "Building the testbench with $(words $(BENCH_ALL)) files"
	verilator $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator \
	  -o $(BENCH_TOP) $(BENCH_ALL) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

.PHONY: bench bench-four-state bench-ddr5-8000

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	$(BENCH_LIST) > $(BENCH_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(BENCH_DIR)/logs/$$name.log; start=$$(date +%s); \
	  echo "Running $$name"; \
	  $(BENCH_DIR)/verilator/$(BENCH_TOP) +verilator+seed+1 $$args $(BENCH_SEED_ARG) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  $(BENCH_VERDICT); \
	  grep '^FIGURE ' $$log | sed 's/^/        /'; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The same runs at the DDR5-8000 grade, mclk 1.0 ns, with design.json left at the mission's grade
bench-ddr5-8000:
	@$(MAKE) --no-print-directory bench BENCH_MCLK_NS=1.0

# The pending-line table run at one table size
# The lookup must take TABLE_FILL_LINES writes to new lines with mc_cmd_ready low before it holds
# one back. +pending_lines must name the size that the block was built with.
TABLE_FILL_LINES ?= 40

.PHONY: bench-table-fill
bench-table-fill: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; name=tablefill; log=$(BENCH_DIR)/logs/tablefill.log; start=$$(date +%s); \
	echo "Running tablefill with a table of $(TABLE_FILL_LINES) lines"; \
	$(BENCH_DIR)/verilator/$(BENCH_TOP) +verilator+seed+1 +test=tablefill $(BENCH_GRADE_ARGS) $(BENCH_SEED_ARG) \
	  +pending_lines=$(TABLE_FILL_LINES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	$(BENCH_VERDICT); \
	grep -E 'tablefill: (lookup stopped|[0-9]+ line writes)' $$log | sed 's/^/        /'; \
	grep '^ERROR' $$log | head -n 5 | sed 's/^/        /'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same run with a table of 64 lines
# The bench is built in its own folder against a copy of the RTL in which only the
# PENDING_LINES default of fup.v differs. TABLE_FILL_64_SOURCE=FILES copies other RTL, such as
# release 2.0's, with TABLE_FILL_64_DIR set apart.
TABLE_FILL_64_LINES = 64
TABLE_FILL_64_DIR ?= build/table-fill-64
TABLE_FILL_64_SOURCE ?= $(shell $(call BENCH_JSON,print(" ".join(bench["files"]))))
TABLE_FILL_64_RTL = $(addprefix $(TABLE_FILL_64_DIR)/rtl/,$(notdir $(TABLE_FILL_64_SOURCE)))
TABLE_FILL_64_DEFAULT = ^\(  parameter PENDING_LINES = \)[0-9][0-9]*$$

.PHONY: table-fill-64-rtl bench-table-fill-64

# Copy the RTL and set the default, and leave a file untouched when its text is the same, so
# that the bench is not built again
table-fill-64-rtl:
	@[ -n "$(strip $(TABLE_FILL_64_SOURCE))" ] || { echo "table-fill-64-rtl: no RTL file given"; exit 1; }
	@mkdir -p $(TABLE_FILL_64_DIR)/rtl
	@for file in $(TABLE_FILL_64_SOURCE); do \
	  target=$(TABLE_FILL_64_DIR)/rtl/$$(basename $$file); \
	  cp $$file $$target.new || { rm -f $$target.new; exit 1; }; \
	  if [ $$(basename $$file) = fup.v ]; then \
	    count=$$(grep -c '$(TABLE_FILL_64_DEFAULT)' $$file); \
	    if [ "$$count" != 1 ]; then \
	      echo "table-fill-64-rtl: $$file holds $$count PENDING_LINES default lines, expected exactly one"; \
	      rm -f $$target.new; exit 1; \
	    fi; \
	    sed 's/$(TABLE_FILL_64_DEFAULT)/\1$(TABLE_FILL_64_LINES)/' $$file > $$target.new; \
	    changed=$$(diff $$file $$target.new | grep -c '^>'); \
	    if [ "$$changed" != 1 ] || ! grep -q '^  parameter PENDING_LINES = $(TABLE_FILL_64_LINES)$$' $$target.new; then \
	      echo "table-fill-64-rtl: setting PENDING_LINES to $(TABLE_FILL_64_LINES) changed $$changed lines of $$file"; \
	      rm -f $$target.new; exit 1; \
	    fi; \
	  fi; \
	  if cmp -s $$target.new $$target; then rm $$target.new; else mv $$target.new $$target; fi; \
	done
	@grep -H '^  parameter PENDING_LINES' $(TABLE_FILL_64_DIR)/rtl/fup.v

# The build compiles its C++ without optimization, which takes about 80 s in place of 12 minutes;
# the one run it serves takes a few seconds either way.
bench-table-fill-64: table-fill-64-rtl
	@$(MAKE) --no-print-directory bench-table-fill BENCH_DIR=$(TABLE_FILL_64_DIR)/bench \
	  BENCH_RTL="$(TABLE_FILL_64_RTL)" TABLE_FILL_LINES=$(TABLE_FILL_64_LINES) \
	  BENCH_VERILATOR_FLAGS="$(BENCH_VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0"

# Faults of release 2.0 that the testbench must catch
# The bench is built against the RTL of release 2.0 as git holds it. Each entry of
# RELEASE_2_0_FAULTS is a run and, after a colon, a line that the run's log must hold.
RELEASE_2_0_COMMIT = d117475
RELEASE_2_0_DIR = build/release-2.0
RELEASE_2_0_FAULTS = linkreset:'port open after lrst_n' snapmerge:'MERGES ahead of WRITES' \
  tablefill:'expected the table to fill'
RELEASE_2_0_FILES := $(shell $(call BENCH_JSON,print(" ".join(bench["files"]))))
RELEASE_2_0_RTL = $(addprefix $(RELEASE_2_0_DIR)/rtl/,$(notdir $(RELEASE_2_0_FILES)))

.PHONY: release-2.0-rtl bench-release-2.0 bench-release-2.0-bad

# Extract the RTL, and leave a file untouched when git gives the same text, so that the bench
# is not built again
release-2.0-rtl:
	@command -v git > /dev/null || { echo "release-2.0-rtl: git is not installed"; exit 1; }
	@git cat-file -e '$(RELEASE_2_0_COMMIT)^{commit}' 2> /dev/null \
	  || { echo "release-2.0-rtl: commit $(RELEASE_2_0_COMMIT) of release 2.0 is not in this repository"; exit 1; }
	@[ -n "$(RELEASE_2_0_FILES)" ] || { echo "release-2.0-rtl: design.json lists no RTL file"; exit 1; }
	@mkdir -p $(RELEASE_2_0_DIR)/rtl
	@for file in $(RELEASE_2_0_FILES); do \
	  target=$(RELEASE_2_0_DIR)/rtl/$$(basename $$file); \
	  git show '$(RELEASE_2_0_COMMIT)':$$file > $$target.new \
	    || { echo "release-2.0-rtl: $$file is not in commit $(RELEASE_2_0_COMMIT)"; rm -f $$target.new; exit 1; }; \
	  if cmp -s $$target.new $$target; then rm $$target.new; else mv $$target.new $$target; fi; \
	done
	@echo "release-2.0-rtl: $(words $(RELEASE_2_0_FILES)) files of commit $(RELEASE_2_0_COMMIT) in $(RELEASE_2_0_DIR)/rtl"

# Every listed run must fail against release 2.0 with its line in the log
bench-release-2.0: release-2.0-rtl
	@[ -n "$(strip $(RELEASE_2_0_FAULTS))" ] || { echo "bench-release-2.0: RELEASE_2_0_FAULTS lists no run"; exit 1; }
	@$(MAKE) --no-print-directory $(RELEASE_2_0_DIR)/bench/verilator/$(BENCH_TOP) \
	  BENCH_DIR=$(RELEASE_2_0_DIR)/bench BENCH_RTL="$(RELEASE_2_0_RTL)"
	@mkdir -p $(RELEASE_2_0_DIR)/bench/logs
	@passed=0; failed=0; \
	for entry in $(RELEASE_2_0_FAULTS); do \
	  name=$${entry%%:*}; message=$${entry#*:}; log=$(RELEASE_2_0_DIR)/bench/logs/$$name.log; start=$$(date +%s); \
	  if [ -z "$$name" ] || [ "$$message" = "$$entry" ] || [ -z "$$message" ]; then \
	    failed=$$((failed + 1)); echo "  FAIL  entry $$entry gives no run and line as run:'line'"; continue; \
	  fi; \
	  echo "Running $$name against release 2.0"; \
	  $(RELEASE_2_0_DIR)/bench/verilator/$(BENCH_TOP) +verilator+seed+1 +test=$$name $(BENCH_GRADE_ARGS) \
	    $(BENCH_SEED_ARG) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seen=$$(grep -m 1 -F -- "$$message" $$log); \
	  if ! grep -q '^BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); echo "  FAIL  $$name does not end in BENCH FAIL on release 2.0 (see $$log)"; \
	  elif [ -z "$$seen" ]; then \
	    failed=$$((failed + 1)); echo "  FAIL  $$name fails on release 2.0, but not with '$$message' (see $$log)"; \
	  else \
	    passed=$$((passed + 1)); echo "  PASS  $$name caught the fault ($$(( $$(date +%s) - start )) s): $$seen"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The check must fail when a listed run passes on release 2.0, as slots does
bench-release-2.0-bad:
	@mkdir -p $(RELEASE_2_0_DIR)
	@echo "bench-release-2.0-bad: bench-release-2.0 with slots listed as well"
	@if $(MAKE) --no-print-directory bench-release-2.0 \
	    RELEASE_2_0_FAULTS="$(RELEASE_2_0_FAULTS) slots:'MERGES ahead of WRITES'" > $(RELEASE_2_0_DIR)/bad.log 2>&1; then \
	  cat $(RELEASE_2_0_DIR)/bad.log; echo "bench-release-2.0-bad: the check passed with slots listed"; exit 1; \
	fi; \
	grep -m 1 '^  FAIL  slots does not end in BENCH FAIL on release 2.0' $(RELEASE_2_0_DIR)/bad.log \
	  || { cat $(RELEASE_2_0_DIR)/bad.log; echo "bench-release-2.0-bad: the check failed, but not on slots"; exit 1; }
	@echo "bench-release-2.0-bad: the check failed on slots, as it should"

# The same runs in the four-state simulator
bench-four-state: $(BENCH_ALL) design.json
	@mkdir -p $(BENCH_DIR)/four-state/logs
	@printf '%s\n' $(BENCH_ALL) > $(BENCH_DIR)/four-state/files.f
	@passed=0; failed=0; \
	$(BENCH_LIST) > $(BENCH_DIR)/four-state/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(BENCH_DIR)/four-state/logs/$$name.log; start=$$(date +%s); \
	  echo "Running $$name in four states"; \
	  $(call sim_run,$(BENCH_DIR)/four-state/files.f,$(BENCH_TOP),$(BENCH_DIR)/four-state/cache) \
	    $$args $(BENCH_SEED_ARG) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  $(BENCH_VERDICT); \
	done < $(BENCH_DIR)/four-state/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Unit testbenches, each built with the design's files
UNIT_DIR = $(BENCH_DIR)/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))

.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)
	@passed=0; failed=0; \
	for name in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$name.log; start=$$(date +%s); \
	  echo "Running $$name"; \
	  if verilator $(BENCH_VERILATOR_FLAGS) --top-module $$name --Mdir $(UNIT_DIR)/$$name -o $$name \
	      $(BENCH_RTL) $(BENCH_MODELS) tests/unit/$$name.sv > $(UNIT_DIR)/$$name.build.log 2>&1; then \
	    $(UNIT_DIR)/$$name/$$name $(BENCH_GRADE_ARGS) > $$log 2>&1; status=$$?; \
	  else \
	    echo "build failed, see $(UNIT_DIR)/$$name.build.log" > $$log; status=1; \
	  fi; \
	  $(BENCH_VERDICT); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# First-line figure against the command FIFO writes seen inside the block
# The probe is a second top that reads the write enable and the testbench's measured flits. A
# run with the probe's cycles moved by one must fail, and so must a run with the crossing depth
# one edge off either way.
PROBE_DIR = $(BENCH_DIR)/probe
PROBE_SOURCE = tests/unit/fup_first_line_probe.sv
PROBE_RUNS = test=dense test=workload
PROBE_EDGES := $(patsubst +crossing_edges=%,%,$(filter +crossing_edges=%,$(BENCH_GRADE_ARGS)))
PROBE_GRADE_ARGS = $(filter-out +crossing_edges=%,$(BENCH_GRADE_ARGS))
PROBE_BAD = skew edges_over edges_under

$(PROBE_DIR)/verilator/$(BENCH_TOP): $(BENCH_ALL) $(PROBE_SOURCE) design.json mk/bench.mk
	@mkdir -p $(PROBE_DIR)/verilator
	@echo "Building the testbench with the first-line probe"
	verilator $(BENCH_VERILATOR_FLAGS) -Wno-MULTITOP --Mdir $(PROBE_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_ALL) $(PROBE_SOURCE) > $(PROBE_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(PROBE_DIR)/verilator.log; exit 1; }

.PHONY: bench-probe
bench-probe: $(PROBE_DIR)/verilator/$(BENCH_TOP)
	@mkdir -p $(PROBE_DIR)/logs
	@[ -n "$(PROBE_EDGES)" ] || { echo "bench-probe: design.json gives no +crossing_edges"; exit 1; }
	@passed=0; failed=0; \
	for run in $(PROBE_RUNS) $(PROBE_BAD); do \
	  case $$run in \
	    skew) args="+test=dense +probe_skew=1 +crossing_edges=$(PROBE_EDGES)"; bad="its cycles moved"; verdict='^PROBE FAIL';; \
	    edges_over) args="+test=dense +crossing_edges=$$(($(PROBE_EDGES) + 1))"; bad="+crossing_edges one over"; verdict='^(PROBE|BENCH) FAIL';; \
	    edges_under) args="+test=dense +crossing_edges=$$(($(PROBE_EDGES) - 1))"; bad="+crossing_edges one under"; verdict='^(PROBE|BENCH) FAIL';; \
	    *) args="+$$run +crossing_edges=$(PROBE_EDGES)"; bad="";; \
	  esac; \
	  args="$$args $(PROBE_GRADE_ARGS)"; \
	  log=$(PROBE_DIR)/logs/$$run$(if $(BENCH_MCLK_NS),-mclk-$(BENCH_MCLK_NS)).log; \
	  echo "Running $$args with the probe"; \
	  $(PROBE_DIR)/verilator/$(BENCH_TOP) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep '^probe: [0-9]' $$log | sed 's/^/        /'; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^PROBE PASS' $$log; then outcome=pass; else outcome=fail; fi; \
	  if [ -n "$$bad" ]; then \
	    seen=$$(grep -m 1 -E '^(ERROR|probe: tag)' $$log); \
	    if [ $$outcome = fail ] && grep -q -E "$$verdict" $$log && [ -n "$$seen" ]; then \
	      passed=$$((passed + 1)); echo "  PASS  probe run fails with $$bad: $$seen"; \
	    else failed=$$((failed + 1)); echo "  FAIL  probe run passes with $$bad (see $$log)"; fi; \
	  elif [ $$outcome = pass ]; then passed=$$((passed + 1)); echo "  PASS  $$run"; \
	  else failed=$$((failed + 1)); echo "  FAIL  $$run (see $$log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The RMW run must fail on a revision below 2
# It runs on the probe's build of the testbench, which CI builds anyway, with an expected ID of
# revision 0x01. The block still reads its own ID, so the ID comparison fails as well.
.PHONY: bench-revision-bad
bench-revision-bad: $(PROBE_DIR)/verilator/$(BENCH_TOP)
	@mkdir -p $(PROBE_DIR)/logs
	@echo "bench-revision-bad: +test=rmw with an expected ID of 0x46555001"
	@log=$(PROBE_DIR)/logs/revision_bad.log; \
	$(PROBE_DIR)/verilator/$(BENCH_TOP) +verilator+seed+1 +test=rmw $(filter-out +id=%,$(BENCH_GRADE_ARGS)) +id=46555001 \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if ! grep -q '^BENCH FAIL' $$log && grep -q '^BENCH PASS' $$log; then \
	  echo "bench-revision-bad: the run passed with revision 0x01 (see $$log)"; exit 1; \
	fi; \
	grep -m 1 'ID revision 01 is below 2' $$log || { tail -n 5 $$log; \
	  echo "bench-revision-bad: the run failed, but not on the revision"; exit 1; }
	@echo "bench-revision-bad: revision 0x01 was caught, as it should be"
