# Murphi protocol models

RUMUR ?= rumur
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-tool

# Install the model checker if it is missing
model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: installing rumur"; apt-get update -q && apt-get install -y -q rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not available"; exit 1; }

# Build and run one model variant.
# Arguments: run name, model file, constant settings, and the error that the
# run must report (empty for a run that must pass).
define model_run
	@echo "model: $(1): generating the verifier"
	@cp model/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name: " $(MODEL_BUILD)/$(1).m)" = 1 || { echo "model: $(1): constant $$name is not defined once"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking, at most $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status = 124 ]; then \
	  result="FAIL (did not finish)"; \
	elif [ -z "$(4)" ] && [ $$status = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  result=PASS; \
	elif [ -n "$(4)" ] && [ $$status != 0 ] && grep -q "$(4)" $(MODEL_BUILD)/$(1).log; then \
	  result="PASS (expected error found)"; \
	else \
	  result=FAIL; \
	fi; \
	printf '%-24s %12s states %5s s  %s\n' $(1) "$${states:-?}" $$seconds "$$result" | tee -a $(MODEL_BUILD)/summary.txt; \
	grep -h "Assertion failed\|invariant .* failed\|deadlock\|not hit" $(MODEL_BUILD)/$(1).log | head -3; \
	case "$$result" in PASS*) ;; *) echo "model: $(1): see $(MODEL_BUILD)/$(1).log"; exit 1;; esac
endef

# Messages model, then the pipeline model in its three cuts, then the two
# counterexamples kept as runs that must still fail.
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	$(call model_run,messages,vrob_messages,,)
	$(call model_run,pipeline_refill,vrob_pipeline,,)
	$(call model_run,pipeline_two_reads,vrob_pipeline,DEPTH=1 QUEUE=2,)
	$(call model_run,pipeline_faults,vrob_pipeline,ENTRIES=2 DEPTH=1 QUEUE=2 SKID=2 FAULTS=1,)
	$(call model_run,pipeline_faults_commit,vrob_pipeline,ENTRIES=2 DEPTH=2 QUEUE=2 SKID=2 FAULTS=1,)
	$(call model_run,messages_occupancy,vrob_messages,OCCUPANCY_FROM_RELEASE=1,dispatch into an entry still in use)
	$(call model_run,pipeline_record_read,vrob_pipeline,ENTRIES=2 DEPTH=1 QUEUE=2 SKID=2 FAULTS=1 PRECISE_WAIT=0,vstart and cause are not from the lowest faulting group)
	@echo "model: all runs passed"
