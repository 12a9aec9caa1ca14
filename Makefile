# Divot-ME: every result is rebuilt from the committed files and the
# installed tools; build/ holds nothing that cannot be made again

SHELL := /bin/bash
.DEFAULT_GOAL := all

# a stage is redone when the content of its inputs changes, not their dates
SOURCE_DATES := $(shell flow/keep_dates.sh)

include flow/tile.mk
include flow/me.mk
include flow/handoff.mk
include flow/equiv.mk
-include model/model.mk
-include checks/checks.mk
-include tests/formal/formal.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all lint bench early early-tile early-me signoff signoff-tile signoff-me signoff-me-revb

all: tile-views me me-revb me-views me-revb-views

# RTL lint of the whole block
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module divot_me \
	  $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/me/*.v)) \
	  tb/cells/ICGx1_ASAP7_75t_R.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

# the bench on RTL, with the locked limits compared
bench:
	signoff run signoff/divot_me.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# constraints and taps of each placed level
early: early-tile early-me

early-tile: $(TILE_BUILD)/4_place.def
	signoff run signoff/divot_tile.toml --early $< --out $(SIGNOFF_OUT)/early_tile

early-me: $(ME_BUILD)/4_place.def
	signoff run signoff/divot_me.toml --early $< --out $(SIGNOFF_OUT)/early_me

# whole sign-off, the tile first since the top reads its run, then the
# project's own checks, which read both runs; every step runs, and make fails
# at the end if one failed
signoff: tile-gds tile-views me me-revb
	status=0; \
	signoff run signoff/divot_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_tile || status=1; \
	signoff run signoff/divot_me.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_me || status=1; \
	signoff run signoff/divot_me_revb.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_me_revb || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) checks-revb || status=1; \
	exit $$status

signoff-tile: tile-gds tile-views
	signoff run signoff/divot_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_tile

signoff-me: me
	signoff run signoff/divot_me.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_me

signoff-me-revb: me-revb
	signoff run signoff/divot_me_revb.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_me_revb

# the landing checks that CI runs (README, Testing)
.PHONY: landing
landing:
	flow/landing.sh

# the top's floorplan check on its placed DEF
me_check_settings = LEF_FILES='$(ME_LEF_FILES) $(ME_TILE_LEF)' CHECK_TILE_MASTER=divot_tile \
  CHECK_CHANNEL_MAX=12 CHECK_SPINE=$(ME_SPINE) CHECK_EAST_BAND=30 CHECK_EAST_BAND_PINS='m_axi_*' \
  CHECK_TOP_LAYER=M7 CHECK_SIGNAL_LAYERS=$(ME_SIGNAL_LAYERS) CHECK_CLOCK_LAYERS=$(ME_CLOCK_LAYERS) \
  CHECK_PIN_SIDES='cb_* west recon_in_* west recon_out_* east res_* east m_axi_* north \
  ahb_* south rowdone_* south scan_* south clk south hclk south rst_n south hresetn south'

.PHONY: me-check me-check-selftest
me-check: $(ME_BUILD)/4_place.odb flow/check_top_floorplan.tcl
	mkdir -p $(ME_BUILD)/reports
	CHECK_DEF=$(ME_BUILD)/4_place.def $(me_check_settings) openroad -no_splash -exit \
	  flow/check_top_floorplan.tcl > $(ME_BUILD)/reports/check_floorplan.log 2>&1 \
	  || { grep -E "^FAIL" $(ME_BUILD)/reports/check_floorplan.log; tail -n 5 $(ME_BUILD)/reports/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(ME_BUILD)/reports/check_floorplan.log | sort | uniq -c | sort -rn | head -20

# the check must fail on a placement whose first tile was turned
me-check-selftest: $(ME_BUILD)/4_place.odb flow/check_top_floorplan.tcl
	awk '/ divot_tile / && !done { sub(/\) N ;/, ") S ;"); sub(/\) FS ;/, ") S ;"); done = 1 } { print }' \
	  $(ME_BUILD)/4_place.def > $(ME_BUILD)/reports/turned_tile.def
	! CHECK_DEF=$(ME_BUILD)/reports/turned_tile.def $(me_check_settings) openroad -no_splash -exit \
	  flow/check_top_floorplan.tcl > $(ME_BUILD)/reports/check_turned_tile.log 2>&1
	grep "FAIL orientation" $(ME_BUILD)/reports/check_turned_tile.log
