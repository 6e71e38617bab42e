# Floorplan, power grid and placement of both levels

SHELL := /bin/bash
BUILD ?= build
PNR ?= $(BUILD)/pnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Pin every OpenROAD run to its own cores, so that a run repeats exactly
PNR_THREADS ?= 4
PNR_CPUS ?= 0-$(shell echo $$(($(PNR_THREADS) - 1)))
OPENROAD := taskset -c $(PNR_CPUS) openroad -no_init -no_splash -threads $(PNR_THREADS) -exit

# Kit views
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC := $(PLATFORM_DIR)/setRC.tcl
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_2*.lib))
export LIBS_SS := $(call corner_libs,SS) $(SRAM_LIB)
export LIBS_TT := $(call corner_libs,TT) $(SRAM_LIB)
export LIBS_FF := $(call corner_libs,FF) $(SRAM_LIB)

# Inputs from synthesis and constraints
BANK_NETLIST ?= $(BUILD)/synth/sbs_bank/synth.v
BANK_SDC ?= constraints/sbs_bank_func.sdc
TOP_NETLIST ?= $(BUILD)/synth/sbs/synth.v
TOP_SDC ?= constraints/sbs_func.sdc
BANK_ABSTRACT := $(PNR)/sbs_bank/abstract
BANK_ROUTED_ABSTRACT := $(PNR)/sbs_bank/abstract_routed

# The top is placed against the routed partition's views
TOP_BANK_VIEWS ?= $(BANK_ROUTED_ABSTRACT)

# Every stage of a level reads these, and the OpenDB scripts share queries
PNR_COMMON := flow/timing.tcl
PY_QUERY := scripts/design_query.py
sbs_bank_inputs := $(BANK_SDC) constraints/sbs_bank.sdc
sbs_bank_env := SDC=$(BANK_SDC) LIBS="$(LIBS_SS)"
sbs_inputs := $(TOP_SDC) $(wildcard constraints/sbs.sdc) $(TOP_BANK_VIEWS)/sbs_bank.lef $(TOP_BANK_VIEWS)/sbs_bank_SS.lib
sbs_env := SDC=$(TOP_SDC) LIBS="$(LIBS_SS) $(TOP_BANK_VIEWS)/sbs_bank_SS.lib"

# Spare group for metal changes
SPARE_CELLS := $(foreach cell,INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 OA22x2 XOR2x2 BUFx2,$(cell)_ASAP7_75t_L)

# Settings of sbs_bank, by stage
bank_floorplan := UTILIZATION=0.52 ASPECT_RATIO=1.0 CORE_MARGIN_X=0.864 CORE_MARGIN_Y=1.08 \
  WIDTH_STEP=0.432 HEIGHT_STEP=0.54
bank_macros := MACRO_HALO=1.08 MACRO_GRID="0.048 0.048" HOLD_BUFFERS_PER_INPUT=5 HOLD_BUFFER=BUFx2_ASAP7_75t_L KEEPOUT_DENSITY=0.5
bank_pins := PIN_LAYER=M5 PIN_SPAN=0.9
bank_tapcell := TAP_CELL=TAPCELL_ASAP7_75t_L TAP_DISTANCE=25 MACRO_HALO=1.08
bank_pdn := PDN_PIN_LAYER=M6 MACRO_HALO=1.08
bank_scan_chains := CHAIN_CLOCKS="clk clk" SCAN_BAND=5.4 SCAN_BUFFER=BUFx2_ASAP7_75t_L PLACE_DENSITY=0.62
bank_global_place := PLACE_DENSITY=0.62 SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6
bank_detail_place := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 SPARE_ANCHOR=u_tree.* SPARE_GROUPS=8 SPARE_CELLS="$(SPARE_CELLS)" \
  SPARE_EAST_OF_PARTITIONS=0
bank_abstract := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 CLOCK_WIRE_LAYER=M5 \
  CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"

# Settings of sbs, by stage
TOP_STRIP := 22
TOP_CHANNEL := 12
top_floorplan := STRIP_HEIGHT=$(TOP_STRIP) CHANNEL_WIDTH=$(TOP_CHANNEL) CORE_MARGIN_X=1.728 CORE_MARGIN_Y=1.08 \
  WIDTH_STEP=1.728 HEIGHT_STEP=1.08 MACRO_LEFS=$(TOP_BANK_VIEWS)/sbs_bank.lef
top_macros := MACRO_HALO=1.08 MACRO_GRID="0.432 0.27" WEST_SHARE=0.57 CHANNEL_WIDTH=$(TOP_CHANNEL)
top_pins := PIN_LAYER_H=M4 PIN_LAYER_V=M5 PIN_SPAN=0.9
top_tapcell := TAP_CELL=TAPCELL_ASAP7_75t_L TAP_DISTANCE=25 MACRO_HALO=1.08
top_pdn := PDN_PIN_LAYER=M9
# The top's cells fill about 14% of the area outside the partitions, but at a
# target density of 0.55 the placer packed the ingress logic into the middle
# of the west region and the route table into a cluster in the north strip:
# 5 um bins up to 0.91 full, with 238 signal pins a bin at the 90th
# percentile of the west region. At 0.35 the west region spreads over its
# height (0.45 full and 166 pins at the 90th percentile), the router's first
# iteration left 19,667 violations in 22 minutes against 23,750 in 31, and
# setup at global route improved from -34.4 to -21.9 ps (runs/sbs_route.rst).
TOP_DENSITY := 0.35
top_scan_chains := CHAIN_CLOCKS="clk clk clk apb_clk" SCAN_BAND=5.4 SCAN_BUFFER=BUFx2_ASAP7_75t_L PLACE_DENSITY=$(TOP_DENSITY)
top_global_place := PLACE_DENSITY=$(TOP_DENSITY) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 CLUSTER_FLOPS=u_merge.* CLUSTER_GAP=2 CLUSTER_WIDTH=12
top_detail_place := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SPARE_ANCHOR=u_merge.* SPARE_GROUPS=4 SPARE_CELLS="$(SPARE_CELLS)" \
  SPARE_EAST_OF_PARTITIONS=1
top_global_route := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENT=0.25
top_congestion := SIGNAL_LAYERS=M2-M7 TILE_SIZE=4.32

.PHONY: place-bank abstract-bank place-top groute-top congestion-top check-floorplan check-floorplan-top check-floorplan-fail images FORCE
FORCE:

place-bank: $(PNR)/sbs_bank/9_place.odb
abstract-bank: $(BANK_ABSTRACT)/sbs_bank.lef
place-top: $(PNR)/sbs/9_place.odb
groute-top: $(PNR)/sbs/10_global_route.odb

# One stage: $(call pnr_stage,DESIGN,STAGE,PREVIOUS,SCRIPT,INPUTS,SETTINGS)
# A stage reruns only when the checksum of its script, inputs, settings,
# thread count or the previous stage's database changes, never on a date
# alone. The thread count is in the checksum because a stage's result may
# depend on it; the CPU set is not.
define pnr_stage
$(PNR)/$(1)/$(2).sum: $(if $(3),$(PNR)/$(1)/$(3).odb) $(4) $(5) $($(1)_inputs) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $(PNR_COMMON) $(4) $(5) $($(1)_inputs) $(if $(3),$(PNR)/$(1)/$(3).odb) | cut -d' ' -f1; echo '$(6) $($(1)_env) threads=$(PNR_THREADS)'; } | scripts/update_sum.sh $$@

$(PNR)/$(1)/$(2).odb: $(PNR)/$(1)/$(2).sum
	@echo "pnr: $(1) $(2)"
	@set -o pipefail; start=$$$$(date +%s); \
	env DESIGN=$(1) STAGE=$(2) INPUT_ODB=$(if $(3),$(PNR)/$(1)/$(3).odb) OUTPUT_ODB=$$@.tmp \
	  REPORTS=$(PNR)/$(1)/reports $($(1)_env) $(6) \
	  $(OPENROAD) $(if $(filter %.py,$(4)),-python) $(4) 2>&1 | tee $(PNR)/$(1)/logs/$(2).log && \
	echo "pnr: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR)/$(1)/logs/$(2).log
	@mv $$@.tmp $$@
endef

# Bank partition
$(eval $(call pnr_stage,sbs_bank,1_floorplan,,flow/floorplan.tcl,$(BANK_NETLIST),$(bank_floorplan) NETLIST=$(BANK_NETLIST) MACRO_LEFS=$(SRAM_LEF)))
$(eval $(call pnr_stage,sbs_bank,2_macros,1_floorplan,scripts/place_macros.py,$(PY_QUERY),$(bank_macros)))
$(eval $(call pnr_stage,sbs_bank,3_pins,2_macros,scripts/place_pins.py,$(PY_QUERY),$(bank_pins)))
$(eval $(call pnr_stage,sbs_bank,4_tapcell,3_pins,flow/tapcell.tcl,,$(bank_tapcell)))
$(eval $(call pnr_stage,sbs_bank,5_pdn,4_tapcell,flow/pdn_bank.tcl,,$(bank_pdn)))
$(eval $(call pnr_stage,sbs_bank,6_scan,5_pdn,scripts/scan_swap.py,$(PY_QUERY),))
$(eval $(call pnr_stage,sbs_bank,7_scan_chains,6_scan,scripts/scan_stitch.py,$(PY_QUERY),$(bank_scan_chains)))
$(eval $(call pnr_stage,sbs_bank,8_global_place,7_scan_chains,flow/global_place.tcl,flow/checks.tcl,$(bank_global_place)))
$(eval $(call pnr_stage,sbs_bank,9_place,8_global_place,flow/detail_place.tcl,,$(bank_detail_place)))

# Top level on the placed partition's abstract
$(eval $(call pnr_stage,sbs,1_floorplan,,flow/floorplan.tcl,$(TOP_NETLIST),$(top_floorplan) NETLIST=$(TOP_NETLIST)))
$(eval $(call pnr_stage,sbs,2_macros,1_floorplan,scripts/place_macros.py,$(PY_QUERY),$(top_macros)))
$(eval $(call pnr_stage,sbs,3_pins,2_macros,scripts/place_pins.py,$(PY_QUERY),$(top_pins)))
$(eval $(call pnr_stage,sbs,4_tapcell,3_pins,flow/tapcell.tcl,,$(top_tapcell)))
$(eval $(call pnr_stage,sbs,5_pdn,4_tapcell,flow/pdn_top.tcl,,$(top_pdn)))
$(eval $(call pnr_stage,sbs,6_scan,5_pdn,scripts/scan_swap.py,$(PY_QUERY),))
$(eval $(call pnr_stage,sbs,7_scan_chains,6_scan,scripts/scan_stitch.py,$(PY_QUERY),$(top_scan_chains)))
$(eval $(call pnr_stage,sbs,8_global_place,7_scan_chains,flow/global_place.tcl,flow/checks.tcl,$(top_global_place)))
$(eval $(call pnr_stage,sbs,9_place,8_global_place,flow/detail_place.tcl,,$(top_detail_place)))
$(eval $(call pnr_stage,sbs,10_global_route,9_place,flow/global_route.tcl,,$(top_global_route)))

# Floorplan and scan targets on the placed design
bank_check := env $(bank_floorplan) $(bank_pdn) $(bank_scan_chains) $(bank_global_place)
top_check := env $(top_floorplan) $(top_pdn) $(top_scan_chains) $(top_global_place)

check-floorplan: $(PNR)/sbs_bank/9_place.odb
	$(bank_check) openroad -python -exit scripts/check_floorplan.py sbs_bank $<

check-floorplan-top: $(PNR)/sbs/9_place.odb
	$(top_check) openroad -python -exit scripts/check_floorplan.py sbs $<

# Show that the check fails on each kind of fault
check-floorplan-fail: $(PNR)/sbs_bank/9_place.odb
	@for fault in orientation pin_order scan_chain layers; do \
	  if $(bank_check) openroad -python -exit scripts/check_floorplan.py sbs_bank $< --inject $$fault \
	      > $(PNR)/sbs_bank/logs/check_$$fault.log 2>&1; then \
	    echo "check-floorplan-fail: $$fault passed, the check is blind to it"; exit 1; \
	  fi; \
	  grep "FAIL" $(PNR)/sbs_bank/logs/check_$$fault.log | sed "s/^/$$fault: /"; \
	done

# Placement pictures for the run records
images: runs/sbs_bank_place.png runs/sbs_place.png

runs/%_place.png: $(PNR)/%/9_place.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd map=$(PNR)/$*/reports/place_map.txt -rd image=$@ -rd title=$*

# Congestion map of the first top route, rebuilt when the checksum of the
# routed database, the scripts or the settings changes
congestion-top: runs/sbs_congestion.png

$(PNR)/sbs/congestion.sum: $(PNR)/sbs/10_global_route.odb flow/congestion_map.tcl scripts/congestion_image.py FORCE
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(top_congestion)'; } | scripts/update_sum.sh $@

runs/sbs_congestion.png: $(PNR)/sbs/congestion.sum
	@echo "pnr: sbs congestion map"
	@set -o pipefail; env INPUT_ODB=$(PNR)/sbs/10_global_route.odb MAP=$(PNR)/sbs/reports/congestion_map.txt $(top_congestion) \
	  $(OPENROAD) flow/congestion_map.tcl 2>&1 | tee $(PNR)/sbs/logs/congestion_map.log
	klayout -zz -r scripts/congestion_image.py -rd map=$(PNR)/sbs/reports/congestion_map.txt -rd image=$@

# Abstract of the placed partition: its LEF and one timing view a corner
$(BANK_ABSTRACT)/abstract.sum: $(PNR)/sbs_bank/9_place.odb flow/abstract.tcl $(PNR_COMMON) $(sbs_bank_inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(bank_abstract) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) threads=$(PNR_THREADS)'; } | scripts/update_sum.sh $@

$(BANK_ABSTRACT)/sbs_bank.lef: $(BANK_ABSTRACT)/abstract.sum
	@set -o pipefail; for corner in SS TT FF; do \
	  echo "pnr: sbs_bank abstract at $$corner"; \
	  libs=LIBS_$$corner; \
	  env DESIGN=sbs_bank CORNER=$$corner INPUT_ODB=$(PNR)/sbs_bank/9_place.odb ABSTRACT=$(@D) \
	    SDC=$(BANK_SDC) LIBS="$${!libs}" $(bank_abstract) \
	    $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log || exit 1; \
	done
	@touch $@

$(BANK_ABSTRACT)/sbs_bank_SS.lib: $(BANK_ABSTRACT)/sbs_bank.lef
