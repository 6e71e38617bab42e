# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Check one model run: name, model file, constant settings (NAME=value,
# no spaces in a value), verifier threads, and the error the run must
# report (empty for a run that must pass).
define model_run
	@echo "model $(1): generating from formal/$(2).m $(3)"
	@cp formal/$(2).m $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$(1).m \
	    || { echo "model $(1): formal/$(2).m has no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@echo "model $(1): checking with $(4) threads"
	@start=$$(date +%s); \
	$(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states' $(MODEL_DIR)/$(1).log | tail -1); \
	if [ -z "$(5)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): pass, $$states, $$seconds s"; \
	  else \
	    grep -E 'failed|violated|deadlock|not hit|error' $(MODEL_DIR)/$(1).log | head -5; \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; \
	    exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -qF '$(5)' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): fails as it must ($(5)), $$states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, expected the error '$(5)', see $(MODEL_DIR)/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

.PHONY: model
model:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(call model_run,pipeline,pipeline,,$(MODEL_THREADS),)
	$(call model_run,pipeline_liveness,pipeline,ORDER_CHECKS=false,$(MODEL_THREADS),)
	$(call model_run,pipeline_one_station,pipeline,LOOP_STATIONS=1,$(MODEL_THREADS),)
	$(call model_run,pipeline_two_stations,pipeline,LOOP_STATIONS=2,1,slot selected twice)
	$(call model_run,pipeline_short_window,pipeline,ORDER_AGE=8,1,younger cell passed an older one)
	$(call model_run,flow_control,flow_control,,$(MODEL_THREADS),)
	$(call model_run,flow_control_exact,flow_control,RESERVE=ROUND_TRIP,$(MODEL_THREADS),)
	$(call model_run,flow_control_short,flow_control,RESERVE=ROUND_TRIP-1,1,committed cell found no free slot)
