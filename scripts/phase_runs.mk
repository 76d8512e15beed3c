# ---------------------------------------------------------------------------
# phase_runs.mk    Phase enable runs after core resets
# ---------------------------------------------------------------------------

PHASE_RTL_LIST  ?= build/frm_1100/src/rtl/files.f
PHASE_PERIOD    ?= 0.909
PHASE_DIR       ?= $(BUILD_DIR)/verify/phase
PHASE_SECONDS   ?= 300

# The models and the main testbench's lane driver and bus master come from
# beside the RTL file list, so that a patched copy of the sources brings
# its own.
PHASE_MODELS     = $(dir $(PHASE_RTL_LIST))sim_files.f
PHASE_TB_DIR     = $(patsubst %rtl/,%tb/,$(dir $(PHASE_RTL_LIST)))
PHASE_TB_FILES   = $(addprefix $(PHASE_TB_DIR),frm_tb_crc24_pkg.sv frm_tb_pkg.sv frm_tb_rx_driver.sv frm_tb_ahb_master.sv)
PHASE_BENCH      = $(addprefix $(FRM_ROOT)/tests/phase/,frm_phase_checker.sv frm_phase_load_checker.sv frm_phase_tb.sv)
PHASE_BAD_EDIT   = $(FRM_ROOT)/tests/cases/phase_bad/frm_phase.sed

# Folder and sed options that edit the RTL. The listed RTL is copied into
# the folder with the edit, and the bench runs on the copy with the models,
# the traffic units and the checkers, at the grade's period. An assertion
# of the RTL is not seen by the bench and fails the run through the
# simulator's exit status, as do a crash and a time-out.
define phase_simulation
	@for file in $(PHASE_RTL_LIST) $(PHASE_MODELS) $(PHASE_TB_FILES) $(PHASE_BENCH); do \
	    [ -f $$file ] || { echo "FAIL missing source $$file"; exit 1; }; \
	done
	rm -rf $(1) && mkdir -p $(1)/rtl
	@listed=$$(grep -v "^//" $(PHASE_RTL_LIST) | grep -v "^ *$$"); \
	    [ -n "$$listed" ] || { echo "FAIL $(PHASE_RTL_LIST) lists no file"; exit 1; }; \
	    for file in $$listed; do \
	        sed -e "" $(2) $$file > $(1)/rtl/$$(basename $$file) || exit 1; \
	    done; \
	    { grep -v "^-f" $(PHASE_MODELS); \
	      for file in $$listed; do echo $(abspath $(1))/rtl/$$(basename $$file); done; \
	      printf "%s\n" $(PHASE_TB_FILES) $(PHASE_BENCH); } > $(1)/files.f
	timeout $(PHASE_SECONDS) $(call sim_run,$(1)/files.f,frm_phase_tb,+period_ns=$(PHASE_PERIOD)) > $(1)/simulation.log 2>&1; \
	    echo $$? > $(1)/simulation.status
	@grep "^core resets ended" $(1)/simulation.log; tail -1 $(1)/simulation.log
endef

.PHONY: phase-runs phase-runs-bad

phase-runs:
	$(call phase_simulation,$(PHASE_DIR)/rtl,)
	@[ "$$(cat $(PHASE_DIR)/rtl/simulation.status)" = 0 ] || { echo "FAIL the simulation ended with status $$(cat $(PHASE_DIR)/rtl/simulation.status)"; exit 1; }
	@tail -1 $(PHASE_DIR)/rtl/simulation.log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(PHASE_DIR)/rtl/simulation.log

# The copy's phase enable toggles itself from its reset value, which is
# right after a core reset that ends with clk_fab low and wrong after one
# that ends with clk_fab high. The copy checker must report the enable out
# of phase, and only after the resets of one half.
phase-runs-bad:
	$(call phase_simulation,$(PHASE_DIR)/bad,-f $(PHASE_BAD_EDIT))
	@! cmp -s $(PHASE_DIR)/bad/rtl/frm_phase.sv $(filter %/frm_phase.sv,$(shell grep -v "^//" $(PHASE_RTL_LIST))) \
	    || { echo "missed: the edit changed nothing"; exit 1; }
	@tail -1 $(PHASE_DIR)/bad/simulation.log | grep -q "^BENCH FAIL" || { echo "missed: the bench did not fail"; exit 1; }
	@grep -q "phase checker: copy 0 of the phase enable is high while clk_fab is low" $(PHASE_DIR)/bad/simulation.log \
	    || { echo "missed: the copy checker reported no enable out of phase"; exit 1; }
	@tail -1 $(PHASE_DIR)/bad/simulation.log | grep -q -E "after ([1-9][0-9]* of [0-9]+ .* and 0 of|0 of [0-9]+ .* and [1-9][0-9]* of)" \
	    || { echo "missed: the failures do not follow the resets of one half alone"; exit 1; }
	@echo "bad phase case failed as expected"

# ---------------------------------------------------------------------------
# Enable copies in the checker's list
# ---------------------------------------------------------------------------

PHASE_CHECKER    = $(FRM_ROOT)/tests/phase/frm_phase_checker.sv
PHASE_COPIES_DIR = $(PHASE_DIR)/copies
PHASE_COPIES_BAD = $(FRM_ROOT)/tests/cases/phase_copies_bad

# Folder, RTL file list and checker file
phase_copies     = $(PYTHON) $(FRM_ROOT)/scripts/phase_copies.py --rtl-list $(2) --models $(PHASE_MODELS) --checker $(3) --work $(1)

.PHONY: phase-copies phase-copies-bad

phase-copies:
	@mkdir -p $(PHASE_COPIES_DIR)/rtl
	set -o pipefail; $(call phase_copies,$(PHASE_COPIES_DIR)/rtl,$(PHASE_RTL_LIST),$(PHASE_CHECKER)) | tee $(PHASE_COPIES_DIR)/rtl/copies.txt

# The bad RTL copy has a second enable register in frm_phase. The check
# must name it while the checker lists the original alone, and name the
# original once a checker copy lists the new register in its place. A
# checker copy that lists both must pass, so that these failures come from
# the list alone. A listed name that the RTL lacks must also fail.
PHASE_COPIES_RUN = $(PHASE_COPIES_DIR)/bad

phase-copies-bad:
	rm -rf $(PHASE_COPIES_RUN) && mkdir -p $(PHASE_COPIES_RUN)/rtl
	@listed=$$(grep -v "^//" $(PHASE_RTL_LIST) | grep -v "^ *$$"); \
	    [ -n "$$listed" ] || { echo "FAIL $(PHASE_RTL_LIST) lists no file"; exit 1; }; \
	    for file in $$listed; do \
	        sed -f $(PHASE_COPIES_BAD)/frm_phase.sed $$file > $(PHASE_COPIES_RUN)/rtl/$$(basename $$file) || exit 1; \
	        echo $(abspath $(PHASE_COPIES_RUN))/rtl/$$(basename $$file); \
	    done > $(PHASE_COPIES_RUN)/rtl/files.f
	@! cmp -s $(PHASE_COPIES_RUN)/rtl/frm_phase.sv $(filter %/frm_phase.sv,$(shell grep -v "^//" $(PHASE_RTL_LIST))) \
	    || { echo "missed: the RTL edit changed nothing"; exit 1; }
	sed -f $(PHASE_COPIES_BAD)/checker_listed.sed $(PHASE_CHECKER) > $(PHASE_COPIES_RUN)/listed.sv
	sed -f $(PHASE_COPIES_BAD)/checker_removed.sed $(PHASE_COPIES_RUN)/listed.sv > $(PHASE_COPIES_RUN)/removed.sv
	@! cmp -s $(PHASE_COPIES_RUN)/listed.sv $(PHASE_CHECKER) && ! cmp -s $(PHASE_COPIES_RUN)/removed.sv $(PHASE_COPIES_RUN)/listed.sv \
	    || { echo "missed: a checker edit changed nothing"; exit 1; }

	! $(call phase_copies,$(PHASE_COPIES_RUN)/unlisted,$(PHASE_COPIES_RUN)/rtl/files.f,$(PHASE_CHECKER)) > $(PHASE_COPIES_RUN)/unlisted.txt
	@cat $(PHASE_COPIES_RUN)/unlisted.txt
	@grep -q "^FAIL phase/copies: the register u_phase\.core_phase_west is missing from the checker's list$$" $(PHASE_COPIES_RUN)/unlisted.txt \
	    || { echo "missed: the new register is not named"; exit 1; }

	$(call phase_copies,$(PHASE_COPIES_RUN)/listed,$(PHASE_COPIES_RUN)/rtl/files.f,$(PHASE_COPIES_RUN)/listed.sv) > $(PHASE_COPIES_RUN)/listed.txt \
	    || { cat $(PHASE_COPIES_RUN)/listed.txt; echo "missed: the list of both copies failed"; exit 1; }
	@cat $(PHASE_COPIES_RUN)/listed.txt

	! $(call phase_copies,$(PHASE_COPIES_RUN)/removed,$(PHASE_COPIES_RUN)/rtl/files.f,$(PHASE_COPIES_RUN)/removed.sv) > $(PHASE_COPIES_RUN)/removed.txt
	@cat $(PHASE_COPIES_RUN)/removed.txt
	@grep -q "^FAIL phase/copies: the register u_phase\.core_phase is missing from the checker's list$$" $(PHASE_COPIES_RUN)/removed.txt \
	    || { echo "missed: the removed register is not named"; exit 1; }

	! $(call phase_copies,$(PHASE_COPIES_RUN)/absent,$(PHASE_RTL_LIST),$(PHASE_COPIES_RUN)/listed.sv) > $(PHASE_COPIES_RUN)/absent.txt
	@cat $(PHASE_COPIES_RUN)/absent.txt
	@grep -q "^FAIL phase/copies: .*core_phase_west" $(PHASE_COPIES_RUN)/absent.txt \
	    || { echo "missed: the listed name without a register is not named"; exit 1; }
	@echo "bad phase copies cases failed as expected"
