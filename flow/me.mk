# divot_me: synthesis, floorplan, power grid, pins, placement, clock tree,
# global and detailed route, GDS
# run from the project's root: make -f flow/me.mk me

include tools/tools.mk

# ASAP7 views and cell choices; the kit stays where it is installed

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# threshold flavours: synthesis maps to LVT and RVT, layout may also use SLVT
# on late paths; the first flavour gives the taps
ME_SYNTH_VT ?= L R
ME_LAYOUT_VT ?= L R SL

export ME_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ME_LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
me_cell_libs = $(foreach vt,$(2),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
ME_SYNTH_LIB_FILES := $(call me_cell_libs,SS,$(ME_SYNTH_VT))
export ME_SLOW_LIB_FILES := $(call me_cell_libs,SS,$(ME_LAYOUT_VT))
export ME_FAST_LIB_FILES := $(call me_cell_libs,FF,$(ME_LAYOUT_VT))

# cells kept out of the netlist: flops without a scan twin, negative-edge and
# set/reset flops, latches, scan flops and the small drives
export SYNTH_DONT_USE ?= DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
# Layout keeps SLVT buffers and inverters for the clock tree alone. The
# repairs' buffers had made 17,000 of the top's 31,700 SLVT cells, so setup
# repair now buffers in LVT and RVT and keeps SLVT for sizing the logic on
# late paths.
ME_SLVT_BUFFERS ?= BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
export ME_DONT_USE ?= DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* $(ME_SLVT_BUFFERS)

export ME_SITE := asap7sc7p5t
export ME_TAP_CELL := TAPCELL_ASAP7_75t_$(firstword $(ME_LAYOUT_VT))
export ME_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export ME_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

ME_BUILD ?= build/me

# layout runs repeat exactly only at a fixed thread count; the top takes 4
$(ME_BUILD)/%: private TOOL_THREADS = 4
ME_RTL ?= $(sort $(wildcard rtl/me/*.v)) rtl/lib/divot_clock_gate.v rtl/lib/divot_sync.v \
  rtl/lib/divot_sync_reset.v
export ME_SDC ?= constraints/divot_me_func.sdc
export ME_NETLIST ?= $(ME_BUILD)/synth/divot_me.v

# the tile's abstract: its LEF and the slow and fast timing views
export ME_TILE_LEF ?= build/tile/views/divot_tile.lef
export ME_TILE_LIB ?= build/tile/views/divot_tile_SS.lib
export ME_TILE_FAST_LIB ?= build/tile/views/divot_tile_FF.lib

# floorplan settings, in um
export ME_CHANNEL ?= 10
export ME_SPINE ?= 100
# band of the die's middle with M5 straps at half the pitch
export ME_GRID_DENSE_WIDTH ?= 60

# scan: the reset synchronizers stay plain flip-flops, and a scan link into a
# net that the repairs may not touch gets a buffer of its own
export ME_SCAN_PLAIN_CELLS ?= u_core_reset.* u_fabric_reset.*
export ME_SCAN_LINK_BUFFER ?= BUFx2_ASAP7_75t_R
# scan enable tree: leaves of at most 24 pins within 40 um (half perimeter)
export ME_SCAN_ENABLE_GROUP ?= 24
export ME_SCAN_ENABLE_SPAN ?= 40
export ME_SCAN_ENABLE_LEAF_BUFFER ?= BUFx4f_ASAP7_75t_R
export ME_SCAN_ENABLE_BUFFER ?= BUFx8_ASAP7_75t_R

# placement settings: the cells that each fence holds, by instance name
export ME_INPUT_CELLS ?= u_input.*
export ME_THROUGH_WEST_CELLS ?= u_through_west.*
export ME_THROUGH_EAST_CELLS ?= u_through_east.*
# the read data slice and the request credits stay with the refill logic and
# the arbiter, since they take the send and issue decisions
export ME_MEMORY_PORT_CELLS ?= u_wincache.u_ar_channel.fifo_* u_wincache.u_ar_channel.arvalid_q* \
  u_wincache.u_ar_channel.handshake_q* u_wincache.u_fill.port_* u_wincache.u_fill.rready_q*
export ME_RESULT_CELLS ?= u_result_queue.*
# the memory port's fence at the middle of the east edge: its depth from the
# edge and its height, in um
export ME_MEMORY_PORT_DEPTH ?= 40
export ME_MEMORY_PORT_HEIGHT ?= 40
# the rev A memory port's pins over this much of the north edge (um) at its
# east end, about the least that holds them at every other free M7 track
export ME_MEMORY_PIN_SPAN ?= 80
# the broadcast registers in a column this wide (um) in the middle of the
# spine
export ME_HUB_CELLS ?= u_broadcast.*
export ME_HUB_WIDTH ?= 30
# the refill registers of each half of the block in a column this wide (um)
# in the middle of that half of the spine
export ME_REFILL_WEST_CELLS ?= u_wincache.u_fill.west_*
export ME_REFILL_EAST_CELLS ?= u_wincache.u_fill.east_*
export ME_REFILL_WIDTH ?= 20
export ME_PLACE_DENSITY ?= 0.6

# through-bus: each stage in a column this wide, the first ending at the
# west mark and the second starting at the east mark (um from each edge).
# In a 4 um column the first stage's hold buffers found no room and missed
# by 29 ps at the fast corner.
# Repeaters stand at a regular pitch on the middle segment, each column in
# three lanes this far apart, and are routed on M6 and M7. At 125 um the
# four columns stay clear of the spine's middle, where the clock root and
# the broadcast registers stand.
export ME_THROUGH_COLUMN ?= 8
export ME_THROUGH_WEST_MARK ?= 50
export ME_THROUGH_EAST_MARK ?= 150
export ME_THROUGH_PITCH ?= 125
export ME_THROUGH_STAGGER ?= 4
export ME_THROUGH_BUFFER ?= BUFx12f_ASAP7_75t_L
export ME_THROUGH_REGISTER ?= SDFHx3_ASAP7_75t_L
export ME_THROUGH_INVERTER ?= INVx3_ASAP7_75t_L
export ME_THROUGH_LAYERS ?= M6-M7
export ME_THROUGH_LAYER ?= M6

# clock tree settings: the trunk to the tiles' clock pins and the root are
# placed by the flow, the builder makes the spine's own tree below its tap;
# the tile's insertion budget (ps) stands in while its view gives none
export ME_CLOCK_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
export ME_CLOCK_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export ME_CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_SL
export ME_CLOCK_BUFFERS ?= $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_SL)
export ME_CLOCK_SKEW ?= 40
export ME_CLOCK_SLEW ?= 75
export ME_TRUNK_LAYERS ?= M6-M7
export ME_TILE_INSERTION ?= 250
# delay buffers on the through-bus stages' clock gates, gate and count
export ME_THROUGH_GATE_DELAYS ?= u_through_west.u_data_gate.u_icg 1 u_through_east.u_data_gate.u_icg 3
# and the change of each count on the routed design
export ME_ECO_GATE_DELAYS ?= u_through_east.u_data_gate.u_icg -2 u_through_west.u_data_gate.u_icg -1
# the registers whose input paths give up hold buffers on the routed design,
# down to this hold slack at FF, in ps
export ME_ECO_INPUT_REGISTERS ?= u_through_west.out_data*
export ME_ECO_INPUT_HOLD_MARGIN ?= 20
# and every endpoint of these inputs with less setup slack at SS (ps) than
# the flat timing's later mean arrival takes; with res_ready and rowdone_
# as well, the buffers that came off res_ready's paths had also driven its
# long wires, and flat setup there fell from +4.1 to -3.3 ps
export ME_ECO_SPARE_INPUTS ?= cb_* recon_in_*
export ME_ECO_SPARE_SETUP ?= 45
# current-block input paths under this hold slack at FF (ps) get one more
# buffer of this cell in the ECO
export ME_ECO_BLOCK_HOLD_MARGIN ?= 10
export ME_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
# a buffer on a late path that stands this far off the way from its driver
# to its loads (um) is taken out after the placement repair and again on the
# routed design
export ME_DETOUR ?= 40
export ME_HOLD_MARGIN ?= 5

# rev B ECO: the memory port's pins in this band (um) at the middle of the
# east edge, each port's buffer this far (um) inside the edge, and a
# repeater this far (um) off the new way taken out
export ME_REVB_PIN_BAND ?= 30
export ME_REVB_BUFFER_DEPTH ?= 2
export ME_DETOUR_REVB ?= 20
# setup margin (ps) that the rev B repairs give the clk inputs, for the
# later mean clock arrival of flat timing across the hierarchy
export ME_REVB_FLAT_MARGIN ?= 35

# routing settings
export ME_SIGNAL_LAYERS ?= M2-M7
export ME_CLOCK_LAYERS ?= M4-M7
export ME_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
# fill of every threshold flavour, since a gap takes the implant of the cells beside it
export ME_FILL_CELLS ?= $(foreach vt,$(ME_LAYOUT_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# the GDS merge takes the kit's cell layouts and the tile's own GDS; the SRAM
# inside the tile has no layout and stays a black box
ME_TILE_GDS ?= build/tile/divot_tile.gds
ME_GDS_FILES := $(foreach vt,$(ME_LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ME_TILE_GDS)

.PHONY: me me-synth me-floorplan me-grid me-pins me-place me-timing me-cts me-groute me-route me-eco me-gds me-picture
.PHONY: me-revb me-revb-eco me-revb-gds

me: me-grid me-timing me-gds me-picture
me-synth: $(ME_NETLIST)
me-floorplan: $(ME_BUILD)/1_floorplan.odb
me-grid: $(ME_BUILD)/2_grid.odb $(ME_BUILD)/power_sources.toml
me-pins: $(ME_BUILD)/3_pins.odb
me-place: $(ME_BUILD)/4_place.odb
me-timing: $(ME_BUILD)/reports/place_revA.rpt $(ME_BUILD)/reports/place_revB.rpt
me-cts: $(ME_BUILD)/5_cts.odb
me-groute: $(ME_BUILD)/6_1_groute.odb
me-route: $(ME_BUILD)/6_route.odb
me-eco: $(ME_BUILD)/7_eco.odb
me-gds: $(ME_BUILD)/divot_me.gds
me-picture: $(ME_BUILD)/reports/4_place.png $(ME_BUILD)/reports/me_routed.png
me-revb: me-revb-gds $(ME_BUILD)/reports/me_routed_revb.png
me-revb-eco: $(ME_BUILD)/8_revb.odb
me-revb-gds: $(ME_BUILD)/divot_me_revb.gds

# the port budgets count from the mean clock arrival, so synthesis charges
# the ports no clock tree
$(ME_NETLIST): private SYNTH_SCRIPT = tools/synth_me.tcl
$(ME_NETLIST): $(ME_RTL) $(ME_SDC) $(ME_TILE_LIB) tools/synth.tcl tools/synth_me.tcl
	$(call synthesize,divot_me,$(ME_RTL),$(ME_SDC),,$(ME_SYNTH_LIB_FILES) $(ME_TILE_LIB),$@)

$(ME_BUILD)/1_floorplan.odb: $(ME_NETLIST) $(ME_TILE_LEF) flow/me/1_floorplan.tcl $(FLOW_HOOKS)/top_design.tcl
	$(call pnr_stage,me,1_floorplan,$(ME_BUILD))

$(ME_BUILD)/2_grid.odb: $(ME_BUILD)/1_floorplan.odb flow/me/2_grid.tcl flow/me/load.tcl
	$(call pnr_stage,me,2_grid,$(ME_BUILD))

# feed points for the drop analysis, as the [power] table of the sign-off
# configuration
$(ME_BUILD)/power_sources.toml: $(ME_BUILD)/2_grid.odb flow/me/power_sources.tcl flow/me/load.tcl
	$(call pnr_stage,me,power_sources,$(ME_BUILD))

$(ME_BUILD)/3_pins.odb: $(ME_BUILD)/2_grid.odb flow/me/3_pins.tcl flow/me/load.tcl
	$(call pnr_stage,me,3_pins,$(ME_BUILD))

$(ME_BUILD)/4_place.odb: $(ME_BUILD)/3_pins.odb flow/me/4_place.tcl flow/me/load.tcl \
  flow/me/scan_swap.tcl flow/me/scan_stitch.tcl flow/me/scan_enable_tree.tcl $(FLOW_HOOKS)/net_layers.tcl
	$(call pnr_stage,me,4_place,$(ME_BUILD))

# placed timing at the slow corner, with the port budgets of rev A and of
# rev B; the rev B report builds on the rev A one, so that a stale placement
# is never rebuilt with the rev B budgets
$(ME_BUILD)/reports/place_revA.rpt: private export DIVOT_REVISION = A
$(ME_BUILD)/reports/place_revA.rpt: $(ME_BUILD)/4_place.odb flow/me/timing.tcl flow/me/load.tcl
	mkdir -p $(ME_BUILD)/reports
	$(call pnr_stage,me,timing,$(ME_BUILD))

$(ME_BUILD)/reports/place_revB.rpt: private export DIVOT_REVISION = B
$(ME_BUILD)/reports/place_revB.rpt: $(ME_BUILD)/reports/place_revA.rpt
	$(call pnr_stage,me,timing,$(ME_BUILD))

# the clock tree: trunk to the tiles, the spine's tree, hold at the fast
# corner
$(ME_BUILD)/5_cts.odb: $(ME_BUILD)/4_place.odb flow/me/5_cts.tcl flow/me/load.tcl \
  $(FLOW_HOOKS)/net_layers.tcl $(FLOW_HOOKS)/clock_nets.tcl $(ME_TILE_FAST_LIB)
	mkdir -p $(ME_BUILD)/reports
	$(call pnr_stage,me,5_cts,$(ME_BUILD))

# global route with repairs, the busiest cut of the spine and timing on the
# routes
$(ME_BUILD)/6_1_groute.odb: $(ME_BUILD)/5_cts.odb flow/me/6_1_groute.tcl flow/me/load.tcl \
  $(FLOW_HOOKS)/net_layers.tcl
	mkdir -p $(ME_BUILD)/reports
	$(call pnr_stage,me,6_1_groute,$(ME_BUILD))

# detailed route, fill, routed timing on extracted wires
$(ME_BUILD)/6_route.odb: $(ME_BUILD)/6_1_groute.odb flow/me/6_route.tcl flow/me/load.tcl \
  $(FLOW_HOOKS)/net_layers.tcl $(FLOW_HOOKS)/routed.tcl $(FLOW_HOOKS)/scan_enable_routed.tcl
	mkdir -p $(ME_BUILD)/reports
	$(call pnr_stage,me,6_route,$(ME_BUILD))

# the routed design's last changes: hold buffers taken off the recon_in paths,
# clock delay buffers moved between the through-bus gates, detoured buffers
# taken out, and a setup repair
$(ME_BUILD)/7_eco.odb: $(ME_BUILD)/6_route.odb flow/me/7_eco.tcl flow/me/load.tcl \
  $(FLOW_HOOKS)/eco_open.tcl $(FLOW_HOOKS)/eco_close.tcl
	mkdir -p $(ME_BUILD)/reports
	$(call pnr_stage,me,7_eco,$(ME_BUILD))

# the GDS is merged in KLayout from the final DEF, the way the tile's is
$(ME_BUILD)/divot_me.gds: $(ME_BUILD)/7_eco.odb $(ME_TILE_GDS) flow/tile/7_gds.py
	GDS_TOP=divot_me GDS_DEF=$(ME_BUILD)/7_eco.def GDS_OUT=$@ GDS_CELL_FILES='$(ME_GDS_FILES)' \
	  LEF_FILES='$(ME_LEF_FILES) $(ME_TILE_LEF)' GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -r flow/tile/7_gds.py > $(ME_BUILD)/logs/7_gds.log 2>&1 \
	  || { tail -n 30 $(ME_BUILD)/logs/7_gds.log; exit 1; }

$(ME_BUILD)/reports/%.png: $(ME_BUILD)/%.odb flow/me/picture.tcl
	mkdir -p $(ME_BUILD)/reports
	BUILD_DIR=$(ME_BUILD) ME_PICTURE_STAGE=$* ME_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/me/picture.tcl > $(ME_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -n 30 $(ME_BUILD)/logs/picture_$*.log; exit 1; }

$(ME_BUILD)/reports/me_routed.png: $(ME_BUILD)/7_eco.odb flow/me/picture.tcl
	mkdir -p $(ME_BUILD)/reports
	BUILD_DIR=$(ME_BUILD) ME_PICTURE_STAGE=7_eco ME_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/me/picture.tcl > $(ME_BUILD)/logs/picture_7_eco.log 2>&1 \
	  || { tail -n 30 $(ME_BUILD)/logs/picture_7_eco.log; exit 1; }

# rev B: the memory port moved to the middle of the east edge by an ECO on
# the routed rev A top, timed with the rev B port budgets
$(ME_BUILD)/8_revb.odb: private export DIVOT_REVISION = B
$(ME_BUILD)/8_revb.odb: $(ME_BUILD)/7_eco.odb flow/me/8_revb.tcl flow/me/load.tcl \
  $(FLOW_HOOKS)/eco_open.tcl $(FLOW_HOOKS)/eco_place.tcl $(FLOW_HOOKS)/eco_close.tcl \
  $(FLOW_HOOKS)/eco_repair.tcl $(FLOW_HOOKS)/eco_routed.tcl
	mkdir -p $(ME_BUILD)/reports
	$(call pnr_stage,me,8_revb,$(ME_BUILD))

$(ME_BUILD)/divot_me_revb.gds: $(ME_BUILD)/8_revb.odb $(ME_TILE_GDS) flow/tile/7_gds.py
	GDS_TOP=divot_me GDS_DEF=$(ME_BUILD)/8_revb.def GDS_OUT=$@ GDS_CELL_FILES='$(ME_GDS_FILES)' \
	  LEF_FILES='$(ME_LEF_FILES) $(ME_TILE_LEF)' GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -r flow/tile/7_gds.py > $(ME_BUILD)/logs/8_revb_gds.log 2>&1 \
	  || { tail -n 30 $(ME_BUILD)/logs/8_revb_gds.log; exit 1; }

$(ME_BUILD)/reports/me_routed_revb.png: $(ME_BUILD)/8_revb.odb flow/me/picture.tcl
	mkdir -p $(ME_BUILD)/reports
	BUILD_DIR=$(ME_BUILD) ME_PICTURE_STAGE=8_revb ME_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/me/picture.tcl > $(ME_BUILD)/logs/picture_8_revb.log 2>&1 \
	  || { tail -n 30 $(ME_BUILD)/logs/picture_8_revb.log; exit 1; }
