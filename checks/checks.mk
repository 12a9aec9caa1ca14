# the project's own checks of what the sign-off command does not measure. Each
# prints its figures as FIGURE lines, then PASS or FAIL, and a failure stops make.

CHECK_BUILD ?= build/checks
CHECK_PLATFORM ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_TILE_BUILD ?= $(if $(TILE_BUILD),$(TILE_BUILD),build/tile)
CHECK_ME_BUILD ?= $(if $(ME_BUILD),$(ME_BUILD),build/me)
CHECK_THREADS ?= 3

# limits, from the specification's targets
CHECK_SKEW_PS ?= 120
CHECK_INSERTION_PS ?= 650
CHECK_SLVT_PCT ?= 32
CHECK_TILE_UTILIZATION_PCT ?= 62
CHECK_CHANNEL_UM ?= 12
CHECK_TILES ?= 8
CHECK_TILE_CHAINS ?= 8
CHECK_ME_CHAINS ?= 17

# layouts, views and netlists
CHECK_LEF_FILES ?= $(if $(LEF_FILES),$(LEF_FILES),$(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECK_PLATFORM)/lef/fakeram_256x128.lef)
CHECK_TILE_LEF ?= $(if $(ME_TILE_LEF),$(ME_TILE_LEF),$(CHECK_TILE_BUILD)/divot_tile.lef)
CHECK_TILE_DEF ?= $(CHECK_TILE_BUILD)/6_route.def
CHECK_ME_DEF ?= $(CHECK_ME_BUILD)/7_eco.def
CHECK_TILE_SCAN_DEF ?= $(CHECK_TILE_DEF)
CHECK_ME_SCAN_DEF ?= $(CHECK_ME_DEF)
# the reset synchronizers' flip-flops stay plain
CHECK_ME_PLAIN_FLOPS ?= $(if $(ME_SCAN_PLAIN_CELLS),$(ME_SCAN_PLAIN_CELLS),u_core_reset.* u_fabric_reset.*)

# flat timing reads each level's final netlist and extracted parasitics as the
# sign-off runs leave them
CHECK_TILE_SIGNOFF ?= build/signoff/divot_tile
CHECK_ME_SIGNOFF ?= build/signoff/divot_me
CHECK_FLAT_TILE_NETLIST ?= $(CHECK_TILE_SIGNOFF)/layout/final.v
CHECK_FLAT_ME_NETLIST ?= $(CHECK_ME_SIGNOFF)/layout/final.v
CHECK_FLAT_TILE_SPEF ?= $(CHECK_TILE_SIGNOFF)/parasitics
CHECK_FLAT_ME_SPEF ?= $(CHECK_ME_SIGNOFF)/parasitics
CHECK_ME_FUNC_SDC ?= constraints/divot_me_func.sdc
CHECK_ME_SHIFT_SDC ?= constraints/divot_me_shift.sdc
CHECK_REVISION ?= A
CHECK_SS_LIB_FILES ?= $(SLOW_LIB_FILES)
CHECK_FF_LIB_FILES ?= $(FAST_LIB_FILES)

# simulation sources
CHECK_TILE_RTL ?= $(if $(TILE_RTL),$(TILE_RTL),$(sort $(wildcard rtl/tile/*.v)) rtl/lib/divot_sram_256x128.v rtl/lib/divot_clock_gate.v)
CHECK_ME_RTL ?= $(sort $(if $(ME_RTL),$(ME_RTL),$(wildcard rtl/me/*.v) rtl/lib/divot_clock_gate.v rtl/lib/divot_sync.v \
  rtl/lib/divot_sync_reset.v) $(CHECK_TILE_RTL))
check_models := $(CHECK_PLATFORM)/verilog/stdcell
check_logic_models := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020,\
  $(check_models)/asap7sc7p5t_$(group).v)
check_sram_model := $(CHECK_PLATFORM)/verilog/fakeram_256x128.v

.PHONY: checks check-scan-tile check-scan-me check-reset check-flat check-clock check-slvt check-utilization \
  check-selftest

checks: check-scan-tile check-scan-me check-reset check-flat check-clock check-slvt check-utilization

# runs a check into its log and shows only the figures and the verdict
# $(call check_run,LOG,COMMAND)
define check_run
	mkdir -p $(dir $(1))
	( $(2) ) > $(1) 2>&1; status=$$?; \
	  grep -E '^(FIGURE|PASS|FAIL|chain)|FAIL ' $(1); \
	  grep -qE '^PASS' $(1) && ! grep -qE '^FAIL' $(1) || { [ $$status -ne 0 ] || echo "FAIL $(notdir $(1)): no verdict in $(1)"; exit 1; }; \
	  exit $$status
endef

# threshold flavours
check-slvt:
	$(call check_run,$(CHECK_BUILD)/slvt/tile.log,python3 checks/slvt_share.py --def $(CHECK_TILE_DEF) \
	  --lef $(CHECK_LEF_FILES) --limit $(CHECK_SLVT_PCT))
	$(call check_run,$(CHECK_BUILD)/slvt/me.log,python3 checks/slvt_share.py --def $(CHECK_ME_DEF) \
	  --lef $(CHECK_LEF_FILES) $(CHECK_TILE_LEF) --limit $(CHECK_SLVT_PCT))

# tile utilization and the channels between tiles
check_utilization = python3 checks/utilization.py --tile-def $(1) --top-def $(2) \
  --lef $(CHECK_LEF_FILES) $(CHECK_TILE_LEF) --tiles $(CHECK_TILES) \
  --utilization $(CHECK_TILE_UTILIZATION_PCT) --channel $(CHECK_CHANNEL_UM)
check-utilization:
	$(call check_run,$(CHECK_BUILD)/utilization/utilization.log,$(call check_utilization,$(CHECK_TILE_DEF),$(CHECK_ME_DEF)))

# scan shift on the netlist of the layout, with the kit's models for the logic
# cells and checks/cells for the flip-flops and clock gates
$(CHECK_BUILD)/cells/asap7_cells.v: $(check_logic_models)
	mkdir -p $(dir $@)
	cat $^ > $@.tmp
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ >> $@.tmp; done
	mv $@.tmp $@

# $(call check_netlist,DEF,LEFS,NETLIST)
# The simulator takes no instance named like a net, as the clock tree's and
# the scan links' buffers are, so those instances get a suffix.
check_netlist = CHECK_DEF=$(1) CHECK_LEF_FILES='$(2)' CHECK_NETLIST=$(3) \
  openroad -no_splash -exit checks/write_netlist.tcl > $(3).log 2>&1 || { tail -n 20 $(3).log; exit 1; }; \
  awk 'FNR == NR { if ($$1 == "wire") { name = $$NF == ";" ? $$(NF - 1) : $$NF; sub(/;$$/, "", name); wire[name] = 1 } next } \
  /^ [^ .]/ && ($$2 in wire) { at = index($$0, " " $$2 " ") + length($$2); $$0 = substr($$0, 1, at) "_cell" substr($$0, at + 1) } \
  { print }' $(3) $(3) > $(3).tmp && mv $(3).tmp $(3)

# $(call check_chains,FOLDER,TOP,CHAINS,NETLISTS,PLAIN)
check_chains = python3 checks/scan_chains.py --netlist $(4) --top $(2) --chains $(3) \
  --table $(1)/chains.svh --order $(1)/chains.txt --dut $(1)/dut.svh $(if $(5),--plain $(foreach flop,$(5),'$(flop)'))

# $(call check_shift,FOLDER,TOP,CHAINS,NETLISTS,PLAIN)
# Each generated C++ file is compiled on its own: the top's model, about
# 290 MB of C++ in three units, ran the compiler out of memory.
define check_shift
	$(call check_run,$(1)/chains.log,$(call check_chains,$(1),$(2),$(3),$(4),$(5)))
	verilator --binary --timing -j $(CHECK_THREADS) --output-groups 0 --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -CFLAGS -O1 --top-module scan_shift_tb -I$(1) \
	  -Mdir $(1)/model checks/scan_shift_tb.sv $(4) $(CHECK_BUILD)/cells/asap7_cells.v \
	  checks/cells/asap7_sequential.v $(check_sram_model) > $(1)/build.log 2>&1 || { grep -m 20 %Error $(1)/build.log; exit 1; }
	$(call check_run,$(1)/shift.log,$(1)/model/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1)
endef

check-scan-tile: $(CHECK_BUILD)/cells/asap7_cells.v
	mkdir -p $(CHECK_BUILD)/scan_tile
	$(call check_netlist,$(CHECK_TILE_SCAN_DEF),$(CHECK_LEF_FILES),$(CHECK_BUILD)/scan_tile/divot_tile.v)
	$(call check_shift,$(CHECK_BUILD)/scan_tile,divot_tile,$(CHECK_TILE_CHAINS),$(CHECK_BUILD)/scan_tile/divot_tile.v)

check-scan-me: $(CHECK_BUILD)/cells/asap7_cells.v
	mkdir -p $(CHECK_BUILD)/scan_me
	$(call check_netlist,$(CHECK_TILE_SCAN_DEF),$(CHECK_LEF_FILES),$(CHECK_BUILD)/scan_me/divot_tile.v)
	$(call check_netlist,$(CHECK_ME_SCAN_DEF),$(CHECK_LEF_FILES) $(CHECK_TILE_LEF),$(CHECK_BUILD)/scan_me/divot_me.v)
	$(call check_shift,$(CHECK_BUILD)/scan_me,divot_me,$(CHECK_ME_CHAINS),$(CHECK_BUILD)/scan_me/divot_me.v \
	  $(CHECK_BUILD)/scan_me/divot_tile.v,$(CHECK_ME_PLAIN_FLOPS))

# four-state reset on the RTL of each level, in the project's simulator
# $(call check_files,LIST,SOURCES,TESTBENCH,PLUSARGS)
define check_files
	mkdir -p $(dir $(1))
	printf '%s\n' --timescale 1ps/1ps $(2) -v $(check_sram_model) \
	  -v $(check_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(check_models)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(3) $(4) > $(1)
endef

check-reset:
	$(call check_files,$(CHECK_BUILD)/reset/tile.f,$(CHECK_TILE_RTL),checks/reset_tile_tb.sv)
	$(call check_run,$(CHECK_BUILD)/reset/tile.log,$(call simulate,$(CHECK_BUILD)/reset/tile.f,reset_tile_tb,1,$(CHECK_BUILD)/reset/tile.sim); \
	  cat $(CHECK_BUILD)/reset/tile.sim)
	$(call check_files,$(CHECK_BUILD)/reset/me.f,$(CHECK_ME_RTL),checks/reset_me_tb.sv)
	$(call check_run,$(CHECK_BUILD)/reset/me.log,$(call simulate,$(CHECK_BUILD)/reset/me.f,reset_me_tb,1,$(CHECK_BUILD)/reset/me.sim); \
	  cat $(CHECK_BUILD)/reset/me.sim)

# flat timing of the top with every tile copy's own netlist and parasitics.
# The kit's clock gate loses its rising arc when SE is held at 1 in shift, so
# the timer reads copies of the flip-flop libraries without that arc's
# condition, or every register behind a gate would go untimed.
check_mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(CHECK_BUILD)/liberty/$(notdir $(lib)),$(lib)))

$(CHECK_BUILD)/liberty/%.lib: $(CHECK_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; mended++; next } \
	  { fall = 0; print } END { if (!mended) exit 1 }' $< > $@.tmp || { echo "FAIL liberty: no clock gate arc mended in $<"; exit 1; }
	mv $@.tmp $@

# $(call check_flat,MODE,CORNER,SDC,LIBS,ARRIVALS,BLOCK_SPEF)
check_flat = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC='$(3)' CHECK_LIB_FILES='$(call check_mended,$(4))' \
  CHECK_TOP=divot_me CHECK_TOP_NETLIST=$(CHECK_FLAT_ME_NETLIST) CHECK_TOP_SPEF=$(CHECK_FLAT_ME_SPEF)/$(2).spef \
  CHECK_BLOCK=divot_tile CHECK_BLOCK_NETLIST=$(CHECK_FLAT_TILE_NETLIST) \
  CHECK_BLOCK_SPEF=$(if $(6),$(6),$(CHECK_FLAT_TILE_SPEF)/$(2).spef) \
  CHECK_REPORT=$(CHECK_BUILD)/flat/$(1)_$(2).rpt CHECK_ARRIVALS=$(5) DIVOT_REVISION=$(CHECK_REVISION) \
  sta -no_splash -exit checks/flat_timing.tcl

# Each session keeps its log and exit status, and the check-flat targets
# judge them afterwards. The functional slow-corner session also writes the
# clock arrivals, which check-clock must read even while that session fails
# on slack.
# $(call flat_session,MODE,CORNER,SDC,LIBS,ARRIVALS)
define flat_session
	mkdir -p $(CHECK_BUILD)/flat
	rm -f $(CHECK_BUILD)/flat/$(1)_$(2).log $(CHECK_BUILD)/flat/$(1)_$(2).status $(5)
	( $(call check_flat,$(1),$(2),$(3),$(4),$(5)) ) > $(CHECK_BUILD)/flat/$(1)_$(2).log 2>&1; \
	  echo $$? > $(CHECK_BUILD)/flat/$(1)_$(2).status
endef

# $(call flat_verdict,MODE,CORNER)
define flat_verdict
	grep -sE '^(FIGURE|PASS|FAIL|without)' $(CHECK_BUILD)/flat/$(1)_$(2).log; \
	  [ "$$(cat $(CHECK_BUILD)/flat/$(1)_$(2).status 2> /dev/null)" = 0 ] \
	  && grep -qE '^PASS' $(CHECK_BUILD)/flat/$(1)_$(2).log && ! grep -qE '^FAIL' $(CHECK_BUILD)/flat/$(1)_$(2).log \
	  || { grep -qsE '^FAIL' $(CHECK_BUILD)/flat/$(1)_$(2).log \
	  || echo "FAIL flat $(1) $(2): no verdict in $(CHECK_BUILD)/flat/$(1)_$(2).log"; exit 1; }
endef

flat_sessions := flat-session-func-SS flat-session-func-FF flat-session-shift-SS flat-session-shift-FF
.PHONY: $(flat_sessions)
flat-session-func-SS: $(call check_mended,$(CHECK_SS_LIB_FILES))
	$(call flat_session,func,SS,$(CHECK_ME_FUNC_SDC),$(CHECK_SS_LIB_FILES),$(CHECK_BUILD)/flat/arrivals.tsv)
flat-session-func-FF: $(call check_mended,$(CHECK_FF_LIB_FILES))
	$(call flat_session,func,FF,$(CHECK_ME_FUNC_SDC),$(CHECK_FF_LIB_FILES))
flat-session-shift-SS: $(call check_mended,$(CHECK_SS_LIB_FILES))
	$(call flat_session,shift,SS,$(CHECK_ME_SHIFT_SDC),$(CHECK_SS_LIB_FILES))
flat-session-shift-FF: $(call check_mended,$(CHECK_FF_LIB_FILES))
	$(call flat_session,shift,FF,$(CHECK_ME_SHIFT_SDC),$(CHECK_FF_LIB_FILES))

.PHONY: check-flat-func-SS check-flat-func-FF check-flat-shift-SS check-flat-shift-FF
check-flat-func-SS: flat-session-func-SS
	$(call flat_verdict,func,SS)
check-flat-func-FF: flat-session-func-FF
	$(call flat_verdict,func,FF)
check-flat-shift-SS: flat-session-shift-SS
	$(call flat_verdict,shift,SS)
check-flat-shift-FF: flat-session-shift-FF
	$(call flat_verdict,shift,FF)
check-flat: check-flat-func-SS check-flat-func-FF check-flat-shift-SS check-flat-shift-FF

# skew and insertion delay across the hierarchy, from the functional
# slow-corner session of the flat timing
check-clock: flat-session-func-SS
	$(call check_run,$(CHECK_BUILD)/clock/clock.log,python3 checks/clock_spread.py \
	  --arrivals $(CHECK_BUILD)/flat/arrivals.tsv --skew $(CHECK_SKEW_PS) --insertion $(CHECK_INSERTION_PS))

# the rev B top: the checks that read the top's layout, on the ECO's layout
# and the rev B sign-off run, with the rev B budgets
checks_revb_settings = CHECK_BUILD=$(CHECK_BUILD)/revb CHECK_ME_DEF=$(CHECK_ME_BUILD)/8_revb.def \
  CHECK_ME_SIGNOFF=build/signoff/divot_me_revb CHECK_REVISION=B
.PHONY: checks-revb
checks-revb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-scan-me check-flat check-clock \
	  check-slvt $(checks_revb_settings)

# every check must fail once on a bad input, and on a missing one
selftest := $(CHECK_BUILD)/selftest

# $(call check_must_fail,LOG,EXPECTED,COMMAND)
define check_must_fail
	mkdir -p $(selftest)
	! ( $(3) ) > $(1) 2>&1 || { echo "FAIL selftest: $(notdir $(1)) passed"; exit 1; }
	grep -F '$(2)' $(1) || { echo "FAIL selftest: $(notdir $(1)) did not fail with '$(2)'"; tail -n 5 $(1); exit 1; }
	echo "PASS selftest $(basename $(notdir $(1))): the check failed as it must"
endef

# $(call check_break_pin,CHAIN,POSITION,PIN,FOLDER,SOURCE,NETLIST,MODULE) ties one pin low of a chain's
# flip-flop, counted among those of MODULE (all if empty), in a copy of SOURCE/NETLIST.v in FOLDER
check_break_pin = awk -v chain=$(1) -v position=$(2) -v pin=$(3) -v module=$(7) -v low="1'b0" \
  'FNR == NR { if ($$1 == chain && (module == "" || $$4 == module) && count++ == position) name = $$3; next } \
  name != "" && (index($$0, " \\" name " ") || index($$0, " " name " (")) { inside = 1 } \
  inside && sub("\\." pin "\\([^)]*\\)", "." pin "(" low ")") { inside = 0; broken = 1 } \
  { print } END { if (!broken) exit 1 }' $(5)/chains.txt $(5)/$(6).v > $(4)/$(6).v

# $(call check_cross_feed,TARGET,SOURCE,FOLDER,FROM,NETLIST,MODULE) feeds the data input of chain
# TARGET's last flip-flop from the output of chain SOURCE's first, both of MODULE, in a copy of
# FROM/NETLIST.v in FOLDER
check_cross_feed = awk -v target=$(1) -v source=$(2) -v module=$(6) \
  'function declares(line, name) { return name != "" && (index(line, " \\" name " ") || index(line, " " name " (")) } \
  FNR == 1 { file++ } \
  file == 1 { if ($$4 == module && $$1 == target) last = $$3; if ($$4 == module && $$1 == source && first == "") first = $$3; next } \
  file == 2 { if (declares($$0, first)) inside = 1; \
    if (inside && (at = index($$0, ".QN("))) { rest = substr($$0, at + 4); net = substr(rest, 1, index(rest, ")") - 1); inside = 0 } \
    next } \
  declares($$0, last) { inside = 1 } \
  inside && net != "" && (at = index($$0, ".D(")) { rest = substr($$0, at + 3); \
    $$0 = substr($$0, 1, at + 2) net substr(rest, index(rest, ")")); inside = 0; fed = 1 } \
  { print } END { if (!fed) exit 1 }' $(4)/chains.txt $(4)/$(5).v $(4)/$(5).v > $(3)/$(5).v

.PHONY: selftest-slvt selftest-utilization selftest-scan selftest-scan-me selftest-reset selftest-flat selftest-clock
check-selftest: selftest-slvt selftest-utilization selftest-scan selftest-scan-me selftest-reset selftest-flat \
  selftest-clock

selftest-slvt:
	mkdir -p $(selftest)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(CHECK_TILE_DEF) > $(selftest)/all_slvt.def
	$(call check_must_fail,$(selftest)/slvt_all.log,are SLVT,python3 checks/slvt_share.py \
	  --def $(selftest)/all_slvt.def --lef $(CHECK_LEF_FILES) --limit $(CHECK_SLVT_PCT))
	$(call check_must_fail,$(selftest)/slvt_missing.log,FAIL slvt: missing input,python3 checks/slvt_share.py \
	  --def $(selftest)/none.def --lef $(CHECK_LEF_FILES) --limit $(CHECK_SLVT_PCT))

# the second tile of the north row moved 5 um east
selftest-utilization:
	mkdir -p $(selftest)
	awk '$$2 == "u_tile1" && $$3 == "divot_tile" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 5000; break } } \
	  { print }' $(CHECK_ME_DEF) > $(selftest)/moved_tile.def
	$(call check_must_fail,$(selftest)/utilization_moved.log,channel between u_tile0 and u_tile1,\
	  $(call check_utilization,$(CHECK_TILE_DEF),$(selftest)/moved_tile.def))
	$(call check_must_fail,$(selftest)/utilization_missing.log,FAIL utilization: missing input,\
	  $(call check_utilization,$(selftest)/none.def,$(CHECK_ME_DEF)))

# a chain cut at its hundredth flip-flop, and a flip-flop that never shifts
selftest-scan: check-scan-tile
	mkdir -p $(selftest)/scan_cut $(selftest)/scan_stuck
	$(call check_break_pin,0,100,SI,$(selftest)/scan_cut,$(CHECK_BUILD)/scan_tile,divot_tile)
	$(call check_must_fail,$(selftest)/scan_cut.log,FAIL scan chains,python3 checks/scan_chains.py \
	  --netlist $(selftest)/scan_cut/divot_tile.v --top divot_tile --chains $(CHECK_TILE_CHAINS) \
	  --table $(selftest)/scan_cut/chains.svh --order $(selftest)/scan_cut/chains.txt --dut $(selftest)/scan_cut/dut.svh)
	$(call check_break_pin,3,500,SE,$(selftest)/scan_stuck,$(CHECK_BUILD)/scan_tile,divot_tile)
	$(call check_must_fail,$(selftest)/scan_stuck.log,FAIL scan shift: 1 of,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-tile-netlist \
	  CHECK_SCAN_FOLDER=$(selftest)/scan_stuck)

# shift of a netlist that is already written, for the self-test
check-scan-tile-netlist: $(CHECK_BUILD)/cells/asap7_cells.v
	$(call check_shift,$(CHECK_SCAN_FOLDER),divot_tile,$(CHECK_TILE_CHAINS),$(CHECK_SCAN_FOLDER)/divot_tile.v)

# At the top: a chain cut at the spine's hundredth flip-flop of chain 3, the
# fabric chain's last flip-flop fed from the core clock's first chain, and a
# spine flip-flop of chain 5 that never shifts
selftest_me = $(selftest)/scan_me
selftest-scan-me: check-scan-me
	mkdir -p $(selftest_me)/cut $(selftest_me)/cross $(selftest_me)/stuck
	$(call check_break_pin,3,100,SI,$(selftest_me)/cut,$(CHECK_BUILD)/scan_me,divot_me,divot_me)
	$(call check_must_fail,$(selftest_me)/cut.log,FAIL scan chains,$(call check_chains,$(selftest_me)/cut,divot_me,\
	  $(CHECK_ME_CHAINS),$(selftest_me)/cut/divot_me.v $(CHECK_BUILD)/scan_me/divot_tile.v,$(CHECK_ME_PLAIN_FLOPS)))
	$(call check_cross_feed,16,0,$(selftest_me)/cross,$(CHECK_BUILD)/scan_me,divot_me,divot_me)
	$(call check_must_fail,$(selftest_me)/cross.log,which captures from clk,$(call check_chains,$(selftest_me)/cross,\
	  divot_me,$(CHECK_ME_CHAINS),$(selftest_me)/cross/divot_me.v $(CHECK_BUILD)/scan_me/divot_tile.v,$(CHECK_ME_PLAIN_FLOPS)))
	$(call check_break_pin,5,200,SE,$(selftest_me)/stuck,$(CHECK_BUILD)/scan_me,divot_me,divot_me)
	cp $(CHECK_BUILD)/scan_me/divot_tile.v $(selftest_me)/stuck/
	$(call check_must_fail,$(selftest_me)/stuck.log,FAIL scan shift: 1 of,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-me-netlist \
	  CHECK_SCAN_FOLDER=$(selftest_me)/stuck)

check-scan-me-netlist: $(CHECK_BUILD)/cells/asap7_cells.v
	$(call check_shift,$(CHECK_SCAN_FOLDER),divot_me,$(CHECK_ME_CHAINS),$(CHECK_SCAN_FOLDER)/divot_me.v \
	  $(CHECK_SCAN_FOLDER)/divot_tile.v,$(CHECK_ME_PLAIN_FLOPS))

# the tile held out of reset
selftest-reset:
	$(call check_files,$(selftest)/reset_tile.f,$(CHECK_TILE_RTL),checks/reset_tile_tb.sv,+reset_cycles=0)
	$(call check_must_fail,$(selftest)/reset_tile.log,FAIL reset divot_tile,\
	  $(call simulate,$(selftest)/reset_tile.f,reset_tile_tb,1,$(selftest)/reset_tile.sim))

# the core clock at 150 ps, and the tile's parasitics without one of its
# inner loaded nets
selftest-flat: $(call check_mended,$(CHECK_SS_LIB_FILES))
	mkdir -p $(selftest)
	sed 's/^set core_period .*/set core_period 150/' $(CHECK_ME_FUNC_SDC) > $(selftest)/fast_clock.sdc
	grep -q '^set core_period 150' $(selftest)/fast_clock.sdc
	awk '/^\*D_NET/ { block = $$0 "\n"; inside = 1; next } \
	  inside { block = block $$0 "\n"; if ($$0 !~ /^\*END/) next; inside = 0; \
	    if (!dropped && block !~ /\n\*P / && block ~ /\n\*I [^ ]+ I /) { dropped = 1; next } printf "%s", block; next } \
	  { print } END { if (!dropped) exit 1 }' $(CHECK_FLAT_TILE_SPEF)/SS.spef > $(selftest)/tile_dropped_net.spef
	$(call check_must_fail,$(selftest)/flat_fast_clock.log,FAIL flat func SS: setup slack,\
	  $(call check_flat,func,SS,$(selftest)/fast_clock.sdc,$(CHECK_SS_LIB_FILES),,$(selftest)/tile_dropped_net.spef))
	grep -E '^FAIL flat func SS: [0-9]+ loaded nets without parasitics' $(selftest)/flat_fast_clock.log \
	  || { echo "FAIL selftest: flat_fast_clock.log did not count the dropped net"; exit 1; }

# one core-clock register clocked 200 ps late
selftest-clock:
	mkdir -p $(selftest)
	awk -F '\t' -v OFS='\t' '$$2 == "clk" && !done { $$3 += 200; done = 1 } { print }' \
	  $(CHECK_BUILD)/flat/arrivals.tsv > $(selftest)/late_register.tsv
	$(call check_must_fail,$(selftest)/clock_late.log,FAIL clock: clk,python3 checks/clock_spread.py \
	  --arrivals $(selftest)/late_register.tsv --skew $(CHECK_SKEW_PS) --insertion $(CHECK_INSERTION_PS))
