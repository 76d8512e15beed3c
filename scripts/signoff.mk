# ---------------------------------------------------------------------------
# signoff.mk    Target checks that the sign-off command does not make
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim.mk

PYTHON          ?= python3
VERIFY_THREADS  ?= 2

# ---------------------------------------------------------------------------
# Layout under check
# ---------------------------------------------------------------------------

# The latest layout with a DEF: the final one once it exists, else the
# placed one. VERIFY_RESULTS and VERIFY_REPORTS can name another build.
VERIFY_RESULTS  ?= $(RESULTS)
VERIFY_REPORTS  ?= $(REPORTS)
VERIFY_STAGE    ?= $(if $(wildcard $(VERIFY_RESULTS)/6_final.def),6_final,3_place)
VERIFY_DEF      ?= $(VERIFY_RESULTS)/$(VERIFY_STAGE).def
VERIFY_NETLIST  ?= $(VERIFY_RESULTS)/$(VERIFY_STAGE).v
VERIFY_SPEF     ?= $(wildcard $(VERIFY_RESULTS)/$(VERIFY_STAGE).spef)
VERIFY_SYNTH    ?= $(VERIFY_RESULTS)/1_2_yosys.v
VERIFY_CHAINS   ?= $(VERIFY_REPORTS)/scan_chains.txt
VERIFY_CLOCKS   ?= $(if $(filter 3_place,$(VERIFY_STAGE)),ideal,propagated)
VERIFY_DIR      ?= $(BUILD_DIR)/verify/$(VERIFY_STAGE)

VERIFY_CORNERS   = SS TT FF

# Each mode's constraints, those of the layout under check
MODE_SDC_func    = $(FLOW_SDC)
MODE_SDC_shift   = $(SHIFT_SDC)
VERIFY_MODES     = func shift
VERIFY_CASES     = $(FRM_ROOT)/tests/cases

# The platform's Liberty lists by corner: WC is SS, TC is TT and BC is FF.
corner_key       = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
corner_libs      = $(call orfs_value,$(call corner_key,$(1))_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)
layout_lefs      = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)

# One timing session: corner, mode, script, report stem, clocks, and the
# DEF and SPEF where they differ from the layout under check ("none" for
# no SPEF). The exit status stays beside the log for the collecting target.
define timing_session
	@mkdir -p $(dir $(4))
	@rm -f $(4).txt $(4).status
	@echo "$(3) at $(1) in $(2) mode on $(or $(6),$(VERIFY_DEF)), log $(4).log"
	@CHECK_CORNER=$(1) CHECK_MODE=$(2) \
	CHECK_LIBS="$(call corner_libs,$(1))" \
	CHECK_LEFS="$(call layout_lefs)" \
	CHECK_RC="$(call orfs_value,SET_RC_TCL)" \
	CHECK_DEF=$(abspath $(or $(6),$(VERIFY_DEF))) \
	CHECK_SPEF="$(abspath $(filter-out none,$(or $(7),$(VERIFY_SPEF))))" \
	CHECK_SDC=$(abspath $(MODE_SDC_$(2))) \
	CHECK_CLOCKS=$(or $(5),$(VERIFY_CLOCKS)) \
	CHECK_REPORT=$(abspath $(4)).txt \
	$(call timing_run,$(VERIFY_THREADS),$(FRM_ROOT)/scripts/$(3)) > $(4).log 2>&1; \
	echo $$? > $(4).status
endef

# Each session's report, or the failure lines of its log. Fails on any
# session that did not end cleanly.
define collect_sessions
	@failed=0; \
	for stem in $(1); do \
	    if [ -s $$stem.txt ]; then cat $$stem.txt; echo; \
	    else grep -h "^FAIL" $$stem.log 2> /dev/null || echo "FAIL $$(basename $$stem): the session wrote no result, see $$stem.log"; fi; \
	    [ "$$(cat $$stem.status 2> /dev/null)" = 0 ] || failed=1; \
	done; \
	exit $$failed
endef

# A bad case's output must hold a FAIL line for each item it breaks.
define expect_failures
	@for item in $(2); do \
	    grep -q "^FAIL $$item:" $(1) || { echo "missed: $$item"; exit 1; }; \
	done
endef

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

CLOCK_RUNS       = $(addprefix clock-measure-,$(VERIFY_CORNERS))
CLOCK_BAD        = $(VERIFY_DIR)/clock_bad

.PHONY: clock-measure clock-measure-bad $(CLOCK_RUNS)
clock-measure: $(CLOCK_RUNS)
	$(call collect_sessions,$(foreach corner,$(VERIFY_CORNERS),$(VERIFY_DIR)/clock_$(corner)))

$(CLOCK_RUNS): clock-measure-%:
	$(call timing_session,$*,func,clock_measure.tcl,$(VERIFY_DIR)/clock_$*,propagated)

# One broken copy of the built layout: case script, DEF and report stem,
# and the items that must fail at SS. The session reads the layout's own
# SPEF, which leaves only the nets of the inserted cells without
# parasitics. Placement estimates alone put the unbroken layout over the
# insertion, skew and crossing limits, and would prove nothing.
define clock_bad_case
	CHECK_LEFS="$(call layout_lefs)" CHECK_LIBS="$(call corner_libs,SS)" \
	CHECK_DEF=$(abspath $(VERIFY_DEF)) BAD_DEF=$(abspath $(CLOCK_BAD))/$(2).def \
	$(call timing_run,$(VERIFY_THREADS),$(VERIFY_CASES)/clock_bad/$(1)) \
	    > $(CLOCK_BAD)/$(2).log 2>&1 || { tail $(CLOCK_BAD)/$(2).log; exit 1; }
	$(call timing_session,SS,func,clock_measure.tcl,$(CLOCK_BAD)/$(3),propagated,$(CLOCK_BAD)/$(2).def)
	@cat $(CLOCK_BAD)/$(3).txt
	@[ "$$(cat $(CLOCK_BAD)/$(3).status)" != 0 ] || { echo "missed: the check passed on $(2)"; exit 1; }
	$(call expect_failures,$(CLOCK_BAD)/$(3).txt,$(4))
endef

# The built layout with one SRAM clocked through eight delay cells must
# fail on insertion and skew. With one xfer_core_ register clocked through
# two, the mean arrivals of the crossing registers stay close, and the
# check must fail on that register against its clk_fab peers.
clock-measure-bad:
	@mkdir -p $(CLOCK_BAD)
	$(call clock_bad_case,break.tcl,late_sram,clock_SS,clk_core/insertion/SS clk_core/skew/SS)
	$(call clock_bad_case,late_crossing.tcl,late_crossing,crossing_SS,crossing/arrival/SS)
	@echo "bad clock cases failed as expected"

# ---------------------------------------------------------------------------
# Hold buffers and hold slack
# ---------------------------------------------------------------------------

HOLD_RUNS        = $(foreach mode,$(VERIFY_MODES),$(addprefix hold-slack-$(mode)-,$(VERIFY_CORNERS)))
HOLD_BAD         = $(VERIFY_DIR)/hold_bad
HOLD_REPORT_ARGS ?=

.PHONY: hold-report hold-report-bad $(HOLD_RUNS)
hold-report: $(HOLD_RUNS)
	@for stem in $(foreach mode,$(VERIFY_MODES),$(foreach corner,$(VERIFY_CORNERS),$(VERIFY_DIR)/hold_$(mode)_$(corner))); do \
	    grep -h "^FAIL" $$stem.log 2> /dev/null; \
	done; true
	$(PYTHON) $(FRM_ROOT)/scripts/hold_report.py --def $(VERIFY_DEF) --netlist $(VERIFY_NETLIST) \
	    --slack $(VERIFY_DIR) --output $(VERIFY_DIR)/hold_report.txt $(HOLD_REPORT_ARGS)

$(HOLD_RUNS): hold-slack-%:
	$(call timing_session,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)),hold_slack.tcl,$(VERIFY_DIR)/hold_$(subst -,_,$*))

# The report must fail on a small layout with too much hold buffer area, a
# negative slack, a missing result and an unparsed one. A session must fail
# on a missing DEF.
hold-report-bad:
	@mkdir -p $(HOLD_BAD)
	! $(PYTHON) $(FRM_ROOT)/scripts/hold_report.py --def $(VERIFY_CASES)/hold_bad/frm_top.def \
	    --netlist $(VERIFY_CASES)/hold_bad/frm_top.v --slack $(VERIFY_CASES)/hold_bad > $(HOLD_BAD)/report.txt
	@cat $(HOLD_BAD)/report.txt
	$(call expect_failures,$(HOLD_BAD)/report.txt,hold/area hold/func/FF hold/shift/SS hold/shift/TT hold/crossing/func/FF)
	$(call timing_session,FF,func,hold_slack.tcl,$(HOLD_BAD)/hold_func_FF,,$(HOLD_BAD)/missing.def,none)
	@grep "^FAIL" $(HOLD_BAD)/hold_func_FF.log
	@[ "$$(cat $(HOLD_BAD)/hold_func_FF.status)" != 0 ] || { echo "missed: the session passed"; exit 1; }
	$(call expect_failures,$(HOLD_BAD)/hold_func_FF.log,hold/func/FF)
	@echo "bad hold case failed as expected"

# Sessions that give too few registers, no count and no count line for the
# multicycle hold must each fail against the netlist under check.
HOLD_COUNT_BAD   = $(VERIFY_CASES)/hold_count_bad

.PHONY: hold-count-bad
hold-count-bad:
	@mkdir -p $(VERIFY_DIR)
	! $(PYTHON) $(FRM_ROOT)/scripts/hold_report.py --def $(VERIFY_DEF) --netlist $(VERIFY_NETLIST) \
	    --slack $(HOLD_COUNT_BAD) --exception-count > $(VERIFY_DIR)/hold_count_bad.txt
	@grep "exception_registers" $(VERIFY_DIR)/hold_count_bad.txt
	$(call expect_failures,$(VERIFY_DIR)/hold_count_bad.txt,hold/exception_registers/func/SS \
	    hold/exception_registers/func/TT hold/exception_registers/func/FF)
	@echo "bad exception count case failed as expected"

# Where the constraints do not count the registers of their multicycle
# hold, the hold run counts them in the constraints as the timer holds
# them. With the hold of the captured transfers cut from a copy of the
# constraints, that count must fall short of the crossing registers and
# fail the report at SS. The other runs are those of hold-report.
HOLD_COUNT_CUT     = $(VERIFY_CASES)/hold_count_bad/cut_capture.sed
HOLD_COUNT_WRITTEN = $(VERIFY_DIR)/hold_count_written_bad

.PHONY: hold-count-written-bad
hold-count-written-bad:
	rm -rf $(HOLD_COUNT_WRITTEN) && mkdir -p $(HOLD_COUNT_WRITTEN)
	sed -f $(HOLD_COUNT_CUT) $(MODE_SDC_func) > $(HOLD_COUNT_WRITTEN)/func.sdc
	@! cmp -s $(HOLD_COUNT_WRITTEN)/func.sdc $(MODE_SDC_func) || { echo "missed: the edit changed nothing"; exit 1; }
	cp $(foreach stem,func_TT func_FF shift_SS shift_TT shift_FF,$(VERIFY_DIR)/hold_$(stem).txt) $(HOLD_COUNT_WRITTEN)/
	$(MAKE) --no-print-directory MODE_SDC_func=$(HOLD_COUNT_WRITTEN)/func.sdc VERIFY_DIR=$(HOLD_COUNT_WRITTEN) hold-slack-func-SS
	! $(PYTHON) $(FRM_ROOT)/scripts/hold_report.py --def $(VERIFY_DEF) --netlist $(VERIFY_NETLIST) \
	    --slack $(HOLD_COUNT_WRITTEN) --exception-count > $(HOLD_COUNT_WRITTEN)/hold_report.txt
	@grep "exception_registers" $(HOLD_COUNT_WRITTEN)/hold_report.txt
	$(call expect_failures,$(HOLD_COUNT_WRITTEN)/hold_report.txt,hold/exception_registers/func/SS)
	@echo "count from the cut constraints failed as expected"

# ---------------------------------------------------------------------------
# Worst endpoints
# ---------------------------------------------------------------------------

# The 20 worst setup endpoints of the layout under check at SS, by unit
.PHONY: worst-endpoints
worst-endpoints:
	$(call timing_session,SS,func,worst_endpoints.tcl,$(VERIFY_DIR)/endpoints_SS)
	@cat $(VERIFY_DIR)/endpoints_SS.txt || cat $(VERIFY_DIR)/endpoints_SS.log
	@[ "$$(cat $(VERIFY_DIR)/endpoints_SS.status)" = 0 ]

# ---------------------------------------------------------------------------
# Cells, outline and scan chains
# ---------------------------------------------------------------------------

CELL_BAD         = $(VERIFY_CASES)/cell_targets_bad
CELL_UTILIZATION ?= 50

.PHONY: cell-targets cell-targets-bad
cell-targets:
	@mkdir -p $(VERIFY_DIR)
	set -o pipefail; $(PYTHON) $(FRM_ROOT)/scripts/cell_targets.py --def $(VERIFY_DEF) --netlist $(VERIFY_NETLIST) \
	    --synth $(VERIFY_SYNTH) --chains $(VERIFY_CHAINS) --utilization $(CELL_UTILIZATION) | tee $(VERIFY_DIR)/cell_targets.txt

# A small layout breaks every target but the traced chain length.
cell-targets-bad:
	@mkdir -p $(VERIFY_DIR)
	! $(PYTHON) $(FRM_ROOT)/scripts/cell_targets.py --def $(CELL_BAD)/frm_top.def --netlist $(CELL_BAD)/frm_top.v \
	    --synth $(CELL_BAD)/frm_top.v --chains $(CELL_BAD)/scan_chains.txt > $(VERIFY_DIR)/cell_targets_bad.txt
	@cat $(VERIFY_DIR)/cell_targets_bad.txt
	$(call expect_failures,$(VERIFY_DIR)/cell_targets_bad.txt,cells/slvt outline/die outline/core utilization/start \
	    netlist/matches_layout scan/report_chains scan/report_length scan/traced_chains scan/report_as_built scan/every_flop)
	@echo "bad cell targets case failed as expected"

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

# The kit's cell models are read where they lie. Every threshold flavour
# takes the RVT model of its cell, and each scan flop the wrapper that
# delays its output.
CELL_MODELS      = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SCAN_SOURCES     = $(CELL_MODELS) $(FRM_ROOT)/rtl/model/fakeram_256x128.sv $(FRM_ROOT)/rtl/model/fakeram_256x64.sv \
                   $(FRM_ROOT)/tests/scan/frm_scan_cells.sv $(FRM_ROOT)/tests/scan/frm_scan_harness.sv \
                   $(FRM_ROOT)/tests/scan/frm_scan_tb.sv
SCAN_CUT         = $(VERIFY_CASES)/scan_sim_bad/cut.sed

# Folder and extra netlist edit: the chain table from the layout's own
# netlist, the simulation copy and its run.
define scan_simulation
	@mkdir -p $(1)
	rm -f $(1)/chains.txt $(1)/simulation.log $(1)/simulation.status
	$(PYTHON) $(FRM_ROOT)/scripts/scan_trace.py --netlist $(VERIFY_NETLIST) --table $(1)/chains.txt
	sed $(2) -e 's/^\( *[A-Za-z0-9]*_ASAP7_75t_\)\(L\|SL\) /\1R /' \
	    -e 's/^\( *\)SDF\([HL]x[1-4]\)_ASAP7_75t_R /\1SDF\2_delayed /' $(VERIFY_NETLIST) > $(1)/frm_top.v
	printf "%s\n" $(SCAN_SOURCES) $(abspath $(1))/frm_top.v > $(1)/files.f
	$(call sim_run,$(1)/files.f,frm_scan_tb,+chains=$(1)/chains.txt) > $(1)/simulation.log 2>&1; \
	    echo $$? > $(1)/simulation.status; cat $(1)/simulation.log
endef

.PHONY: scan-sim scan-sim-bad
scan-sim:
	$(call scan_simulation,$(VERIFY_DIR)/scan,)
	@[ "$$(cat $(VERIFY_DIR)/scan/simulation.status)" = 0 ] && grep -q "^16 passed, 0 failed" $(VERIFY_DIR)/scan/simulation.log

# One scan flop's scan input is tied low in the copy, and exactly one
# chain must fail.
scan-sim-bad:
	$(call scan_simulation,$(VERIFY_DIR)/scan_bad,-f $(SCAN_CUT))
	@cut=$$(( $$(grep -c "\.SI(1'b0)" $(VERIFY_DIR)/scan_bad/frm_top.v) - $$(grep -c "\.SI(1'b0)" $(VERIFY_NETLIST)) )); \
	    [ "$$cut" = 1 ] || { echo "missed: the edit tied $$cut scan inputs low"; exit 1; }
	@[ "$$(cat $(VERIFY_DIR)/scan_bad/simulation.status)" != 0 ] || { echo "missed: the simulation passed"; exit 1; }
	@grep -q "^15 passed, 1 failed" $(VERIFY_DIR)/scan_bad/simulation.log || { echo "missed: not exactly one chain failed"; exit 1; }
	@echo "bad scan case failed as expected"

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

XCHECK_DIR      ?= $(BUILD_DIR)/verify/xcheck
XCHECK_CUT       = $(VERIFY_CASES)/xcheck_bad/unreset.sed

# The models and the testbench are taken from beside the RTL file list,
# so that a patched copy of the sources brings its own.
XCHECK_MODELS   ?= $(dir $(RTL_FILE_LIST))sim_files.f
XCHECK_BENCH    ?= $(patsubst %rtl/,%tb/,$(dir $(RTL_FILE_LIST)))frm_tb.f
XCHECK_ARGS     ?=

# The RTL and a run of the testbench in the four-state simulator: folder,
# RTL edit and test, xcheck where none is given. The xcheck run fails on
# any unknown control output from the end of reset.
define xcheck_simulation
	@mkdir -p $(1)/rtl
	rm -f $(1)/simulation.log $(1)/simulation.status
	for file in $(RTL_SOURCES); do sed -e "" $(2) $$file > $(1)/rtl/$$(basename $$file); done
	{ grep -v "^-f" $(XCHECK_MODELS); printf "$(abspath $(1))/rtl/%s\n" $(notdir $(RTL_SOURCES)); cat $(XCHECK_BENCH); } > $(1)/files.f
	$(call sim_run,$(1)/files.f,frm_tb,+test=$(or $(3),xcheck) +seed=1 $(XCHECK_ARGS)) > $(1)/simulation.log 2>&1; \
	    echo $$? > $(1)/simulation.status; tail -3 $(1)/simulation.log
endef

.PHONY: reset-xcheck reset-xcheck-bad
reset-xcheck:
	$(call xcheck_simulation,$(XCHECK_DIR)/rtl,)
	@[ "$$(cat $(XCHECK_DIR)/rtl/simulation.status)" = 0 ] && tail -1 $(XCHECK_DIR)/rtl/simulation.log | grep -q "^BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(XCHECK_DIR)/rtl/simulation.log

# The gearbox's output valid flops lose their reset in the copy, and the
# run must fail on an unknown output.
reset-xcheck-bad:
	$(call xcheck_simulation,$(XCHECK_DIR)/bad,-f $(XCHECK_CUT))
	@! cmp -s $(XCHECK_DIR)/bad/rtl/frm_gearbox.sv $(filter %/frm_gearbox.sv,$(RTL_SOURCES)) \
	    || { echo "missed: the edit changed nothing"; exit 1; }
	@grep -q "BENCH FAIL.*unknown" $(XCHECK_DIR)/bad/simulation.log || { echo "missed: no unknown output reported"; exit 1; }
	@echo "bad reset case failed as expected"

# ---------------------------------------------------------------------------
# Drain of unaligned packets
# ---------------------------------------------------------------------------

DRAIN_DIR       ?= $(BUILD_DIR)/verify/drain
DRAIN_CUT        = $(VERIFY_CASES)/drain_bad/fetch_room.sed

# The drain_lengths run of the revision 1.3 testbench, whose full buffers
# of packets not aligned to words must drain at 16 segments in every
# ready cycle
.PHONY: drain-lengths drain-lengths-bad
drain-lengths:
	$(call xcheck_simulation,$(DRAIN_DIR)/rtl,,drain_lengths)
	@[ "$$(cat $(DRAIN_DIR)/rtl/simulation.status)" = 0 ] && tail -1 $(DRAIN_DIR)/rtl/simulation.log | grep -q "^BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(DRAIN_DIR)/rtl/simulation.log

# The descriptor fetch of the copy waits for one more place of prefetch
# room than it needs, and the run must find ready cycles that take fewer
# than 16 segments.
drain-lengths-bad:
	$(call xcheck_simulation,$(DRAIN_DIR)/bad,-f $(DRAIN_CUT),drain_lengths)
	@! cmp -s $(DRAIN_DIR)/bad/rtl/frm_packer.sv $(filter %/frm_packer.sv,$(RTL_SOURCES)) \
	    || { echo "missed: the edit changed nothing"; exit 1; }
	@grep -q "BENCH FAIL.*ready cycles took fewer than 16 segments" $(DRAIN_DIR)/bad/simulation.log \
	    || { echo "missed: no short ready cycle reported"; exit 1; }
	@echo "bad drain case failed as expected"

# ---------------------------------------------------------------------------
# Packer slice proof
# ---------------------------------------------------------------------------

SLICE_PROOF_DIR  = $(BUILD_DIR)/verify/slice_proof
SLICE_CASES      = $(VERIFY_CASES)/slice_proof

# Edit, slice index, folder and lemma file if any. The engine's verdict
# stays beside its log.
define slice_proof
	@mkdir -p $(3)
	rm -rf $(3)/proof $(3)/proof.log $(3)/proof.status
	$(PYTHON) $(FRM_ROOT)/scripts/slice_proof.py --root $(abspath $(PROOF_ROOT)) --edit $(1) --slice $(2) --out $(3) $(if $(4),--lemmas $(4))
	cd $(3) && timeout $(SLICE_PROOF_SECONDS) sby -f proof.sby > proof.log 2>&1; echo $$? > $(3)/proof.status; tail -3 $(3)/proof.log
endef

define slice_proof_passed
	@[ "$$(cat $(1)/proof.status)" = 0 ] && grep -q "DONE (PASS" $(1)/proof.log || { echo "no proof: $(1)"; exit 1; }
endef

define slice_proof_failed
	@grep -q "DONE (FAIL" $(1)/proof.log || { echo "missed: no counterexample in $(1)"; exit 1; }
	@grep -q "failed assertion" $(1)/proof.log || { echo "missed: no failed assertion in $(1)"; exit 1; }
endef

SLICE_PROOF_SECONDS ?= 3600

# Each edited slice must match the original slice at every output: slice 7
# with the open flag of segment 15 held set, slice 7 with the next packet's
# tag on an ending segment 15, and slice 5 with bit 0 of the tag of segment
# 11 held set. The tag edits need the packer lemmas. The three proofs run
# side by side, one engine thread each.
.PHONY: slice-proof slice-proof-bad slice-proof-open slice-proof-end slice-proof-odd
slice-proof:
	$(MAKE) --no-print-directory -j 3 slice-proof-open slice-proof-end slice-proof-odd

slice-proof-open:
	$(call slice_proof,$(SLICE_CASES)/open_flag.sed,7,$(SLICE_PROOF_DIR)/open_flag)
	$(call slice_proof_passed,$(SLICE_PROOF_DIR)/open_flag)

slice-proof-end:
	$(call slice_proof,$(SLICE_CASES)/end_tag.sed,7,$(SLICE_PROOF_DIR)/end_tag,$(SLICE_CASES)/end_tag.svh)
	$(call slice_proof_passed,$(SLICE_PROOF_DIR)/end_tag)

slice-proof-odd:
	$(call slice_proof,$(SLICE_CASES)/odd_tag.sed,5,$(SLICE_PROOF_DIR)/odd_tag,$(SLICE_CASES)/odd_tag.svh)
	$(call slice_proof_passed,$(SLICE_PROOF_DIR)/odd_tag)

# Both segments of slice 7 take the wrong tag in the copy, which moves a
# commit, and the engine must give a counterexample with and without the
# lemmas.
slice-proof-bad:
	$(call slice_proof,$(SLICE_CASES)/tag_both.sed,7,$(SLICE_PROOF_DIR)/tag_both)
	$(call slice_proof_failed,$(SLICE_PROOF_DIR)/tag_both)
	$(call slice_proof,$(SLICE_CASES)/tag_both.sed,7,$(SLICE_PROOF_DIR)/tag_both_lemmas,$(SLICE_CASES)/end_tag.svh)
	$(call slice_proof_failed,$(SLICE_PROOF_DIR)/tag_both_lemmas)
	@echo "bad slice proof cases failed as expected"
