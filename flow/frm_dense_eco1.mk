# ---------------------------------------------------------------------------
# frm_dense_eco1.mk    Revision 1.2 on the dense derivative: sources and checks
# ---------------------------------------------------------------------------

include $(FRM_ROOT)/tools/equiv_synth.mk

DENSE_ECO_NAME      ?= frm_dense_eco1
DENSE_ECO_BUILD     ?= build/$(DENSE_ECO_NAME)
DENSE_ECO_BUILD_DIR := $(abspath $(DENSE_ECO_BUILD))
DENSE_ECO_SRC        = $(DENSE_ECO_BUILD)/src
DENSE_ECO_SYNTH_DIR  = $(DENSE_ECO_BUILD_DIR)/synth

# The derivative's patches come first, then those of revision 1.2.
DENSE_ECO_PATCHES    = $(DENSE_PATCHES) $(sort $(wildcard $(FRM_ROOT)/eco/rev12/*.patch))
DENSE_ECO_SOURCES    = $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc') design.json $(DENSE_ECO_PATCHES))

$(eval $(call content_stamp,$(DENSE_ECO_NAME)_source,$(DENSE_ECO_SOURCES),$(DENSE_ECO_BUILD)))

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

.PHONY: $(DENSE_ECO_NAME)-source
$(DENSE_ECO_NAME)-source: $(DENSE_ECO_SRC)/design.json

$(DENSE_ECO_SRC)/design.json: $(STAMP_DIR)/$(DENSE_ECO_NAME)_source.sha
	rm -rf $(DENSE_ECO_SRC) && mkdir -p $(DENSE_ECO_SRC)/tests
	cp -r rtl tb model design.json $(DENSE_ECO_SRC)/
	cp -r tests/cases $(DENSE_ECO_SRC)/tests/
	find $(DENSE_ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(DENSE_ECO_PATCHES); do \
	    patch -d $(DENSE_ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#^\(-f \)\?\(rtl\|tb\)/#\1$(DENSE_ECO_SRC)/\2/#' \
	    $(DENSE_ECO_SRC)/rtl/files.f $(DENSE_ECO_SRC)/rtl/sim_files.f $(DENSE_ECO_SRC)/tb/frm_tb.f
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(DENSE_ECO_SRC)/\1/#' $(DENSE_ECO_SRC)/design.json
	@echo "$(DENSE_ECO_NAME): $(words $(DENSE_ECO_PATCHES)) patches applied in $(DENSE_ECO_SRC)"

# ---------------------------------------------------------------------------
# Synthesis of the copy
# ---------------------------------------------------------------------------

# The frozen synthesis script builds the copy in its own build folder, as
# for revision 1.1. Its netlist is the reference of the metal-only patch.
.PHONY: $(DENSE_ECO_NAME)-synth
$(DENSE_ECO_NAME)-synth: $(DENSE_ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(DENSE_ECO_BUILD) RTL_FILE_LIST=$(DENSE_ECO_SRC)/rtl/files.f synth

# The synthesized netlist proved equal to the copy's RTL by the layout
# flow's proof. No layout database stands behind this netlist, so make is
# told to take the stage's database as built.
.PHONY: $(DENSE_ECO_NAME)-equiv-rtl
$(DENSE_ECO_NAME)-equiv-rtl: $(DENSE_ECO_NAME)-synth
	$(MAKE) --no-print-directory BUILD=$(DENSE_ECO_BUILD) RTL_FILE_LIST=$(DENSE_ECO_SRC)/rtl/files.f \
	    RESULTS=$(DENSE_ECO_SYNTH_DIR) EQUIV_STAGE=frm_top EQUIV_PORTS=$(EQUIV_SYNTH_PORTS) \
	    --assume-old=$(DENSE_ECO_SYNTH_DIR)/frm_top.odb equiv

# ---------------------------------------------------------------------------
# Function checks of the copy
# ---------------------------------------------------------------------------

DENSE_ECO_VERIFY_DIR = $(DENSE_ECO_BUILD_DIR)/verify

# The xcheck run of the copy in the four-state simulator, with the checker
# of the transfer registers' load enables that binds into the RTL
.PHONY: $(DENSE_ECO_NAME)-xcheck
$(DENSE_ECO_NAME)-xcheck: $(DENSE_ECO_SRC)/design.json
	rm -rf $(DENSE_ECO_VERIFY_DIR)/xcheck && mkdir -p $(DENSE_ECO_VERIFY_DIR)/xcheck
	{ grep -v "^-f" $(DENSE_ECO_SRC)/rtl/sim_files.f; grep -v "^//" $(DENSE_ECO_SRC)/rtl/files.f; \
	  cat $(DENSE_ECO_SRC)/tb/frm_tb.f; echo $(DENSE_ECO_SRC)/tb/frm_tb_enables.sv; } > $(DENSE_ECO_VERIFY_DIR)/xcheck/files.f
	$(call sim_run,$(DENSE_ECO_VERIFY_DIR)/xcheck/files.f,frm_tb,+test=xcheck +seed=1) > $(DENSE_ECO_VERIFY_DIR)/xcheck/simulation.log 2>&1; \
	    echo $$? > $(DENSE_ECO_VERIFY_DIR)/xcheck/simulation.status; tail -3 $(DENSE_ECO_VERIFY_DIR)/xcheck/simulation.log
	@[ "$$(cat $(DENSE_ECO_VERIFY_DIR)/xcheck/simulation.status)" = 0 ] && tail -1 $(DENSE_ECO_VERIFY_DIR)/xcheck/simulation.log | grep -q "^BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(DENSE_ECO_VERIFY_DIR)/xcheck/simulation.log

# The patched model's self-test, its vectors and access timelines, and its
# bad cases, which it must reject
.PHONY: $(DENSE_ECO_NAME)-model-test
$(DENSE_ECO_NAME)-model-test: $(DENSE_ECO_SRC)/design.json
	$(PYTHON) $(DENSE_ECO_SRC)/model/frm_model.py selftest
	$(PYTHON) $(DENSE_ECO_SRC)/model/frm_model.py check $(DENSE_ECO_SRC)/tests/cases
	$(PYTHON) $(DENSE_ECO_SRC)/model/frm_model.py check --reject $(DENSE_ECO_SRC)/tests/cases/model_bad
	$(PYTHON) $(DENSE_ECO_SRC)/model/gen_vectors.py --seed $(VECTOR_SEED) --output $(DENSE_ECO_SRC)/tests/cases --check
