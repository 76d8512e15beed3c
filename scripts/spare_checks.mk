# ---------------------------------------------------------------------------
# spare_checks.mk    Spare cell checks of the dense derivative
# ---------------------------------------------------------------------------

SPARE_DEF       ?= $(DENSE_RESULTS)/3_place.def
SPARE_CHAINS    ?= $(DENSE_REPORTS)/scan_chains.txt
SPARE_CHECKS     = $(DENSE_BUILD_DIR)/checks
SPARE_BAD       := tests/cases/spare_bad
SPARE_BAD_ITEMS  = spare/blockage spare/corridor spare/coverage spare/flop_tree spare/gate_outputs spare/grid

.PHONY: spare-check spare-check-bad

spare-check:
	$(PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --chains $(SPARE_CHAINS)

# A copy with one cluster moved into the corridor, one removed, one NAND
# output connected and one spare flop moved to a clock gate's output net
# must fail on these faults' items and on no other, and the tree item must
# name the moved flop as behind a clock gate.
spare-check-bad:
	@mkdir -p $(SPARE_CHECKS)
	$(PYTHON) $(SPARE_BAD)/break.py --def $(SPARE_DEF) --output $(SPARE_CHECKS)/spare_bad.def \
	    > $(SPARE_CHECKS)/spare_bad_edit.txt || { cat $(SPARE_CHECKS)/spare_bad_edit.txt; exit 1; }
	@cat $(SPARE_CHECKS)/spare_bad_edit.txt
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_CHECKS)/spare_bad.def --chains $(SPARE_CHAINS) \
	    > $(SPARE_CHECKS)/spare_bad.txt
	@cat $(SPARE_CHECKS)/spare_bad.txt
	@failed="$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(SPARE_CHECKS)/spare_bad.txt | sort | xargs)"; \
	[ "$$failed" = "$(SPARE_BAD_ITEMS)" ] || { echo "failed on: $$failed"; echo "expected: $(SPARE_BAD_ITEMS)"; exit 1; }
	@flop="$$(sed -n 's/^gated flop: //p' $(SPARE_CHECKS)/spare_bad_edit.txt)"; \
	grep -q "^FAIL spare/flop_tree: .*$$flop (behind " $(SPARE_CHECKS)/spare_bad.txt || \
	    { echo "the tree item does not name $$flop as behind a clock gate"; exit 1; }
	@echo "bad spare case failed as expected"
