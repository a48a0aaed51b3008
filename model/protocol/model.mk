# ============================================================================
# model.mk : model checking of the pointer protocol
# ============================================================================

MODEL_SOURCE  := model/protocol
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      := cc
MODEL_CFLAGS  := -O2 -mcx16

# sed script that turns one rule switch of a model off
model_off = s/^\(  $(1) *\): true;/\1: false;/

# sed script that sets one size of a model
model_size = s/^\(  $(1) *\): [0-9]*;/\1: $(2);/

# two queues of one port, at the size that still runs in five minutes
MODEL_TWO_QUEUES := $(call model_size,QUEUES,2);$(call model_size,CELLS,2);$(call model_size,CHAINS,2);$(call model_size,MAX_LEN,3)

# ---------------------------------------------------------------- one run
# $(1) run name, $(2) model, $(3) sed script applied to the model,
# $(4) the error that the run must report, empty for a run that must pass.
# A verifier that runs past MODEL_LIMIT seconds fails the run. A run that
# must fail uses one thread, so that it finds the same trace every time.
define model_run
	@sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@rumur --quiet --threads $(if $(4),1,$(MODEL_THREADS)) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/,.*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) ran past $(MODEL_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ -z '$(4)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) failed, see $(MODEL_BUILD)/$(1).log"; \
	    awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' $(MODEL_BUILD)/$(1).log; \
	    exit 1; \
	  fi; \
	  printf '%-34s %-16s %16s %5s s\n' '$(1)' 'pass' "$$explored" "$$seconds"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q -F '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) did not report '$(4)', see $(MODEL_BUILD)/$(1).log"; \
	    exit 1; \
	  fi; \
	  printf '%-34s %-16s %16s %5s s\n' '$(1)' 'counterexample' "$$explored" "$$seconds"; \
	fi
endef

# ---------------------------------------------------------------- runs
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

	$(call model_run,tm_pipeline,tm_pipeline,,)
	$(call model_run,tm_pipeline_two_queues,tm_pipeline,$(MODEL_TWO_QUEUES),)
	$(call model_run,tm_messages,tm_messages,,)

	$(call model_run,pipeline_read_carries_queue_off,tm_pipeline,$(MODEL_TWO_QUEUES);$(call model_off,READ_CARRIES_QUEUE),link returned to a chain that expects none)
	$(call model_run,pipeline_quarter_busy_off,tm_pipeline,$(call model_off,QUARTER_BUSY),cell allocated while it is held)
	$(call model_run,pipeline_discard_tail_link_off,tm_pipeline,$(call model_off,DISCARD_TAIL_LINK),head loaded from an unwritten link)
	$(call model_run,pipeline_same_cycle_tail_off,tm_pipeline,$(call model_off,SAME_CYCLE_TAIL),no cell lost when the queues are empty)
	$(call model_run,pipeline_forward_input_off,tm_pipeline,$(call model_off,FORWARD_INPUT),head loaded from an unwritten link)
	$(call model_run,pipeline_lookup_append_off,tm_pipeline,$(call model_off,LOOKUP_APPEND),head loaded from an unwritten link)

	$(call model_run,messages_wait_for_report_off,tm_messages,$(call model_off,WAIT_FOR_REPORT),cell allocated while it is held)
	$(call model_run,messages_links_before_append_off,tm_messages,$(call model_off,LINKS_BEFORE_APPEND),head loaded from an unwritten link)
	$(call model_run,messages_drop_found_link_off,tm_messages,$(call model_off,DROP_FOUND_LINK),cell issued out of order)
	$(call model_run,messages_credit_above_depth,tm_messages,$(call model_size,LINK_CREDIT,9),deferred link queue overflow)
