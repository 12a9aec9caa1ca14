# developer's unit test of the window cache, in Icarus
WINCACHE_UNIT_DIR ?= build/wc/unit
WINCACHE_RTL := $(wildcard rtl/me/wc_*.v) rtl/me/divot_wincache.v

.PHONY: unit-wincache
unit-wincache:
	@mkdir -p $(WINCACHE_UNIT_DIR)
	iverilog -g2012 -o $(WINCACHE_UNIT_DIR)/wc_unit.vvp tests/unit/wincache/wc_unit_tb.sv $(WINCACHE_RTL)
	vvp -n $(WINCACHE_UNIT_DIR)/wc_unit.vvp | tee $(WINCACHE_UNIT_DIR)/wc_unit.log
	@grep -q "^PASS" $(WINCACHE_UNIT_DIR)/wc_unit.log
