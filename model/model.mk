# ---------------------------------------------------------------------------
# model.mk    Reference model vectors and self-test
# ---------------------------------------------------------------------------

PYTHON          ?= python3
VECTOR_SEED     ?= 1
VECTOR_DIR      := tests/cases
VECTOR_BAD      := tests/cases/model_bad

.PHONY: vectors model-test model-test-bad

vectors:
	$(PYTHON) model/gen_vectors.py --seed $(VECTOR_SEED) --output $(VECTOR_DIR)

# The bad case is also run here and must be rejected, so that a checker
# which passes everything cannot pass this target.
model-test:
	$(PYTHON) model/frm_model.py selftest
	$(PYTHON) model/frm_model.py check $(VECTOR_DIR)
	$(PYTHON) model/frm_model.py check --reject $(VECTOR_BAD)
	$(PYTHON) model/gen_vectors.py --seed $(VECTOR_SEED) --output $(VECTOR_DIR) --check

model-test-bad:
	$(PYTHON) model/frm_model.py check $(VECTOR_BAD)
