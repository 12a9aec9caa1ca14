# Divot-ME: every result is rebuilt from the committed files and the
# installed tools; build/ holds nothing that cannot be made again

SHELL := /bin/bash
.DEFAULT_GOAL := all

# a stage is redone when the content of its inputs changes, not their dates
SOURCE_DATES := $(shell flow/keep_dates.sh)

include flow/tile.mk
include flow/me.mk
include flow/equiv.mk
-include model/model.mk
-include checks/checks.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all lint bench early early-tile early-me signoff signoff-tile signoff-me

all: tile-views me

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

# whole sign-off, the tile first since the top reads its run
signoff: signoff-tile signoff-me

signoff-tile: tile-gds tile-views
	signoff run signoff/divot_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_tile

signoff-me: me
	signoff run signoff/divot_me.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/divot_me

# the landing checks that CI runs (README, Testing)
.PHONY: landing
landing:
	flow/landing.sh
