# Model checks of the ordering and resend rules, run by make model

MODEL_BUILD := build/model
RUMUR := rumur
RUMUR_FLAGS := --value-type int32_t --deadlock-detection off
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 900

# Runs that must pass, with the constants that each one changes
MODEL_PASS := messages pipeline_requests pipeline_beyond pipeline_stash

messages.model := isv_messages

pipeline_requests.model := isv_pipeline

pipeline_beyond.model := isv_pipeline
pipeline_beyond.set := SEND_BEYOND=true BUSY_TAGS=false

PIPELINE_STASH := SEND_POSDUP=true BUSY_TAGS=false BUBBLES=false EGRESS_STALLS=false \
	OWN_HOLDS=false OTHER_IN_PIPELINE=true OTHER_RUN=2
pipeline_stash.model := isv_pipeline
pipeline_stash.set := $(PIPELINE_STASH)

# Runs with one rule or bypass taken out, and the check that must fail. They
# use one thread, so that the search and the printed trace are the same each time.
MODEL_FAIL := messages_spec_entries messages_no_redo messages_no_beyond_wait \
	messages_no_join messages_no_slot_all messages_no_ack_free \
	pipeline_no_expected pipeline_no_window pipeline_no_pointer \
	pipeline_late_free pipeline_short_record

messages_spec_entries.model := isv_messages
messages_spec_entries.set := TAKE_OWN_OPEN=false
messages_spec_entries.fails := no session stops with a gap

messages_no_redo.model := isv_messages
messages_no_redo.set := FIX_REDO=false
messages_no_redo.fails := no session stops with a gap

messages_no_beyond_wait.model := isv_messages
messages_no_beyond_wait.set := FIX_BEYOND_WAIT=false
messages_no_beyond_wait.fails := no session stops with a gap

messages_no_join.model := isv_messages
messages_no_join.set := FIX_JOIN=false
messages_no_join.fails := new request while a beyond request is open

messages_no_slot_all.model := isv_messages
messages_no_slot_all.set := FIX_NO_SLOT_OWN=false
messages_no_slot_all.fails := number requested again while its request is open

messages_no_ack_free.model := isv_messages
messages_no_ack_free.set := FREE_AT_ACK_PASSED=false
messages_no_ack_free.fails := no session stops with a gap

pipeline_no_expected.model := isv_pipeline
pipeline_no_expected.set := FORWARD_EXPECTED=false
pipeline_no_expected.fails := decision in T differs from the in-order decision

pipeline_no_window.model := isv_pipeline
pipeline_no_window.set := FORWARD_WINDOW=false
pipeline_no_window.fails := decision in T differs from the in-order decision

pipeline_no_pointer.model := isv_pipeline
pipeline_no_pointer.set := FORWARD_POINTER=false
pipeline_no_pointer.fails := release run uses a slot pointer that the read in I missed

pipeline_late_free.model := isv_pipeline
pipeline_late_free.set := FREE_AT_DECISION=false
pipeline_late_free.fails := decision in T differs from the in-order decision

pipeline_short_record.model := isv_pipeline
pipeline_short_record.set := $(PIPELINE_STASH) STASH_RECORD=3
pipeline_short_record.fails := stash read in I is stale and the record has no newer write

# A constant is changed by rewriting its line, so a misspelt name stops the build.
model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

define model_run
$(MODEL_BUILD)/$(1).m: model/$($(1).model).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@.tmp
	$(foreach kv,$($(1).set),sed -i 's/^  $(call model_name,$(kv)): .*;/  $(call model_name,$(kv)): $(call model_value,$(kv));/' $$@.tmp && grep -q '^  $(call model_name,$(kv)): $(call model_value,$(kv));' $$@.tmp &&) true
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $(filter $(1),$(MODEL_FAIL)),1,2) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_run,$(run))))

# The verifier exits non-zero on any error, so a pass is exit 0 and a
# reported failure is exit 1 with the expected check named in its log.
$(MODEL_PASS:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@

$(MODEL_FAIL:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp; test $$? -eq 1
	grep -q '$($*.fails)' $@.tmp
	mv $@.tmp $@

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.log) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.log)
	@for run in $(MODEL_PASS) $(MODEL_FAIL); do \
	  printf '%-28s %s\n' $$run "$$(grep -h ' states, ' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done
