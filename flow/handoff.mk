# hand-off views of the top, one folder a revision

ME_VIEWS ?= $(ME_BUILD)/views
ME_VIEW_CORNERS := SS TT FF
ME_VIEW_SDC := $(ME_VIEWS)/divot_me_views.sdc

# each corner's libraries, the tile's view last
$(foreach corner,$(ME_VIEW_CORNERS),$(eval export VIEW_$(corner)_LIB_FILES := \
  $(call me_cell_libs,$(corner),$(ME_LAYOUT_VT)) $(TILE_BUILD)/views/divot_tile_$(corner).lib))

me_view_database = $(if $(filter B,$(1)),$(ME_BUILD)/8_revb.odb,$(ME_BUILD)/7_eco.odb)
me_corner_views = $(ME_VIEWS)/$(1)/divot_me_$(2).lib $(ME_VIEWS)/$(1)/divot_me_$(2).spef
me_design_views = $(foreach view,lef v sdc,$(ME_VIEWS)/$(1)/divot_me.$(view))
me_views = $(foreach corner,$(ME_VIEW_CORNERS),$(call me_corner_views,$(1),$(corner))) $(call me_design_views,$(1))

.PHONY: me-views me-revb-views

me-views: $(call me_views,A) tile-handoff
me-revb-views: $(call me_views,B)

# the models' constraints, without the input driver, which the model would
# count into every arc
$(ME_VIEW_SDC): $(ME_SDC)
	mkdir -p $(dir $@)
	grep -hv '^set_driving_cell' $(ME_SDC) > $@

# $(call me_view_rules,VIEWS,REVISION,NAME,CORNERS,CONSTRAINTS)
# The settings are given to each target by name: make 4.4 exports no private
# setting of a pattern, and without private they would reach the stages that
# build the database and the tile's views.
define me_view_rules
$(1): private export DIVOT_REVISION = $(2)
$(1): private export VIEW_DATABASE = $(call me_view_database,$(2))
$(1): private export VIEW_NAME = $(3)
$(1): private export VIEW_CORNERS = $(4)
$(1): private export VIEW_SDC = $(5)
$(1) &: $(call me_view_database,$(2)) $(foreach corner,$(4),$(VIEW_$(corner)_LIB_FILES)) $(5) flow/me/9_views.tcl
	$$(call pnr_stage,me,9_views,$(ME_VIEWS)/$(2),9_views_$(3))
endef

# Each corner's model and parasitics come from a session of their own with
# that corner's libraries alone, since with several corners loaded the fast
# model gets the slow delays.
$(foreach revision,A B,$(foreach corner,$(ME_VIEW_CORNERS),$(eval $(call me_view_rules,\
  $(call me_corner_views,$(revision),$(corner)),$(revision),$(corner),$(corner),$(ME_VIEW_SDC)))))

# The abstract, netlist and constraints come from the whole functional
# constraints, read at SS and FF as the routed stages read them: the port
# budgets count from the register nearest the mean clock arrival at both,
# and SS alone chose another register for clk.
$(foreach revision,A B,$(eval $(call me_view_rules,\
  $(call me_design_views,$(revision)),$(revision),design,SS FF,$(ME_SDC))))

# the tile's routed netlist and its parasitics; its constraints are the
# committed ones
.PHONY: tile-handoff
tile-handoff: $(TILE_BUILD)/handoff/divot_tile.spef

$(TILE_BUILD)/handoff/divot_tile.spef: $(TILE_BUILD)/6_route.odb flow/tile/9_handoff.tcl flow/tile/load.tcl
	$(call pnr_stage,tile,9_handoff,$(TILE_BUILD))
