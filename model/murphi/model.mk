# ---------------------------------------------------------------------------
# model.mk    Murphi protocol models
# ---------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16 -pthread

# Buffer model runs, one fixed fab_ready pattern each
MODEL_SET_ready_high      := READY=0 PACKET_LIMIT=0 MAX_LENGTH=0
MODEL_SET_ready_alternate := READY=1 PACKET_LIMIT=5 MAX_LENGTH=0
MODEL_SET_ready_half      := READY=2 PACKET_LIMIT=0 MAX_LENGTH=3

MODEL_RUNS := frm_sequence \
              frm_buffer_ready_high \
              frm_buffer_ready_alternate \
              frm_buffer_ready_half

.PHONY: model model-counterexamples

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)
	cat $^

# ---------------------------------------------------------------------------
# Verifier build
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/frm_sequence.m: $(MODEL_SOURCE)/frm_sequence.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Each setting must replace exactly one constant line.
$(MODEL_BUILD)/frm_buffer_%.m: $(MODEL_SOURCE)/frm_buffer.m
	mkdir -p $(MODEL_BUILD)
	test -n "$(MODEL_SET_$*)"
	cp $< $@.tmp
	set -e; for setting in $(MODEL_SET_$*); do \
	  constant=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  test $$(grep -c "^  $$constant *: .*;" $@.tmp) -eq 1; \
	  sed -i "s/^  $$constant *: .*;/  $$constant : $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes only with the verifier's own verdict of no error, a complete
# search and every cover property reached. A time-out, a crash or a missing
# verdict fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	log=$(MODEL_BUILD)/$*.log; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_LIMIT) $< > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_LIMIT) s"; exit 1; fi; \
	if ! grep -q "No error found" $$log; then tail -40 $$log; echo "$*: no verdict of no error"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: verifier exit status $$status"; exit 1; fi; \
	states=$$(grep -A2 "State Space Explored" $$log | sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' | tail -1); \
	if [ -z "$$states" ]; then echo "$*: no state count"; exit 1; fi; \
	if grep "not hit" $$log; then echo "$*: cover property never reached"; exit 1; fi; \
	covers=$$(grep -c "^[[:space:]]*cover .* hit [0-9]* times" $$log || true); \
	printf "%-28s %10s states %4s s %3s covers\n" $* $$states $$seconds $$covers | tee $@

# ---------------------------------------------------------------------------
# Earlier rules
# ---------------------------------------------------------------------------

# Each earlier or wrong rule must still give its counterexample. An entry is
# model, name, constant settings and the expected message. The trace is kept
# in the build folder next to the model that produced it.
MODEL_EARLIER := frm_sequence:sop_crc_unmarked:SOP_CRC_RULE=0:corrupted.packet.committed.as.good \
                 frm_sequence:runt_rewind_only:RUNT_RULE=0:block.placed.after.a.rewound.packet \
                 frm_sequence:runt_same_cycle_only:RUNT_RULE=1:block.placed.after.a.rewound.packet \
                 frm_buffer:credit_above_places:READY=2,MAX_LENGTH=2,CREDITS=PLACES+1:skid.buffer.overflow \
                 frm_buffer:overflow_start_discarded:OVERFLOW_RULE=0:packet.discarded.at.its.start.with.room.in.the.buffer

model-counterexamples:
	mkdir -p $(MODEL_BUILD)
	set -e; for entry in $(MODEL_EARLIER); do \
	  model=$$(echo $$entry | cut -d: -f1); \
	  name=$$(echo $$entry | cut -d: -f2); \
	  settings=$$(echo $$entry | cut -d: -f3 | tr , ' '); \
	  message=$$(echo $$entry | cut -d: -f4 | tr . ' '); \
	  variant=$(MODEL_BUILD)/$${model}_$$name; \
	  cp $(MODEL_SOURCE)/$$model.m $$variant.m; \
	  for setting in $$settings; do \
	    constant=$${setting%%=*}; \
	    value=$${setting#*=}; \
	    test $$(grep -c "^  $$constant *: .*;" $$variant.m) -eq 1; \
	    sed -i "s/^  $$constant *: .*;/  $$constant : $$value;/" $$variant.m; \
	  done; \
	  rumur --threads 1 --output $$variant.c $$variant.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c; \
	  timeout $(MODEL_LIMIT) $$variant.verifier > $$variant.trace 2>&1 || true; \
	  grep -q "$$message" $$variant.trace \
	    || { echo "$$name: expected counterexample not found"; exit 1; }; \
	  echo "$$name: counterexample reproduced"; \
	done
