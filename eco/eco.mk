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
