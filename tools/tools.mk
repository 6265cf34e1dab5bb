# Tool commands
# Every command that names a vendor tool of this team lives here, so that a change of
# tools touches this folder alone.

THREADS ?= 8

# Synthesis: gatesyn, driven by tools/synth.tcl
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: laypnr takes OpenROAD's command line and Tcl
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Four-state simulator
SIM = poppy sim

# Equivalence checker
EQUIV = eqcheck

# Check that the four tools are installed
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool >/dev/null 2>&1 || { echo "missing tool $$tool"; exit 1; }; done

# Run one simulation in four states: $(1) file list, $(2) top, $(3) cache folder
sim_run = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --cache $(3) --threads $(THREADS)
