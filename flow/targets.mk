# Targets of the specification that sign-off does not judge

TARGETS := $(BUILD)/targets
TARGETS_THREADS ?= 2
TARGETS_CPUS ?= 12,13
TARGETS_RECORD := runs/targets.rst
MEASURE := taskset -c $(TARGETS_CPUS) openroad -python -no_splash -threads $(TARGETS_THREADS) -exit \
  scripts/measure_targets.py --threads $(TARGETS_THREADS)

# Measure the databases as the flow left them. Make does not rebuild them from
# here, because a routed level takes hours.
TARGETS_BANK_ODB ?= $(PNR)/sbs_bank/final.odb
TARGETS_TOP_ODB ?= $(PNR)/sbs/final.odb
targets_bank_env := env SDC=$(BANK_SDC) SET_RC=$(SET_RC) LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)"
targets_top_env := env $(top_floorplan) SDC=$(TOP_SDC) SET_RC=$(SET_RC) \
  LIBS_SS="$(LIBS_SS) $(TOP_BANK_VIEWS)/sbs_bank_SS.lib" LIBS_FF="$(LIBS_FF) $(TOP_BANK_VIEWS)/sbs_bank_FF.lib"
targets_bank_inputs := $(TARGETS_BANK_ODB) --start $(PNR)/sbs_bank/6_scan.odb \
  --spef $(dir $(TARGETS_BANK_ODB))reports/final.spef
targets_top_inputs := $(TARGETS_TOP_ODB) --partition $(TARGETS_BANK_ODB) \
  --spef $(dir $(TARGETS_TOP_ODB))reports/final.spef

.PHONY: targets targets-bank targets-top targets-fail

# Run the top even when the bank fails, so that the record holds both
targets:
	@status=0; \
	$(MAKE) --no-print-directory targets-bank || status=1; \
	$(MAKE) --no-print-directory targets-top || status=1; \
	exit $$status

targets-bank:
	@mkdir -p $(TARGETS)
	@set -o pipefail; $(targets_bank_env) $(MEASURE) sbs_bank $(targets_bank_inputs) \
	  --results $(TARGETS) --record $(TARGETS_RECORD) 2>&1 | tee $(TARGETS)/sbs_bank.log | grep "^targets:"

targets-top:
	@mkdir -p $(TARGETS)
	@set -o pipefail; $(targets_top_env) $(MEASURE) sbs $(targets_top_inputs) \
	  --results $(TARGETS) --record $(TARGETS_RECORD) 2>&1 | tee $(TARGETS)/sbs.log | grep "^targets:"

# Show that each fault is reported. The channel fault runs on the routed top
# once there is one, and on the placed top before that; the arrival fault
# (the latest port register moved 60 ps later) needs the routed top.
TARGETS_FAULT_TOP_ODB ?= $(firstword $(wildcard $(PNR)/sbs/final.odb) $(PNR)/sbs/9_place.odb)

targets-fail:
	@mkdir -p $(TARGETS)/faults
	@check() { \
	  fault=$$1; expected=$$2; shift 2; \
	  log=$(TARGETS)/faults/$$fault.log; \
	  if "$$@" --results $(TARGETS)/faults > $$log 2>&1; then \
	    echo "targets-fail: $$fault passed, the measurement is blind to it"; return 1; \
	  fi; \
	  if ! grep -q "^targets: FAIL.*$$expected" $$log; then \
	    echo "targets-fail: $$fault failed without the expected line, see $$log"; return 1; \
	  fi; \
	  grep "^targets: FAIL.*$$expected" $$log | sed "s/^/$$fault: /"; \
	}; \
	check slvt "SLVT share" $(targets_bank_env) $(MEASURE) sbs_bank $(targets_bank_inputs) --inject slvt && \
	check parasitics "clock latency at SS" $(targets_bank_env) $(MEASURE) sbs_bank $(TARGETS_BANK_ODB) \
	  --start $(PNR)/sbs_bank/6_scan.odb --spef $(TARGETS)/faults/missing.spef && \
	check channel "channels between partitions" $(targets_top_env) $(MEASURE) sbs $(TARGETS_FAULT_TOP_ODB) \
	  --partition $(TARGETS_BANK_ODB) --inject channel && \
	check arrival "port register arrival on clk" $(targets_top_env) $(MEASURE) sbs $(targets_top_inputs) \
	  --inject arrival && \
	echo "targets-fail: every fault was reported"
