# Clock tree, routing and hand-off views of the bank partition

ROUTE_THREADS ?= 8
ROUTE_CPUS ?= 4-11
ROUTE_OPENROAD := taskset -c $(ROUTE_CPUS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# The top's detailed route and ECO run on 14 threads, which made the first
# pass's route in 81 minutes; its other stages run on ROUTE_THREADS.
TOP_ROUTE_THREADS ?= 14
TOP_ROUTE_CPUS ?= 0-13
TOP_ROUTE_OPENROAD := taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# Both corners in every session, SS for setup and FF for hold
ROUTE_COMMON := flow/corners.tcl
sbs_bank_route_env := SDC=$(BANK_SDC) LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" CLOCK_PORT=clk

# Settings of sbs_bank, by stage
bank_cts := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 CLOCK_WIRE_LAYER=M5 \
  CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  SRAM_CLOCK_BUFFER=BUFx8_ASAP7_75t_L PORT_BUFFER=BUFx2_ASAP7_75t_L \
  PORT_BUFFER_WIDE=BUFx8_ASAP7_75t_L PORT_BUFFER_WIDE_LOADS=8 SETUP_MARGIN=10 HOLD_MARGIN=10
bank_route := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=10
bank_detail_route := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 END_ITERATION=30 FILL_CELLS="$(FILL_CELLS)"
# The ECO's hold margin is 10 ps, since hold inside a partition can time
# 4 to 6 ps worse in flat timing with the top than alone (an ASAP7 figure
# of the sign-off tool's notes, not measured on this design).
bank_eco := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 SETUP_MARGIN=5 HOLD_MARGIN=10 END_ITERATION=30 ROUTE_ATTEMPTS=3 FILL_WINDOW=3 FILL_CELLS="$(FILL_CELLS)" \
  SPEF=$(PNR)/sbs_bank/12_detail_route.spef ROUTE_DRC=$(PNR)/sbs_bank/reports/route_drc.rpt \
  RESTART_NETS=$(PNR)/sbs_bank/reports/eco_restart_nets.txt
bank_finish := RCX_RULES=$(RCX_RULES) DEF=$(PNR)/sbs_bank/final.def NETLIST=$(PNR)/sbs_bank/final.v
bank_routed_abstract := RCX_RULES=$(RCX_RULES) INPUT_ODB=$(PNR)/sbs_bank/final.odb ABSTRACT=$(BANK_ROUTED_ABSTRACT)

.PHONY: cts-bank route-bank eco-bank final-bank gds-bank abstract-routed-bank

cts-bank: $(PNR)/sbs_bank/10_cts.odb
route-bank: $(PNR)/sbs_bank/12_detail_route.odb
eco-bank: $(PNR)/sbs_bank/13_eco.odb
final-bank: $(PNR)/sbs_bank/final.odb
gds-bank: $(PNR)/sbs_bank/sbs_bank.gds
abstract-routed-bank: $(BANK_ROUTED_ABSTRACT)/sbs_bank.lef

# One stage: $(call route_stage,DESIGN,STAGE,PREVIOUS,SCRIPT,SETTINGS,OTHER_INPUTS)
# As in the placement stages, a stage reruns only when the checksum of its
# script, constraints, settings, thread count or previous database changes.
# DESIGN_STAGE_reports names reports that a later stage reads; they are
# removed before the stage runs, so that a report of an earlier run is never
# read as this run's.
define route_stage
$(PNR)/$(1)/$(2).sum: $(PNR)/$(1)/$(3).odb $(4) $(ROUTE_COMMON) $($(1)_inputs) $(6) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $(ROUTE_COMMON) $(4) $($(1)_inputs) $(6) $(PNR)/$(1)/$(3).odb | cut -d' ' -f1; echo '$(5) $($(1)_route_env) threads=$(or $($(1)_$(2)_threads),$(ROUTE_THREADS))'; } | scripts/update_sum.sh $$@

$(PNR)/$(1)/$(2).odb: $(PNR)/$(1)/$(2).sum
	@echo "pnr: $(1) $(2)"
	@rm -f $($(1)_$(2)_reports)
	@set -o pipefail; start=$$$$(date +%s); \
	env DESIGN=$(1) STAGE=$(2) INPUT_ODB=$(PNR)/$(1)/$(3).odb OUTPUT_ODB=$$@.tmp \
	  REPORTS=$(PNR)/$(1)/reports SET_RC=$(SET_RC) $($(1)_route_env) $(5) \
	  $(or $($(1)_$(2)_openroad),$(ROUTE_OPENROAD)) $(4) 2>&1 | tee $(PNR)/$(1)/logs/$(2).log && \
	echo "pnr: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR)/$(1)/logs/$(2).log
	@mv $$@.tmp $$@
endef

$(eval $(call route_stage,sbs_bank,10_cts,9_place,flow/cts.tcl,$(bank_cts),flow/port_buffers.tcl))
$(eval $(call route_stage,sbs_bank,11_global_route,10_cts,flow/route.tcl,$(bank_route)))
sbs_bank_12_detail_route_reports := $(PNR)/sbs_bank/reports/route_drc.rpt
$(eval $(call route_stage,sbs_bank,12_detail_route,11_global_route,flow/detail_route.tcl,$(bank_detail_route)))
# An ECO stage that stops on a pin without access runs again from its input
# database (scripts/eco_attempts.sh)
sbs_bank_13_eco_openroad := scripts/eco_attempts.sh $(ROUTE_OPENROAD)
sbs_bank_13_eco_reports := $(PNR)/sbs_bank/reports/eco_drc.rpt
$(eval $(call route_stage,sbs_bank,13_eco,12_detail_route,flow/eco_hold.tcl,$(bank_eco),$(PNR)/sbs_bank/12_detail_route.spef flow/eco_restart.tcl scripts/eco_attempts.sh))
$(eval $(call route_stage,sbs_bank,final,13_eco,flow/finish.tcl,$(bank_finish),$(PNR)/sbs_bank/eco_drc.ok))

# Extract a routed level for the ECO
# The extraction reruns when the content of its inputs changes, as the
# stages do: the parasitics file carries the time it was written, so a
# rerun on a fresh checkout would change the ECO stage's checksum.
# Make would delete the checksum as an intermediate file at the end of a run
# that made it, and the next run would extract again.
.PRECIOUS: $(PNR)/%/12_detail_route_spef.sum
$(PNR)/%/12_detail_route_spef.sum: $(PNR)/%/12_detail_route.odb flow/eco_extract.tcl FORCE
	@{ sha256sum $(filter-out FORCE,$^) $(RCX_RULES) | cut -d' ' -f1; echo 'extract threads=$(ROUTE_THREADS)'; } | scripts/update_sum.sh $@

$(PNR)/%/12_detail_route.spef: $(PNR)/%/12_detail_route_spef.sum
	@echo "pnr: $* extraction for the ECO"
	@set -o pipefail; env INPUT_ODB=$(PNR)/$*/12_detail_route.odb SPEF=$@.tmp RCX_RULES=$(RCX_RULES) \
	  $(ROUTE_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(PNR)/$*/logs/eco_extract.log
	@mv $@.tmp $@

# Stop before the final stage if the ECO route left a violation or no report
$(PNR)/%/eco_drc.ok: $(PNR)/%/13_eco.odb
	@test -f $(PNR)/$*/reports/eco_drc.rpt
	@echo "pnr: $* ECO route violations $$(grep -c 'violation type' $(PNR)/$*/reports/eco_drc.rpt)"
	@! grep -q "violation type" $(PNR)/$*/reports/eco_drc.rpt
	@touch $@

# Stream the layout with the kit's cells kept as instances
# The technology file's LEF paths are made absolute, because KLayout takes a
# relative path from the DEF's folder and then drops the vias with a warning.
# The SRAM has no layout in the kit, so its cell may stay empty.
$(PNR)/sbs_bank/sbs_bank.gds: $(PNR)/sbs_bank/final.odb
	@echo "pnr: sbs_bank GDS"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(PNR)/sbs_bank/klayout.lyt
	@set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sbs_bank \
	  -rd in_def=$(PNR)/sbs_bank/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(@D)/sbs_bank.tmp.gds -rd tech_file=$(PNR)/sbs_bank/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR)/sbs_bank/logs/gds.log
	@! grep -q "ERROR" $(PNR)/sbs_bank/logs/gds.log
	@mv $(@D)/sbs_bank.tmp.gds $@

# Routed abstract: the LEF, the parasitics and one timing view a corner,
# each corner in sessions of its own so that no view borrows another
# corner's delays. flow/timing_model.tcl measures each view on the routed
# partition: the clock-to-output arcs take the latest arrival at SS, whose
# top-level checks that matter are setup, and the earliest at TT and FF,
# whose checks that matter are hold.
export ARC_DELAY_SS := max
export ARC_DELAY_TT := min
export ARC_DELAY_FF := min
$(BANK_ROUTED_ABSTRACT)/abstract.sum: $(PNR)/sbs_bank/final.odb flow/routed_abstract.tcl flow/timing_model.tcl flow/timing.tcl $(sbs_bank_inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(bank_routed_abstract) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(ARC_DELAY_SS) $(ARC_DELAY_TT) $(ARC_DELAY_FF) threads=$(ROUTE_THREADS)'; } | scripts/update_sum.sh $@

$(BANK_ROUTED_ABSTRACT)/sbs_bank.lef: $(BANK_ROUTED_ABSTRACT)/abstract.sum
	@mkdir -p $(@D)
	@set -o pipefail; for corner in SS TT FF; do \
	  echo "pnr: sbs_bank routed abstract at $$corner"; \
	  libs=LIBS_$$corner; arc=ARC_DELAY_$$corner; \
	  env DESIGN=sbs_bank CORNER=$$corner SDC=$(BANK_SDC) LIBS="$${!libs}" SET_RC=$(SET_RC) $(bank_routed_abstract) \
	    $(ROUTE_OPENROAD) flow/routed_abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log || exit 1; \
	  env DESIGN=sbs_bank CORNER=$$corner SDC=$(BANK_SDC) LIBS="$${!libs}" SET_RC=$(SET_RC) INPUT_ODB=$(PNR)/sbs_bank/final.odb \
	    SPEF=$(@D)/sbs_bank_$$corner.spef LIBERTY=$(@D)/sbs_bank_$$corner.lib ARC_DELAY=$${!arc} \
	    $(ROUTE_OPENROAD) flow/timing_model.tcl > $(@D)/model_$$corner.log 2>&1 \
	    || { tail -n 20 $(@D)/model_$$corner.log; exit 1; }; \
	  grep '^timing_model:' $(@D)/model_$$corner.log; \
	done
	@touch $@

# Top level, against the routed partition's views at both corners
sbs_route_env := SDC=$(TOP_SDC) LIBS_SLOW="$(LIBS_SS) $(TOP_BANK_VIEWS)/sbs_bank_SS.lib" \
  LIBS_FAST="$(LIBS_FF) $(TOP_BANK_VIEWS)/sbs_bank_FF.lib" CLOCK_PORT=clk
TOP_FAST_VIEW := $(TOP_BANK_VIEWS)/sbs_bank_FF.lib

# Settings of sbs, by stage
# PARTITION_INSERTION is the mean clock arrival at the partition's port
# registers at SS in its routed views (165 to 184 ps). DELAY_STEP is the
# first guess at one delay buffer, which each balance round measures.
# HOLD_CELLS are the kit's hold cells, which the hold repairs may use beside
# buffers; PORT_BUFFER is the buffer that each input port gets. TRUNK_BUFFER
# drives the clock trunk (clock_trunk.tcl), with a repeater at most
# TRUNK_STEP um apart; the registers that match TRUNK_GROUP (the merge's,
# whose rows straddle the border between the east region's halves) share a
# tap of their own. A logic cell more than STRANDED_DISTANCE um beyond its
# pins is brought back ahead of the tree. The leaves of the port registers
# are balanced once more at SS, up to the PORT_PERCENTILE of their slow
# arrival, with PORT_DELAY_STEP as the first guess at one delay buffer there.
top_cts := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 CLOCK_WIRE_LAYER=M5 \
  TRUNK_BUFFER=BUFx12_ASAP7_75t_L TRUNK_STEP=100 TRUNK_GROUP=u_merge.* \
  CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  DELAY_BUFFER=BUFx4_ASAP7_75t_L DELAY_STEP=15 TARGET_PERCENTILE=95 BALANCE_ROUNDS=4 LEAF_ARRIVAL=arrival_min_rise \
  PORT_PERCENTILE=90 PORT_DELAY_STEP=25 STRANDED_DISTANCE=40 \
  BALANCE_PARASITICS=-placement \
  CORE_CHAIN_INPUT=scan_in[2] CORE_CHAIN_OUTPUT=scan_out[2] SCAN_BAND=5.4 \
  PARTITION_CLOCK_BUFFER=BUFx8_ASAP7_75t_L PARTITION_INSERTION=175 BUFFER_DELAY=20 \
  CLOCK_PORTS="clk apb_clk" PORT_BUFFER=BUFx2_ASAP7_75t_R HOLD_CELLS="HB*_ASAP7_75t_R" \
  PARTITION_NEIGHBOURS="u_write_rotator.*/CLK u_read_rotator.*/CLK u_output_rotator.*/CLK u_merge.*/CLK u_dispatch.*/CLK" \
  SETUP_MARGIN=10 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=50
top_route := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=10 SLEW_MARGIN=30 \
  HOLD_CELLS="HB*_ASAP7_75t_R" HOLD_BUFFER_PERCENT=50
# The detailed route stage runs the router's first eight iterations (0 to
# 7), which took the top from 17,865 violations to 0 in 2 hours (commit
# 8a7ad77), and saves its database there.
# The router's own checker reads that database back with 439 markers
# (drt::check_drc on it: 292 end-of-line keep-outs, 75 metal spacings such
# as an 8 nm gap between two via pads of one net along the wire that joins
# them, 30 end-of-line spacings, 28 corner spacings, 14 minimum widths)
# that neither sign-off's routing check nor its DRC found on final views
# made from the same database. On a database with wires, the router's
# first iterations route only the nets without wires and keep every other
# wire. The ECO stage, set to run to iteration 64, read the database back at
# 1,149 markers and stood at 1,114 after iteration 1 (commit 8a7ad77), with
# every net that it had dropped routed; earlier ones were stopped after
# hours at 631 and 34. Set to end after iteration 2, it stopped twice in
# that iteration on DRT-1231 at pins of nets that it had not dropped
# (stage_data[29] of ingress 4, then a scan enable), since that iteration
# reroutes wires around the markers. The top's ECO stage therefore ends
# its route after iteration 1 (END_ITERATION=1), and sign-off's routing
# check, DRC and LVS judge the result.
# PORT_PERCENTILE, PORT_TRIM_BUFFER and PORT_TRIM_STEP set the trim of the
# port registers' leaves on the extracted route (a BUFx4 ahead of a leaf
# driver took 25.7 to 26.0 ps at SS in the clock tree step's port balance).
# LOAD_BUFFER and LOAD_RADIUS are the ECO's buffer for loads over the slew
# limit and the reach of each such buffer; HOLD_DELAY_CELL goes ahead of an
# endpoint that the hold repair leaves under its margin, if the endpoint has
# more than HOLD_DELAY_SETUP ps of setup slack (HB2xp67 took 128 ps of it
# on fill[3] in a probe on the extracted route, placement estimates for the
# new nets), and ahead of a register that captures from a data input with
# less than INPUT_HOLD_MARGIN ps of hold, if it has more than
# INPUT_DELAY_SETUP ps of setup slack (eco_hold_top.tcl).
top_detail_route := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 END_ITERATION=7 FILL_CELLS="$(FILL_CELLS)"
top_eco := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SETUP_MARGIN=5 HOLD_MARGIN=5 LOAD_BUFFER=BUFx4_ASAP7_75t_R LOAD_RADIUS=20 \
  PORT_PERCENTILE=90 PORT_TRIM_BUFFER=BUFx4_ASAP7_75t_L PORT_TRIM_STEP=26 INPUT_HOLD_MARGIN=20 INPUT_DELAY_SETUP=150 \
  HOLD_DELAY_CELL=HB2xp67_ASAP7_75t_R HOLD_DELAY_SETUP=200 HOLD_BUFFER_PERCENT=50 HOLD_CELLS="HB*_ASAP7_75t_R" END_ITERATION=1 ROUTE_ATTEMPTS=3 FILL_WINDOW=3 FILL_CELLS="$(FILL_CELLS)" \
  SPEF=$(PNR)/sbs/12_detail_route.spef ROUTE_DRC=$(PNR)/sbs/reports/route_drc.rpt \
  RESTART_NETS=$(PNR)/sbs/reports/eco_restart_nets.txt SHORT_RESTARTS=1 \
  SHORT_RESTART_LOG=$(PNR)/sbs/reports/eco_short_restarts.txt LEFT_NETS=$(PNR)/sbs/reports/eco_left_nets.txt
# OUTPUT_SETUP_MARGIN is the setup slack at SS under which a path to a data
# output takes SLVT cells: flat timing counts output budgets from a mean
# about 12 ps before the top's own (output_swap_top.tcl).
top_output_swap := OUTPUT_SETUP_MARGIN=20 HOLD_MARGIN=5 SPEF=$(PNR)/sbs/13_eco.spef
# The route repair routes again the nets that the ECO stage left in
# violation (LEFT_NETS), every other wire kept, and ends its route as the
# ECO stage does (route_repair_top.tcl).
top_route_repair := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 END_ITERATION=1 ROUTE_ATTEMPTS=3 \
  LEFT_NETS=$(PNR)/sbs/reports/eco_left_nets.txt RESTART_NETS=$(PNR)/sbs/reports/route_repair_restart_nets.txt
# The route edit takes out and puts in the wire pieces that EDITS lists, at
# spots that keep a violation through every route attempt, and checks each
# window with the router's checker (route_edit_top.tcl).
top_route_edit := EDITS=flow/route_edits_top.txt
top_finish := RCX_RULES=$(RCX_RULES) DEF=$(PNR)/sbs/final.def NETLIST=$(PNR)/sbs/final.v

.PHONY: cts-top route-top eco-top output-swap-top route-repair-top route-edit-top final-top gds-top

cts-top: $(PNR)/sbs/10_cts.odb
route-top: $(PNR)/sbs/12_detail_route.odb
eco-top: $(PNR)/sbs/13_eco.odb
output-swap-top: $(PNR)/sbs/14_output_swap.odb
route-repair-top: $(PNR)/sbs/15_route_repair.odb
route-edit-top: $(PNR)/sbs/16_route_edit.odb
final-top: $(PNR)/sbs/final.odb
gds-top: $(PNR)/sbs/sbs.gds

sbs_12_detail_route_openroad := $(TOP_ROUTE_OPENROAD)
sbs_13_eco_openroad := scripts/eco_attempts.sh $(TOP_ROUTE_OPENROAD)
sbs_13_eco_reports := $(PNR)/sbs/reports/eco_drc.rpt $(PNR)/sbs/reports/eco_short_restarts.txt \
  $(PNR)/sbs/reports/eco_left_nets.txt
sbs_15_route_repair_openroad := scripts/eco_attempts.sh $(TOP_ROUTE_OPENROAD)
sbs_15_route_repair_reports := $(PNR)/sbs/reports/route_repair/eco_drc.rpt $(PNR)/sbs/reports/route_repair/left_nets.txt
sbs_15_route_repair_threads := $(TOP_ROUTE_THREADS)
sbs_12_detail_route_threads := $(TOP_ROUTE_THREADS)
sbs_13_eco_threads := $(TOP_ROUTE_THREADS)

$(eval $(call route_stage,sbs,10_cts,9_place,flow/cts_top.tcl,$(top_cts),$(TOP_FAST_VIEW) flow/clock_balance.tcl flow/clock_trunk.tcl flow/port_buffers.tcl))
$(eval $(call route_stage,sbs,11_global_route,10_cts,flow/route_top.tcl,$(top_route),$(TOP_FAST_VIEW)))
sbs_12_detail_route_reports := $(PNR)/sbs/reports/route_drc.rpt
$(eval $(call route_stage,sbs,12_detail_route,11_global_route,flow/detail_route.tcl,$(top_detail_route),$(TOP_FAST_VIEW)))
$(eval $(call route_stage,sbs,13_eco,12_detail_route,flow/eco_hold_top.tcl,$(top_eco),$(TOP_FAST_VIEW) $(PNR)/sbs/12_detail_route.spef flow/eco_hold.tcl flow/eco_restart.tcl scripts/eco_attempts.sh))
# The top's final views are written even when the ECO's route leaves a
# violation, which sign-off's routing check then reports, so that a whole
# sign-off run still judges everything else. The bank stops instead.
# The output swap reads the ECO stage's route, extracted in a session of
# its own, and changes only cells' threshold flavours (output_swap_top.tcl)
.PRECIOUS: $(PNR)/sbs/13_eco_spef.sum
$(PNR)/sbs/13_eco_spef.sum: $(PNR)/sbs/13_eco.odb flow/eco_extract.tcl FORCE
	@{ sha256sum $(filter-out FORCE,$^) $(RCX_RULES) | cut -d' ' -f1; echo 'extract threads=$(ROUTE_THREADS)'; } | scripts/update_sum.sh $@

$(PNR)/sbs/13_eco.spef: $(PNR)/sbs/13_eco_spef.sum
	@echo "pnr: sbs extraction for the output swap"
	@set -o pipefail; env INPUT_ODB=$(PNR)/sbs/13_eco.odb SPEF=$@.tmp RCX_RULES=$(RCX_RULES) \
	  $(ROUTE_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(PNR)/sbs/logs/output_swap_extract.log
	@mv $@.tmp $@

$(eval $(call route_stage,sbs,14_output_swap,13_eco,flow/output_swap_top.tcl,$(top_output_swap),$(TOP_FAST_VIEW) $(PNR)/sbs/13_eco.spef))
$(eval $(call route_stage,sbs,15_route_repair,14_output_swap,flow/route_repair_top.tcl,$(top_route_repair),$(PNR)/sbs/reports/eco_left_nets.txt flow/eco_restart.tcl scripts/eco_attempts.sh))
$(eval $(call route_stage,sbs,16_route_edit,15_route_repair,flow/route_edit_top.tcl,$(top_route_edit),flow/route_edits_top.txt))
$(eval $(call route_stage,sbs,final,16_route_edit,flow/finish.tcl,$(top_finish),$(TOP_FAST_VIEW) $(PNR)/sbs/reports/eco_drc.rpt))
$(PNR)/sbs/reports/eco_drc.rpt: $(PNR)/sbs/13_eco.odb
	@test -f $@
	@echo "pnr: sbs ECO route violations $$(grep -c 'violation type' $@)"
$(PNR)/sbs/reports/eco_left_nets.txt: $(PNR)/sbs/13_eco.odb
	@test -f $@
	@echo "pnr: sbs ECO route left violations on $$(grep -c . $@) nets that it routed"

# Stream the top with the partition's layout as a cell of its own
$(PNR)/sbs/gds.sum: $(PNR)/sbs/final.odb $(PNR)/sbs_bank/sbs_bank.gds scripts/place_gds_blocks.py FORCE
	@{ sha256sum $(filter-out FORCE,$^) $(PNR)/sbs/final.def $(TOP_BANK_VIEWS)/sbs_bank.lef | cut -d' ' -f1; echo '$(CELL_GDS) $(CELL_LEFS)'; } | scripts/update_sum.sh $@

$(PNR)/sbs/sbs.gds: $(PNR)/sbs/gds.sum
	@echo "pnr: sbs GDS"
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_VIEWS)/sbs_bank.lef,<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(PNR)/sbs/klayout.lyt
	@set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=sbs \
	  -rd in_def=$(PNR)/sbs/final.def -rd in_files="$(CELL_GDS) $(PNR)/sbs_bank/sbs_bank.gds" -rd seal_file= \
	  -rd out_file=$(@D)/sbs.tmp.gds -rd tech_file=$(PNR)/sbs/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR)/sbs/logs/gds.log
	@! grep -q "ERROR" $(PNR)/sbs/logs/gds.log
	@set -o pipefail; $(PYTHON_EXE) scripts/place_gds_blocks.py $(@D)/sbs.tmp.gds $(PNR)/sbs/final.def sbs_bank \
	  2>&1 | tee -a $(PNR)/sbs/logs/gds.log
	@mv $(@D)/sbs.tmp.gds $@

# Routed layout pictures, from the GDS, for the records
runs/sbs_route.png: $(PNR)/sbs/sbs.gds scripts/route_image.py
	klayout -zz -r scripts/route_image.py -rd gds=$< -rd image=$@ -rd title=sbs

runs/sbs_bank_route.png: $(PNR)/sbs_bank/sbs_bank.gds scripts/route_image.py
	klayout -zz -r scripts/route_image.py -rd gds=$< -rd image=$@ -rd title=sbs_bank -rd top=M6

$(BANK_ROUTED_ABSTRACT)/sbs_bank_%.lib: $(BANK_ROUTED_ABSTRACT)/sbs_bank.lef
	@test -f $@
