# Service-class ECO

SHELL := /bin/bash
BUILD ?= build
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CPUS ?= 12-14
ECO_FROZEN_PNR ?= $(BUILD)/pnr

.PHONY: eco-src eco-src-fail eco-bench eco-compare-test eco-compare-bank eco-compare-top FORCE
FORCE:

# Patched sources
# The copy is remade when the checksum of the frozen files, the patches or
# the script changes, not when a file is merely touched.
ECO_FOLDERS := rtl tb model tests designs constraints
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)

eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/frozen.sum: FORCE
	@mkdir -p $(@D)
	@find $(ECO_FOLDERS) -type f ! -name '*.pyc' ! -name '*.tmp' | LC_ALL=C sort > $(ECO_DIR)/frozen.txt
	@sha256sum $$(cat $(ECO_DIR)/frozen.txt) $(ECO_PATCHES) eco/patch_tree.sh | scripts/update_sum.sh $@

$(ECO_DIR)/src.done: $(ECO_DIR)/frozen.sum
	@rm -f $@
	eco/patch_tree.sh $(ECO_SRC) $(ECO_DIR)/frozen.txt $(ECO_PATCHES)
	@touch $@

# Show that a fuzzed or repeated patch stops the copy
# The first context line of rtl.patch is altered, which plain patch still
# takes with fuzz, and then rtl.patch is given twice.
ECO_FAIL := $(ECO_DIR)/fail

eco-src-fail: $(ECO_DIR)/frozen.sum
	@mkdir -p $(ECO_FAIL)
	@awk '!done && /^ / { print " altered " substr($$0, 2); done = 1; next } { print }' eco/rtl.patch > $(ECO_FAIL)/fuzzed.patch
	@rm -rf $(ECO_FAIL)/plain && mkdir -p $(ECO_FAIL)/plain && tar -cf - -T $(ECO_DIR)/frozen.txt | tar -xf - -C $(ECO_FAIL)/plain
	@patch -d $(ECO_FAIL)/plain -p1 --dry-run < $(ECO_FAIL)/fuzzed.patch | grep -q 'with fuzz' \
	  || { echo "eco-src-fail: the altered patch needs no fuzz, so it tests nothing"; exit 1; }
	@echo "eco-src-fail: plain patch takes the altered patch with fuzz"
	@if eco/patch_tree.sh $(ECO_FAIL)/src $(ECO_DIR)/frozen.txt $(ECO_FAIL)/fuzzed.patch; then \
	  echo "eco-src-fail: the fuzzed patch was applied"; exit 1; fi
	@if eco/patch_tree.sh $(ECO_FAIL)/src $(ECO_DIR)/frozen.txt eco/rtl.patch eco/rtl.patch; then \
	  echo "eco-src-fail: the repeated patch was applied"; exit 1; fi
	@echo "eco-src-fail: PASS, both bad inputs stopped the copy"

# Checksums of the ECO's stages
# As in the frozen flow, a stage whose recipe reads committed files reruns
# only when the checksum of its inputs and settings changes, never on a
# date alone, so that a fresh checkout beside an existing build folder
# rebuilds nothing that its content does not change. A stage's checksum
# file is remade on every run and replaced only when its content changes;
# the stage itself depends on that file alone. Usage in a recipe:
# $(call eco_sum,FILES,SETTINGS).
eco_sum = { sha256sum $(1) | cut -d' ' -f1; echo '$(subst ',,$(2))'; } | scripts/update_sum.sh $@

# Synthesis of the patched RTL with the frozen script
# The patched sources count by the checksum of the frozen files and the
# patches (frozen.sum).
ECO_SYNTH := $(ECO_DIR)/synth

.PHONY: eco-synth-bank eco-synth-top
eco-synth-bank: $(ECO_SYNTH)/sbs_bank/synth.v
eco-synth-top: $(ECO_SYNTH)/sbs/synth.v

$(ECO_SYNTH)/sbs/synth.sum $(ECO_SYNTH)/sbs/synth.v: ECO_BLACKBOXES := sbs_bank
$(ECO_SYNTH)/sbs_bank/synth.sum $(ECO_SYNTH)/sbs_bank/synth.v: ECO_BLACKBOXES :=

$(ECO_SYNTH)/%/synth.sum: $(ECO_DIR)/src.done flow/synth.tcl scripts/count_cells.py FORCE
	@mkdir -p $(@D)
	@$(call eco_sum,$(ECO_DIR)/frozen.sum flow/synth.tcl scripts/count_cells.py,top=$* blackboxes=$(ECO_BLACKBOXES) delay=$(SYNTH_DELAY_PS) libs=$(SYNTH_LIB_NAMES))

# Keep the checksums, which make would otherwise remove as intermediate
.SECONDARY: $(ECO_SYNTH)/sbs/synth.sum $(ECO_SYNTH)/sbs_bank/synth.sum

$(ECO_SYNTH)/%/synth.v: $(ECO_SYNTH)/%/synth.sum $(SYNTH_LIBS)
	@mkdir -p $(@D)
	@echo "eco: synthesis of the patched $*, log in $(@D)/yosys.log"
	@files=$$(jq -r '.files[]' $(ECO_SRC)/designs/$*.json | sed 's|^|$(ECO_SRC)/|') || exit 1; \
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_FILES="$$files" \
	  SYNTH_BLACKBOXES="$(ECO_BLACKBOXES)" SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
	  taskset -c $(ECO_CPUS) yosys -c flow/synth.tcl -l $(@D)/yosys.tmp.log > /dev/null
	@mv $(@D)/yosys.tmp.log $(@D)/yosys.log
	python3 scripts/count_cells.py $(@D)/synth.v \
	  --liberty $(SYNTH_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib \
	  --macro fakeregfile_128x64 sbs_bank --max-slvt-pct 35 --out $(@D)/cells.txt \
	  || { rm -f $@; exit 1; }

# Patched netlists as Yosys JSON, which the patch script reads
# The top reads the partition as a box with the ports of its netlist.
$(ECO_SYNTH)/sbs/synth.json: ECO_BOX_NETLIST := $(ECO_SYNTH)/sbs_bank/synth.v
$(ECO_SYNTH)/sbs/synth.json: $(ECO_SYNTH)/sbs_bank/synth.v
$(ECO_SYNTH)/sbs_bank/synth.json: ECO_BOX_NETLIST :=

$(ECO_SYNTH)/%/synth.json: $(ECO_SYNTH)/%/synth.v
	@echo "eco: $* netlist to JSON"
	@taskset -c $(ECO_CPUS) yosys -q -p "$(foreach lib,$(SYNTH_LIBS) $(SRAM_LIB),read_liberty -lib $(lib);) \
	  $(if $(ECO_BOX_NETLIST),read_verilog -lib $(ECO_BOX_NETLIST);) read_verilog $<; hierarchy -top $*; write_json $@.tmp"
	@mv $@.tmp $@

# ECO on the routed databases
# Each level runs in four steps: the patch found from the netlists
# (patch.txt), the patch applied, placed, globally routed and repaired
# (1_patch.odb), the detailed route (2_route.odb) and the final views.
# The frozen database and its parasitics are read, never rebuilt from here.
ECO_PNR := $(ECO_DIR)/pnr
ECO_THREADS ?= 3
ECO_OPENROAD := taskset -c $(ECO_CPUS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_BANK_VIEWS := $(ECO_PNR)/sbs_bank/abstract_routed

# Settings of each level, as in its frozen route stages
# The bank is routed globally in full, which takes under a minute. After an
# incremental global route of its patch, repair_design stopped with RSZ-0074
# on net910, which the patch does not touch (route found to 2 of 5 pins).
eco_sbs_bank_env := SDC=$(BANK_SDC) LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" CLOCK_PORT=clk \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ROUTE_MODE=full LAYER_ADJUSTMENT=0.25
eco_sbs_env := SDC=$(TOP_SDC) LIBS_SLOW="$(LIBS_SS) $(ECO_BANK_VIEWS)/sbs_bank_SS.lib" \
  LIBS_FAST="$(LIBS_FF) $(ECO_BANK_VIEWS)/sbs_bank_FF.lib" CLOCK_PORT=clk \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 ROUTE_MODE=incremental HOLD_CELLS="HB*_ASAP7_75t_R" HOLD_BUFFER_PERCENT=50 \
  SLEW_MARGIN=30 ECO_PLACE_ROUNDS=12 ECO_PLACE_FANOUT=32 ECO_PLACE_PADDING=4
# The setup margin covers the loss from the global route's estimate to the
# extracted detailed route, since the setup repair only sizes cells and no
# stage repairs after the route: 8.8 ps on the bank of commit 2ecc1f7
# (+5.3 ps at global route, -3.5 ps final, one endpoint, with a margin of 5).
eco_place := SETUP_MARGIN=12 HOLD_MARGIN=5 FILL_WINDOW=3
# The top's route runs the router's iterations 0 and 1 only, which route the
# nets without wires and keep the rest, for the reason given at the frozen
# top's ECO stage (flow/route.mk).
eco_route := ROUTE_ATTEMPTS=3 FILL_CELLS="$(FILL_CELLS)"
eco_sbs_bank_route := END_ITERATION=30
eco_sbs_route := END_ITERATION=1
eco_sbs_bank_place_script := eco/eco_place.tcl
eco_sbs_place_script := eco/eco_place_top.tcl
eco_sbs_inputs := $(ECO_BANK_VIEWS)/sbs_bank.lef $(ECO_BANK_VIEWS)/sbs_bank_SS.lib $(ECO_BANK_VIEWS)/sbs_bank_FF.lib

# The merge's new flops take the clock and scan enable of the nearest merge
# flop, on the merge's own clock tap, and join chain 2 after one of them.
eco_sbs_bank_patch :=
eco_sbs_patch := --clock-neighbours 'u_merge.*' --chain-input 'scan_in[2]'

# The top's detailed route needs the threads of its frozen route
eco_sbs_bank_route_openroad := $(ECO_OPENROAD)
eco_sbs_route_openroad := $(TOP_ROUTE_OPENROAD)
eco_sbs_bank_route_threads := $(ECO_THREADS)
eco_sbs_route_threads := $(TOP_ROUTE_THREADS)

.PHONY: eco-patch-bank eco-place-bank eco-route-bank eco-final-bank eco-gds-bank eco-abstract-bank
.PHONY: eco-patch-top eco-place-top eco-route-top eco-final-top eco-gds-top
eco-patch-bank: $(ECO_PNR)/sbs_bank/patch.txt
eco-place-bank: $(ECO_PNR)/sbs_bank/1_patch.odb
eco-route-bank: $(ECO_PNR)/sbs_bank/2_route.odb
eco-final-bank: $(ECO_PNR)/sbs_bank/final.odb
eco-gds-bank: $(ECO_PNR)/sbs_bank/sbs_bank.gds
eco-abstract-bank: $(ECO_BANK_VIEWS)/sbs_bank.lef
eco-patch-top: $(ECO_PNR)/sbs/patch.txt
eco-place-top: $(ECO_PNR)/sbs/1_patch.odb
eco-route-top: $(ECO_PNR)/sbs/2_route.odb
eco-final-top: $(ECO_PNR)/sbs/final.odb
eco-gds-top: $(ECO_PNR)/sbs/sbs.gds

# The routed database that the final views are written from, and the
# report of its last detailed route
eco_sbs_bank_routed := 2_route
eco_sbs_bank_drc := $(ECO_PNR)/sbs_bank/reports/eco_drc.rpt
eco_sbs_routed := 4_route_repair
eco_sbs_drc := $(ECO_PNR)/sbs/reports/repair/eco_drc.rpt

# One level: $(call eco_level,DESIGN)
define eco_level
$(ECO_PNR)/$(1)/patch.sum: $(ECO_SYNTH)/$(1)/synth.json eco/cone_patch.py FORCE
	@mkdir -p $$(@D)
	@test -f $(ECO_FROZEN_PNR)/$(1)/final.odb || { echo "eco: no frozen database $(ECO_FROZEN_PNR)/$(1)/final.odb"; exit 1; }
	@$$(call eco_sum,$$(filter-out FORCE,$$^) $(ECO_FROZEN_PNR)/$(1)/final.odb,$(eco_$(1)_patch) $(LIBS_SS))

$(ECO_PNR)/$(1)/patch.txt: $(ECO_PNR)/$(1)/patch.sum
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@test -f $(ECO_FROZEN_PNR)/$(1)/final.odb || { echo "eco: no frozen database $(ECO_FROZEN_PNR)/$(1)/final.odb"; exit 1; }
	@echo "eco: $(1) patch from the netlists"
	@set -o pipefail; taskset -c $(ECO_CPUS) openroad -python -no_splash -exit eco/cone_patch.py \
	  --patched $(ECO_SYNTH)/$(1)/synth.json --odb $(ECO_FROZEN_PNR)/$(1)/final.odb --top $(1) --liberty $(LIBS_SS) $(eco_$(1)_patch) \
	  --report $$(@D)/reports/patch_summary.txt --patch $$@.tmp 2>&1 | tee $$(@D)/logs/patch.log
	@mv $$@.tmp $$@

$(ECO_PNR)/$(1)/1_patch.sum: $(ECO_PNR)/$(1)/patch.txt eco/eco_place.tcl $(eco_$(1)_place_script) flow/corners.tcl $(eco_$(1)_inputs) FORCE
	@test -f $(ECO_FROZEN_PNR)/$(1)/reports/final.spef || { echo "eco: no frozen parasitics"; exit 1; }
	@$$(call eco_sum,$$(filter-out FORCE,$$^) $(ECO_FROZEN_PNR)/$(1)/final.odb $(ECO_FROZEN_PNR)/$(1)/reports/final.spef $(SET_RC),$(eco_$(1)_env) $(eco_place) threads=$(ECO_THREADS))

$(ECO_PNR)/$(1)/1_patch.odb: $(ECO_PNR)/$(1)/1_patch.sum
	@echo "eco: $(1) patch placed and globally routed"
	@set -o pipefail; env INPUT_ODB=$(ECO_FROZEN_PNR)/$(1)/final.odb FROZEN_SPEF=$(ECO_FROZEN_PNR)/$(1)/reports/final.spef \
	  PATCH=$(ECO_PNR)/$(1)/patch.txt OUTPUT_ODB=$$@.tmp REPORTS=$$(@D)/reports SET_RC=$(SET_RC) $(eco_$(1)_env) $(eco_place) \
	  $(ECO_OPENROAD) $(eco_$(1)_place_script) 2>&1 | tee $$(@D)/logs/1_patch.log
	@mv $$@.tmp $$@

$(ECO_PNR)/$(1)/2_route.sum: $(ECO_PNR)/$(1)/1_patch.odb eco/eco_route.tcl flow/eco_restart.tcl scripts/eco_attempts.sh FORCE
	@$$(call eco_sum,$$(filter-out FORCE,$$^) $(SET_RC),$(eco_$(1)_env) $(eco_route) $(eco_$(1)_route) threads=$(eco_$(1)_route_threads))

$(ECO_PNR)/$(1)/2_route.odb: $(ECO_PNR)/$(1)/2_route.sum
	@echo "eco: $(1) detailed route"
	@set -o pipefail; env INPUT_ODB=$(ECO_PNR)/$(1)/1_patch.odb OUTPUT_ODB=$$@.tmp REPORTS=$$(@D)/reports SET_RC=$(SET_RC) \
	  RESTART_NETS=$$(@D)/reports/eco_restart_nets.txt $(eco_$(1)_env) $(eco_route) $(eco_$(1)_route) \
	  scripts/eco_attempts.sh $(eco_$(1)_route_openroad) eco/eco_route.tcl 2>&1 | tee $$(@D)/logs/2_route.log
	@mv $$@.tmp $$@

# Write the final views, and the final figures beside the frozen ones
$(ECO_PNR)/$(1)/final.sum: $(ECO_PNR)/$(1)/$(eco_$(1)_routed).odb flow/finish.tcl FORCE
	@$$(call eco_sum,$$(filter-out FORCE,$$^) $(SET_RC) $(RCX_RULES),$(eco_$(1)_env) threads=$(ECO_THREADS))

$(ECO_PNR)/$(1)/final.odb: $(ECO_PNR)/$(1)/final.sum
	@echo "eco: $(1) route violations $$$$(grep -c 'violation type' $(eco_$(1)_drc))"
	@echo "eco: $(1) final views"
	@set -o pipefail; env INPUT_ODB=$(ECO_PNR)/$(1)/$(eco_$(1)_routed).odb OUTPUT_ODB=$$@.tmp REPORTS=$$(@D)/reports SET_RC=$(SET_RC) \
	  RCX_RULES=$(RCX_RULES) DEF=$$(@D)/final.def NETLIST=$$(@D)/final.v $(eco_$(1)_env) \
	  $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $$(@D)/logs/final.log
	@join <(sort $$(@D)/reports/eco_frozen_summary.txt) <(sort $$(@D)/reports/final_summary.txt) \
	  | awk 'BEGIN { print "figure frozen eco" } { print }' | column -t > $$(@D)/reports/eco_final_timing.txt
	@cat $$(@D)/reports/eco_final_timing.txt
	@mv $$@.tmp $$@
endef

$(eval $(call eco_level,sbs_bank))
$(eval $(call eco_level,sbs))

# The top's repair on its extracted route
# The patch stage repairs on global-route estimates, which read setup
# +23.7 ps at SS on the merge's winner_slot inputs, where the extracted
# detailed route gave -148.8 ps: the patch puts four cells in series inside
# the merge's compare (eco_cell_67, spare_0_8, spare_1_8, eco_cell_75), and
# that path from merge_timestamp[76] runs through 15 cells (runs/eco_top.rst).
# This stage times the routed top on its own extraction and repairs it as
# the frozen top's ECO stage does (flow/eco_hold_top.tcl): the port
# registers' leaves trimmed on the extraction, setup, then hold at both
# corners, the changed cells legalized, and their nets routed again
# with the nets of the route's markers that lie on the patch's nets
# (eco/patch_markers.tcl). Its setup margin is 10 ps, twice the frozen
# stage's, since the nets of the compare are routed once more afterwards.
.PHONY: eco-repair-top
eco-repair-top: $(ECO_PNR)/sbs/3_repair.odb
eco_sbs_repair := SETUP_MARGIN=10 HOLD_MARGIN=5 LOAD_BUFFER=BUFx4_ASAP7_75t_R LOAD_RADIUS=20 \
  PORT_PERCENTILE=90 PORT_TRIM_BUFFER=BUFx4_ASAP7_75t_L PORT_TRIM_STEP=26 INPUT_HOLD_MARGIN=20 INPUT_DELAY_SETUP=150 \
  HOLD_DELAY_CELL=HB2xp67_ASAP7_75t_R HOLD_DELAY_SETUP=200 END_ITERATION=1 ROUTE_ATTEMPTS=3 FILL_WINDOW=3 \
  FILL_CELLS="$(FILL_CELLS)" SHORT_RESTARTS=1

$(ECO_PNR)/sbs/2_route_spef.sum: $(ECO_PNR)/sbs/2_route.odb flow/eco_extract.tcl FORCE
	@$(call eco_sum,$(filter-out FORCE,$^) $(RCX_RULES),extract)

$(ECO_PNR)/sbs/2_route.spef: $(ECO_PNR)/sbs/2_route_spef.sum
	@echo "eco: sbs extraction of the detailed route"
	@set -o pipefail; env INPUT_ODB=$(ECO_PNR)/sbs/2_route.odb SPEF=$@.tmp RCX_RULES=$(RCX_RULES) \
	  $(ECO_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_PNR)/sbs/logs/2_extract.log
	@mv $@.tmp $@

$(ECO_PNR)/sbs/3_repair.sum: $(ECO_PNR)/sbs/2_route.odb $(ECO_PNR)/sbs/2_route.spef $(ECO_PNR)/sbs/1_patch.odb \
  eco/patch_markers.tcl flow/eco_hold_top.tcl flow/eco_hold.tcl flow/eco_restart.tcl scripts/eco_attempts.sh \
  flow/corners.tcl $(eco_sbs_inputs) FORCE
	@$(call eco_sum,$(filter-out FORCE,$^) $(ECO_PNR)/sbs/reports/eco_drc.rpt $(SET_RC),$(eco_sbs_env) $(eco_sbs_repair) threads=$(TOP_ROUTE_THREADS))

$(ECO_PNR)/sbs/3_repair.odb: $(ECO_PNR)/sbs/3_repair.sum
	@echo "eco: sbs repair on the extracted route"
	@mkdir -p $(@D)/reports/repair
	@rm -f $(@D)/reports/repair/eco_drc.rpt $(@D)/reports/repair/eco_short_restarts.txt
	@set -o pipefail; env PATCH_ODB=$(@D)/1_patch.odb ROUTE_DRC=$(@D)/reports/eco_drc.rpt \
	  MARKERS=$(@D)/reports/repair/patch_drc.rpt $(ECO_OPENROAD) eco/patch_markers.tcl 2>&1 | tee $(@D)/logs/3_markers.log
	@set -o pipefail; env INPUT_ODB=$(@D)/2_route.odb OUTPUT_ODB=$@.tmp REPORTS=$(@D)/reports/repair SET_RC=$(SET_RC) \
	  SPEF=$(@D)/2_route.spef ROUTE_DRC=$(@D)/reports/repair/patch_drc.rpt \
	  RESTART_NETS=$(@D)/reports/repair/eco_restart_nets.txt SHORT_RESTART_LOG=$(@D)/reports/repair/eco_short_restarts.txt \
	  LEFT_NETS=$(@D)/reports/repair/eco_left_nets.txt \
	  $(eco_sbs_env) $(eco_sbs_repair) scripts/eco_attempts.sh $(TOP_ROUTE_OPENROAD) flow/eco_hold_top.tcl \
	  2>&1 | tee $(@D)/logs/3_repair.log
	@mv $@.tmp $@

# The nets that the repair's route left in violation are routed again, as
# on the frozen top (flow/route_repair_top.tcl)
.PHONY: eco-route-repair-top
eco-route-repair-top: $(ECO_PNR)/sbs/4_route_repair.odb
$(ECO_PNR)/sbs/4_route_repair.sum: $(ECO_PNR)/sbs/3_repair.odb flow/route_repair_top.tcl flow/eco_restart.tcl scripts/eco_attempts.sh FORCE
	@$(call eco_sum,$(filter-out FORCE,$^) $(ECO_PNR)/sbs/reports/repair/eco_left_nets.txt,$(eco_sbs_env) $(top_route_repair) threads=$(TOP_ROUTE_THREADS))

$(ECO_PNR)/sbs/4_route_repair.odb: $(ECO_PNR)/sbs/4_route_repair.sum
	@echo "eco: sbs route repair"
	@rm -f $(@D)/reports/route_repair/eco_drc.rpt $(@D)/reports/route_repair/left_nets.txt
	@set -o pipefail; env INPUT_ODB=$(@D)/3_repair.odb OUTPUT_ODB=$@.tmp REPORTS=$(@D)/reports SET_RC=$(SET_RC) \
	  $(eco_sbs_env) $(top_route_repair) LEFT_NETS=$(@D)/reports/repair/eco_left_nets.txt \
	  RESTART_NETS=$(@D)/reports/route_repair_restart_nets.txt \
	  scripts/eco_attempts.sh $(TOP_ROUTE_OPENROAD) flow/route_repair_top.tcl 2>&1 | tee $(@D)/logs/4_route_repair.log
	@mv $@.tmp $@

# Preview the top's patch against its frozen netlist
# This counts and simulates the top's patch before the patched bank has
# views. The frozen netlist has no scan chains, clock tree or hold buffers,
# so the count on the routed top can differ slightly.
ECO_FROZEN_SYNTH ?= $(BUILD)/synth
ECO_PREVIEW := $(ECO_DIR)/preview

.PHONY: eco-preview-top eco-patch-fail
eco-preview-top: $(ECO_PREVIEW)/sbs_patch_summary.txt

$(ECO_PREVIEW)/sbs_frozen.json: $(ECO_FROZEN_SYNTH)/sbs/synth.v $(ECO_FROZEN_SYNTH)/sbs_bank/synth.v
	@mkdir -p $(@D)
	@echo "eco: frozen sbs netlist to JSON"
	@taskset -c $(ECO_CPUS) yosys -q -p "$(foreach lib,$(SYNTH_LIBS) $(SRAM_LIB),read_liberty -lib $(lib);) \
	  read_verilog -lib $(ECO_FROZEN_SYNTH)/sbs_bank/synth.v; read_verilog $<; hierarchy -top sbs; write_json $@.tmp"
	@mv $@.tmp $@

$(ECO_PREVIEW)/sbs_patch_summary.txt: $(ECO_SYNTH)/sbs/synth.json $(ECO_PREVIEW)/sbs_frozen.json eco/cone_patch.py
	@echo "eco: sbs patch previewed against the frozen netlist"
	@set -o pipefail; taskset -c $(ECO_CPUS) python3 eco/cone_patch.py --patched $< --frozen $(ECO_PREVIEW)/sbs_frozen.json \
	  --top sbs --liberty $(LIBS_SS) --report $@.tmp 2>&1 | tee $(ECO_PREVIEW)/sbs_patch.log
	@mv $@.tmp $@

# Show that a wrong class term fails the simulation
# The inverting majority gate gives the complement of every class term, so
# the patched registers must then differ from the patched netlist.
eco-patch-fail: $(ECO_SYNTH)/sbs_bank/synth.json eco/cone_patch.py
	@mkdir -p $(ECO_PREVIEW)
	@test -f $(ECO_FROZEN_PNR)/sbs_bank/final.odb || { echo "eco-patch-fail: no frozen database"; exit 1; }
	@taskset -c $(ECO_CPUS) openroad -python -no_splash -exit eco/cone_patch.py --patched $< \
	  --odb $(ECO_FROZEN_PNR)/sbs_bank/final.odb --top sbs_bank --liberty $(LIBS_SS) --majority MAJIxp5_ASAP7_75t_R \
	  --report $(ECO_PREVIEW)/wrong_summary.txt --patch $(ECO_PREVIEW)/wrong_patch.txt > $(ECO_PREVIEW)/wrong.log 2>&1; \
	  status=$$?; cat $(ECO_PREVIEW)/wrong.log | grep cone_patch; \
	  if [ $$status -eq 0 ]; then echo "eco-patch-fail: the wrong patch passed"; exit 1; fi; \
	  grep -q "sinks differ from the patched netlist" $(ECO_PREVIEW)/wrong.log \
	    || { echo "eco-patch-fail: the wrong patch stopped for another reason"; exit 1; }
	@echo "eco-patch-fail: PASS, the wrong class terms were caught by the simulation"

# The bank stops before its views if the route left a violation
$(ECO_PNR)/sbs_bank/eco_drc.ok: $(ECO_PNR)/sbs_bank/final.odb
	@test -f $(ECO_PNR)/sbs_bank/reports/eco_drc.rpt
	@! grep -q "violation type" $(ECO_PNR)/sbs_bank/reports/eco_drc.rpt
	@touch $@

# Stream the layouts as the frozen flow does
$(ECO_PNR)/sbs_bank/sbs_bank.gds: $(ECO_PNR)/sbs_bank/eco_drc.ok
	@echo "eco: sbs_bank GDS"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	@set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sbs_bank \
	  -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(@D)/sbs_bank.tmp.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/gds.log
	@! grep -q "ERROR" $(@D)/logs/gds.log
	@mv $(@D)/sbs_bank.tmp.gds $@

$(ECO_PNR)/sbs/gds.sum: $(ECO_PNR)/sbs/final.odb $(ECO_PNR)/sbs_bank/sbs_bank.gds $(ECO_BANK_VIEWS)/sbs_bank.lef scripts/place_gds_blocks.py FORCE
	@$(call eco_sum,$(filter-out FORCE,$^) $(ECO_PNR)/sbs/final.def,$(CELL_GDS) $(CELL_LEFS))

$(ECO_PNR)/sbs/sbs.gds: $(ECO_PNR)/sbs/gds.sum
	@echo "eco: sbs GDS"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ECO_BANK_VIEWS)/sbs_bank.lef,<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	@set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sbs \
	  -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS) $(ECO_PNR)/sbs_bank/sbs_bank.gds" -rd seal_file= \
	  -rd out_file=$(@D)/sbs.tmp.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/gds.log
	@! grep -q "ERROR" $(@D)/logs/gds.log
	@set -o pipefail; $(PYTHON_EXE) scripts/place_gds_blocks.py $(@D)/sbs.tmp.gds $(@D)/final.def sbs_bank \
	  2>&1 | tee -a $(@D)/logs/gds.log
	@mv $(@D)/sbs.tmp.gds $@

# Routed abstract of the patched bank, one corner a session
$(ECO_BANK_VIEWS)/abstract.sum: $(ECO_PNR)/sbs_bank/eco_drc.ok flow/routed_abstract.tcl flow/timing_model.tcl flow/timing.tcl $(sbs_bank_inputs) FORCE
	@mkdir -p $(@D)
	@$(call eco_sum,$(filter-out FORCE $(ECO_PNR)/sbs_bank/eco_drc.ok,$^) $(ECO_PNR)/sbs_bank/final.odb,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(ARC_DELAY_SS) $(ARC_DELAY_TT) $(ARC_DELAY_FF) threads=$(ECO_THREADS))

$(ECO_BANK_VIEWS)/sbs_bank.lef: $(ECO_BANK_VIEWS)/abstract.sum
	@mkdir -p $(@D)
	@set -o pipefail; for corner in SS TT FF; do \
	  echo "eco: sbs_bank routed abstract at $$corner"; \
	  libs=LIBS_$$corner; arc=ARC_DELAY_$$corner; \
	  env DESIGN=sbs_bank CORNER=$$corner SDC=$(BANK_SDC) LIBS="$${!libs}" SET_RC=$(SET_RC) RCX_RULES=$(RCX_RULES) \
	    INPUT_ODB=$(ECO_PNR)/sbs_bank/final.odb ABSTRACT=$(@D) \
	    $(ECO_OPENROAD) flow/routed_abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log || exit 1; \
	  env DESIGN=sbs_bank CORNER=$$corner SDC=$(BANK_SDC) LIBS="$${!libs}" SET_RC=$(SET_RC) INPUT_ODB=$(ECO_PNR)/sbs_bank/final.odb \
	    SPEF=$(@D)/sbs_bank_$$corner.spef LIBERTY=$(@D)/sbs_bank_$$corner.lib ARC_DELAY=$${!arc} \
	    $(ECO_OPENROAD) flow/timing_model.tcl > $(@D)/model_$$corner.log 2>&1 \
	    || { tail -n 20 $(@D)/model_$$corner.log; exit 1; }; \
	  grep '^timing_model:' $(@D)/model_$$corner.log; \
	done
	@touch $@

$(ECO_BANK_VIEWS)/sbs_bank_%.lib: $(ECO_BANK_VIEWS)/sbs_bank.lef
	@test -f $@

# Testbenches on the patched sources
# The bench rules of the copy run inside it, with the ECO's lists of runs.
# Both levels run even when one fails.
eco-bench: $(ECO_DIR)/src.done
	$(MAKE) -k -C $(ECO_SRC) -f tb/bench.mk bench BUILD=$(abspath $(ECO_DIR)) \
	  BENCH_CPUS=$(ECO_CPUS) BENCH_JOBS=3

# Database comparison
# The frozen databases are only read, so they are not prerequisites, to
# avoid rebuilding the frozen flow from here.
ECO_COMPARE := taskset -c $(ECO_CPUS) openroad -python -no_splash -exit eco/compare_db.py
ECO_TEST := $(ECO_DIR)/compare_test

eco-compare-bank: $(ECO_DIR)/pnr/sbs_bank/final.odb
	$(ECO_COMPARE) --frozen $(ECO_FROZEN_PNR)/sbs_bank/final.odb --eco $< --report $(ECO_DIR)/compare_sbs_bank.txt

eco-compare-top: $(ECO_DIR)/pnr/sbs/final.odb $(ECO_DIR)/pnr/sbs_bank/final.odb
	$(ECO_COMPARE) --frozen $(ECO_FROZEN_PNR)/sbs/final.odb --eco $< \
	  --partition sbs_bank $(ECO_FROZEN_PNR)/sbs_bank/final.odb $(ECO_DIR)/pnr/sbs_bank/final.odb \
	  --partition-instances 8 --report $(ECO_DIR)/compare_sbs.txt

# Test the comparison on two bank databases made to differ
# The altered copy gains three inverters, loses one spare cell, and has one
# buffer resized and one inverter moved. The SRAM master, placed twice,
# stands in for a partition whose databases differ. A moved pin must then
# fail.
eco-compare-test: eco/compare_db.py eco/alter_db.py
	@mkdir -p $(ECO_TEST)
	taskset -c $(ECO_CPUS) openroad -python -no_splash -exit eco/alter_db.py \
	  $(ECO_FROZEN_PNR)/sbs_bank/final.odb $(ECO_TEST)/altered.odb
	$(ECO_COMPARE) --frozen $(ECO_FROZEN_PNR)/sbs_bank/final.odb --eco $(ECO_TEST)/altered.odb \
	  --partition fakeregfile_128x64 $(ECO_FROZEN_PNR)/sbs_bank/final.odb $(ECO_TEST)/altered.odb \
	  --partition-instances 2 --report $(ECO_TEST)/altered.txt
	@for figure in 'cells_added 3' 'cells_removed 1' 'cells_resized 1' 'cells_moved 1' 'partition_instances_changed 2'; do \
	  grep -qx "$$figure" $(ECO_TEST)/altered.txt || { echo "eco-compare-test: no line '$$figure'"; exit 1; }; \
	done
	taskset -c $(ECO_CPUS) openroad -python -no_splash -exit eco/alter_db.py \
	  $(ECO_FROZEN_PNR)/sbs_bank/final.odb $(ECO_TEST)/pin_moved.odb --move-pin
	@if $(ECO_COMPARE) --frozen $(ECO_FROZEN_PNR)/sbs_bank/final.odb --eco $(ECO_TEST)/pin_moved.odb \
	    --report $(ECO_TEST)/pin_moved.txt; then \
	  echo "eco-compare-test: a moved pin passed"; exit 1; fi
	@echo "eco-compare-test: PASS, the counts match the changes made and a moved pin fails"

# Checks of the ECO assembly
# The frozen levels' targets run on the ECO's databases, each with its own
# output folder, so that no result of the frozen design is overwritten.
.PHONY: eco-flat-timing eco-scan-shift eco-four-state signoff-eco-bank signoff-eco-top
eco_assembly := SIM_BANK_NETLIST=$(ECO_PNR)/sbs_bank/final.v SIM_TOP_NETLIST=$(ECO_PNR)/sbs/final.v \
  NETLIST_SIM=$(ECO_DIR)/netlist_sim

eco-flat-timing: $(ECO_PNR)/sbs/final.odb $(ECO_PNR)/sbs_bank/final.odb
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_DIR)/flat \
	  FLAT_BANK_NETLIST=$(ECO_PNR)/sbs_bank/final.v FLAT_BANK_SPEF=$(ECO_PNR)/sbs_bank/reports/final.spef \
	  FLAT_TOP_NETLIST=$(ECO_PNR)/sbs/final.v FLAT_TOP_SPEF=$(ECO_PNR)/sbs/reports/final.spef

eco-scan-shift: $(ECO_PNR)/sbs/final.odb $(ECO_PNR)/sbs_bank/final.odb
	$(MAKE) --no-print-directory scan-shift-bank $(eco_assembly)
	$(MAKE) --no-print-directory scan-shift-top $(eco_assembly)

eco-four-state: $(ECO_PNR)/sbs/final.odb $(ECO_PNR)/sbs_bank/final.odb
	$(MAKE) --no-print-directory four-state-bank $(eco_assembly)
	$(MAKE) --no-print-directory four-state-top $(eco_assembly)

# Sign-off of each ECO level, with the frozen level's limits
signoff-eco-bank: $(ECO_SYNTH)/sbs_bank/synth.v $(ECO_PNR)/sbs_bank/final.odb $(ECO_PNR)/sbs_bank/sbs_bank.gds
	$(call signoff_level,sbs_bank_eco)

signoff-eco-top: $(ECO_SYNTH)/sbs/synth.v $(ECO_PNR)/sbs/final.odb $(ECO_PNR)/sbs/sbs.gds \
  $(ECO_BANK_VIEWS)/sbs_bank.lef $(ECO_PNR)/sbs_bank/sbs_bank.gds
	$(call signoff_level,sbs_eco)
