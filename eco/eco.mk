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
# ECO layout
# ---------------------------------------------------------------------------

# These rules run from the frozen build only: there RESULTS names the 1.0
# layout, which is where the ECO starts.
ifneq ($(BUILD_DIR),$(ECO_BUILD_DIR))

ECO_RESULTS    ?= $(ECO_BUILD_DIR)/results/asap7/frm/base
ECO_REPORTS    ?= $(ECO_BUILD_DIR)/reports/asap7/frm/base
ECO_LOGS        = $(ECO_BUILD_DIR)/logs/asap7/frm/base
ECO_CONES       = $(ECO_BUILD_DIR)/cones
ECO_LEFS        = $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
ECO_LIBERTY     = $(call orfs_value,LIB_FILES)
ECO_LAYOUT_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(FRM_ROOT)/flow/config_eco.mk \
                  WORK_HOME=$(ECO_BUILD_DIR) LOG_DIR=$(ECO_LOGS)

$(eval $(call content_stamp,$(ECO_NAME)_changes,$(NETLIST) $(ECO_NETLIST) $(RESULTS)/6_final.v $(FRM_ROOT)/scripts/eco_cones.py,,$(RESULTS)/6_final.gds))
$(eval $(call content_stamp,$(ECO_NAME)_patch,$(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc $(REPORTS)/scan_chains.txt $(ECO_CONES)/change.tcl $(FRM_ROOT)/flow/eco_patch.tcl $(ROUTE_SETTINGS) $(FRM_ROOT)/flow/config_eco.mk,,$(ECO_CONES)/change.tcl))
$(eval $(call content_stamp,$(ECO_NAME)_eco,$(ECO_RESULTS)/5_3_fillcell.odb $(ECO_SDC) $(ECO_SETTINGS) $(ECO_SCRIPTS),,$(ECO_RESULTS)/5_3_fillcell.odb))
$(eval $(call content_stamp,$(ECO_NAME)_final,$(ECO_RESULTS)/5_route.odb $(ROUTE_SETTINGS),,$(ECO_RESULTS)/5_route.odb))

# Change set: the endpoints whose logic the patch changes, and the gates to
# copy from the patched netlist
.PHONY: $(ECO_NAME)-changes
$(ECO_NAME)-changes: $(ECO_CONES)/change.tcl

$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f synth

$(ECO_CONES)/change.tcl: $(STAMP_DIR)/$(ECO_NAME)_changes.sha $(ECO_NETLIST)
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)
	$(PYTHON) $(FRM_ROOT)/scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) \
	    --layout $(RESULTS)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	    --work $(ECO_CONES)/compare --output $@ --report $(ECO_CONES)/change.txt

# Patch: the change set on the routed 1.0 layout, placed, clocked, stitched
# and routed again
.PHONY: $(ECO_NAME)-patch
$(ECO_NAME)-patch: $(ECO_RESULTS)/5_3_fillcell.odb

$(ECO_RESULTS)/5_3_fillcell.odb: $(STAMP_DIR)/$(ECO_NAME)_patch.sha
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	PATCH_INPUT=$(RESULTS)/6_final.odb PATCH_OUTPUT=$@ PATCH_CHANGES=$(ECO_CONES)/change.tcl \
	PATCH_REPORTS=$(ECO_REPORTS) PATCH_CHAINS_IN=$(REPORTS)/scan_chains.txt \
	PATCH_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.txt \
	$(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(ECO_REPORTS)/5_3_patch_time.txt) \
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(FRM_ROOT)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_3_patch
	@grep -A12 "^Cells added" $(ECO_REPORTS)/5_3_patch.txt | head -8

# Timing: the post-route ECO of the frozen flow, in both modes at SS, TT
# and FF
$(ECO_RESULTS)/5_route.odb: $(STAMP_DIR)/$(ECO_NAME)_eco.sha
	rm -f $@
	$(call eco_run,$(ECO_RESULTS)/5_3_fillcell.odb,$@,$(ECO_REPORTS),$(ECO_LOGS),5_4_eco)

# Final database, DEF, netlist, parasitics and GDS
.PHONY: $(ECO_NAME)-final
$(ECO_NAME)-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(STAMP_DIR)/$(ECO_NAME)_final.sha
	$(LATE_MAKE) WORK_HOME=$(ECO_BUILD_DIR) do-final
	$(LATE_MAKE) WORK_HOME=$(ECO_BUILD_DIR) do-gds

endif

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

ifneq ($(BUILD_DIR),$(ECO_BUILD_DIR))

# The picture takes the Python that has the layout viewer's module.
IMAGE_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# The new cells are those the patch added and the hold buffers and other
# cells that the timing ECO added after it.
.PHONY: $(ECO_NAME)-image
$(ECO_NAME)-image: $(ECO_BUILD_DIR)/frm_$(ECO_NAME).png

$(ECO_BUILD_DIR)/frm_$(ECO_NAME).png: $(ECO_RESULTS)/6_final.gds $(FRM_ROOT)/flow/eco_image.py
	{ sed -n '/^Cells added, with/,/^$$/p' $(ECO_REPORTS)/5_3_patch.txt | awk 'NF == 4 { print $$1 }'; \
	  awk '$$2 == "-" && $$3 ~ /ASAP7/ { print $$1 }' $(ECO_REPORTS)/5_4_eco.txt; } > $(ECO_BUILD_DIR)/new_cells.txt
	$(IMAGE_PYTHON) $(FRM_ROOT)/flow/eco_image.py --gds $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def \
	    --cells $(ECO_BUILD_DIR)/new_cells.txt --macro-lef $(filter %fakeram_256x128.lef %fakeram_256x64.lef,$(ECO_LEFS)) \
	    --output $@

endif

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
# models, the patched testbench and the checker of the transfer registers'
# load enables, which binds into the RTL: folder and options
eco_copy = rm -rf $(1) && mkdir -p $(1)/rtl && \
    for file in $$(grep -v "^//" $(ECO_SRC)/rtl/files.f); do sed -e "" $(2) $$file > $(1)/rtl/$$(basename $$file) || exit 1; done && \
    { grep -v "^-f" $(ECO_SRC)/rtl/sim_files.f; for file in $$(grep -v "^//" $(ECO_SRC)/rtl/files.f); do echo $(1)/rtl/$$(basename $$file); done; \
      cat $(ECO_SRC)/tb/frm_tb.f; echo $(ECO_SRC)/tb/frm_tb_enables.sv; } > $(1)/files.f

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

# ---------------------------------------------------------------------------
# Layout digests
# ---------------------------------------------------------------------------

# The GDS writer stamps every structure with the time of writing, so the
# digests of the layouts of every level are compared with those dates
# zeroed. A level without its layout fails the target. The bad case changes one coordinate bit in a copy, whose
# digest must then differ.
.PHONY: gds-digest gds-digest-bad
gds-digest:
	$(PYTHON) $(FRM_ROOT)/scripts/gds_digest.py $(RESULTS)/6_final.gds \
	    $(foreach level,$(ECO_BUILD_DIR) $(GRADE_BUILD_DIR) $(DENSE_BUILD_DIR) $(REVISION_BUILD_DIR),$(level)/results/asap7/frm/base/6_final.gds)

gds-digest-bad:
	$(PYTHON) $(FRM_ROOT)/tests/cases/gds_digest_bad/flip.py $(RESULTS)/6_final.gds $(BUILD_DIR)/gds_digest_bad.gds
	@good=$$($(PYTHON) $(FRM_ROOT)/scripts/gds_digest.py $(RESULTS)/6_final.gds | cut -d ' ' -f 1); \
	bad=$$($(PYTHON) $(FRM_ROOT)/scripts/gds_digest.py $(BUILD_DIR)/gds_digest_bad.gds | cut -d ' ' -f 1); \
	rm -f $(BUILD_DIR)/gds_digest_bad.gds; \
	[ "$$good" != "$$bad" ] || { echo "missed: the changed copy has the same digest"; exit 1; }; \
	echo "changed copy gives another digest, as expected"
