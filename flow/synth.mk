# Synthesis of both levels

SYNTH_DIR := $(BUILD)/synth
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Unpacked SS libraries: logic in three Vt flavours, flops in LVT only
SYNTH_LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(notdir $(basename $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))))
SYNTH_LIB_NAMES += $(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib))
SYNTH_LIBS := $(addprefix $(SYNTH_LIB_DIR)/,$(SYNTH_LIB_NAMES))

# Delay target handed to ABC, below the 941 ps period to leave room for
# clock-to-output, setup, uncertainty, derates and the wires that placement adds
SYNTH_DELAY_PS ?= 560

.PHONY: synth-bank synth-top
synth-bank: $(SYNTH_DIR)/sbs_bank/synth.v
synth-top: $(SYNTH_DIR)/sbs/synth.v

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

# RTL of each level, as its design file lists it
$(SYNTH_DIR)/sbs_bank/synth.v: $(shell jq -r '.files[]' designs/sbs_bank.json)
$(SYNTH_DIR)/sbs/synth.v: $(shell jq -r '.files[]' designs/sbs.json)

# The top keeps every partition as a box with the ports of its RTL
$(SYNTH_DIR)/sbs/synth.v: SYNTH_BLACKBOXES := sbs_bank
$(SYNTH_DIR)/sbs_bank/synth.v: SYNTH_BLACKBOXES :=

$(SYNTH_DIR)/%/synth.v: designs/%.json flow/synth.tcl flow/synth_timing.tcl scripts/count_cells.py constraints/%_func.sdc constraints/%.sdc $(SYNTH_LIBS)
	mkdir -p $(@D)
	@echo "synth: $* with yosys, log in $(@D)/yosys.log"
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) \
	SYNTH_FILES="$(shell jq -r '.files | join(" ")' designs/$*.json)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
	yosys -c flow/synth.tcl -l $(@D)/yosys.log > /dev/null
	@echo "synth: counting cells of $*"
	python3 scripts/count_cells.py $(@D)/synth.v \
	  --liberty $(SYNTH_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib \
	  --macro fakeregfile_128x64 sbs_bank --max-slvt-pct 35 --out $(@D)/cells.txt \
	  || { rm -f $@; exit 1; }
	@echo "synth: timing $* at SS before placement"
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) \
	sta -no_splash -threads $(THREADS) -exit flow/synth_timing.tcl > $(@D)/timing.txt 2>&1 \
	  || { rm -f $@; exit 1; }
	@grep -E "^(worst slack|tns)" $(@D)/timing.txt
