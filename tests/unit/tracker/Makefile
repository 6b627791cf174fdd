# ---------------------------------------------------------------------------
# Makefile  Tracker unit test
# ---------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/tracker
THREADS := 2
COUNT   := 3000
SEED    := 1

SOURCES := $(ROOT)/rtl/jce_cordic.sv \
           $(ROOT)/rtl/jce_divider.sv \
           $(ROOT)/rtl/jce_multiplier.sv \
           $(ROOT)/rtl/jce_tracker.sv \
           tb_tracker.sv

.PHONY: test
test: $(BUILD)/cases.hex $(BUILD)/obj/Vtb_tracker
	$(BUILD)/obj/Vtb_tracker +cases=$(BUILD)/cases.hex

$(BUILD)/cases.hex: generate_cases.py $(ROOT)/model/tracker.py
	mkdir -p $(BUILD)
	python3 generate_cases.py --output $@ --count $(COUNT) --seed $(SEED)

$(BUILD)/obj/Vtb_tracker: $(SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) \
	  --top-module tb_tracker -Mdir $(BUILD)/obj $(SOURCES)
