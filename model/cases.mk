# ==========================================================================
# cases.mk : reference model checks and generated test vectors
# ==========================================================================

PYTHON     ?= python3
CASES_DIR  := tests/cases
CASES_TMP  ?= build/cases

.PHONY: model-check cases cases-check

model-check:
	$(PYTHON) model/check_model.py

cases: model-check
	$(PYTHON) model/generate.py --out $(CASES_DIR)

# Regenerates into a scratch folder and fails on any difference.
cases-check: model-check
	rm -rf $(CASES_TMP)
	$(PYTHON) model/generate.py --out $(CASES_TMP)
	diff -r $(CASES_DIR) $(CASES_TMP)
