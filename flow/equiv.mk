# equivalence of each level's last netlist against its RTL, with scan held off

EQUIV_BUILD ?= build/equiv

# the tile's routed netlist; the SRAMs are compared at their pins
TILE_EQUIV_STAGE ?= 6_route
TILE_EQUIV_NETLIST = $(TILE_BUILD)/$(TILE_EQUIV_STAGE).v

# the top's last netlist; the tiles are hardened blocks, read from their slow
# timing view as in synthesis and compared at their pins
ME_EQUIV_STAGE ?= 7_eco
ME_EQUIV_NETLIST = $(ME_BUILD)/$(ME_EQUIV_STAGE).v
# the top's proof needs the stages of its synthesis as hints, or it ends
# without an answer
ME_EQUIV_SYNTHESIS = $(EQUIV_BUILD)/me_synthesis

.PHONY: tile-equiv me-equiv me-revb-equiv equiv-selftest

tile-equiv: $(TILE_BUILD)/$(TILE_EQUIV_STAGE).odb
	$(call prove_netlist,divot_tile,$(TILE_RTL),$(TILE_EQUIV_NETLIST),$(EQUIV_BUILD)/tile,$(SLOW_LIB_FILES),clk,)

$(ME_EQUIV_SYNTHESIS)/netlist.v: private SYNTH_SCRIPT = tools/synth_me.tcl
$(ME_EQUIV_SYNTHESIS)/netlist.v: $(ME_NETLIST) tools/equiv/stages.tcl
	$(call synthesis_stages,divot_me,$(ME_RTL),$(ME_SDC),,$(ME_SYNTH_LIB_FILES) $(ME_TILE_LIB),$(ME_NETLIST),$(ME_EQUIV_SYNTHESIS))

me-equiv: $(ME_BUILD)/$(ME_EQUIV_STAGE).odb $(ME_EQUIV_SYNTHESIS)/netlist.v
	$(call prove_netlist,divot_me,$(ME_RTL),$(ME_EQUIV_NETLIST),$(EQUIV_BUILD)/me,$(ME_SLOW_LIB_FILES) $(ME_TILE_LIB),clk hclk,,$(ME_EQUIV_SYNTHESIS)/stages,u_tile*/scan_in=8)

# the rev B ECO's netlist against the same RTL
me-revb-equiv: $(ME_BUILD)/8_revb.odb $(ME_EQUIV_SYNTHESIS)/netlist.v
	$(call prove_netlist,divot_me,$(ME_RTL),$(ME_BUILD)/8_revb.v,$(EQUIV_BUILD)/me_revb,$(ME_SLOW_LIB_FILES) $(ME_TILE_LIB),clk hclk,,$(ME_EQUIV_SYNTHESIS)/stages,u_tile*/scan_in=8)

# the proof must fail on the routed tile with its first XOR gate made an XNOR
equiv-selftest: $(TILE_BUILD)/$(TILE_EQUIV_STAGE).odb
	mkdir -p $(EQUIV_BUILD)
	awk '!done && sub(/ XOR2x2_ASAP7_75t_/, " XNOR2x2_ASAP7_75t_") { done = 1 } { print } END { exit !done }' \
	  $(TILE_EQUIV_NETLIST) > $(EQUIV_BUILD)/tile_changed_gate.v
	! $(call prove_netlist,divot_tile,$(TILE_RTL),$(EQUIV_BUILD)/tile_changed_gate.v,$(EQUIV_BUILD)/selftest,$(SLOW_LIB_FILES),clk,)
	grep -qx different $(EQUIV_BUILD)/selftest/result
