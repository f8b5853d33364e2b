# ----------------------------------------------------------------------
# survivors.mk
# Sign-off survivors run against the unit tests
# ----------------------------------------------------------------------

SURVIVORS_BUILD   ?= build/survivors
SURVIVORS_TABLE   ?= tests/survivors/survivors.tsv
SURVIVORS_TIMEOUT ?= 900

.PHONY: survivors

# Rows run one at a time, each in a fresh copy of the tree.
survivors:
	python3 tests/survivors/run_survivors.py --table $(SURVIVORS_TABLE) \
	  --out $(SURVIVORS_BUILD) --timeout $(SURVIVORS_TIMEOUT)
