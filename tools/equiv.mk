# ---------------------------------------------------------------------------
# equiv.mk    Placed or routed netlist proved equal to the RTL
# ---------------------------------------------------------------------------

EQUIV_EXE      ?= eqcheck
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_STAGE    ?= 3_place

# eqcheck refuses any path through a symbolic link, and build/ is one, so
# the working folders are named by their real paths.
EQUIV_DIR     := $(shell realpath -m $(BUILD_DIR)/equiv$(if $(filter-out 3_place,$(EQUIV_STAGE)),_$(EQUIV_STAGE)))
EQUIV_BAD_DIR := $(shell realpath -m $(BUILD_DIR)/equiv_bad)

EQUIV_JOB      = $(FRM_ROOT)/tools/equiv_job.yaml
EQUIV_PORTS    = $(FRM_ROOT)/tools/equiv_ports.sed
EQUIV_BREAK    = $(FRM_ROOT)/tests/cases/equiv_bad/break.sed
EQUIV_LIBS     = $(foreach lib,$(call orfs_value,LIB_FILES),$(realpath $(lib)))

# ---------------------------------------------------------------------------
# Reference, netlist copy and job
# ---------------------------------------------------------------------------

# eqcheck takes no input from its working folder, so the reference and the
# netlist copy go one folder below it. scan_out leaves both, because the
# RTL ties it low and layout drives it from the stitched chains.
define equiv_prepare
rm -rf $(1) && mkdir -p $(1)/inputs
$(SYNTH_EXE) ref --top frm_top -G STAT_CHANNELS=$(STAT_CHANNELS) \
    $(addprefix --lib ,$(EQUIV_LIBS)) \
    --remove-port scan_out --threads $(EQUIV_THREADS) \
    --findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v \
    -f $(RTL_FILE_LIST) > $(1)/ref.log 2>&1
sed -z -f $(EQUIV_PORTS) $(RESULTS)/$(EQUIV_STAGE).v > $(1)/inputs/frm_top.v
! grep -q "^ *output .*scan_out;" $(1)/inputs/frm_top.v
libraries=$$(printf "'%s', " $(EQUIV_LIBS)) && \
stages=$$(realpath -e $(SYNTH_DIR)/stages) && \
sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" \
    -e "s|@STAGES@|$$stages|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" \
    $(EQUIV_JOB) > $(1)/job.yaml
endef

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Only exit 0 is a proof. A real difference can also end in 2, no answer,
# when the budget runs out.
.PHONY: equiv
equiv: $(RESULTS)/$(EQUIV_STAGE).odb
	$(call equiv_prepare,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.txt 2>&1; \
	status=$$?; grep "Verdict" $(EQUIV_DIR)/eqcheck.txt; exit $$status

# ---------------------------------------------------------------------------
# Check on a bad case
# ---------------------------------------------------------------------------

# The same job must find a netlist whose AHB error flop takes the falling
# edge not equivalent. A refusal or no answer fails the target as well.
.PHONY: equiv-bad
equiv-bad: $(RESULTS)/3_place.odb
	$(call equiv_prepare,$(EQUIV_BAD_DIR))
	sed -f $(EQUIV_BREAK) $(EQUIV_BAD_DIR)/inputs/frm_top.v > $(EQUIV_BAD_DIR)/frm_top_broken.v
	diff $(EQUIV_BAD_DIR)/inputs/frm_top.v $(EQUIV_BAD_DIR)/frm_top_broken.v > $(EQUIV_BAD_DIR)/break.diff; \
	test $$? -eq 1 || { echo "break.sed changed nothing"; exit 1; }
	mv $(EQUIV_BAD_DIR)/frm_top_broken.v $(EQUIV_BAD_DIR)/inputs/frm_top.v
	cd $(EQUIV_BAD_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.txt 2>&1; \
	status=$$?; grep "Verdict" $(EQUIV_BAD_DIR)/eqcheck.txt; \
	test $$status -eq 1 || { echo "broken netlist ended with exit $$status, not 1"; exit 1; }
	@echo "broken netlist found not equivalent as expected"
