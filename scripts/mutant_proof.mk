# ---------------------------------------------------------------------------
# mutant_proof.mk    Proofs that an edit changes no module output
# ---------------------------------------------------------------------------

MUTANT_PROOF_DIR = $(BUILD_DIR)/verify/mutant_proof
MUTANT_CASES     = $(VERIFY_CASES)/mutant_proof

# The sources under proof: the project's own, or a copy with rtl/ inside
PROOF_ROOT      ?= $(FRM_ROOT)

# Statistics with the kit clock gate as a latch and an AND, so every
# clk_core edge and every gated edge is modelled.
MUTANT_STATS     = --module frm_stats --source rtl/frm_clock_gate.sv --stub ICGx1_ASAP7_75t_R \
                   --parameter STAT_CHANNELS=$(STAT_CHANNELS) --multiclock

# Packer with the descriptor SRAM's own model. The buffer SRAMs stay black
# boxes, and their pins are compared in place of the read data.
MUTANT_PACKER    = --module frm_packer --source rtl/frm_packer_slice.sv --source rtl/frm_sram_256x128.sv \
                   --source rtl/frm_sram_256x64.sv --source rtl/model/fakeram_256x64.sv --stub fakeram_256x128 \
                   $(foreach k,0 1 2 3 4 5 6 7,'--sram=g_slice[$(k)].u_slice.u_buffer') --skip buffer_read_data

# Edit, model options and folder. The engine's verdict stays beside its log.
define mutant_proof
	@mkdir -p $(3)
	rm -rf $(3)/proof $(3)/proof.log $(3)/proof.status
	$(PYTHON) $(FRM_ROOT)/scripts/mutant_proof.py --root $(abspath $(PROOF_ROOT)) --edit $(1) $(2) --out $(3)
	cd $(3) && timeout 1800 sby -f proof.sby > proof.log 2>&1; echo $$? > $(3)/proof.status; tail -3 $(3)/proof.log
endef

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

MUTANT_PASS      = gate_open padding_bit
MUTANT_BAD       = gate_count gate_shut descriptor_bit

.PHONY: mutant-proof mutant-proof-bad $(addprefix mutant-proof-,$(MUTANT_PASS) $(MUTANT_BAD))

# Counter set 0 with its gate always open, and the descriptor SRAM with
# padding bit 57 inverted, must match the original at every output.
mutant-proof:
	$(MAKE) --no-print-directory -j 2 $(addprefix mutant-proof-,$(MUTANT_PASS))
	@failed=0; \
	for case in $(MUTANT_PASS); do \
	    [ "$$(cat $(MUTANT_PROOF_DIR)/$$case/proof.status 2> /dev/null)" = 0 ] \
	        && grep -q "DONE (PASS" $(MUTANT_PROOF_DIR)/$$case/proof.log \
	        || { echo "FAIL $$case: no proof, see $(MUTANT_PROOF_DIR)/$$case/proof.log"; failed=1; }; \
	done; \
	exit $$failed

# Counter set 0 counting every edge as a packet, counter set 0 with its gate
# shut, and a used descriptor bit inverted, must each give a counterexample.
# The shut gate shows that the model gates the counters' clock.
mutant-proof-bad:
	$(MAKE) --no-print-directory -j 3 $(addprefix mutant-proof-,$(MUTANT_BAD))
	@failed=0; \
	for case in $(MUTANT_BAD); do \
	    grep -q "DONE (FAIL" $(MUTANT_PROOF_DIR)/$$case/proof.log \
	        || { echo "missed $$case: no counterexample"; failed=1; }; \
	    grep -q "failed assertion" $(MUTANT_PROOF_DIR)/$$case/proof.log \
	        || { echo "missed $$case: no failed assertion"; failed=1; }; \
	done; \
	exit $$failed
	@echo "bad mutant proof cases failed as expected"

mutant-proof-gate_open mutant-proof-gate_count mutant-proof-gate_shut: mutant-proof-%:
	$(call mutant_proof,$(MUTANT_CASES)/$*.sed,$(MUTANT_STATS),$(MUTANT_PROOF_DIR)/$*)

mutant-proof-padding_bit mutant-proof-descriptor_bit: mutant-proof-%:
	$(call mutant_proof,$(MUTANT_CASES)/$*.sed,$(MUTANT_PACKER),$(MUTANT_PROOF_DIR)/$*)
