# Flat timing of the assembled element

FLAT := $(BUILD)/flat
FLAT_CPUS ?= 8-11
FLAT_THREADS ?= 4
FLAT_STA := taskset -c $(FLAT_CPUS) sta -threads $(FLAT_THREADS) -no_init -no_splash -exit
FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
FLAT_BANKS := $(foreach index,0 1 2 3 4 5 6 7,u_bank_$(index))

# Routed levels, or a top database for development
# FLAT_DEVELOPMENT=1 times the netlist written from FLAT_DEVELOPMENT_ODB
# without top parasitics, or with FLAT_TOP_SPEF set to the estimate written
# beside it. Every session of such a run fails.
FLAT_DEVELOPMENT ?= 0
FLAT_DEVELOPMENT_ODB ?= $(PNR)/sbs/9_place.odb
flat_development := $(FLAT)/development/$(basename $(notdir $(FLAT_DEVELOPMENT_ODB)))
FLAT_BANK_NETLIST ?= $(PNR)/sbs_bank/final.v
FLAT_BANK_SPEF ?= $(PNR)/sbs_bank/reports/final.spef
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_TOP_NETLIST ?= $(flat_development).v
FLAT_TOP_SPEF ?=
else
FLAT_TOP_NETLIST ?= $(PNR)/sbs/final.v
FLAT_TOP_SPEF ?= $(PNR)/sbs/reports/final.spef
endif
flat_env := TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  BANK_INSTANCES="$(FLAT_BANKS)" FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT)
flat_inputs := $(if $(filter 1,$(FLAT_DEVELOPMENT)),$(flat_development).v)

# Rows of the summary, as keys of each session's result.txt
flat_figures := setup_wns setup_tns hold_wns hold_tns top_to_bank_setup top_to_bank_hold \
  bank_to_top_setup bank_to_top_hold bank_to_bank_setup bank_to_bank_hold \
  latency_min latency_max skew_setup skew_hold unannotated seconds failures

.PHONY: flat-timing flat-timing-fail

# Time both modes at both corners, each in an sta session of its own
flat-timing: $(flat_inputs)
	@mkdir -p $(FLAT)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; libs=LIBS_$$corner; \
	  mkdir -p $(FLAT)/$$session; rm -f $(FLAT)/$$session/*.txt; \
	  echo "flat: $$mode mode at $$corner, log in $(FLAT)/$$session/session.log"; \
	  env MODE=$$mode CORNER=$$corner REPORTS=$(FLAT)/$$session SDC=constraints/sbs_$$mode.sdc LIBS="$${!libs}" \
	    BANK_SPEF=$(FLAT_BANK_SPEF) $(flat_env) $(FLAT_STA) flow/flat_timing.tcl 2>&1 \
	    | tee $(FLAT)/$$session/session.log | grep --line-buffered -e '^flat ' -e '^Error'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	{ echo "figure $(FLAT_SESSIONS)"; \
	  for figure in $(flat_figures); do \
	    row=$$figure; \
	    for session in $(FLAT_SESSIONS); do \
	      value=$$(awk -v key=$$figure '$$1 == key {print $$2}' $(FLAT)/$$session/result.txt 2>/dev/null); \
	      row="$$row $${value:-none}"; \
	    done; \
	    echo "$$row"; \
	  done; } | column -t > $(FLAT)/summary.txt; \
	echo "flat: top $(FLAT_TOP_NETLIST), top parasitics $(or $(FLAT_TOP_SPEF),none)" >> $(FLAT)/summary.txt; \
	echo "flat: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)" >> $(FLAT)/summary.txt; \
	cat $(FLAT)/summary.txt; \
	exit $$failed

# Show that a session fails on each kind of bad input
# The bank SPEF loses the section of one net inside the bank, which leaves
# that net without parasitics in all eight instances. The functional
# constraints get a 500 ps period, timed at FF so that a design that misses
# setup at SS still shows this fault alone.
flat_fault := $(FLAT)/fault

flat-timing-fail: $(flat_inputs)
	@mkdir -p $(flat_fault)
	@awk '/^\*[0-9]+ / && !started { name[$$1] = $$2 } \
	  /^\*D_NET/ { started = 1; block = $$0 "\n"; net = $$2; inside = 1; ports = 0; pins = 0; next } \
	  inside { block = block $$0 "\n"; ports += ($$1 == "*P"); pins += ($$1 == "*I"); \
	    if ($$1 != "*END") next; inside = 0; \
	    if (!dropped && !ports && pins >= 2) { dropped = 1; print "flat-timing-fail: net " name[net] " dropped" > "/dev/stderr"; next } \
	    printf "%s", block; next } \
	  { print }' $(FLAT_BANK_SPEF) > $(flat_fault)/sbs_bank_missing_net.spef
	@printf 'set core_period 500\nset scan_enable 0\nset test_enable 0\nsource %s\n' $(CURDIR)/constraints/sbs.sdc \
	  > $(flat_fault)/sbs_func_500ps.sdc
	@for fault in missing_net short_period; do \
	  sdc=constraints/sbs_func.sdc; spef=$(FLAT_BANK_SPEF); corner=SS; \
	  case $$fault in \
	    missing_net) spef=$(flat_fault)/sbs_bank_missing_net.spef; expected='FAIL 8 driver(s) without complete parasitics' ;; \
	    short_period) sdc=$(flat_fault)/sbs_func_500ps.sdc; corner=FF; expected='FAIL setup WNS' ;; \
	  esac; \
	  libs=LIBS_$$corner; \
	  log=$(flat_fault)/$$fault.log; \
	  echo "flat-timing-fail: $$fault at $$corner, log in $$log"; \
	  env MODE=func CORNER=$$corner REPORTS=$(flat_fault)/$$fault SDC=$$sdc LIBS="$${!libs}" BANK_SPEF=$$spef \
	    $(flat_env) $(FLAT_STA) flow/flat_timing.tcl > $$log 2>&1 \
	    && { echo "flat-timing-fail: $$fault passed, the script is blind to it"; exit 1; }; \
	  grep -F -q "$$expected" $$log || { echo "flat-timing-fail: $$fault failed, but not with '$$expected'"; exit 1; }; \
	  grep ': FAIL ' $$log | sed "s/^/$$fault: /"; \
	done

# Netlist and estimated parasitics of a top database
# The database is not a prerequisite, so that this rule never starts the
# placement or routing stages that write it. Clock wires are estimated on
# M5, as in the clock tree stage, rather than at the platform's default.
.PHONY: $(flat_development).v
$(flat_development).v:
	@test -f $(FLAT_DEVELOPMENT_ODB) || { echo "flat: $(FLAT_DEVELOPMENT_ODB) is missing"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(FLAT_DEVELOPMENT_ODB) ]; then \
	  echo "flat: netlist and estimated parasitics of $(FLAT_DEVELOPMENT_ODB), log in $(flat_development).log"; \
	  printf '%s\n' "foreach lib {$(LIBS_SS) $(TOP_BANK_VIEWS)/sbs_bank_SS.lib} {read_liberty \$$lib}" \
	    "read_db $(FLAT_DEVELOPMENT_ODB)" "write_verilog $@.tmp" "source $(SET_RC)" "set_wire_rc -clock -layer M5" \
	    "estimate_parasitics -placement -spef_file $(flat_development)_estimate.spef" \
	    | taskset -c $(FLAT_CPUS) openroad -no_init -no_splash -threads $(FLAT_THREADS) > $(flat_development).log 2>&1; \
	  mv $@.tmp $@; \
	fi
