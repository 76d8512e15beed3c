# ---------------------------------------------------------------------------
# grade_checks.mk    Scan order, scan flush and abstract comparison
# ---------------------------------------------------------------------------

# The targets below name files of the layout under check in their
# prerequisites, so this file is read after signoff.mk.

# ---------------------------------------------------------------------------
# Stitched scan order
# ---------------------------------------------------------------------------

SCAN_ORDER_BAD   = $(VERIFY_DIR)/scan_order_bad
SCAN_MOVE        = $(VERIFY_CASES)/scan_order_bad/move_sampler.py
SCAN_MOVED       = $(SCAN_ORDER_BAD)/frm_top.v

.PHONY: scan-order scan-order-bad
scan-order:
	@mkdir -p $(VERIFY_DIR)
	set -o pipefail; $(PYTHON) $(FRM_ROOT)/scripts/scan_order.py --netlist $(VERIFY_NETLIST) | tee $(VERIFY_DIR)/scan_order.txt

# The copy with the phase sampler behind the first rising-edge flop of its
# chain. It differs from the netlist in exactly three scan inputs.
$(SCAN_MOVED): $(VERIFY_NETLIST) $(SCAN_MOVE)
	@mkdir -p $(dir $@)
	rm -f $@ $@.edit
	$(PYTHON) $(SCAN_MOVE) --netlist $(VERIFY_NETLIST) --output $@.edit
	@changed=$$(diff $(VERIFY_NETLIST) $@.edit | grep -c "^>"); \
	    rewired=$$(diff $(VERIFY_NETLIST) $@.edit | grep -c "^> *\.SI([^)]*)[);,]*$$"); \
	    [ "$$changed" = 3 ] && [ "$$rewired" = 3 ] || { echo "missed: the edit changed $$changed lines, $$rewired scan inputs"; exit 1; }
	mv $@.edit $@

# The check must fail on the order, and its trace must find the sampler
# second in its chain.
scan-order-bad: $(SCAN_MOVED)
	! $(PYTHON) $(FRM_ROOT)/scripts/scan_order.py --netlist $(SCAN_MOVED) > $(SCAN_ORDER_BAD)/scan_order.txt
	@cat $(SCAN_ORDER_BAD)/scan_order.txt
	@grep -q "^PASS scan/falling_edge: 1 falling-edge scan flop, u_phase\.toggle_sample\S* in chain [0-9]* at position 2$$" \
	    $(SCAN_ORDER_BAD)/scan_order.txt || { echo "missed: the sampler is not second in its chain"; exit 1; }
	$(call expect_failures,$(SCAN_ORDER_BAD)/scan_order.txt,scan/order)
	@echo "bad scan order case failed as expected"

# ---------------------------------------------------------------------------
# Scan flush simulation
# ---------------------------------------------------------------------------

# The simulation copy takes the models of scan-sim: RVT for every
# threshold flavour and the delayed wrapper for each scan flop.
SIM_COPY_EDITS   = -e 's/^\( *[A-Za-z0-9]*_ASAP7_75t_\)\(L\|SL\) /\1R /' \
                   -e 's/^\( *\)SDF\([HL]x[1-4]\)_ASAP7_75t_R /\1SDF\2_delayed /'
FLUSH_SOURCES    = $(filter-out %/frm_scan_tb.sv,$(SCAN_SOURCES)) $(FRM_ROOT)/tests/scan/frm_scan_flush_tb.sv

# Folder, netlist, and an extra edit of the simulation copy. The chain
# table comes from the netlist itself, before that edit.
define flush_simulation
	@mkdir -p $(1)
	rm -f $(1)/chains.txt $(1)/table.txt $(1)/simulation.log $(1)/simulation.status
	set -o pipefail; $(PYTHON) $(FRM_ROOT)/scripts/scan_flush_table.py --netlist $(2) --table $(1)/chains.txt | tee $(1)/table.txt
	sed $(3) $(SIM_COPY_EDITS) $(2) > $(1)/frm_top.v
	printf "%s\n" $(FLUSH_SOURCES) $(abspath $(1))/frm_top.v > $(1)/files.f
	$(call sim_run,$(1)/files.f,frm_scan_flush_tb,+chains=$(1)/chains.txt) > $(1)/simulation.log 2>&1; \
	    echo $$? > $(1)/simulation.status; cat $(1)/simulation.log
endef

define flush_failed
	@[ "$$(cat $(1)/simulation.status)" != 0 ] || { echo "missed: the simulation passed"; exit 1; }
	@grep -q "^15 passed, 1 failed" $(1)/simulation.log || { echo "missed: not exactly one chain failed"; exit 1; }
endef

FLUSH_CUT        = $(VERIFY_DIR)/scan_flush_cut
FLUSH_MOVED      = $(VERIFY_DIR)/scan_flush_moved

.PHONY: scan-flush scan-flush-bad
scan-flush:
	$(call flush_simulation,$(VERIFY_DIR)/scan_flush,$(VERIFY_NETLIST),)
	@[ "$$(cat $(VERIFY_DIR)/scan_flush/simulation.status)" = 0 ] && grep -q "^16 passed, 0 failed" $(VERIFY_DIR)/scan_flush/simulation.log

# One scan input tied low must fail exactly one chain. The copy with the
# sampler moved must fail the sampler's chain on its length, since the
# sampler then takes the new bit of the flop ahead of it.
scan-flush-bad: $(SCAN_MOVED)
	$(call flush_simulation,$(FLUSH_CUT),$(VERIFY_NETLIST),-f $(SCAN_CUT))
	@cut=$$(( $$(grep -c "\.SI(1'b0)" $(FLUSH_CUT)/frm_top.v) - $$(grep -c "\.SI(1'b0)" $(VERIFY_NETLIST)) )); \
	    [ "$$cut" = 1 ] || { echo "missed: the edit tied $$cut scan inputs low"; exit 1; }
	$(call flush_failed,$(FLUSH_CUT))
	$(call flush_simulation,$(FLUSH_MOVED),$(SCAN_MOVED),)
	$(call flush_failed,$(FLUSH_MOVED))
	@chain=$$(sed -n 's/^falling edge: u_phase\.toggle_sample\S* at position 2 of chain \([0-9]*\)$$/\1/p' $(FLUSH_MOVED)/table.txt); \
	    [ -n "$$chain" ] || { echo "missed: the table shows no sampler second in its chain"; exit 1; }; \
	    grep -q "^FAIL chain $$chain: .* measured against [0-9]* expected" $(FLUSH_MOVED)/simulation.log \
	        || { echo "missed: chain $$chain did not fail on its length"; exit 1; }
	@echo "bad scan flush cases failed as expected"

# ---------------------------------------------------------------------------
# Pins and outline of the abstract
# ---------------------------------------------------------------------------

# Release 1.1's abstract is the reference for a drop-in layout.
LEF_REFERENCE   ?= $(ECO_BUILD_DIR)/views/frm_top.lef
LEF_UNDER_CHECK ?= $(VIEW_DIR)/frm_top.lef
LEF_MOVE         = $(VERIFY_CASES)/lef_compare_bad/move_pin.py
LEF_BAD          = $(VERIFY_DIR)/lef_compare_bad

.PHONY: lef-compare lef-compare-bad
lef-compare:
	@mkdir -p $(VERIFY_DIR)
	set -o pipefail; $(PYTHON) $(FRM_ROOT)/scripts/lef_compare.py --reference $(LEF_REFERENCE) --lef $(LEF_UNDER_CHECK) \
	    | tee $(VERIFY_DIR)/lef_compare.txt

# A copy of the reference with one pin shape moved and a wider outline
# must fail on the shapes and the size, and on nothing else.
lef-compare-bad:
	@mkdir -p $(LEF_BAD)
	rm -f $(LEF_BAD)/frm_top.lef
	$(PYTHON) $(LEF_MOVE) --lef $(LEF_REFERENCE) --output $(LEF_BAD)/frm_top.lef
	@changed=$$(diff $(LEF_REFERENCE) $(LEF_BAD)/frm_top.lef | grep -c "^>"); \
	    [ "$$changed" = 2 ] || { echo "missed: the edit changed $$changed lines"; exit 1; }
	! $(PYTHON) $(FRM_ROOT)/scripts/lef_compare.py --reference $(LEF_REFERENCE) --lef $(LEF_BAD)/frm_top.lef \
	    > $(LEF_BAD)/lef_compare.txt
	@cat $(LEF_BAD)/lef_compare.txt
	$(call expect_failures,$(LEF_BAD)/lef_compare.txt,lef/shapes lef/size)
	@! grep "^FAIL" $(LEF_BAD)/lef_compare.txt | grep -v -e "^FAIL lef/shapes:" -e "^FAIL lef/size:" \
	    || { echo "missed: other items failed"; exit 1; }
	@echo "bad abstract case failed as expected"
