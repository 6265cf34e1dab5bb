# Timing grade

GRADE_DIR ?= $(or $(CHECKS_DIR),build/checks)/grade
GRADE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Compare the design description with the reader's values: reader output, design.json
# The sign-off command gives the bench the first clock's period as +period_ns, which the bench
# takes as lclk's, so lclk must come first.
define GRADE_AGREEMENT
import json
import sys

grade = dict(line.split() for line in open(sys.argv[1]) if line.strip())
design = json.load(open(sys.argv[2]))
faults = []


def agree(shown, nanoseconds, clock):
    table = grade[clock + "_period"]
    try:
        given = float(nanoseconds) * 1000
    except (TypeError, ValueError):
        faults.append(f"{shown} is not a number")
        return False
    if abs(given - float(table)) > 1e-6:
        faults.append(f"{shown} disagrees with the table's {clock} period {table} ps")
        return False
    return True


# Clocks of the design
clocks = design.get("clocks") or []
ports = [clock.get("port") for clock in clocks]
if not ports or ports[0] != "lclk":
    faults.append(f"design.json lists the clocks {ports}, not lclk first")
for name in ("lclk", "mclk", "hclk"):
    if ports.count(name) != 1:
        faults.append(f"design.json lists clock {name} {ports.count(name)} times")
        continue
    period = clocks[ports.index(name)].get("period_ns")
    if agree(f"design.json clock {name} period_ns {period}", period, name):
        print(f"check-grade: design.json clock {name} period_ns {period} agrees")

# Periods of every bench run
runs = (design.get("bench") or {}).get("plusargs") or []
if not runs:
    faults.append("design.json lists no bench run")
for number, run in enumerate(runs, 1):
    words = run.split()
    test = next((word for word in words if word.startswith("+test=")), "+test missing")
    shown = []
    agreed = True
    for clock, plusarg in (("mclk", "+mclk_ns="), ("hclk", "+hclk_ns="), ("lclk", "+period_ns=")):
        values = [word[len(plusarg):] for word in words if word.startswith(plusarg)]
        if clock != "lclk" and len(values) != 1:
            faults.append(f"bench run {number} ({test}) gives {plusarg} {len(values)} times")
            agreed = False
        for value in values:
            shown.append(plusarg + value)
            agreed = agree(f"bench run {number} ({test}) {plusarg}{value}", value, clock) and agreed
    if agreed:
        print(f"check-grade: bench run {number} ({test}) {' '.join(shown)} agrees")
print(f"check-grade: {len(clocks)} clocks and {len(runs)} bench runs read")

for text in faults:
    print(f"check-grade: FAIL {text}")
if faults:
    print(f"check-grade: FAIL, {len(faults)} disagreements with grade {grade.get('grade')}")
    sys.exit(1)
print(f"check-grade: PASS, design.json agrees with grade {grade.get('grade')}")
endef
export GRADE_AGREEMENT

.PHONY: check-grade check-grade-bad

# Read the table and compare the design description with it
check-grade:
	@mkdir -p $(GRADE_DIR)
	@echo "check-grade: reading $${FUP_GRADE_TABLE:-constraints/grade.tsv}"
	@tclsh constraints/grade.tcl > $(GRADE_DIR)/grade.txt || { echo "check-grade: FAIL, the table was refused"; exit 1; }
	@echo "check-grade: grade $$(awk '$$1 == "grade" { print $$2 }' $(GRADE_DIR)/grade.txt), $$(wc -l < $(GRADE_DIR)/grade.txt) values in $(GRADE_DIR)/grade.txt"
	@python3 -c "$$GRADE_AGREEMENT" $(GRADE_DIR)/grade.txt design.json

# Run the check on a bad table: $(1) table, $(2) expected line
define grade_bad_case
	@echo "check-grade-bad: $(1)"
	@if $(GRADE_MAKE) check-grade FUP_GRADE_TABLE=$(1) GRADE_DIR=$(GRADE_DIR)/bad > $(GRADE_DIR)/bad.log 2>&1; then \
	  cat $(GRADE_DIR)/bad.log; echo "check-grade-bad: FAIL, the check passed $(1)"; exit 1; \
	fi
	@grep -E '$(2)' $(GRADE_DIR)/bad.log || { tail -n 5 $(GRADE_DIR)/bad.log; \
	  echo "check-grade-bad: FAIL, the check refused $(1), but not for the planted fault"; exit 1; }
endef

# Bad tables, and the grade with mclk at twice its period, which the reader takes but the design
# description contradicts
GRADE_DOUBLED = $(GRADE_DIR)/mclk_doubled.tsv
comma := ,

check-grade-bad:
	@mkdir -p $(GRADE_DIR)
	$(call grade_bad_case,tests/cases/grade_two_rows.tsv,^grade: tests/cases/grade_two_rows.tsv has 2 data rows$(comma) not exactly one$$)
	$(call grade_bad_case,tests/cases/grade_budget_over_period.tsv,^grade: lk_output 1000 in .* is not below the lclk period 941$$)
	$(call grade_bad_case,tests/cases/grade_missing_column.tsv,^grade: .* lacks the column hold_uncertainty$$)
	$(call grade_bad_case,tests/cases/grade_not_number.tsv,^grade: mc_input 500ps in .* is not a positive number of ps$$)
	@awk -f tests/cases/grade_mclk_doubled.awk constraints/grade.tsv > $(GRADE_DOUBLED) || \
	  { echo "check-grade-bad: FAIL, constraints/grade.tsv has no mclk_period to double"; exit 1; }
	$(call grade_bad_case,$(GRADE_DOUBLED),^check-grade: FAIL design.json clock mclk period_ns [0-9.]+ disagrees with the table.s mclk period [0-9.]+ ps$$)
	@runs=$$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	caught=$$(grep -c '^check-grade: FAIL bench run .* +mclk_ns=[0-9.]* disagrees ' $(GRADE_DIR)/bad.log); \
	echo "check-grade-bad: $$caught of $$runs bench runs disagree with the doubled mclk period"; \
	[ "$$caught" -eq "$$runs" ] || { echo "check-grade-bad: FAIL, a bench run was not caught"; exit 1; }
	@echo "check-grade-bad: PASS, the check failed on every bad table"
