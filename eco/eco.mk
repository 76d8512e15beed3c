# ---------------------------------------------------------------------------
# eco.mk    Revision 1.1 sources: patched copy and its synthesis
# ---------------------------------------------------------------------------

ECO_NAME       ?= eco1
ECO_BUILD      ?= build/frm_$(ECO_NAME)
ECO_BUILD_DIR  := $(abspath $(ECO_BUILD))
ECO_SRC         = $(ECO_BUILD)/src
ECO_PATCHES     = $(sort $(wildcard $(FRM_ROOT)/eco/*.patch))
ECO_COPIED      = rtl tb model tests/cases design.json
ECO_NETLIST     = $(ECO_BUILD_DIR)/synth/frm_top.v

# Everything the copy is made from, by content
ECO_SOURCE_FILES = $(sort $(shell find rtl tb model tests/cases -type f -not -name '*.pyc') design.json $(ECO_PATCHES))

$(eval $(call content_stamp,$(ECO_NAME)_source,$(ECO_SOURCE_FILES),$(ECO_BUILD)))

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The copy keeps the project's layout, and its file lists and design file
# name the copy from the project's root, so that every tool and the
# sign-off command read the patched files and no frozen one.
.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMP_DIR)/$(ECO_NAME)_source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#^\(-f \)\?\(rtl\|tb\)/#\1$(ECO_SRC)/\2/#' \
	    $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/sim_files.f $(ECO_SRC)/tb/frm_tb.f
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	@echo "$(ECO_NAME): $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ---------------------------------------------------------------------------
# Synthesis of the copy
# ---------------------------------------------------------------------------

# The frozen synthesis script builds the patched copy in a build folder of
# its own. Its netlist is the reference of the ECO's equivalence check and
# the source of the cones that the ECO copies into the layout.
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f synth

# ---------------------------------------------------------------------------
# Function checks of the copy
# ---------------------------------------------------------------------------

ECO_CORES        ?= 4
ECO_VERIFY_DIR    = $(ECO_BUILD_DIR)/verify
ECO_BENCH_RUNS    = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(run.split()[0][len("+test="):] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_SRC)/design.json)
ECO_MUTANT_EDITS  = $(sort $(wildcard $(FRM_ROOT)/tests/cases/eco_mutants/*/*.sed))
ECO_XCHECK_CUT    = $(FRM_ROOT)/tests/cases/eco_mutants/frm_stats/reset_lost.sed

.PHONY: eco-function eco-model-test eco-reset-xcheck eco-reset-xcheck-bad eco-flag-mutants

eco-function: $(ECO_SRC)/design.json
	signoff run signoff/frm_$(ECO_NAME).toml -j $(ECO_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/$(ECO_NAME)_function

# The patched model's self-test and vectors, and its bad cases, which it
# must reject
eco-model-test: $(ECO_SRC)/design.json
	$(PYTHON) $(ECO_SRC)/model/frm_model.py selftest
	$(PYTHON) $(ECO_SRC)/model/frm_model.py check $(ECO_SRC)/tests/cases
	$(PYTHON) $(ECO_SRC)/model/frm_model.py check --reject $(ECO_SRC)/tests/cases/model_bad
	$(PYTHON) $(ECO_SRC)/model/gen_vectors.py --seed $(VECTOR_SEED) --output $(ECO_SRC)/tests/cases --check

# Shell commands that copy the patched RTL into a folder, with sed options
# that edit it, and list it for the simulator with the cell and SRAM
# models and the patched testbench: folder and options
eco_copy = rm -rf $(1) && mkdir -p $(1)/rtl && \
    for file in $$(grep -v "^//" $(ECO_SRC)/rtl/files.f); do sed -e "" $(2) $$file > $(1)/rtl/$$(basename $$file) || exit 1; done && \
    { grep -v "^-f" $(ECO_SRC)/rtl/sim_files.f; for file in $$(grep -v "^//" $(ECO_SRC)/rtl/files.f); do echo $(1)/rtl/$$(basename $$file); done; \
      cat $(ECO_SRC)/tb/frm_tb.f; } > $(1)/files.f

# Shell commands that run the testbench in a folder made by eco_copy until
# a run fails, and leave that run's name in $caught. A run that hangs past
# its time limit counts as failed.
eco_bench_runs = caught=""; \
    for run in $(ECO_BENCH_RUNS); do \
        timeout 300 $(call sim_run,$(1)/files.f,frm_tb,+test=$$run +seed=1) > $(1)/$$run.log 2>&1; \
        if ! tail -1 $(1)/$$run.log | grep -q "^BENCH PASS" || grep -q "BENCH FAIL" $(1)/$$run.log; then caught=$$run; break; fi; \
    done

# The xcheck run of the copy in the four-state simulator
eco-reset-xcheck: $(ECO_SRC)/design.json
	$(call eco_copy,$(ECO_VERIFY_DIR)/xcheck,)
	$(call sim_run,$(ECO_VERIFY_DIR)/xcheck/files.f,frm_tb,+test=xcheck +seed=1) > $(ECO_VERIFY_DIR)/xcheck/simulation.log 2>&1; \
	    echo $$? > $(ECO_VERIFY_DIR)/xcheck/simulation.status; tail -3 $(ECO_VERIFY_DIR)/xcheck/simulation.log
	@[ "$$(cat $(ECO_VERIFY_DIR)/xcheck/simulation.status)" = 0 ] && tail -1 $(ECO_VERIFY_DIR)/xcheck/simulation.log | grep -q "^BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(ECO_VERIFY_DIR)/xcheck/simulation.log

# The overflow flag loses its reset in the copy, and the run's STATUS
# reads must return unknown data.
eco-reset-xcheck-bad: $(ECO_SRC)/design.json
	$(call eco_copy,$(ECO_VERIFY_DIR)/xcheck_bad,-f $(ECO_XCHECK_CUT))
	@! cmp -s $(ECO_VERIFY_DIR)/xcheck_bad/rtl/frm_stats.sv $(ECO_SRC)/rtl/frm_stats.sv || { echo "missed: the edit changed nothing"; exit 1; }
	$(call sim_run,$(ECO_VERIFY_DIR)/xcheck_bad/files.f,frm_tb,+test=xcheck +seed=1) > $(ECO_VERIFY_DIR)/xcheck_bad/simulation.log 2>&1; \
	    tail -3 $(ECO_VERIFY_DIR)/xcheck_bad/simulation.log
	@grep -q "BENCH FAIL.*unknown" $(ECO_VERIFY_DIR)/xcheck_bad/simulation.log || { echo "missed: no unknown read data reported"; exit 1; }
	@echo "bad reset case of the copy failed as expected"

# Every edit in tests/cases/eco_mutants changes one line of the logic that
# the patch adds, in the file that its folder names, and must fail a run
# of the testbench in the four-state simulator, unless misses.txt lists it
# with its reason. A listed edit that fails a run must leave the list. The
# copy without an edit must pass every run.
ECO_MUTANT_MISSES = $(FRM_ROOT)/tests/cases/eco_mutants/misses.txt

eco-flag-mutants: $(ECO_SRC)/design.json
	@folder=$(ECO_VERIFY_DIR)/mutants/none; $(call eco_copy,$$folder,) && $(call eco_bench_runs,$$folder); \
	    [ -z "$$caught" ] || { echo "FAIL the copy without an edit fails run $$caught"; exit 1; }; \
	    echo "the copy without an edit passes every run"
	@missed=0; \
	for edit in $(ECO_MUTANT_EDITS); do \
	    unit=$$(basename $$(dirname $$edit)); \
	    name=$$unit/$$(basename $$edit .sed); \
	    folder=$(ECO_VERIFY_DIR)/mutants/$${unit}_$$(basename $$edit .sed); \
	    $(call eco_copy,$$folder,-f $$edit); \
	    changed=$$(cd $$folder/rtl && for file in *.sv; do cmp -s $$file $(abspath $(ECO_SRC))/rtl/$$file || echo $$file; done); \
	    if [ "$$changed" != "$$unit.sv" ]; then echo "FAIL $$name: the edit changed '$$changed', not $$unit.sv alone"; missed=1; continue; fi; \
	    $(call eco_bench_runs,$$folder); \
	    listed=$$(grep "^$$name " $(ECO_MUTANT_MISSES)); \
	    if [ -n "$$caught" ] && [ -n "$$listed" ]; then echo "FAIL $$name is listed as a miss, but run $$caught fails"; missed=1; \
	    elif [ -n "$$caught" ]; then echo "caught $$name by run $$caught: $$(grep -m 1 "BENCH FAIL\|rror" $$folder/$$caught.log | cut -c 1-150)"; \
	    elif [ -n "$$listed" ]; then echo "listed miss $$name survived every run"; \
	    else echo "FAIL $$name survived every run"; missed=1; fi; \
	done; \
	[ "$$missed" = 0 ]
