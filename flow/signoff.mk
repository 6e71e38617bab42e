# Sign-off runs

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CPUS ?= 0-3
SIGNOFF_FLAGS ?=

comma := ,
signoff_dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))
git_commit = $(shell git rev-parse --short=12 HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),$(comma) with local changes)

.PHONY: signoff signoff-bank signoff-top

# Run one level's sign-off
# The verdict is the last line that the command prints. OPEN exits 0 as PASS
# does, and any other verdict, or none at all, fails the target.
define signoff_level
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $(1) with -j $(SIGNOFF_JOBS) on CPUs $(SIGNOFF_CPUS), reports in $(SIGNOFF_DIR)/$(1)"
	@set -o pipefail; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_DIR)/$(1).log; \
	status=$$?; \
	verdict=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_DIR)/$(1).log | tail -n 1); \
	case "$$verdict" in \
	  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) [ $$status -eq 0 ] || { echo "signoff: $(1) printed a passing verdict but exited with $$status"; exit 1; } ;; \
	  "SIGNOFF "*) exit $$(( status ? status : 1 )) ;; \
	  *) echo "signoff: $(1) ended without a verdict line, exit status $$status"; exit 1 ;; \
	esac
endef

signoff-bank: $(SYNTH_DIR)/sbs_bank/synth.v $(PNR)/sbs_bank/final.odb $(PNR)/sbs_bank/sbs_bank.gds
	$(call signoff_level,sbs_bank)

signoff-top: $(SYNTH_DIR)/sbs/synth.v $(PNR)/sbs/final.odb $(PNR)/sbs/sbs.gds $(BANK_ROUTED_ABSTRACT)/sbs_bank.lef $(PNR)/sbs_bank/sbs_bank.gds
	$(call signoff_level,sbs)

# List the steps in order, as name:targets:needs:after
# A step runs once every step under needs and after has ended, and only if
# each of its needs passed; a dash stands for an empty list. The top is built
# in a make of its own after the bank's routed views, because its stages read
# the Liberty views as plain files that have no rule. The two syntheses run
# one after the other, since both unpack the same Liberty files. The bank's
# sign-off runs beside the top's layout on CPUs 12-14, which the top's
# placement, clock tree and global route leave free, so that no two sign-off
# runs ever share a machine. The checks after the top's layout run side by
# side on CPUs of their own: signoff-top on SIGNOFF_CPUS, flat timing on
# FLAT_CPUS, the targets on TARGETS_CPUS and the netlist simulations, one
# after another, on NETLIST_SIM_CPUS. The hand-off views of both levels are
# written last, on LEVEL_ABSTRACT_CPUS. The service-class ECO follows: the
# bank's once its frozen sign-off has ended (ECO_CPUS), the top's once
# both frozen layouts are there, each ECO sign-off after the frozen ones,
# and the ECO assembly's flat timing, scan shift and four-state checks
# after the frozen ones.
signoff_steps := \
  synth-bank:synth-bank:-:- \
  synth-top:synth-top:-:synth-bank \
  layout-bank:gds-bank,abstract-routed-bank:synth-bank:- \
  layout-top:gds-top:synth-top,layout-bank:- \
  signoff-bank:signoff-bank:layout-bank:- \
  signoff-top:signoff-top:layout-top:signoff-bank \
  targets:targets:layout-bank,layout-top:- \
  flat-timing:flat-timing:layout-bank,layout-top:- \
  scan-shift-bank:scan-shift-bank:layout-bank:layout-top \
  scan-shift-top:scan-shift-top:layout-top:scan-shift-bank \
  four-state-bank:four-state-bank:layout-bank:scan-shift-top \
  four-state-top:four-state-top:layout-top:four-state-bank \
  views-bank:budgets-bank:layout-bank:four-state-top \
  views-top:abstract-routed-top:layout-top:views-bank \
  eco-layout-bank:eco-gds-bank,eco-abstract-bank:layout-bank:signoff-bank \
  eco-layout-top:eco-gds-top:layout-top,eco-layout-bank:- \
  signoff-eco-bank:signoff-eco-bank:eco-layout-bank:signoff-top \
  signoff-eco-top:signoff-eco-top:eco-layout-top:signoff-eco-bank \
  eco-flat-timing:eco-flat-timing:eco-layout-bank,eco-layout-top:flat-timing \
  eco-scan-shift:eco-scan-shift:eco-layout-bank,eco-layout-top:views-top \
  eco-four-state:eco-four-state:eco-layout-bank,eco-layout-top:eco-scan-shift
signoff_step_vars_signoff-bank := SIGNOFF_CPUS=12-14 SIGNOFF_JOBS=3

# The line by which each of the project's own checks reports a measured miss,
# as against a crash or a missing input; a miss that signoff/pending lists
# makes the step OPEN (scripts/signoff_step.sh)
signoff_step_miss_targets := ^targets: .* FAIL,
signoff_step_miss_flat-timing := ^flat: FAIL
signoff_step_miss_scan-shift-bank := ^scan_shift: chain [0-9]+: .*: FAIL
signoff_step_miss_scan-shift-top := ^scan_shift: chain [0-9]+: .*: FAIL
signoff_step_miss_four-state-bank := ^FOUR STATE FAIL
signoff_step_miss_four-state-top := ^FOUR STATE FAIL
signoff_step_miss_eco-flat-timing := ^flat: FAIL
signoff_step_miss_eco-scan-shift := ^scan_shift: chain [0-9]+: .*: FAIL
signoff_step_miss_eco-four-state := ^FOUR STATE FAIL
signoff_all_steps := $(foreach step,$(signoff_steps),$(firstword $(subst :, ,$(step))))
SIGNOFF_STEPS ?= $(signoff_all_steps)
SIGNOFF_PARALLEL ?= 5
SIGNOFF_STEP_DIR := $(SIGNOFF_DIR)/steps
signoff_selected := $(filter $(SIGNOFF_STEPS),$(signoff_all_steps))
signoff_field = $(filter-out -,$(subst $(comma), ,$(word $(2),$(subst :, ,$(1)))))

# One rule a step: its verdict file waits for the verdicts of the selected
# steps that it needs or follows. The steps left out of SIGNOFF_STEPS are
# neither waited for nor needed.
define signoff_step_rule
$(SIGNOFF_STEP_DIR)/$(1).verdict: $(foreach step,$(filter $(SIGNOFF_STEPS),$(3) $(4)),$(SIGNOFF_STEP_DIR)/$(step).verdict)
	@MAKE="$(MAKE)" MISS='$(signoff_step_miss_$(1))' scripts/signoff_step.sh $(SIGNOFF_DIR)/logs $(SIGNOFF_STEP_DIR) $(1) "$(filter $(SIGNOFF_STEPS),$(3))" $(2) $(signoff_step_vars_$(1))
endef
$(foreach step,$(signoff_steps),$(eval $(call signoff_step_rule,$(call signoff_field,$(step),1),$(call signoff_field,$(step),2),$(call signoff_field,$(step),3),$(call signoff_field,$(step),4))))

# Run every step, then judge
# Make runs this recipe under -n too, since it calls make, so a dry run only
# lists the steps and what each step's make would do.
signoff:
	@mkdir -p $(SIGNOFF_DIR)/logs
	@rm -f $(SIGNOFF_DIR)/summary.txt $(SIGNOFF_DIR)/logs/*.log
	@rm -rf $(SIGNOFF_STEP_DIR)
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@if [ -n "$(signoff_dry_run)" ]; then \
	  for step in $(signoff_steps); do \
	    IFS=: read -r name targets needs after <<< "$$step"; \
	    case " $(signoff_selected) " in *" $$name "*) ;; *) continue ;; esac; \
	    echo "signoff: step $$name, make $${targets//,/ }, needs $$needs, after $$after"; \
	    $(MAKE) --no-print-directory $${targets//,/ } || echo "signoff: the dry run of $$name stops here"; \
	  done; \
	  exit 0; \
	fi; \
	started=$$(date -u '+%Y-%m-%d %H:%M UTC'); \
	commit="$(git_commit)"; \
	echo "signoff: steps $(signoff_selected), up to $(SIGNOFF_PARALLEL) at once"; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) $(foreach step,$(signoff_selected),$(SIGNOFF_STEP_DIR)/$(step).verdict); \
	failed=0; open=0; \
	: > $(SIGNOFF_STEP_DIR)/table.txt; \
	for name in $(signoff_selected); do \
	  verdict=$$(cat $(SIGNOFF_STEP_DIR)/$$name.verdict 2>/dev/null); \
	  if [ -z "$$verdict" ]; then \
	    verdict=ERROR; \
	    printf '%-16s %-8s %-7s  %s\n' $$name ERROR - "no verdict written" >> $(SIGNOFF_STEP_DIR)/table.txt; \
	  else \
	    cat $(SIGNOFF_STEP_DIR)/$$name.row >> $(SIGNOFF_STEP_DIR)/table.txt; \
	  fi; \
	  case $$verdict in \
	    PASS) ;; \
	    OPEN) open=1 ;; \
	    *) failed=1 ;; \
	  esac; \
	done; \
	if [ $$failed -eq 1 ]; then result="FAIL, a step failed or could not run"; \
	elif [ $$open -eq 1 ]; then result="OPEN, not signed off, and the misses stand in signoff/pending"; \
	elif [ "$(signoff_selected)" != "$(strip $(signoff_all_steps))" ]; then result="PARTIAL, only the steps above ran"; \
	else result="PASS"; fi; \
	{ echo "make signoff at commit $${commit:-unknown}, started $$started, finished $$(date -u '+%H:%M UTC')"; \
	  echo; \
	  printf '%-16s %-8s %-7s  %s\n' step verdict time log; \
	  cat $(SIGNOFF_STEP_DIR)/table.txt; \
	  echo; \
	  echo "result: $$result"; } > $(SIGNOFF_DIR)/summary.txt; \
	echo; \
	cat $(SIGNOFF_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# Show that a step's verdict follows signoff/pending: a listed miss is OPEN,
# a listed crash, a listed pass, an unlisted miss and a missing list fail
SIGNOFF_STEP_TEST := $(BUILD)/signoff_step_test

.PHONY: signoff-step-fail
signoff-step-fail:
	@rm -rf $(SIGNOFF_STEP_TEST)
	@mkdir -p $(SIGNOFF_STEP_TEST)/logs $(SIGNOFF_STEP_TEST)/steps
	@printf 'miss:\n\t@echo "flat: FAIL"; exit 1\ncrash:\n\t@echo "flat: cannot read the netlist"; exit 1\npass:\n\t@echo "flat: PASS"\n' \
	  > $(SIGNOFF_STEP_TEST)/fake.mk
	@printf 'flat_timing   a listed miss\n' > $(SIGNOFF_STEP_TEST)/listed
	@printf '# Open items\n' > $(SIGNOFF_STEP_TEST)/empty
	@failed=0; \
	for case in miss:listed:OPEN crash:listed:FAIL pass:listed:FAIL miss:empty:FAIL pass:empty:PASS miss:absent:FAIL; do \
	  IFS=: read -r target list expected <<< "$$case"; \
	  PENDING=$(SIGNOFF_STEP_TEST)/$$list MISS='$(signoff_step_miss_flat-timing)' \
	    scripts/signoff_step.sh $(SIGNOFF_STEP_TEST)/logs $(SIGNOFF_STEP_TEST)/steps flat-timing "" \
	    -f $(SIGNOFF_STEP_TEST)/fake.mk $$target > /dev/null; \
	  verdict=$$(cat $(SIGNOFF_STEP_TEST)/steps/flat-timing.verdict 2>/dev/null); \
	  if [ "$$verdict" = "$$expected" ]; then mark=ok; else mark=WRONG; failed=1; fi; \
	  echo "signoff-step-fail: $$target with the $$list list: $$verdict, expected $$expected, $$mark"; \
	done; \
	[ $$failed -eq 0 ] && echo "signoff-step-fail: every verdict as expected"

# Show that the own metal spacing decks, which sign-off runs beside the
# kit's, fail on a gap under each of their rules and pass the same figures
# at their limits
# The test draws with the klayout module: PYTHON_EXE's, or python3's.
.PHONY: metal-spacing-fail
metal-spacing-fail:
	@$(or $(PYTHON_EXE),python3) scripts/metal_spacing_fail.py signoff/metal_spacing.drc signoff/short_edge_spacing.drc $(BUILD)/metal_spacing_test
