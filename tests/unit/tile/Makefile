ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/tile_rtl
JOBS  := 3

RTL    := $(sort $(wildcard $(ROOT)/rtl/tile/*.v)) $(ROOT)/rtl/lib/divot_clock_gate.v $(ROOT)/rtl/lib/divot_sram_256x128.v
MODELS := $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.v $(CURDIR)/fakeram_256x128.v
BENCH  := $(CURDIR)/tile_tb.sv
CELLS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SRAM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
READ   := read_liberty -lib $(CELLS); read_liberty -lib $(SRAM); read_slang $(RTL) --top divot_tile

.PHONY: all lint parse size sim clean

all: lint parse sim

lint:
	verilator --lint-only -Wall --top-module divot_tile $(CURDIR)/lint.vlt $(RTL) $(MODELS)

parse:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/parse.log -p "$(READ); hierarchy -check -top divot_tile"

size:
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/size.log -p "$(READ); synth -top divot_tile -flatten; tee -o $(BUILD)/size.txt stat"

$(BUILD)/sim/Vtile_tb: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module tile_tb \
	  -Mdir $(BUILD)/sim $(CURDIR)/lint.vlt $(BENCH) $(RTL) $(MODELS)

sim: $(BUILD)/sim/Vtile_tb
	cd $(BUILD) && ./sim/Vtile_tb +verilator+seed+$(or $(SEED),1)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/parse.log $(BUILD)/size.log $(BUILD)/size.txt
