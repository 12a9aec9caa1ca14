include tools/tools.mk

# ASAP7 views and cell choices, read where the kit is installed
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# threshold flavours: synthesis maps to LVT and RVT, layout may also swap
# cells on late paths to SLVT; the first flavour gives the taps
SYNTH_VT ?= L R
LAYOUT_VT ?= L R SL

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# cell libraries by corner; the SRAM has a typical view only and goes last
lib_dir := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,$(2),\
  $(lib_dir)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SRAM_LIB := $(lib_dir)/fakeram_256x128.lib
SYNTH_LIB_FILES := $(call cell_libs,SS,$(SYNTH_VT)) $(SRAM_LIB)
export SLOW_LIB_FILES := $(call cell_libs,SS,$(LAYOUT_VT)) $(SRAM_LIB)
export TYPICAL_LIB_FILES := $(call cell_libs,TT,$(LAYOUT_VT)) $(SRAM_LIB)
export FAST_LIB_FILES := $(call cell_libs,FF,$(LAYOUT_VT)) $(SRAM_LIB)

# cells kept out of the netlist: flops without a scan twin (DFFHQx4 has Q, the
# scan flop only QN), negative-edge and set/reset flops, latches, scan flops
# (swapped in after the floorplan), and the small drives that crowd pin access
export SYNTH_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
export LAYOUT_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
# the delay cells are freed again for hold repair, since the SRAM inputs and
# the scan chains otherwise take strings of plain buffers; the SLVT ones stay
# out, since a slow cell of a fast flavour only adds leakage
export LAYOUT_HOLD_CELLS := HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R

export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_$(firstword $(LAYOUT_VT))
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl

TILE_BUILD ?= build/tile
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.v)) rtl/lib/divot_sram_256x128.v rtl/lib/divot_clock_gate.v
TILE_SDC ?= constraints/divot_tile_func.sdc

# floorplan settings; the utilization is that of the routed tile, and the
# outline counts the synthesized standard cells grown by the share (percent)
# that placement, the clock tree and the repairs add. At 20% the tile missed
# setup by 28 ps at global route, beyond what detailed routing is given.
export TILE_SDC
export TILE_NETLIST := $(TILE_BUILD)/synth/divot_tile.v
export TILE_UTILIZATION ?= 62
export TILE_LAYOUT_GROWTH ?= 22
export TILE_SRAM_HALO ?= 2.0
export TILE_SIGNAL_LAYERS ?= M2-M6
export TILE_CLOCK_LAYERS ?= M4-M6

# scan and placement settings
export TILE_SCAN_CHAINS ?= 8
export TILE_SCAN_NO_END ?= *sync*stage1*
export TILE_PLACE_DENSITY ?= 0.62

# clock tree and repair settings, times in ps at the slow corner; the slew
# aim keeps the clock pins under 60 ps at the typical corner
export TILE_CLOCK_SKEW ?= 20
export TILE_CLOCK_SLEW ?= 75
export TILE_CLOCK_BUFFERS ?= $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_SL)
export TILE_CLOCK_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
export TILE_HOLD_MARGIN ?= 5
export TILE_SRAM_CLOCK_EARLY_STAGES ?= 2
export TILE_SRAM_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_SL

# The repairs on the global routes take no SLVT cell. They size every cell of
# the tile together, for slack and area alone, and in the first larger outline
# turned about 5,000 LVT cells into SLVT (21% to 35% of the cells).
export TILE_GROUTE_DONT_USE ?= *_ASAP7_75t_SL

# routing settings; detailed routing refuses a global route whose setup slack
# is further below zero than this, in ps
export TILE_ROUTE_SETUP_LIMIT ?= 20
export TILE_PORT_BUFFER ?= BUFx2_ASAP7_75t_$(firstword $(LAYOUT_VT))

# the abstract's supply pins, cut into pieces of the top's M7 strap pitch. The
# top's M7 straps of VDD stand at 8.1 um and those of VSS at 2.7 um, modulo
# 10.8, from the die's west edge, and the tile columns 183.168 um apart, so
# in the tiles' frames VDD's straps cross at 8.1 to 9.396 um modulo 10.8 and
# VSS's at 2.7 to 3.996 um. Each net's pieces end midway along the other
# net's band, 4.75 um from a strap of their own.
export TILE_PIN_PIECE_PITCH ?= 10.8
export TILE_PIN_PIECE_START_VDD ?= 3.348
export TILE_PIN_PIECE_START_VSS ?= 8.748

# fill of every threshold flavour, since a gap takes the implant of the cells beside it
export TILE_FILL_CELLS ?= $(foreach vt,$(LAYOUT_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# the GDS merge takes the kit's cell layouts; the SRAM has none and stays a
# black box
GDS_CELL_FILES := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: tile-synth tile-floorplan tile-scan tile-gplace tile-place tile-picture tile-check tile-check-selftest \
  tile-cts tile-groute tile-route tile-gds tile-views

tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-scan: $(TILE_BUILD)/2_scan.odb
tile-gplace: $(TILE_BUILD)/3_gplace.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-cts: $(TILE_BUILD)/5_cts.odb
tile-groute: $(TILE_BUILD)/6_1_groute.odb
tile-route: $(TILE_BUILD)/6_route.odb
tile-gds: $(TILE_BUILD)/divot_tile.gds $(TILE_BUILD)/reports/tile_routed.png
tile-views: $(foreach view,SS TT FF,$(TILE_BUILD)/views/divot_tile_$(view).lib) $(TILE_BUILD)/views/divot_tile.lef
tile-picture: $(TILE_BUILD)/reports/tile_placed.png
tile-check: $(TILE_BUILD)/reports/check_floorplan.log

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	$(call synthesize,divot_tile,$(TILE_RTL),$(TILE_SDC),,$(SYNTH_LIB_FILES),$@)

$(TILE_BUILD)/1_floorplan.odb: $(TILE_NETLIST) flow/tile/1_floorplan.tcl flow/tile/grid.tcl flow/tile/pins.tcl
	$(call pnr_stage,tile,1_floorplan,$(TILE_BUILD))

$(TILE_BUILD)/2_scan.odb: $(TILE_BUILD)/1_floorplan.odb flow/tile/2_scan.tcl flow/tile/load.tcl
	$(call pnr_stage,tile,2_scan,$(TILE_BUILD))

$(TILE_BUILD)/3_gplace.odb: $(TILE_BUILD)/2_scan.odb flow/tile/3_gplace.tcl flow/tile/scan_chains.tcl
	$(call pnr_stage,tile,3_gplace,$(TILE_BUILD))

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/3_gplace.odb flow/tile/4_place.tcl
	$(call pnr_stage,tile,4_place,$(TILE_BUILD))

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/4_place.odb flow/tile/5_cts.tcl flow/tile/scan_chains.tcl $(FLOW_HOOKS)/clock_tree.tcl
	$(call pnr_stage,tile,5_cts,$(TILE_BUILD))

$(TILE_BUILD)/6_1_groute.odb: $(TILE_BUILD)/5_cts.odb flow/tile/6_1_groute.tcl
	$(call pnr_stage,tile,6_1_groute,$(TILE_BUILD))

$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/6_1_groute.odb flow/tile/6_route.tcl $(FLOW_HOOKS)/routed.tcl
	$(call pnr_stage,tile,6_route,$(TILE_BUILD))

# the GDS is merged in KLayout from the routed DEF
$(TILE_BUILD)/divot_tile.gds: $(TILE_BUILD)/6_route.odb flow/tile/7_gds.py
	GDS_TOP=divot_tile GDS_DEF=$(TILE_BUILD)/6_route.def GDS_OUT=$@ GDS_CELL_FILES='$(GDS_CELL_FILES)' \
	  GDS_TECHNOLOGY=$(GDS_TECHNOLOGY) GDS_ALLOW_EMPTY='fakeram.*' \
	  klayout -zz -r flow/tile/7_gds.py > $(TILE_BUILD)/logs/7_gds.log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/7_gds.log; exit 1; }

# timing views, each corner in a session of its own, from constraints without
# the input driver, which the model would count into every arc
$(TILE_BUILD)/views/divot_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
# The view stage reads its constraints under a name of its own: a pattern's
# settings pass to its prerequisites, and as TILE_SDC they had reached the
# tile's synthesis.
$(TILE_BUILD)/views/divot_tile_%.lib: export VIEW_SDC = $(TILE_BUILD)/views/divot_tile_views.sdc
$(TILE_BUILD)/views/divot_tile_%.lib: export VIEW_NAME = $*
$(TILE_BUILD)/views/divot_tile_%.lib: export VIEW_CORNER = $(call view_corner,$*)
$(TILE_BUILD)/views/divot_tile_%.lib: $(TILE_BUILD)/6_route.odb $(TILE_BUILD)/views/divot_tile_views.sdc flow/tile/8_views.tcl flow/tile/abstract.tcl
	$(call pnr_stage,tile,8_views,$(TILE_BUILD),8_views_$*)

$(TILE_BUILD)/views/divot_tile.lef: $(TILE_BUILD)/views/divot_tile_SS.lib

# pictures and the floorplan check run in OpenROAD on the placed DEF
$(TILE_BUILD)/reports/tile_placed.png: $(TILE_BUILD)/4_place.odb flow/tile/picture.tcl
	PICTURE_DEF=$(TILE_BUILD)/4_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1

$(TILE_BUILD)/reports/tile_routed.png: $(TILE_BUILD)/6_route.odb flow/tile/picture.tcl
	PICTURE_DEF=$(TILE_BUILD)/6_route.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_BUILD)/logs/picture_routed.log 2>&1

check_settings = CHECK_UTILIZATION=$(TILE_UTILIZATION) CHECK_UTILIZATION_SPREAD=5 \
  CHECK_HALO=$(TILE_SRAM_HALO) CHECK_MACROS=4 CHECK_PIN_LAYER=M5 CHECK_SUPPLY_LAYER=M6 \
  CHECK_CHAINS=$(TILE_SCAN_CHAINS) CHECK_SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) \
  CHECK_CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) CHECK_LIMITS=signoff/divot_tile.limits.toml

# on the routed tile, since the chains are stitched a second time after the
# clock tree and only then hold every flop
$(TILE_BUILD)/reports/check_floorplan.log: $(TILE_BUILD)/6_route.odb flow/check_floorplan.tcl
	CHECK_DEF=$(TILE_BUILD)/6_route.def $(check_settings) openroad -no_splash -exit flow/check_floorplan.tcl \
	  > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# the check must fail on a placement whose first SRAM was moved off the north edge
tile-check-selftest: $(TILE_BUILD)/6_route.odb flow/check_floorplan.tcl
	awk '/fakeram_256x128/ && !done { sub(/\( [0-9]+ [0-9]+ \) [A-Z]+ ;/, "( 60000 5000 ) N ;"); done = 1 } { print }' \
	  $(TILE_BUILD)/6_route.def > $(TILE_BUILD)/reports/moved_macro.def
	! CHECK_DEF=$(TILE_BUILD)/reports/moved_macro.def $(check_settings) openroad -no_splash -exit \
	  flow/check_floorplan.tcl > $(TILE_BUILD)/reports/check_moved_macro.log 2>&1
	grep FAIL $(TILE_BUILD)/reports/check_moved_macro.log
