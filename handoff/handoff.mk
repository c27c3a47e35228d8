# Hand-off views for integration, of the frozen layouts and of the kit-update ECO

.PHONY: handoff handoff-frozen handoff-eco

HANDOFF := $(BUILD)/handoff
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift

# The sign-off run whose extraction is handed off, and its corner names. A run with --out elsewhere
# can be named on the command line, as in make handoff SIGNOFF_OUT_tsn_port=DIR.
SIGNOFF_OUT_tsn_port ?= $(BUILD)/signoff/tsn_port
SIGNOFF_OUT_tsn_switch ?= $(BUILD)/signoff/tsn_switch
SIGNOFF_OUT_tsn_port_eco ?= $(BUILD)/signoff/tsn_port_eco
SIGNOFF_OUT_tsn_switch_eco ?= $(BUILD)/signoff/tsn_switch_eco
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Content stamps for the view rules that the Makefile and eco/eco.mk key on times alone, so that the
# partition's views are also redone when a script, a constraint or a kit file changes
PORT_VIEW_INPUTS = $(BUILD)/tsn_port/route.odb $(FLOW_COMMON) flow/tsn_port/setup.tcl flow/tsn_port/views.tcl \
  constraints/tsn_port.func.sdc $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/setRC.tcl
$(HANDOFF_STAMPS)/tsn_port.views.stamp: $(BUILD)/tsn_port/route.result.txt FORCE
	@$(STAMP) $@ $(PORT_VIEW_INPUTS)
$(foreach corner,$(CORNERS),$(BUILD)/tsn_port/tsn_port.$(corner).lib): $(HANDOFF_STAMPS)/tsn_port.views.stamp

ECO_PORT_VIEW_INPUTS = $(BUILD)/tsn_port/eco.odb $(FLOW_COMMON) flow/tsn_port/setup.tcl \
  flow/eco.tcl flow/vias.tcl $(wildcard $(PNR_HOOKS)/eco/*.tcl) constraints/tsn_port.func.sdc $(KIT_UPDATE_FILES)
$(HANDOFF_STAMPS)/tsn_port_eco.views.stamp: $(BUILD)/tsn_port/eco.result.txt FORCE
	@$(STAMP) $@ $(ECO_PORT_VIEW_INPUTS)
$(foreach corner,$(ECO_CORNERS),$(BUILD)/tsn_port/tsn_port_eco.$(corner).lib): $(HANDOFF_STAMPS)/tsn_port_eco.views.stamp


# The top's own views of the frozen layout: timing one corner a session, and the abstract
TOP_VIEW_INPUTS = $(BUILD)/tsn_switch/route.odb $(FLOW_COMMON) flow/tsn_switch/setup.tcl flow/top_views.tcl \
  constraints/tsn_switch.func.sdc $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/setRC.tcl $(BLOCK_VIEWS_tsn_switch)
TOP_ECO_VIEW_INPUTS = $(BUILD)/tsn_switch/eco.odb $(FLOW_COMMON) flow/tsn_switch/setup.tcl flow/eco.tcl flow/vias.tcl \
  $(wildcard $(PNR_HOOKS)/eco/*.tcl) constraints/tsn_switch.func.sdc $(KIT_UPDATE_FILES) $(ECO_BLOCK_VIEWS_tsn_switch)

define top_views
$(HANDOFF_STAMPS)/tsn_switch.$(1).view.stamp: $(BUILD)/tsn_switch/route.result.txt $(BLOCK_VIEWS_tsn_switch) \
  $(BUILD)/tsn_port/tsn_port.$(1).lib FORCE
	@$$(STAMP) $$@ $(TOP_VIEW_INPUTS) $(BUILD)/tsn_port/tsn_port.$(1).lib
$(BUILD)/tsn_switch/tsn_switch.$(1).lib: $(HANDOFF_STAMPS)/tsn_switch.$(1).view.stamp
	FLOW_CORNER=$(1) $(call STAGE_ENV,tsn_switch) taskset -c $(CPUS_tsn_switch) $(call pnr_run,flow/top_views.tcl) \
	  2>&1 | tee $(BUILD)/tsn_switch/top_views.$(1).log

# The top's views of the ECO layout, by the ECO's own view step on the partition's ECO views
$(HANDOFF_STAMPS)/tsn_switch_eco.$(1).view.stamp: $(BUILD)/tsn_switch/eco.result.txt $(ECO_BLOCK_VIEWS_tsn_switch) \
  $(BUILD)/tsn_port/tsn_port_eco.$(1).lib FORCE
	@$$(STAMP) $$@ $(TOP_ECO_VIEW_INPUTS) $(BUILD)/tsn_port/tsn_port_eco.$(1).lib
$(BUILD)/tsn_switch/tsn_switch_eco.$(1).lib: $(HANDOFF_STAMPS)/tsn_switch_eco.$(1).view.stamp
	FLOW_CORNER=$(1) FLOW_ECO_STEP=views $(call ECO_ENV,tsn_switch) taskset -c $(CPUS_tsn_switch) \
	  $(call pnr_run,flow/eco.tcl) 2>&1 | tee $(BUILD)/tsn_switch/eco_views.$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_views,$(corner))))

$(BUILD)/tsn_switch/tsn_switch.lef: $(HANDOFF_STAMPS)/tsn_switch.slow.view.stamp
	FLOW_CORNER=slow FLOW_VIEW=abstract $(call STAGE_ENV,tsn_switch) taskset -c $(CPUS_tsn_switch) \
	  $(call pnr_run,flow/top_views.tcl) 2>&1 | tee $(BUILD)/tsn_switch/top_views.abstract.log
$(BUILD)/tsn_switch/tsn_switch_eco.lef: $(BUILD)/tsn_switch/tsn_switch_eco.slow.lib

# A built view copied into the hand-off: $(call handoff_copy,DEST,SOURCE)
define handoff_copy
$(HANDOFF_STAMPS)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2)
$(HANDOFF)/$(1): $(HANDOFF_STAMPS)/$(1).stamp
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# The sign-off's parasitics of one corner. No rule here makes them, so a missing run fails by name.
define handoff_spef
$(HANDOFF_STAMPS)/$(1).stamp: FORCE
	@$$(STAMP) $$@ $(2)
$(HANDOFF)/$(1): $(HANDOFF_STAMPS)/$(1).stamp
	@test -f $(2) || { echo "handoff: no $(2): the SPEF comes from the sign-off run 'signoff run $(3)'," \
	  "which has not been run into $(dir $(patsubst %/,%,$(dir $(2))))" >&2; exit 1; }
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# Sources by variant: the database's stage, and the suffix of the views built from it
STAGE_frozen := route
STAGE_eco := eco
SUFFIX_frozen :=
SUFFIX_eco := _eco
CONFIG_frozen = signoff/$(1).toml
CONFIG_eco = signoff/$(1)_eco.toml

define handoff_level
HANDOFF_$(1)_$(2) := $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(call handoff_copy,$(1)/$(2)/$(2).gds,$(BUILD)/$(2)/$(2)$(SUFFIX_$(1)).gds)
$(call handoff_copy,$(1)/$(2)/$(2).lef,$(BUILD)/$(2)/$(2)$(SUFFIX_$(1)).lef)
$(call handoff_copy,$(1)/$(2)/$(2).v,$(BUILD)/$(2)/$(STAGE_$(1)).v)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(1)/$(2)/$(2).$(corner).lib,$(BUILD)/$(2)/$(2)$(SUFFIX_$(1)).$(corner).lib)
$(call handoff_spef,$(1)/$(2)/$(2).$(corner).spef,$(SIGNOFF_OUT_$(2)$(SUFFIX_$(1)))/parasitics/$(SIGNOFF_CORNER_$(corner)).spef,$(call CONFIG_$(1),$(2))))
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_copy,$(1)/$(2)/$(2).$(mode).sdc,constraints/$(2).$(mode).sdc))

# The netlist is the one written with the database
$(BUILD)/$(2)/$(STAGE_$(1)).v: $(BUILD)/$(2)/$(STAGE_$(1)).result.txt

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $$(HANDOFF_$(1)_$(2))
endef
$(foreach variant,frozen eco,$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(variant),$(level)))))

handoff-frozen: $(addprefix handoff-frozen-,$(LEVELS))
handoff-eco: $(addprefix handoff-eco-,$(LEVELS))
handoff: handoff-frozen handoff-eco
