# Formal proofs

FORMAL_DIR ?= build/formal

.PHONY: formal

# Run both proofs and fail them on their bad inputs
formal:
	bash formal/run.sh $(FORMAL_DIR)
