# ---------------------------------------------------------------------------
# frm_dense_rev13.mk    Revision 1.3 laid out on the dense derivative
# ---------------------------------------------------------------------------

REVISION_NAME     ?= frm_dense_rev13
REVISION_BUILD     = build/$(REVISION_NAME)
REVISION_BUILD_DIR = $(abspath $(REVISION_BUILD))
REVISION_SRC       = $(REVISION_BUILD)/src
REVISION_RESULTS   = $(REVISION_BUILD_DIR)/results/asap7/frm/base

# Revision 1.3 is the derivative's flow, floorplan and checks on a copy
# that carries the patches of revisions 1.1, 1.2 and 1.3 in that order.
REVISION_PATCHES   = $(sort $(wildcard $(FRM_ROOT)/eco/rev12/*.patch)) \
                     $(sort $(wildcard $(FRM_ROOT)/eco/rev13/*.patch))

REVISION_MAKE      = $(MAKE) --no-print-directory DENSE_NAME=$(REVISION_NAME) \
                     DENSE_REVISION_PATCHES="$(REVISION_PATCHES)"

# Every target of the derivative, under this level's name, runs in a make
# of the derivative's rules with the level's name and patches. The rules
# stand only in the make of the derivative itself, so that the inner make
# finds the derivative's own rule for each of them.
ifeq ($(DENSE_NAME),frm_dense)

$(REVISION_SRC)/design.json: $(REVISION_NAME)-source

$(REVISION_NAME)-%:
	$(REVISION_MAKE) $@

.PHONY: signoff-$(REVISION_NAME) signoff-run-$(REVISION_NAME) signoff-own-$(REVISION_NAME)
signoff-$(REVISION_NAME) signoff-run-$(REVISION_NAME) signoff-own-$(REVISION_NAME):
	$(REVISION_MAKE) $@

endif

# The survivor property checks on the copy's sources
REVISION_PROOFS    = $(addprefix $(REVISION_NAME)-,slice-proof mutant-proof)

# The drain of unaligned packets and its bad case, which only the revision
# 1.3 testbench runs, among the level's own checks
ifeq ($(DENSE_NAME),$(REVISION_NAME))

DENSE_CHECK_STEPS += $(REVISION_NAME)-drain-lengths $(REVISION_NAME)-drain-lengths-bad

.PHONY: $(REVISION_NAME)-drain-lengths $(REVISION_NAME)-drain-lengths-bad
$(REVISION_NAME)-drain-lengths $(REVISION_NAME)-drain-lengths-bad: $(REVISION_NAME)-%: $(DENSE_SRC)/design.json
	$(DENSE_CHECK_MAKE) $*

endif
