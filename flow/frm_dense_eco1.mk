# ---------------------------------------------------------------------------
# frm_dense_eco1.mk    Revision 1.2 on the dense derivative: sources, patch, checks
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

# ---------------------------------------------------------------------------
# Metal-only patch on the spare cells
# ---------------------------------------------------------------------------

# The patch reads the derivative's routed layout and writes the ECO's own
# results, reports and logs. The derivative's build is never written.
DENSE_ECO_RESULTS   = $(DENSE_ECO_BUILD_DIR)/results/asap7/frm/base
DENSE_ECO_REPORTS   = $(DENSE_ECO_BUILD_DIR)/reports/asap7/frm/base
DENSE_ECO_LOGS      = $(DENSE_ECO_BUILD_DIR)/logs/asap7/frm/base
DENSE_ECO_SPARES    = $(DENSE_ECO_BUILD_DIR)/spares
DENSE_ECO_NETLIST   = $(DENSE_ECO_SYNTH_DIR)/frm_top.v
DENSE_ECO_CORES    ?= 8
DENSE_ECO_LEFS      = $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
DENSE_ECO_LIBERTY   = $(call orfs_value,LIB_FILES)
DENSE_ECO_LAYOUT    = $(ORFS_MAKE) DESIGN_CONFIG=$(DENSE_CONFIG) WORK_HOME=$(DENSE_ECO_BUILD_DIR) \
                      LOG_DIR=$(DENSE_ECO_LOGS) NUM_CORES=$(DENSE_ECO_CORES)

.PHONY: $(DENSE_ECO_NAME)-spare-map $(DENSE_ECO_NAME)-spare-equiv $(DENSE_ECO_NAME)-spare-patch \
        $(DENSE_ECO_NAME)-final $(DENSE_ECO_NAME)-routes $(DENSE_ECO_NAME)-timing

# The flow's own rules name the same files when it runs in the ECO's
# build folder, so these rules stand only outside it.
ifneq ($(BUILD_DIR),$(DENSE_ECO_BUILD_DIR))

# The copy's netlist, for a build folder that has none. The whole sign-off
# and the final target make the synthesis target first, whose content
# stamp redoes the netlist when the copy's sources change.
$(DENSE_ECO_NETLIST):
	$(MAKE) --no-print-directory $(DENSE_ECO_NAME)-synth

# Spare cells of the derivative as routed, with their sites and trees
$(DENSE_ECO_REPORTS)/base_spares.txt: $(DENSE_RESULTS)/6_final.def $(DENSE_REPORTS)/scan_chains.txt
	mkdir -p $(@D)
	$(PYTHON) $(FRM_ROOT)/scripts/spare_check.py --def $(DENSE_RESULTS)/6_final.def \
	    --chains $(DENSE_REPORTS)/scan_chains.txt --list $@ > $(@D)/base_spare_check.txt

# Change set, mapping onto spare kinds, proof over the named points and
# spare assignment
$(DENSE_ECO_NAME)-spare-map: $(DENSE_ECO_SPARES)/changes.tcl

$(DENSE_ECO_SPARES)/changes.tcl: $(DENSE_ECO_NETLIST) $(DENSE_RESULTS)/6_final.v $(DENSE_RESULTS)/6_final.def \
        $(DENSE_ECO_REPORTS)/base_spares.txt $(FRM_ROOT)/scripts/eco_spares.py
	rm -rf $(DENSE_ECO_SPARES) && mkdir -p $(DENSE_ECO_SPARES)
	$(PYTHON) $(FRM_ROOT)/scripts/eco_spares.py --layout $(DENSE_RESULTS)/6_final.v \
	    --layout-def $(DENSE_RESULTS)/6_final.def --new $(DENSE_ECO_NETLIST) \
	    --spares $(DENSE_ECO_REPORTS)/base_spares.txt --chains $(DENSE_REPORTS)/scan_chains.txt \
	    --lef $(DENSE_ECO_LEFS) --liberty $(DENSE_ECO_LIBERTY) --work $(DENSE_ECO_SPARES)/proof \
	    --changes $(DENSE_ECO_SPARES)/changes.tcl.new --netlist $(DENSE_ECO_SPARES)/spare_patch.v \
	    --registers $(DENSE_ECO_SPARES)/registers.sed --report $(DENSE_ECO_SPARES)/patch.txt
	mv $@.new $@

# The routed netlist with the patch's connections proved equal to the
# revision 1.2 RTL before the layout is touched. The proof pairs registers
# by name, so its copy of the netlist gives the spare flop the new
# register's name as well as losing the scan outputs. The proof writes its
# mark only on a pass.
DENSE_ECO_PORTS      = $(DENSE_ECO_SPARES)/equiv_ports.sed
dense_eco_equiv      = $(MAKE) --no-print-directory BUILD=$(DENSE_ECO_BUILD) RTL_FILE_LIST=$(DENSE_ECO_SRC)/rtl/files.f \
                       RESULTS=$(1) EQUIV_STAGE=$(2) EQUIV_PORTS=$(DENSE_ECO_PORTS) --assume-old=$(1)/$(2).odb equiv

$(DENSE_ECO_NAME)-spare-equiv: $(DENSE_ECO_SPARES)/equiv.pass

$(DENSE_ECO_SPARES)/equiv.pass: $(DENSE_ECO_SPARES)/changes.tcl
	rm -f $@
	cat $(EQUIV_PORTS) $(DENSE_ECO_SPARES)/registers.sed > $(DENSE_ECO_PORTS)
	$(call dense_eco_equiv,$(DENSE_ECO_SPARES),spare_patch)
	grep "$(EQUIV_VERDICT)" $(DENSE_ECO_BUILD_DIR)/equiv_spare_patch/$(EQUIV_REPORT_FILE) > $@

# The final netlist proved equal to the revision 1.2 RTL in the same way
.PHONY: $(DENSE_ECO_NAME)-equiv-final
$(DENSE_ECO_NAME)-equiv-final: $(DENSE_ECO_RESULTS)/6_final.gds $(DENSE_ECO_SPARES)/equiv.pass
	$(call dense_eco_equiv,$(DENSE_ECO_RESULTS),6_final)

# The patch on a copy of the routed database, routed incrementally
$(DENSE_ECO_NAME)-spare-patch: $(DENSE_ECO_RESULTS)/5_route.odb

$(DENSE_ECO_RESULTS)/5_route.odb: $(DENSE_ECO_SPARES)/equiv.pass $(DENSE_RESULTS)/6_final.odb \
        $(FRM_ROOT)/flow/eco_spares.tcl
	rm -f $@
	mkdir -p $(DENSE_ECO_RESULTS) $(DENSE_ECO_REPORTS) $(DENSE_ECO_LOGS)
	cp $(DENSE_RESULTS)/5_route.sdc $(DENSE_ECO_RESULTS)/5_route.sdc
	cp $(DENSE_REPORTS)/scan_chains.txt $(DENSE_ECO_REPORTS)/scan_chains.txt
	SPARE_INPUT=$(DENSE_RESULTS)/6_final.odb SPARE_OUTPUT=$@ SPARE_CHANGES=$(DENSE_ECO_SPARES)/changes.tcl \
	SPARE_REPORTS=$(DENSE_ECO_REPORTS) \
	$(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(DENSE_ECO_REPORTS)/5_3_spares_time.txt) \
	$(DENSE_ECO_LAYOUT) run RUN_SCRIPT=$(FRM_ROOT)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_3_spares
	@sed -n '/^Cells added/,/^Router/p' $(DENSE_ECO_REPORTS)/5_3_spares.txt

# Final database, DEF, netlist, parasitics and GDS, as the derivative's
# flow writes them. Fill is not redone: the filler cells are base layers.
$(DENSE_ECO_NAME)-final: $(DENSE_ECO_NAME)-synth $(DENSE_ECO_RESULTS)/6_final.gds

$(DENSE_ECO_RESULTS)/6_final.gds: $(DENSE_ECO_RESULTS)/5_route.odb
	$(DENSE_ECO_LAYOUT) CORNERS="slow fast" do-final
	$(DENSE_ECO_LAYOUT) CORNERS="slow fast" do-gds

# Nets whose wiring differs from the derivative's, split into those the
# patch routed again and the others that the router moved
$(DENSE_ECO_NAME)-routes: $(DENSE_ECO_RESULTS)/6_final.gds
	$(PYTHON) $(FRM_ROOT)/scripts/route_changes.py --before $(DENSE_RESULTS)/6_final.def \
	    --after $(DENSE_ECO_RESULTS)/6_final.def --patch $(DENSE_ECO_REPORTS)/5_3_spares.txt \
	    --report $(DENSE_ECO_REPORTS)/route_changes.txt

# Picture of the changed layout with the spare cells that the patch took
# marked, from the change set's list of taken spares
.PHONY: $(DENSE_ECO_NAME)-image
$(DENSE_ECO_NAME)-image: $(DENSE_ECO_BUILD_DIR)/$(DENSE_ECO_NAME).png

$(DENSE_ECO_BUILD_DIR)/$(DENSE_ECO_NAME).png: $(DENSE_ECO_RESULTS)/6_final.gds $(FRM_ROOT)/flow/eco_image.py
	awk '$$1 == "spare_take" { print $$2 }' $(DENSE_ECO_SPARES)/changes.tcl > $(DENSE_ECO_BUILD_DIR)/used_spares.txt
	test -s $(DENSE_ECO_BUILD_DIR)/used_spares.txt
	$(IMAGE_PYTHON) $(FRM_ROOT)/flow/eco_image.py --gds $(DENSE_ECO_RESULTS)/6_final.gds --def $(DENSE_ECO_RESULTS)/6_final.def \
	    --cells $(DENSE_ECO_BUILD_DIR)/used_spares.txt --macro-lef $(filter %fakeram_256x128.lef %fakeram_256x64.lef,$(DENSE_ECO_LEFS)) \
	    --output $@

# Setup and hold in both modes at SS, TT and FF on the extracted result,
# one corner a session, beside the derivative's on its own layout
DENSE_ECO_TIMING    = $(DENSE_ECO_BUILD_DIR)/verify/timing
DENSE_ECO_SESSIONS  = $(foreach layout,eco base,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(layout)_$(mode)_$(corner))))

$(DENSE_ECO_NAME)-timing: $(addprefix $(DENSE_ECO_TIMING)/,$(addsuffix .status,$(DENSE_ECO_SESSIONS)))
	@for layout in eco base; do \
	    echo "$$layout"; \
	    for session in func_SS func_TT func_FF shift_SS shift_TT shift_FF; do \
	        stem=$(DENSE_ECO_TIMING)/$${layout}_$$session; \
	        if [ -s $$stem.txt ]; then cat $$stem.txt; else grep -h "^FAIL" $$stem.log || echo "FAIL $$session: no result, see $$stem.log"; fi; \
	    done; \
	done | tee $(DENSE_ECO_TIMING)/timing.txt
	@! grep -q "^FAIL" $(DENSE_ECO_TIMING)/timing.txt
	@[ -z "$$(grep -v '^0$$' $(addprefix $(DENSE_ECO_TIMING)/,$(addsuffix .status,$(DENSE_ECO_SESSIONS))))" ]

$(DENSE_ECO_TIMING)/eco_%.status: $(DENSE_ECO_RESULTS)/6_final.gds
	$(call spare_timing,$*,$(DENSE_ECO_RESULTS),$(DENSE_ECO_TIMING)/eco_$*)

$(DENSE_ECO_TIMING)/base_%.status: $(DENSE_RESULTS)/6_final.spef $(DENSE_ECO_SPARES)/changes.tcl
	$(call spare_timing,$*,$(DENSE_RESULTS),$(DENSE_ECO_TIMING)/base_$*)

# One session: mode_corner, results folder, report stem. The cells that
# the patch takes come from the change set, for the paths through them.
$(DENSE_ECO_TIMING)/%.status: export SPARE_CHANGE_SET = $(DENSE_ECO_SPARES)/changes.tcl

spare_timing = $(call timing_session,$(lastword $(subst _, ,$(1))),$(firstword $(subst _, ,$(1))),eco_spare_timing.tcl,$(3),propagated,$(2)/6_final.def,$(2)/6_final.spef)

endif

# ---------------------------------------------------------------------------
# Checks on bad cases
# ---------------------------------------------------------------------------

DENSE_ECO_BAD        = $(DENSE_ECO_SPARES)/bad
DENSE_ECO_BAD_LAYOUT = $(DENSE_ECO_SPARES)/bad_layout

.PHONY: $(DENSE_ECO_NAME)-spare-equiv-bad $(DENSE_ECO_NAME)-spare-patch-bad

ifneq ($(BUILD_DIR),$(DENSE_ECO_BUILD_DIR))

# The proof must find the patched netlist not equivalent once the new
# flop's data pin is left on its tie net.
$(DENSE_ECO_NAME)-spare-equiv-bad: $(DENSE_ECO_SPARES)/equiv.pass
	rm -rf $(DENSE_ECO_BAD) && mkdir -p $(DENSE_ECO_BAD)
	read flop tie <<< "$$(awk '$$1 == "spare_take" && $$2 ~ /_flop$$/ { print $$2, $$3 }' $(DENSE_ECO_SPARES)/changes.tcl)"; \
	awk -v flop=$$flop -v tie=$$tie '$$2 == flop { inside = 1 } \
	    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" tie ")") } inside && /\);/ { inside = 0 } { print }' \
	    $(DENSE_ECO_SPARES)/spare_patch.v > $(DENSE_ECO_BAD)/spare_patch_bad.v
	diff $(DENSE_ECO_SPARES)/spare_patch.v $(DENSE_ECO_BAD)/spare_patch_bad.v > $(DENSE_ECO_BAD)/break.diff; \
	test $$? -eq 1 || { echo "missed: the edit changed nothing"; exit 1; }
	-$(call dense_eco_equiv,$(DENSE_ECO_BAD),spare_patch_bad)
	@# make reports any failure as 2, so the checker's own exit is read from its verdict
	grep -q "$(EQUIV_DIFFERENT)" $(DENSE_ECO_BUILD_DIR)/equiv_spare_patch_bad/$(EQUIV_REPORT_FILE) \
	    || { echo "missed: the broken patch was not found not equivalent"; exit 1; }
	@echo "broken patch found not equivalent as expected"

# The layout script must refuse a spare whose inputs are not on the tie
# net that the change set names for it, and write no database.
$(DENSE_ECO_NAME)-spare-patch-bad: $(DENSE_ECO_SPARES)/changes.tcl
	rm -rf $(DENSE_ECO_BAD_LAYOUT) && mkdir -p $(DENSE_ECO_BAD_LAYOUT)
	awk '$$1 == "spare_take" && !done { $$3 = "spare_0_0_low"; done = 1 } { print }' \
	    $(DENSE_ECO_SPARES)/changes.tcl > $(DENSE_ECO_BAD_LAYOUT)/changes.tcl
	! SPARE_INPUT=$(DENSE_RESULTS)/6_final.odb SPARE_OUTPUT=$(DENSE_ECO_BAD_LAYOUT)/5_route.odb \
	  SPARE_CHANGES=$(DENSE_ECO_BAD_LAYOUT)/changes.tcl SPARE_REPORTS=$(DENSE_ECO_BAD_LAYOUT) \
	  $(DENSE_ECO_LAYOUT) LOG_DIR=$(DENSE_ECO_BAD_LAYOUT) run RUN_SCRIPT=$(FRM_ROOT)/flow/eco_spares.tcl \
	  RUN_LOG_NAME_STEM=5_3_spares > $(DENSE_ECO_BAD_LAYOUT)/run.txt 2>&1
	grep "FLW-0963" $(DENSE_ECO_BAD_LAYOUT)/run.txt
	test ! -e $(DENSE_ECO_BAD_LAYOUT)/5_route.odb
	@echo "bad change set refused as expected"

endif

# ---------------------------------------------------------------------------
# Spare cells after the change
# ---------------------------------------------------------------------------

# The derivative's spare check on the changed layout, with the spares that
# the change took marked: these must be off their tie nets, with every
# input driven and every output read, and the rest as before.
DENSE_ECO_SPARE_ARGS = --def $(DENSE_ECO_RESULTS)/6_final.def --chains $(DENSE_ECO_REPORTS)/scan_chains.txt \
                       --used $(DENSE_ECO_SPARES)/changes.tcl

.PHONY: $(DENSE_ECO_NAME)-spare-check $(DENSE_ECO_NAME)-spare-check-bad
$(DENSE_ECO_NAME)-spare-check:
	$(PYTHON) scripts/spare_check.py $(DENSE_ECO_SPARE_ARGS) --list $(DENSE_ECO_REPORTS)/spares.txt

# A copy with one taken gate's input back on its tie net must fail on the
# used item alone, naming that gate.
$(DENSE_ECO_NAME)-spare-check-bad:
	@mkdir -p $(DENSE_ECO_SPARES)/bad_spares
	$(PYTHON) tests/cases/spare_used_bad/break.py --def $(DENSE_ECO_RESULTS)/6_final.def \
	    --changes $(DENSE_ECO_SPARES)/changes.tcl --output $(DENSE_ECO_SPARES)/bad_spares/6_final.def \
	    > $(DENSE_ECO_SPARES)/bad_spares/edit.txt || { cat $(DENSE_ECO_SPARES)/bad_spares/edit.txt; exit 1; }
	! $(PYTHON) scripts/spare_check.py $(subst $(DENSE_ECO_RESULTS)/6_final.def,$(DENSE_ECO_SPARES)/bad_spares/6_final.def,$(DENSE_ECO_SPARE_ARGS)) \
	    > $(DENSE_ECO_SPARES)/bad_spares/check.txt
	@cat $(DENSE_ECO_SPARES)/bad_spares/edit.txt $(DENSE_ECO_SPARES)/bad_spares/check.txt
	@failed="$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(DENSE_ECO_SPARES)/bad_spares/check.txt | xargs)"; \
	[ "$$failed" = "spare/used" ] || { echo "failed on: $$failed, expected: spare/used"; exit 1; }
	@cell="$$(sed -n 's/^broken cell: //p' $(DENSE_ECO_SPARES)/bad_spares/edit.txt)"; \
	grep -q "^FAIL spare/used: .*$$cell/[A-Z0-9]* still on a tie net" $(DENSE_ECO_SPARES)/bad_spares/check.txt || \
	    { echo "the used item does not name $$cell"; exit 1; }
	@echo "bad used-spare case failed as expected"

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The derivative's checks run on the changed layout and the copy's sources,
# at the same 60% and with the same configurations. The starting
# utilization is that of the copy's synthesized netlist, since the patched
# results hold no netlist of the flow's synthesis stage. The reset run has
# a folder of its own beside that of the copy's xcheck run.
DENSE_ECO_CHECK_MAKE = $(MAKE) --no-print-directory \
                       BUILD=$(DENSE_ECO_BUILD) \
                       RTL_FILE_LIST=$(DENSE_ECO_SRC)/rtl/files.f \
                       FLOW_CONFIG=$(DENSE_CONFIG) \
                       FLOW_SDC=$(DENSE_SDC) \
                       SHIFT_SDC=$(DENSE_SHIFT_SDC) \
                       NUM_CORES=$(DENSE_ECO_CORES) \
                       VERIFY_STAGE=6_final \
                       VERIFY_SYNTH=$(DENSE_ECO_NETLIST) \
                       FLOORPLAN_DEF=$(DENSE_ECO_RESULTS)/6_final.def \
                       FLOORPLAN_CHAINS=$(DENSE_ECO_REPORTS)/scan_chains.txt \
                       FLOORPLAN_CONFIGS="flow/config.mk flow/config_dense.mk" \
                       FLOORPLAN_UTILIZATION=60 \
                       CELL_UTILIZATION=60 \
                       HOLD_REPORT_ARGS=--exception-count \
                       PROOF_ROOT=$(DENSE_ECO_SRC) \
                       PHASE_RTL_LIST=$(DENSE_ECO_SRC)/rtl/files.f \
                       XCHECK_DIR=$(DENSE_ECO_VERIFY_DIR)/reset_xcheck \
                       VIEW_LAYOUT=

DENSE_ECO_CHECKS     = reset-xcheck scan-sim scan-order scan-order-bad scan-flush scan-flush-bad \
                       clock-measure hold-report hold-count-written-bad cell-targets check-floorplan \
                       phase-copies layout-views
DENSE_ECO_CHECK_STEPS = $(addprefix $(DENSE_ECO_NAME)-,$(DENSE_ECO_CHECKS) spare-check spare-check-bad equiv-final)

.PHONY: $(addprefix $(DENSE_ECO_NAME)-,$(DENSE_ECO_CHECKS))
$(addprefix $(DENSE_ECO_NAME)-,$(DENSE_ECO_CHECKS)): $(DENSE_ECO_NAME)-%: $(DENSE_ECO_SRC)/design.json
	$(DENSE_ECO_CHECK_MAKE) $*

# The checks take the layout as built. The proof of the final netlist
# names the patch and final stages as prerequisites, so the run stops
# first if any of them is out of date.
.PHONY: signoff-own-$(DENSE_ECO_NAME)
signoff-own-$(DENSE_ECO_NAME):
	@$(MAKE) --no-print-directory --question $(DENSE_ECO_RESULTS)/6_final.gds \
	    || { echo "FAIL $(DENSE_ECO_NAME)/layout: the final layout is missing or out of date, see make $(DENSE_ECO_NAME)-final"; exit 1; }
	scripts/run_steps.sh $(DENSE_ECO_CHECK_STEPS)

# ---------------------------------------------------------------------------
# Flow stages in the ECO's build folder
# ---------------------------------------------------------------------------

# In a make of the ECO's build folder, as the checks above run it, every
# stage of the flow from the floorplan on stops with an error, so that no
# target lays out the copy afresh over the patched results. Synthesis
# stays for the copy's sources alone, whose netlist is the reference.
DENSE_ECO_FLOW_STAGES = floorplan place checks cts route eco final

ifeq ($(BUILD_DIR),$(DENSE_ECO_BUILD_DIR))
ifneq ($(abspath $(RTL_FILE_LIST)),$(abspath $(DENSE_ECO_SRC)/rtl/files.f))
DENSE_ECO_FLOW_STAGES += synth
endif

$(foreach stage,$(DENSE_ECO_FLOW_STAGES),$(STAMP_DIR)/$(stage).sha): $(DENSE_ECO_NAME)-flow-stop

.PHONY: $(DENSE_ECO_NAME)-flow-stop
$(DENSE_ECO_NAME)-flow-stop:
	@echo "FAIL $(DENSE_ECO_NAME)/flow: $(DENSE_ECO_BUILD) takes its layout from make $(DENSE_ECO_NAME)-final alone"
	@exit 1
endif

# The views of revision 1.2, written by the own checks above and again
# here, and the list of spare cells left after the change with their
# sites, the used ones marked
.PHONY: $(DENSE_ECO_NAME)-views
$(DENSE_ECO_NAME)-views: $(DENSE_ECO_NAME)-final $(DENSE_ECO_SRC)/design.json
	$(DENSE_ECO_CHECK_MAKE) layout-views
	$(PYTHON) $(FRM_ROOT)/scripts/spare_check.py $(DENSE_ECO_SPARE_ARGS) --list $(DENSE_ECO_BUILD_DIR)/views/frm_top_spares.txt

# The sign-off command's bench on the copy, for CI
.PHONY: $(DENSE_ECO_NAME)-bench
$(DENSE_ECO_NAME)-bench: $(DENSE_ECO_SRC)/design.json
	signoff run signoff/$(DENSE_ECO_NAME).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(DENSE_ECO_NAME)_bench

# ---------------------------------------------------------------------------
# Survivor proofs and sign-off
# ---------------------------------------------------------------------------

# The survivor property checks on the revision 1.2 copy of the sources
DENSE_ECO_PROOFS     = $(addprefix $(DENSE_ECO_NAME)-,slice-proof mutant-proof)

.PHONY: $(DENSE_ECO_PROOFS)
$(DENSE_ECO_PROOFS): $(DENSE_ECO_NAME)-%: $(DENSE_ECO_SRC)/design.json
	$(DENSE_ECO_CHECK_MAKE) $*

# The whole sign-off of the change with its record, then the own checks
.PHONY: signoff-$(DENSE_ECO_NAME) signoff-run-$(DENSE_ECO_NAME)
signoff-$(DENSE_ECO_NAME): $(DENSE_ECO_NAME)-final
	scripts/run_steps.sh signoff-run-$(DENSE_ECO_NAME) signoff-own-$(DENSE_ECO_NAME)

signoff-run-$(DENSE_ECO_NAME):
	signoff run signoff/$(DENSE_ECO_NAME).toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/$(DENSE_ECO_NAME)
