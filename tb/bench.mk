# Testbench builds and runs

SHELL := /bin/bash
BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_CPUS ?= 0-3
BENCH_JOBS ?= 4
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--x-initial unique --x-assign unique -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	--MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Read one field of a design's description as words
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(eval(sys.argv[2])))' $(1) '$(2)' 2>/dev/null)

.PHONY: bench bench-bank bench-top cases

bench: bench-bank bench-top

# Run every plusargs entry of a design's bench, a log each, and print its verdict.
# A run passes when its last line, the simulator's summary and figures aside, is
# BENCH PASS, and nothing before it failed.
define run_bench
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["clocks"][0]["period_ns"]); print("\n".join(d["bench"]["plusargs"]))' \
	  $(1) > $(3)/runs.txt || { echo "BENCH FAIL $(1) cannot be read"; exit 1; }
	@period=$$(head -n 1 $(3)/runs.txt); failed=0; total_start=$$(date +%s.%N); \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  (cd $(CURDIR) && taskset -c $(BENCH_CPUS) $(2) $$arguments +period_ns=$$period) > $(3)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=PASS; \
	  last=$$(grep -v -E '^(- |FIGURE |\s*$$)' $(3)/$$name.log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	     || grep -q -E 'BENCH FAIL|%Error|%Fatal|readmem file not found' $(3)/$$name.log; then verdict=FAIL; failed=1; fi; \
	  figures=$$(grep -h "^FIGURE" $(3)/$$name.log | tr '\n' ' '); \
	  printf '%-24s %s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$figures"; \
	done < <(tail -n +2 $(3)/runs.txt); \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
endef

bench-bank: $(BENCH_DIR)/sbs_bank/Vsbs_bank_tb
	$(call run_bench,designs/sbs_bank.json,$<,$(BENCH_DIR)/sbs_bank)

bench-top: $(BENCH_DIR)/sbs/Vsbs_tb
	$(call run_bench,designs/sbs.json,$<,$(BENCH_DIR)/sbs)

cases:
	python3 model/gen_cases.py

# Model the kit clock gate as a latch and an AND
$(BENCH_DIR)/kit_cells.sv:
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

BANK_SOURCES = $(call design_field,designs/sbs_bank.json,d["files"] + d["bench"]["files"])
TOP_SOURCES = $(call design_field,designs/sbs.json,d["files"] + d["bench"]["files"])

$(BENCH_DIR)/sbs_bank/Vsbs_bank_tb: designs/sbs_bank.json $(BENCH_DIR)/kit_cells.sv $(wildcard rtl/*.sv tb/*.sv)
	@test -n "$(BANK_SOURCES)" || { echo "BENCH FAIL designs/sbs_bank.json gives no sources"; exit 1; }
	verilator $(VERILATOR_FLAGS) --top-module sbs_bank_tb -Mdir $(@D) -o $(@F) \
	  $(BENCH_DIR)/kit_cells.sv $(BANK_SOURCES) > $(@D).build.log 2>&1 || { tail -30 $(@D).build.log; exit 1; }

$(BENCH_DIR)/sbs/Vsbs_tb: designs/sbs.json $(BENCH_DIR)/kit_cells.sv $(wildcard rtl/*.sv tb/*.sv)
	@test -n "$(TOP_SOURCES)" || { echo "BENCH FAIL designs/sbs.json gives no sources"; exit 1; }
	verilator $(VERILATOR_FLAGS) --top-module sbs_tb -Mdir $(@D) -o $(@F) \
	  $(BENCH_DIR)/kit_cells.sv $(TOP_SOURCES) > $(@D).build.log 2>&1 || { tail -30 $(@D).build.log; exit 1; }
