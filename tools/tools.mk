ifndef tools_included
tools_included := 1

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# layout runs repeat exactly only at a fixed thread count
TOOL_THREADS ?= 4

FLOW_HOOKS := $(CURDIR)/tools/hooks
export FLOW_HOOKS

# the synthesis script; the top's adds its own estimate settings
SYNTH_SCRIPT ?= tools/synth.tcl

# $(call synthesize,TOP,RTL_FILES,SDC,BLACKBOXES,LIBERTY,NETLIST)
# the log lands beside the netlist
define synthesize
	mkdir -p $(dir $(6))
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_LIBS='$(5)' SYNTH_NETLIST='$(6)' SYNTH_THREADS=$(TOOL_THREADS) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(basename $(6)).log 2>&1 \
	  || { tail -n 30 $(basename $(6)).log; exit 1; }
endef

# $(call pnr_stage,LEVEL,STAGE,BUILD_DIR[,LOG])
# runs flow/LEVEL/STAGE.tcl with the database folder in BUILD_DIR; LOG names
# the log where one stage runs several times side by side (default STAGE)
define pnr_stage
	mkdir -p $(3)/logs
	BUILD_DIR=$(3) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit \
	  -log $(3)/logs/$(or $(4),$(2)).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(3)/logs/$(or $(4),$(2)).log; exit 1; }
endef

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# $(call prove,JOB_FILE,LOG)
define prove
	$(EQCHECK) --config $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# $(call prove_netlist,TOP,RTL_FILES,NETLIST,WORKDIR,LIBERTY,CLOCKS,BOXES,HINTS,TIES)
# proves a layout netlist equal to the RTL with scan held off; BOXES are RTL
# modules compared at their pins, HINTS an optional folder of synthesis
# stages, TIES instance pins (INSTANCES/PIN=WIDTH) that scan rewires and that
# both designs tie to zeros, and WORKDIR/result holds the outcome
EQUIV_WALL ?= 1800
define prove_netlist
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIV_TOP='$(1)' EQUIV_FILES='$(2)' EQUIV_NETLIST='$(3)' \
	EQUIV_DIR='$(4)' EQUIV_LIBS='$(5)' EQUIV_CLOCKS='$(6)' EQUIV_BOXES='$(7)' EQUIV_HINTS='$(8)' \
	EQUIV_SCAN_ENABLE=scan_en EQUIV_SCAN_OUT=scan_out EQUIV_THREADS=$(TOOL_THREADS) \
	EQUIV_TIE_PINS='$(9)' EQUIV_WALL=$(EQUIV_WALL) tools/equiv/prove.sh
endef

# $(call synthesis_stages,TOP,RTL_FILES,SDC,BLACKBOXES,LIBERTY,NETLIST,DIR)
# synthesis again as in $(call synthesize,...), with its inner stages written
# to DIR/stages as hints for prove_netlist; the stages only guide the proof,
# so a netlist that differs from NETLIST gives a note, not a failure
define synthesis_stages
	rm -rf $(7)
	mkdir -p $(7)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_LIBS='$(5)' SYNTH_NETLIST='$(7)/netlist.v' SYNTH_THREADS=$(TOOL_THREADS) EQUIV_STAGES='$(7)/stages' \
	EQUIV_SYNTH_SCRIPT='$(abspath $(SYNTH_SCRIPT))' \
	$(GATESYN) tools/equiv/stages.tcl > $(7)/synthesis.log 2>&1 \
	  || { tail -n 30 $(7)/synthesis.log; exit 1; }
	cmp -s $(7)/netlist.v $(6) || echo "note: $(6) differs from the netlist beside the stages in $(7)"
endef

# the team's tools must be on PATH before any step runs
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

endif
