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
