# Formal proofs

FORMAL_DIR ?= build/formal

.PHONY: formal

# Prove the carry mask property and fail it on the bad extractor
formal:
	bash formal/run.sh $(FORMAL_DIR)
