# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
CFLAGS := -O2 -mcx16

MESSAGES := release_messages.m
PIPELINE := partition_pipeline.m

# Full-size runs check safety and deadlock; liveness runs at a cut size.
NO_LIVENESS := /^liveness/,/;$$/d
MESSAGES_CUT := s/^  SEGMENTS : 2;/  SEGMENTS : 1;/
PIPELINE_CUT := s/^  CB_DEPTH : 2;/  CB_DEPTH : 1;/; s/^  VB_DEPTH : 2;/  VB_DEPTH : 1;/

.PHONY: all model counterexamples tool clean

all: model counterexamples

tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(BUILD)

# Make a variant NAME of SOURCE with SED, build it and run it.
# Pass: the verifier reports no error. Fail: the log must hold EXPECT.
define check
	@echo "model: $(1)"
	@sed -e '$(3)' $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --quiet --threads $(THREADS) --colour off --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	if $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; then status=pass; else status=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(1).log | tail -1); \
	grep -o 'Rule "[^"]*".* fired' $(BUILD)/$(1).log | sed 's/^Rule //; s/ fired$$//' > $(BUILD)/$(1).trace || true; \
	if [ -z "$(4)" ]; then \
	  if [ $$status = pass ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "model: $(1) passed, $$states, $$seconds s"; \
	  else \
	    echo "model: $(1) FAILED, see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status = fail ] && grep -q '$(4)' $(BUILD)/$(1).log; then \
	    echo "model: $(1) fails as expected ($(4)), $$states, $$seconds s, trace in $(BUILD)/$(1).trace"; \
	  else \
	    echo "model: $(1) did not show '$(4)', see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

model: tool
	$(call check,release_messages,$(MESSAGES),$(NO_LIVENESS),)
	$(call check,release_messages_liveness,$(MESSAGES),$(MESSAGES_CUT),)
	$(call check,partition_pipeline,$(PIPELINE),$(NO_LIVENESS),)
	$(call check,partition_pipeline_liveness,$(PIPELINE),$(PIPELINE_CUT),)

# Each run takes one fix out and must show its counterexample.
counterexamples: tool
	$(call check,messages_label_at_partition,$(MESSAGES),$(NO_LIVENESS); s/^  LABEL_AT_MERGE : true;/  LABEL_AT_MERGE : false;/; s/^  CHECK_CLOSED_RELEASE : true;/  CHECK_CLOSED_RELEASE : false;/,release completed before a store)
	$(call check,messages_one_free_epoch,$(MESSAGES),$(NO_LIVENESS); s/^  FREE_TO_ACCEPT : 2;/  FREE_TO_ACCEPT : 1;/,counted in a release after its last marker)
	$(call check,messages_count_at_first_request,$(MESSAGES),$(NO_LIVENESS); s/^  QUEUED_DECREMENT : 0;/  QUEUED_DECREMENT : 1;/,release completed before a store)
	$(call check,messages_count_every_request,$(MESSAGES),$(NO_LIVENESS); s/^  QUEUED_DECREMENT : 0;/  QUEUED_DECREMENT : 2;/,count below zero)
	$(call check,messages_complete_any_order,$(MESSAGES),$(NO_LIVENESS); s/^  COMPLETE_IN_ORDER : true;/  COMPLETE_IN_ORDER : false;/,out of command order)
	$(call check,messages_marker_keeps_credit,$(MESSAGES),$(NO_LIVENESS); s/^  MARKER_RETURNS_CREDIT : true;/  MARKER_RETURNS_CREDIT : false;/,deadlock)
	$(call check,pipeline_mark_at_fill,$(PIPELINE),$(NO_LIVENESS); s/^  MARK_AT_ISSUE : true;/  MARK_AT_ISSUE : false;/,walk ended without)
	$(call check,pipeline_emptying_not_forwarded,$(PIPELINE),$(NO_LIVENESS); s/^  FORWARD_EMPTYING : true;/  FORWARD_EMPTYING : false;/,walk ended without)
	$(call check,pipeline_pass_one_register,$(PIPELINE),$(NO_LIVENESS); s/^  PASS_BOTH_REGISTERS : true;/  PASS_BOTH_REGISTERS : false;/,walk ended without)
	$(call check,pipeline_migration_frees_merged,$(PIPELINE),$(NO_LIVENESS); s/^  FREE_WITHOUT_MERGE : true;/  FREE_WITHOUT_MERGE : false;/,dirty bit lost)
	$(call check,pipeline_pass_clears_all,$(PIPELINE),$(NO_LIVENESS); s/^  CLEAR_ONLY_EMITTED : true;/  CLEAR_ONLY_EMITTED : false;/,dirty bit lost)
	$(call check,pipeline_waiting_store_merges,$(PIPELINE),$(NO_LIVENESS); s/^  HOLD_WAITING_STORES : true;/  HOLD_WAITING_STORES : false;/,walk ended without)
	$(call check,pipeline_walker_write_after_update,$(PIPELINE),$(NO_LIVENESS); s/^  DROP_OLDER_WRITE : true;/  DROP_OLDER_WRITE : false;/; s/^  RECORD_STALLS : false;/  RECORD_STALLS : true;/,dirty bit lost)
	$(call check,pipeline_sent_kept_on_allocate,$(PIPELINE),$(NO_LIVENESS); s/^  SENT_CLEARED_ON_ALLOCATE : true;/  SENT_CLEARED_ON_ALLOCATE : false;/,walk ended without)
	$(call check,pipeline_merges_held_for_walk,$(PIPELINE),$(PIPELINE_CUT); s/if !passing & victim_count > 0 & !update2.valid then/if !walking \& victim_count > 0 \& !update2.valid then/; s/& !searching & !walker2.valid/\& !searching \& victim_count = 0 \& !walker2.valid/,deadlock)

clean:
	rm -rf $(BUILD)
